// Runs March C- on both SRAMs of one eq_feedline by driving its bist_ broadcast as the top's controller would.
`timescale 1ns/1ps
module mbist_feedline_tb;

  localparam realtime PERIOD = 7.142;
  localparam int WORDS = 256;

  // PINS OF eq_feedline
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        sram_hold = 1'b0;
  logic        bist_run = 1'b0;
  logic [1:0]  bist_mask = 2'b00;
  logic        bist_en = 1'b0;
  logic        bist_port = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic        bist_check = 1'b0;
  logic        bist_expect = 1'b0;
  logic        bist_clear = 1'b0;
  wire  [1:0]  bist_fail;
  wire  [1:0]  bist_fail_port;
  wire  [15:0] bist_fail_addr;
  wire         env_ready;
  wire         cfg_ready;
  wire         cfg_rvalid;
  wire  [31:0] cfg_rdata;
  wire  [5:0]  scan_out;
  wire  [31:0] dac_data;

  always #(PERIOD / 2) clk_core = !clk_core;

  eq_feedline dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .env_valid       (1'b0),
    .env_data        (80'd0),
    .env_sync        (1'b0),
    .env_ready       (env_ready),
    .cfg_req         (1'b0),
    .cfg_write       (1'b0),
    .cfg_addr        (10'd0),
    .cfg_wdata       (32'd0),
    .cfg_ready       (cfg_ready),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .cal_en          (1'b0),
    .cal_tone        (1'b0),
    .cal_ftw         (32'd0),
    .cal_amp         (16'd0),
    .cal_phase_clear (1'b0),
    .sram_hold       (sram_hold),
    .bist_run        (bist_run),
    .bist_mask       (bist_mask),
    .bist_en         (bist_en),
    .bist_port       (bist_port),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail),
    .bist_fail_port  (bist_fail_port),
    .bist_fail_addr  (bist_fail_addr),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (6'd0),
    .scan_out        (scan_out),
    .dac_data        (dac_data)
  );

  // BROADCAST
  // Every broadcast signal changes at the falling edge. A read is checked
  // two cycles after it is issued, so the check of each read is queued here
  // and driven from the queue in the cycle it is due.
  logic [1:0] check_queue [2] = '{2'b00, 2'b00};   // {check, expect}, oldest first
  logic       march_port = 1'b0;

  task automatic cycle(input logic read, input logic write, input logic [7:0] address, input logic value);
    @(negedge clk_core);
    bist_port = march_port;
    bist_ren = read;
    bist_wen = write;
    bist_addr = address;
    bist_data = value;
    {bist_check, bist_expect} = check_queue[0];
    check_queue[0] = check_queue[1];
    check_queue[1] = {read, value};
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) cycle(1'b0, 1'b0, 8'd0, 1'b0);
  endtask

  // MARCH C-
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  task automatic march_element(input bit descending, input bit do_read, input logic read_value,
                               input bit do_write, input logic write_value);
    for (int step = 0; step < WORDS; step++) begin
      logic [7:0] address;
      address = descending ? 8'(WORDS - 1 - step) : 8'(step);
      if (do_read) cycle(1'b1, 1'b0, address, read_value);
      if (do_write) cycle(1'b0, 1'b1, address, write_value);
    end
  endtask

  task automatic march(input logic port);
    march_port = port;
    march_element(0, 0, 1'b0, 1, 1'b0);
    march_element(0, 1, 1'b0, 1, 1'b1);
    march_element(0, 1, 1'b1, 1, 1'b0);
    march_element(1, 1, 1'b0, 1, 1'b1);
    march_element(1, 1, 1'b1, 1, 1'b0);
    march_element(0, 1, 1'b0, 0, 1'b0);
  endtask

  // RUN
  // bist_run leads bist_en by 4 cycles and trails it by 4. Accesses start 2
  // cycles after bist_en rises and end 2 cycles before it falls. The results
  // are read 17 cycles after the last check.
  initial begin
    repeat (2) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (16) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_core);

    @(negedge clk_core);
    sram_hold = 1'b1;
    bist_run = 1'b1;
    bist_clear = 1'b1;
    bist_mask = 2'b11;
    @(negedge clk_core);
    bist_clear = 1'b0;
    repeat (3) @(negedge clk_core);
    bist_en = 1'b1;
    idle(1);
    march(1'b0);
    march(1'b1);
    idle(1);
    @(negedge clk_core);
    bist_en = 1'b0;
    {bist_check, bist_expect} = check_queue[0];
    check_queue[0] = check_queue[1];
    @(negedge clk_core);
    {bist_check, bist_expect} = check_queue[0];
    repeat (3) @(negedge clk_core);
    bist_check = 1'b0;
    bist_run = 1'b0;
    @(negedge clk_core);
    sram_hold = 1'b0;
    repeat (16) @(negedge clk_core);

    $display("RESULT fail %b port %b address %h %h", bist_fail, bist_fail_port, bist_fail_addr[15:8],
             bist_fail_addr[7:0]);
    $display("BENCH END");
    $finish;
  end

endmodule
