// Cambrian-EQ top: stream input, configuration, calibration, receive crossing, test logic and four feedlines.
module eq_top
  import eq_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [79:0] up_tdata,
  input  logic [3:0]  up_tuser,
  input  logic        up_tvalid,
  output logic        up_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        up_tlast,        // every packet is one beat
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] rsp_tdata,
  output logic        rsp_tvalid,
  input  logic        rsp_tready,
  output logic        rsp_tlast,
  output logic [31:0] dac0_data,
  output logic [31:0] dac1_data,
  output logic [31:0] dac2_data,
  output logic [31:0] dac3_data,
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic [23:0] adc_data,
  input  logic        adc_valid,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0] scan_in,         // chains 0 to 3 are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [27:0] scan_out
);

  // ==== RESET AND TEST CONTROL ====

  // The receive side samples the core reset, so that a core reset empties its side too.
  /* verilator lint_off SYNCASYNCNET */
  logic        core_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic        reset_pending;
  logic        sram_hold;
  logic        active;
  logic        bist_run;
  logic        bist_en;
  logic        bist_port;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;
  logic [9:0]  bist_mask;
  logic [9:0]  bist_fail;
  logic [9:0]  bist_fail_port;
  logic [79:0] bist_fail_addr;

  eq_core_reset u_core_reset (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .bist_run      (bist_run),
    .reset_pending (reset_pending),
    .sram_hold     (sram_hold),
    .core_reset_n  (core_reset_n)
  );

  assign active = !bist_run && !reset_pending;

  eq_test_ctrl u_test_ctrl (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .bist_run    (bist_run),
    .bist_en     (bist_en),
    .bist_port   (bist_port),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_mask   (bist_mask),
    .fail        (bist_fail),
    .fail_port   (bist_fail_port),
    .fail_addr   (bist_fail_addr)
  );

  // ==== STREAM INPUT AND CONFIGURATION ====

  logic             config_room;
  logic             config_push;
  logic             config_pop;
  logic             config_valid;
  logic [61:0]      config_head;
  logic [3:0]       underrun_start;
  logic [3:0]       env_valid;
  logic [3:0][79:0] env_data;
  logic [3:0]       env_sync;

  eq_stream_input u_stream_input (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .active         (active),
    .up_tdata       (up_tdata),
    .up_tuser       (up_tuser),
    .up_tvalid      (up_tvalid),
    .up_tready      (up_tready),
    .config_room    (config_room),
    .config_push    (config_push),
    .underrun_start (underrun_start),
    .env_valid      (env_valid),
    .env_data       (env_data),
    .env_sync       (env_sync)
  );

  eq_config_queue u_config_queue (
    .clk        (clk_core),
    .rst_n      (core_reset_n),
    .active     (active),
    .push       (config_push),
    .packet     ({up_tdata[63:4], up_tdata[1:0]}),
    .pop        (config_pop),
    .head_valid (config_valid),
    .head       (config_head),
    .room       (config_room)
  );

  logic             response_room;
  logic             response_write;
  logic [57:0]      response;
  logic [3:0]       cfg_req;
  logic [3:0]       cfg_write;
  logic [3:0][9:0]  cfg_addr;
  logic [3:0][31:0] cfg_wdata;
  logic [3:0]       cfg_ready;
  logic [3:0]       cfg_rvalid;
  logic [3:0][31:0] cfg_rdata;
  logic             register_write;
  logic [4:0]       register_address;
  logic [31:0]      register_write_data;
  logic [31:0]      register_read_data;
  logic             bank_read;
  logic             bank_select;
  logic [7:0]       bank_address;
  logic [1:0][63:0] bank_data;

  eq_config_decoder u_config_decoder (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .head_valid          (config_valid),
    .head                (config_head),
    .pop                 (config_pop),
    .response_room       (response_room),
    .response_write      (response_write),
    .response            (response),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ready           (cfg_ready),
    .cfg_rvalid          (cfg_rvalid),
    .cfg_rdata           (cfg_rdata),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .bank_hold           (sram_hold),
    .bank_read           (bank_read),
    .bank_select         (bank_select),
    .bank_address        (bank_address),
    .bank_data           (bank_data)
  );

  eq_response_fifo u_response_fifo (
    .clk        (clk_core),
    .rst_n      (core_reset_n),
    .hold       (reset_pending),
    .write      (response_write),
    .response   (response),
    .room       (response_room),
    .rsp_tdata  (rsp_tdata),
    .rsp_tvalid (rsp_tvalid),
    .rsp_tready (rsp_tready),
    .rsp_tlast  (rsp_tlast)
  );

  // ==== TOP REGISTERS AND CALIBRATION ====

  logic             cal_busy;
  logic             cal_bank;
  logic [8:0]       cal_points_done;
  logic [1:0][17:0] cal_flags;
  logic [31:0]      cal_start_ftw;
  logic [31:0]      cal_step_ftw;
  logic [7:0]       cal_points;
  logic [15:0]      cal_settle;
  logic [14:0]      cal_length;
  logic [15:0]      cal_amplitude;
  logic             cal_start;
  logic             cal_abort;

  eq_top_registers u_top_registers (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .write          (register_write),
    .address        (register_address),
    .write_data     (register_write_data),
    .read_data      (register_read_data),
    .underrun_start (underrun_start),
    .busy           (cal_busy),
    .bank           (cal_bank),
    .points_done    (cal_points_done),
    .flags          (cal_flags),
    .cal_start_ftw  (cal_start_ftw),
    .cal_step_ftw   (cal_step_ftw),
    .cal_points     (cal_points),
    .cal_settle     (cal_settle),
    .cal_length     (cal_length),
    .cal_amplitude  (cal_amplitude),
    .cal_start      (cal_start),
    .cal_abort      (cal_abort)
  );

  logic        pair_valid;
  logic [23:0] pair_data;
  logic [3:0]  cal_en;
  logic        cal_tone;
  logic [15:0] cal_amp;
  logic [31:0] cal_ftw;
  logic        cal_phase_clear;
  logic        reference_clear;
  logic        window;
  logic        sums_clear;
  logic        store_valid;
  logic [7:0]  store_address;
  logic        store_grant;
  logic [31:0] sum_i;
  logic [31:0] sum_q;

  // A start comes with the control write that sets feedline and tone, and the
  // registers take them at the same edge, so the engine reads the write itself.
  eq_cal_engine u_cal_engine (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .bist_run        (bist_run),
    .start           (cal_start),
    .abort           (cal_abort),
    .feedline        (register_write_data[1:0]),
    .tone            (register_write_data[2]),
    .start_ftw       (cal_start_ftw),
    .step_ftw        (cal_step_ftw),
    .last_point      (cal_points),
    .settle          (cal_settle),
    .length          (cal_length),
    .amplitude       (cal_amplitude),
    .pair_valid      (pair_valid),
    .busy            (cal_busy),
    .bank            (cal_bank),
    .points_done     (cal_points_done),
    .flags           (cal_flags),
    .cal_en          (cal_en),
    .cal_tone        (cal_tone),
    .cal_amp         (cal_amp),
    .cal_ftw         (cal_ftw),
    .cal_phase_clear (cal_phase_clear),
    .reference_clear (reference_clear),
    .window          (window),
    .sums_clear      (sums_clear),
    .store_valid     (store_valid),
    .store_address   (store_address),
    .store_grant     (store_grant)
  );

  eq_cal_correlator u_cal_correlator (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .ftw             (cal_ftw),
    .reference_clear (reference_clear),
    .window          (window),
    .sums_clear      (sums_clear),
    .pair_valid      (pair_valid),
    .pair_data       (pair_data),
    .sum_i           (sum_i),
    .sum_q           (sum_q)
  );

  eq_rx_fifo u_rx_fifo (
    .clk_rx       (clk_rx),
    .rst_rx_n     (rst_rx_n),
    .test_mode    (test_mode),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .pair_valid   (pair_valid),
    .pair_data    (pair_data)
  );

  // ==== CALIBRATION BANKS ====

  logic [1:0][63:0] sram_dout;
  logic             sram_hold_bank;
  logic [1:0]       sram_men;
  logic [1:0]       sram_wen;
  logic [1:0]       sram_ren;
  logic [1:0][7:0]  sram_addr;
  logic [63:0]      sram_din;
  logic             bank_bist_en;
  logic [1:0]       bank_bist_enable;
  logic             bank_bist_port;
  logic             bank_bist_wen;
  logic             bank_bist_ren;
  logic [7:0]       bank_bist_addr;
  logic             bank_bist_data;
  logic             bank_bist_check;
  logic             bank_bist_expect;
  logic             bank_bist_clear;

  eq_cal_access u_cal_access (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .sram_hold        (sram_hold),
    .read             (bank_read),
    .read_bank        (bank_select),
    .read_address     (bank_address),
    .store_valid      (store_valid),
    .store_bank       (cal_bank),
    .store_address    (store_address),
    .store_data       ({sum_q, sum_i}),
    .store_grant      (store_grant),
    .read_data        (bank_data),
    .sram_dout        (sram_dout),
    .sram_hold_bank   (sram_hold_bank),
    .sram_men         (sram_men),
    .sram_wen         (sram_wen),
    .sram_ren         (sram_ren),
    .sram_addr        (sram_addr),
    .sram_din         (sram_din),
    .bist_en          (bist_en),
    .bist_mask        (bist_mask[9:8]),
    .bist_port        (bist_port),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bank_bist_en     (bank_bist_en),
    .bank_bist_enable (bank_bist_enable),
    .bank_bist_port   (bank_bist_port),
    .bank_bist_wen    (bank_bist_wen),
    .bank_bist_ren    (bank_bist_ren),
    .bank_bist_addr   (bank_bist_addr),
    .bank_bist_data   (bank_bist_data),
    .bank_bist_check  (bank_bist_check),
    .bank_bist_expect (bank_bist_expect),
    .bank_bist_clear  (bank_bist_clear)
  );

  eq_sram_cal u_cal_bank0 (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .sram_hold   (sram_hold_bank),
    .men         (sram_men[0]),
    .wen         (sram_wen[0]),
    .ren         (sram_ren[0]),
    .addr        (sram_addr[0]),
    .din         (sram_din),
    .dout        (sram_dout[0]),
    .bist_en     (bank_bist_en),
    .bist_enable (bank_bist_enable[0]),
    .bist_port   (bank_bist_port),
    .bist_wen    (bank_bist_wen),
    .bist_ren    (bank_bist_ren),
    .bist_addr   (bank_bist_addr),
    .bist_data   (bank_bist_data),
    .bist_check  (bank_bist_check),
    .bist_expect (bank_bist_expect),
    .bist_clear  (bank_bist_clear),
    .fail        (bist_fail[8]),
    .fail_port   (bist_fail_port[8]),
    .fail_addr   (bist_fail_addr[71:64])
  );

  eq_sram_cal u_cal_bank1 (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .sram_hold   (sram_hold_bank),
    .men         (sram_men[1]),
    .wen         (sram_wen[1]),
    .ren         (sram_ren[1]),
    .addr        (sram_addr[1]),
    .din         (sram_din),
    .dout        (sram_dout[1]),
    .bist_en     (bank_bist_en),
    .bist_enable (bank_bist_enable[1]),
    .bist_port   (bank_bist_port),
    .bist_wen    (bank_bist_wen),
    .bist_ren    (bank_bist_ren),
    .bist_addr   (bank_bist_addr),
    .bist_data   (bank_bist_data),
    .bist_check  (bank_bist_check),
    .bist_expect (bank_bist_expect),
    .bist_clear  (bank_bist_clear),
    .fail        (bist_fail[9]),
    .fail_port   (bist_fail_port[9]),
    .fail_addr   (bist_fail_addr[79:72])
  );

  // ==== FEEDLINES ====

  logic [3:0][31:0] dac_data;

  assign dac0_data = dac_data[0];
  assign dac1_data = dac_data[1];
  assign dac2_data = dac_data[2];
  assign dac3_data = dac_data[3];

  // The top's own chains are stitched after placement.
  assign scan_out[3:0] = 4'd0;

  /* verilator lint_off PINCONNECTEMPTY */
  // env_ready is not needed here: the top already refuses beats during reset and MBIST.
  eq_feedline u_feedline0 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .env_valid       (env_valid[0]),
    .env_data        (env_data[0]),
    .env_sync        (env_sync[0]),
    .env_ready       (),
    .cfg_req         (cfg_req[0]),
    .cfg_write       (cfg_write[0]),
    .cfg_addr        (cfg_addr[0]),
    .cfg_wdata       (cfg_wdata[0]),
    .cfg_ready       (cfg_ready[0]),
    .cfg_rvalid      (cfg_rvalid[0]),
    .cfg_rdata       (cfg_rdata[0]),
    .cal_en          (cal_en[0]),
    .cal_tone        (cal_tone),
    .cal_ftw         (cal_ftw),
    .cal_amp         (cal_amp),
    .cal_phase_clear (cal_phase_clear),
    .sram_hold       (sram_hold),
    .bist_run        (bist_run),
    .bist_mask       (bist_mask[1:0]),
    .bist_en         (bist_en),
    .bist_port       (bist_port),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[1:0]),
    .bist_fail_port  (bist_fail_port[1:0]),
    .bist_fail_addr  (bist_fail_addr[15:0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[9:4]),
    .scan_out        (scan_out[9:4]),
    .dac_data        (dac_data[0])
  );

  eq_feedline u_feedline1 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .env_valid       (env_valid[1]),
    .env_data        (env_data[1]),
    .env_sync        (env_sync[1]),
    .env_ready       (),
    .cfg_req         (cfg_req[1]),
    .cfg_write       (cfg_write[1]),
    .cfg_addr        (cfg_addr[1]),
    .cfg_wdata       (cfg_wdata[1]),
    .cfg_ready       (cfg_ready[1]),
    .cfg_rvalid      (cfg_rvalid[1]),
    .cfg_rdata       (cfg_rdata[1]),
    .cal_en          (cal_en[1]),
    .cal_tone        (cal_tone),
    .cal_ftw         (cal_ftw),
    .cal_amp         (cal_amp),
    .cal_phase_clear (cal_phase_clear),
    .sram_hold       (sram_hold),
    .bist_run        (bist_run),
    .bist_mask       (bist_mask[3:2]),
    .bist_en         (bist_en),
    .bist_port       (bist_port),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[3:2]),
    .bist_fail_port  (bist_fail_port[3:2]),
    .bist_fail_addr  (bist_fail_addr[31:16]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:10]),
    .scan_out        (scan_out[15:10]),
    .dac_data        (dac_data[1])
  );

  eq_feedline u_feedline2 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .env_valid       (env_valid[2]),
    .env_data        (env_data[2]),
    .env_sync        (env_sync[2]),
    .env_ready       (),
    .cfg_req         (cfg_req[2]),
    .cfg_write       (cfg_write[2]),
    .cfg_addr        (cfg_addr[2]),
    .cfg_wdata       (cfg_wdata[2]),
    .cfg_ready       (cfg_ready[2]),
    .cfg_rvalid      (cfg_rvalid[2]),
    .cfg_rdata       (cfg_rdata[2]),
    .cal_en          (cal_en[2]),
    .cal_tone        (cal_tone),
    .cal_ftw         (cal_ftw),
    .cal_amp         (cal_amp),
    .cal_phase_clear (cal_phase_clear),
    .sram_hold       (sram_hold),
    .bist_run        (bist_run),
    .bist_mask       (bist_mask[5:4]),
    .bist_en         (bist_en),
    .bist_port       (bist_port),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[5:4]),
    .bist_fail_port  (bist_fail_port[5:4]),
    .bist_fail_addr  (bist_fail_addr[47:32]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[21:16]),
    .scan_out        (scan_out[21:16]),
    .dac_data        (dac_data[2])
  );

  eq_feedline u_feedline3 (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .env_valid       (env_valid[3]),
    .env_data        (env_data[3]),
    .env_sync        (env_sync[3]),
    .env_ready       (),
    .cfg_req         (cfg_req[3]),
    .cfg_write       (cfg_write[3]),
    .cfg_addr        (cfg_addr[3]),
    .cfg_wdata       (cfg_wdata[3]),
    .cfg_ready       (cfg_ready[3]),
    .cfg_rvalid      (cfg_rvalid[3]),
    .cfg_rdata       (cfg_rdata[3]),
    .cal_en          (cal_en[3]),
    .cal_tone        (cal_tone),
    .cal_ftw         (cal_ftw),
    .cal_amp         (cal_amp),
    .cal_phase_clear (cal_phase_clear),
    .sram_hold       (sram_hold),
    .bist_run        (bist_run),
    .bist_mask       (bist_mask[7:6]),
    .bist_en         (bist_en),
    .bist_port       (bist_port),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[7:6]),
    .bist_fail_port  (bist_fail_port[7:6]),
    .bist_fail_addr  (bist_fail_addr[63:48]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[27:22]),
    .scan_out        (scan_out[27:22]),
    .dac_data        (dac_data[3])
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
