// PINS OF eq_top
localparam realtime CORE_PERIOD = 7.142;
localparam realtime RX_PERIOD = 7.150;   // free-running ADC clock, a little slower
localparam realtime TCK_PERIOD = 50.0;

logic        clk_core = 1'b0;
logic        clk_rx = 1'b0;
logic        tck = 1'b0;
logic        rst_core_n = 1'b1;
logic        rst_rx_n = 1'b1;
logic        trst_n = 1'b1;
logic [79:0] up_tdata = '0;
logic [3:0]  up_tuser = '0;
logic        up_tvalid = 1'b0;
wire         up_tready;
logic        up_tlast = 1'b0;
wire  [31:0] rsp_tdata;
wire         rsp_tvalid;
logic        rsp_tready = 1'b1;
wire         rsp_tlast;
wire  [31:0] dac_data [4];
logic [23:0] adc_data = '0;
logic        adc_valid = 1'b0;
logic        tms = 1'b1;
logic        tdi = 1'b0;
wire         tdo;
logic        scan_en = 1'b0;
logic        test_mode = 1'b0;
logic [27:0] scan_in = '0;
wire  [27:0] scan_out;

always #(CORE_PERIOD / 2) clk_core = !clk_core;
always #(TCK_PERIOD / 2) tck = !tck;
initial begin
  #1.3;
  forever #(RX_PERIOD / 2) clk_rx = !clk_rx;
end

eq_top dut (
  .clk_core   (clk_core),
  .rst_core_n (rst_core_n),
  .up_tdata   (up_tdata),
  .up_tuser   (up_tuser),
  .up_tvalid  (up_tvalid),
  .up_tready  (up_tready),
  .up_tlast   (up_tlast),
  .rsp_tdata  (rsp_tdata),
  .rsp_tvalid (rsp_tvalid),
  .rsp_tready (rsp_tready),
  .rsp_tlast  (rsp_tlast),
  .dac0_data  (dac_data[0]),
  .dac1_data  (dac_data[1]),
  .dac2_data  (dac_data[2]),
  .dac3_data  (dac_data[3]),
  .clk_rx     (clk_rx),
  .rst_rx_n   (rst_rx_n),
  .adc_data   (adc_data),
  .adc_valid  (adc_valid),
  .tck        (tck),
  .tms        (tms),
  .tdi        (tdi),
  .tdo        (tdo),
  .trst_n     (trst_n),
  .scan_en    (scan_en),
  .test_mode  (test_mode),
  .scan_in    (scan_in),
  .scan_out   (scan_out)
);

// RESETS
// All three resets fall together and each is released after its minimum
// length: 16 clk_core cycles, 16 cycles of both clk_core and clk_rx, and 4
// tck cycles.
event core_released;
event tap_released;

task automatic apply_resets();
  @(negedge clk_core);
  rst_core_n = 1'b0;
  rst_rx_n = 1'b0;
  trst_n = 1'b0;
  fork
    begin
      repeat (4) @(posedge tck);
      @(negedge tck);
      trst_n = 1'b1;
      -> tap_released;
    end
    begin
      repeat (16) @(posedge clk_core);
      @(negedge clk_core);
      rst_core_n = 1'b1;
      -> core_released;
    end
    begin
      fork
        repeat (16) @(posedge clk_core);
        repeat (16) @(posedge clk_rx);
      join
      @(negedge clk_rx);
      rst_rx_n = 1'b1;
    end
  join
endtask

// TAP
// tms and tdi change on the falling edge of tck and tdo is taken on the
// rising edge. Every scan starts and ends in Run-Test/Idle.
localparam logic [3:0] IR_IDCODE = 4'b0001;
localparam logic [3:0] IR_MBIST_CTRL = 4'b0100;
localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;

task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
  @(negedge tck);
  tms = tms_value;
  tdi = tdi_value;
  @(posedge tck);
  tdo_value = tdo;
endtask

task automatic tap_reset();
  logic unused;
  repeat (5) tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
endtask

task automatic tap_shift(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
  logic unused;
  data_out = '0;
  tap_step(1'b0, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  for (int i = 0; i < length; i++) begin
    tap_step(i == length - 1, data_in[i], data_out[i]);
  end
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
endtask

task automatic tap_scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
  logic        unused;
  logic [127:0] shifted;
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b1, 1'b0, unused);
  tap_shift(4, {124'd0, instruction}, shifted);
  captured = shifted[3:0];
endtask

task automatic tap_scan_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
  logic unused;
  tap_step(1'b1, 1'b0, unused);
  tap_shift(length, data_in, data_out);
endtask
