// Feedline partition: corrects, delays and mixes two tone envelopes and predistorts the DAC samples.
module eq_feedline #(
  parameter int IIR_SECTIONS = eq_pkg::IIR_SECTIONS_DEFAULT
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        env_valid,
  input  logic [79:0] env_data,
  input  logic        env_sync,
  output logic        env_ready,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ready,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  input  logic        cal_en,
  input  logic        cal_tone,
  input  logic [31:0] cal_ftw,
  input  logic [15:0] cal_amp,
  input  logic        cal_phase_clear,
  input  logic        sram_hold,
  input  logic        bist_run,
  input  logic [1:0]  bist_mask,
  input  logic        bist_en,
  input  logic        bist_port,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail,
  output logic [1:0]  bist_fail_port,
  output logic [15:0] bist_fail_addr,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,      // reset bypass is at the top; kept for the chip pin map
  input  logic [5:0]  scan_in,        // connected when the chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]  scan_out,
  output logic [31:0] dac_data
);

  // PIPELINE
  // Edges are counted from the one that captures env_valid. The coefficient of tone 0 is in its
  // register at 3 and tone 1 a cycle later, the gained envelope of tone 0 leaves the complex gain
  // at 6, the four words are written at 8 to 11 and read at 9 to 12, and both tones' envelopes
  // are loaded together at 14. With one or two IIR sections a register before the mixers makes
  // the DAC latency 18 + 4S. Three sections drop it, which gives 29.
  localparam int GAIN_LATENCY = 3;    // eq_complex_gain
  localparam int SINCOS_LATENCY = 1;  // eq_sincos
  localparam int MIXER_LATENCY = 1;   // eq_mixer
  localparam int COEFFICIENT_READY = 3;
  localparam int ENVELOPE_LOAD = COEFFICIENT_READY + GAIN_LATENCY + 8;
  localparam bit MIXER_INPUT_REGISTER = IIR_SECTIONS < 3;
  localparam int PRODUCT_READY = ENVELOPE_LOAD + int'(MIXER_INPUT_REGISTER) + MIXER_LATENCY;
  localparam int SUM_READY = PRODUCT_READY + 1;
  localparam int PHASE_CLEAR_EDGE = PRODUCT_READY - MIXER_LATENCY - SINCOS_LATENCY - 1;
  localparam int CAL_SELECT_DELAY = 3;

  // INPUT STAGE
  // sram_hold and the BIST signals that reach the macro pins are registered without reset.
  logic        env_valid_q;
  logic        env_sync_q;
  logic [79:0] env_data_q;
  logic        cal_en_q;
  logic        cal_tone_q;
  logic [31:0] cal_ftw_q;
  logic [15:0] cal_amp_q;
  logic        cal_phase_clear_q;
  logic        bist_run_q;
  logic        bist_check_q;
  logic        bist_expect_q;
  logic        bist_clear_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      env_valid_q <= 1'b0;
      env_sync_q <= 1'b0;
      env_data_q <= '0;
      cal_en_q <= 1'b0;
      cal_tone_q <= 1'b0;
      cal_ftw_q <= '0;
      cal_amp_q <= '0;
      cal_phase_clear_q <= 1'b0;
      bist_run_q <= 1'b0;
      bist_check_q <= 1'b0;
      bist_expect_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      env_valid_q <= env_valid;
      env_sync_q <= env_sync;
      if (env_valid) begin
        env_data_q <= env_data;
      end
      cal_en_q <= cal_en;
      cal_tone_q <= cal_tone;
      cal_ftw_q <= cal_ftw;
      cal_amp_q <= cal_amp;
      cal_phase_clear_q <= cal_phase_clear;
      bist_run_q <= bist_run;
      bist_check_q <= bist_check;
      bist_expect_q <= bist_expect;
      bist_clear_q <= bist_clear;
    end
  end

  logic       sram_hold_q;
  logic [1:0] bist_mask_q;
  logic       bist_en_q;
  logic       bist_port_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;

  always_ff @(posedge clk_core) begin
    sram_hold_q <= sram_hold;
    bist_mask_q <= bist_mask;
    bist_en_q <= bist_en;
    bist_port_q <= bist_port;
    bist_wen_q <= bist_wen;
    bist_ren_q <= bist_ren;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // FRAME START
  logic frame_start;

  assign frame_start = env_valid_q && !bist_run_q;

  // COEFFICIENT FETCH
  // Tone 0's word is read at edge 2 and tone 1's at edge 3. fetch_stage[k] marks edge k + 1.
  logic [3:0]  fetch_stage;
  logic        fetch_valid;
  logic [7:0]  fetch_addr;
  logic [31:0] coefficient;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fetch_stage <= '0;
    end else begin
      fetch_stage <= {fetch_stage[2:0], frame_start};
    end
  end

  // Frames start at least 4 cycles apart, which the top guarantees. The check is off during
  // reset, which is its only synchronous use of the reset.
  /* verilator lint_off SYNCASYNCNET */
  frame_spacing : assert property (@(posedge clk_core) disable iff (!rst_core_n)
                                   frame_start |-> fetch_stage[2:0] == 3'b000);
  /* verilator lint_on SYNCASYNCNET */

  assign fetch_valid = frame_start || fetch_stage[0];
  assign fetch_addr = frame_start ? {env_data_q[70:64], 1'b0} : {env_data_q[77:71], 1'b1};

  // CONFIGURATION
  // A store access reaches the macro through the port registers one edge after it issues, when
  // the macro's enables are masked by sram_hold_q. The issue therefore looks at sram_hold before
  // that register, so that an access is either made or waits until the hold falls.
  logic                                  store_valid;
  logic                                  store_write;
  logic [7:0]                            store_addr;
  logic [31:0]                           store_wdata;
  logic                                  store_accept;
  logic [31:0]                           store_rdata;
  logic [1:0][31:0]                      ftw;
  logic [IIR_SECTIONS-1:0][4:0][15:0]    iir_shadow;
  logic [IIR_SECTIONS-1:0]               iir_enable;
  logic [IIR_SECTIONS-1:0]               iir_commit;
  logic                                  dac_format;

  eq_feedline_config #(
    .IIR_SECTIONS (IIR_SECTIONS),
    .COMMIT_DELAY (SUM_READY)
  ) u_config (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ready    (cfg_ready),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .hold         (sram_hold_q || bist_run_q),
    .store_hold   (sram_hold || bist_run_q),
    .frame_start  (frame_start),
    .store_valid  (store_valid),
    .store_write  (store_write),
    .store_addr   (store_addr),
    .store_wdata  (store_wdata),
    .store_accept (store_accept),
    .store_rdata  (store_rdata),
    .ftw          (ftw),
    .iir_shadow   (iir_shadow),
    .iir_enable   (iir_enable),
    .iir_commit   (iir_commit),
    .dac_format   (dac_format)
  );

  // COEFFICIENT STORE
  logic coefficient_fail;
  logic coefficient_fail_port;
  logic [7:0] coefficient_fail_addr;

  eq_coefficient_store u_coefficients (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .sram_hold     (sram_hold_q),
    .fetch_valid   (fetch_valid),
    .fetch_addr    (fetch_addr),
    .fetch_data    (coefficient),
    .access_valid  (store_valid),
    .access_write  (store_write),
    .access_addr   (store_addr),
    .access_wdata  (store_wdata),
    .access_accept (store_accept),
    .access_rdata  (store_rdata),
    .bist_en       (bist_en_q),
    .bist_enable   (bist_mask_q[0]),
    .bist_port     (bist_port_q),
    .bist_wen      (bist_wen_q),
    .bist_ren      (bist_ren_q),
    .bist_addr     (bist_addr_q),
    .bist_data     (bist_data_q),
    .bist_check    (bist_check_q),
    .bist_expect   (bist_expect_q),
    .bist_clear    (bist_clear_q),
    .fail          (coefficient_fail),
    .fail_port     (coefficient_fail_port),
    .fail_addr     (coefficient_fail_addr)
  );

  // ENABLE RING
  logic       gain_valid;
  logic       gain_tone;
  logic       read_enable;

  assign gain_valid = fetch_stage[2] || fetch_stage[3];
  assign gain_tone = fetch_stage[3];

  eq_enable_ring u_ring (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .clear       (bist_run_q),
    .write       (frame_start),
    .enable      (env_data_q[79:78]),
    .read_tone   (gain_tone),
    .read_delay  (coefficient[9:4]),
    .read_enable (read_enable)
  );

  // COMPLEX GAIN
  // One unit serves both tones, tone 1 a cycle after tone 0. Tone 1's envelope and enable are
  // kept from edge 4, when the next frame may already overwrite the input register.
  logic signed [15:0] tone1_i;
  logic signed [15:0] tone1_q;
  logic               tone1_enable;
  logic signed [15:0] gain_input_i;
  logic signed [15:0] gain_input_q;
  logic signed [15:0] gained_i;
  logic signed [15:0] gained_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tone1_i <= '0;
      tone1_q <= '0;
      tone1_enable <= 1'b0;
    end else if (fetch_stage[2]) begin
      tone1_i <= env_data_q[47:32];
      tone1_q <= env_data_q[63:48];
      tone1_enable <= env_data_q[79];
    end
  end

  assign gain_input_i = gain_tone ? tone1_i : env_data_q[15:0];
  assign gain_input_q = gain_tone ? tone1_q : env_data_q[31:16];

  eq_complex_gain u_gain (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .env_i (gain_input_i),
    .env_q (gain_input_q),
    .gain  (coefficient[31:20]),
    .phase (coefficient[19:10]),
    .out_i (gained_i),
    .out_q (gained_q)
  );

  // WORD CONTROL BESIDE THE GAIN
  // Delay, fraction and both enables of a tone travel beside its envelope through the gain.
  typedef struct packed {
    logic       valid;
    logic       tone;
    logic       write_enable;
    logic       read_enable;
    logic [5:0] delay;
    logic [3:0] fraction;
  } control_t;

  control_t control [GAIN_LATENCY];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int k = 0; k < GAIN_LATENCY; k++) begin
        control[k] <= '0;
      end
    end else begin
      control[0] <= '{valid: gain_valid,
                      tone: gain_tone,
                      write_enable: gain_tone ? tone1_enable : env_data_q[78],
                      read_enable: read_enable,
                      delay: coefficient[9:4],
                      fraction: coefficient[3:0]};
      for (int k = 1; k < GAIN_LATENCY; k++) begin
        control[k] <= control[k - 1];
      end
    end
  end

  // TONE WAKE
  // A tone's registers must run while its current or previous read word is enabled.
  logic [1:0] previous_read_enable;
  logic [1:0] wake;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      previous_read_enable <= '0;
    end else if (bist_run_q) begin
      previous_read_enable <= '0;
    end else if (control[0].valid) begin
      previous_read_enable[control[0].tone] <= control[0].read_enable;
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_wake
    assign wake[t] = control[0].valid && (control[0].tone == 1'(t))
                     && (control[0].read_enable || previous_read_enable[t]);
  end

  // DELAY LINE AND INTERPOLATION
  logic [1:0]         tone_clk;
  logic signed [15:0] envelope_i [2];
  logic signed [15:0] envelope_q [2];
  logic               delay_fail;
  logic               delay_fail_port;
  logic [7:0]         delay_fail_addr;

  eq_delay_line u_delay (
    .clk               (clk_core),
    .tone_clk          (tone_clk),
    .rst_n             (rst_core_n),
    .sram_hold         (sram_hold_q),
    .clear             (bist_run_q),
    .tone_valid        (control[GAIN_LATENCY-1].valid),
    .tone              (control[GAIN_LATENCY-1].tone),
    .tone_i            (gained_i),
    .tone_q            (gained_q),
    .tone_write_enable (control[GAIN_LATENCY-1].write_enable),
    .tone_read_enable  (control[GAIN_LATENCY-1].read_enable),
    .tone_delay        (control[GAIN_LATENCY-1].delay),
    .tone_fraction     (control[GAIN_LATENCY-1].fraction),
    .envelope_i        (envelope_i),
    .envelope_q        (envelope_q),
    .bist_en           (bist_en_q),
    .bist_enable       (bist_mask_q[1]),
    .bist_port         (bist_port_q),
    .bist_wen          (bist_wen_q),
    .bist_ren          (bist_ren_q),
    .bist_addr         (bist_addr_q),
    .bist_data         (bist_data_q),
    .bist_check        (bist_check_q),
    .bist_expect       (bist_expect_q),
    .bist_clear        (bist_clear_q),
    .fail              (delay_fail),
    .fail_port         (delay_fail_port),
    .fail_addr         (delay_fail_addr)
  );

  // PHASE CLEAR
  // A phase sync or calibration clear captured at edge 0 zeroes the accumulator at
  // PHASE_CLEAR_EDGE, so lane 0 of the frame's first DAC word has phase 0.
  logic [1:0] clear_request;
  logic [1:0] clear_line [PHASE_CLEAR_EDGE-1];
  logic [1:0] cal_drive;

  for (genvar t = 0; t < 2; t++) begin : g_clear
    assign cal_drive[t] = cal_en_q && (cal_tone_q == 1'(t));
    assign clear_request[t] = (env_sync_q && frame_start) || (cal_phase_clear_q && cal_drive[t]);
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int k = 0; k < PHASE_CLEAR_EDGE - 1; k++) begin
        clear_line[k] <= '0;
      end
    end else begin
      clear_line[0] <= clear_request;
      for (int k = 1; k < PHASE_CLEAR_EDGE - 1; k++) begin
        clear_line[k] <= clear_line[k - 1];
      end
    end
  end

  // CALIBRATION SELECT
  // The constant envelope reaches the mixers CAL_SELECT_DELAY cycles after the drive starts,
  // once the opened clock gate has refilled the phase and sine registers.
  logic [1:0] cal_select_line [CAL_SELECT_DELAY];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int k = 0; k < CAL_SELECT_DELAY; k++) begin
        cal_select_line[k] <= '0;
      end
    end else begin
      cal_select_line[0] <= cal_drive;
      for (int k = 1; k < CAL_SELECT_DELAY; k++) begin
        cal_select_line[k] <= cal_select_line[k - 1];
      end
    end
  end

  // TONES
  logic signed [16:0] product [2][2];

  for (genvar t = 0; t < 2; t++) begin : g_tone
    eq_tone #(
      .MIXER_INPUT_REGISTER (MIXER_INPUT_REGISTER)
    ) u_tone (
      .clk         (clk_core),
      .rst_n       (rst_core_n),
      .scan_en     (scan_en),
      .tone_clk    (tone_clk[t]),
      .wake        (wake[t]),
      .keep_on     (cal_drive[t] || bist_run_q),
      .ftw         (cal_drive[t] ? cal_ftw_q : ftw[t]),
      .phase_clear (clear_line[PHASE_CLEAR_EDGE-2][t]),
      .cal_select  (cal_select_line[CAL_SELECT_DELAY-1][t]),
      .cal_amp     (cal_amp_q),
      .envelope_i  (envelope_i[t]),
      .envelope_q  (envelope_q[t]),
      .product     (product[t])
    );
  end

  // TONE SUM
  logic signed [15:0] tone_sum [2];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tone_sum[0] <= '0;
      tone_sum[1] <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        tone_sum[lane] <= saturate(18'(product[0][lane]) + 18'(product[1][lane]));
      end
    end
  end

  // IIR PREDISTORTER
  logic signed [15:0] section_lane0 [IIR_SECTIONS + 1];
  logic signed [15:0] section_lane1 [IIR_SECTIONS + 1];

  assign section_lane0[0] = tone_sum[0];
  assign section_lane1[0] = tone_sum[1];

  for (genvar s = 0; s < IIR_SECTIONS; s++) begin : g_section
    eq_iir_section u_section (
      .clk           (clk_core),
      .rst_n         (rst_core_n),
      .scan_en       (scan_en),
      .commit        (iir_commit[s]),
      .enable_shadow (iir_enable[s]),
      .b0_shadow     (iir_shadow[s][0]),
      .b1_shadow     (iir_shadow[s][1]),
      .a1_shadow     (iir_shadow[s][2]),
      .a2_shadow     (iir_shadow[s][3]),
      .a4_shadow     (iir_shadow[s][4]),
      .x_lane0       (section_lane0[s]),
      .x_lane1       (section_lane1[s]),
      .y_lane0       (section_lane0[s + 1]),
      .y_lane1       (section_lane1[s + 1])
    );
  end

  // OUTPUTS
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dac_data <= '0;
      env_ready <= 1'b0;
      bist_fail <= '0;
      bist_fail_port <= '0;
      bist_fail_addr <= '0;
    end else begin
      // Offset binary inverts each sample's sign bit, quiet words included.
      dac_data <= (bist_run_q ? 32'd0 : {section_lane1[IIR_SECTIONS], section_lane0[IIR_SECTIONS]})
                  ^ {dac_format, 15'd0, dac_format, 15'd0};
      env_ready <= !bist_run_q;
      bist_fail <= {delay_fail, coefficient_fail};
      bist_fail_port <= {delay_fail_port, coefficient_fail_port};
      bist_fail_addr <= {delay_fail_addr, coefficient_fail_addr};
    end
  end

  // The chains are stitched after placement and take over these outputs.
  assign scan_out = '0;

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value[17:15] == {3{value[15]}}) begin
      return value[15:0];
    end
    return value[17] ? 16'sh8000 : 16'sh7fff;
  endfunction

endmodule
