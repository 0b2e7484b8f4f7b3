// Testbench of eq_feedline alone: its outputs through a reset, and cfg_ready around a read.
module eq_feedline_ports_tb;
  import eq_pkg::*;

  // PORTS
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        env_valid = 1'b0;
  logic [79:0] env_data = '0;
  logic        env_sync = 1'b0;
  logic        env_ready;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [9:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ready;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic        sram_hold = 1'b0;
  logic        bist_run = 1'b0;
  logic [1:0]  bist_mask = 2'b00;
  logic [1:0]  bist_fail;
  logic [1:0]  bist_fail_port;
  logic [15:0] bist_fail_addr;
  logic [5:0]  scan_out;
  logic [31:0] dac_data;

  eq_feedline dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .env_valid       (env_valid),
    .env_data        (env_data),
    .env_sync        (env_sync),
    .env_ready       (env_ready),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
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
    .bist_en         (1'b0),
    .bist_port       (1'b0),
    .bist_wen        (1'b0),
    .bist_ren        (1'b0),
    .bist_addr       (8'd0),
    .bist_data       (1'b0),
    .bist_check      (1'b0),
    .bist_expect     (1'b0),
    .bist_clear      (1'b0),
    .bist_fail       (bist_fail),
    .bist_fail_port  (bist_fail_port),
    .bist_fail_addr  (bist_fail_addr),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (6'd0),
    .scan_out        (scan_out),
    .dac_data        (dac_data)
  );

  localparam int FORMAT_CYCLES = 2;              // write accepted to the first word in the new format
  localparam logic [31:0] OFFSET_BINARY = 32'h8000_8000;

  // CLOCK
  real period_ns = 7.142;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.142;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // CHECK ACCOUNTING
  string  test_name;
  int     error_count = 0;
  longint edge_index = 0;   // clk_core rising edges so far

  always @(posedge clk_core)
    edge_index++;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR edge %0d: %s", edge_index, message);
  endfunction

  // Watchdog: every run is bounded in clk_core cycles.
  always @(posedge clk_core) begin
    if (edge_index > 20000) begin
      $display("ERROR watchdog: %s still running after %0d cycles", test_name, edge_index);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // STEPS
  // Inputs change and outputs are read a quarter period after a rising edge.
  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk_core);
      #(period_ns / 4.0);
    end
  endtask

  // The outputs that are not 0, by name.
  function automatic string busy_outputs();
    string names = "";
    if (env_ready !== 1'b0) names = {names, " env_ready"};
    if (cfg_ready !== 1'b0) names = {names, " cfg_ready"};
    if (cfg_rvalid !== 1'b0) names = {names, " cfg_rvalid"};
    if (cfg_rdata !== '0) names = {names, " cfg_rdata"};
    if (bist_fail !== '0) names = {names, " bist_fail"};
    if (bist_fail_port !== '0) names = {names, " bist_fail_port"};
    if (bist_fail_addr !== '0) names = {names, " bist_fail_addr"};
    if (scan_out !== '0) names = {names, " scan_out"};
    if (dac_data !== '0) names = {names, " dac_data"};
    return names;
  endfunction

  // While the reset is low, checked at once and a quarter period after every edge.
  task automatic reset_low(int cycles, string what);
    string names;
    #(period_ns / 16.0);
    names = busy_outputs();
    if (names != "")
      fail($sformatf("%s: not 0 right after rst_core_n fell:%s", what, names));
    for (int k = 0; k < cycles; k++) begin
      step();
      names = busy_outputs();
      if (names != "")
        fail($sformatf("%s: not 0 with rst_core_n low:%s", what, names));
    end
  endtask

  // CONFIGURATION PORT
  // Accepted at the first edge with cfg_ready high.
  task automatic request(bit write, logic [9:0] address, logic [31:0] data, output longint accepted);
    int waited = 0;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    do begin
      logic ready = cfg_ready;
      step();
      waited++;
      if (ready) begin
        accepted = edge_index;
        break;
      end
    end while (waited < 50);
    if (waited == 50)
      fail($sformatf("%s of %03h not accepted in 50 cycles", write ? "write" : "read", address));
    cfg_req = 1'b0;
  endtask

  task automatic write(logic [9:0] address, logic [31:0] data);
    longint accepted;
    request(1'b1, address, data, accepted);
  endtask

  // cfg_ready falls at the edge that accepts a read and rises again with that
  // read's cfg_rvalid, when nothing else holds the port.
  task automatic read(logic [9:0] address, logic [31:0] expected, string what);
    longint accepted;
    request(1'b0, address, '0, accepted);
    if (cfg_ready !== 1'b0)
      fail($sformatf("%s: cfg_ready high after the edge that accepted the read", what));
    for (int k = 0; k < 10 && cfg_rvalid !== 1'b1; k++) begin
      step();
      if (cfg_rvalid !== 1'b1 && cfg_ready !== 1'b0)
        fail($sformatf("%s: cfg_ready rose %0d edges after the read, before cfg_rvalid", what, edge_index - accepted));
    end
    if (cfg_rvalid !== 1'b1)
      fail($sformatf("%s: no cfg_rvalid within 10 edges", what));
    else if (cfg_ready !== 1'b1)
      fail($sformatf("%s: cfg_ready low at the edge of cfg_rvalid", what));
    if (cfg_rvalid === 1'b1 && cfg_rdata !== expected)
      fail($sformatf("%s: read %08h, expected %08h", what, cfg_rdata, expected));
  endtask

  // AFTER A RESET
  // env_ready and cfg_ready rise at the first edge; the rest stays 0 while
  // nothing is read, run or played.
  task automatic reset_release(string what);
    rst_core_n = 1'b1;
    step();
    if (env_ready !== 1'b1 || cfg_ready !== 1'b1)
      fail($sformatf("%s: env_ready %b, cfg_ready %b at the first edge after the reset", what, env_ready, cfg_ready));
    for (int k = 0; k < 40; k++) begin
      if (cfg_rvalid !== 1'b0 || cfg_rdata !== '0 || bist_fail !== '0 || bist_fail_port !== '0
          || bist_fail_addr !== '0 || dac_data !== '0 || scan_out !== '0)
        fail($sformatf("%s: outputs left 0 %0d edges after the reset with the partition idle:%s", what, k + 1,
                       busy_outputs()));
      step();
    end
  endtask

  function automatic logic [79:0] beat(int i0, bit enable0);
    return {1'b0, enable0, 7'd0, 7'd0, 16'd0, 16'd0, 16'd0, 16'(i0)};
  endfunction

  // A write to dac_format while the partition is quiet.
  task automatic format_switch(bit offset);
    longint accepted;
    logic [31:0] previous;
    previous = dac_data;
    request(1'b1, 10'h132, {31'd0, offset}, accepted);
    for (int k = 1; k <= 6; k++) begin
      step();
      if (dac_data !== (k < FORMAT_CYCLES ? previous : (offset ? OFFSET_BINARY : 32'h0)))
        fail($sformatf("dac_data %h %0d edges after a write of %0d to dac_format", dac_data, k, offset));
    end
  endtask

  // REQUESTS AT THE SRAM HOLD
  // sram_hold and bist_run rise together, so that edge w is the first edge to
  // sample them, and a request is accepted at edge w - lead. bist_mask leaves
  // the coefficient store out of the test, so it keeps its content through
  // the window. Every cfg_rvalid up to 24 edges after the window is counted.
  localparam int HOLD_CYCLES = 12;

  task automatic request_at_hold(bit write, logic [9:0] address, logic [31:0] data, int lead, output int answers,
                                 output logic [31:0] answer);
    answers = 0;
    answer = '0;
    bist_mask = 2'b10;
    step(2);
    if (cfg_ready !== 1'b1)
      fail($sformatf("cfg_ready low ahead of a request at edge w - %0d", lead));
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    if (lead == 0) begin
      sram_hold = 1'b1;
      bist_run = 1'b1;
    end
    step();
    cfg_req = 1'b0;
    for (int k = 0; k < lead + HOLD_CYCLES + 24; k++) begin
      if (cfg_rvalid === 1'b1) begin
        answers++;
        answer = cfg_rdata;
      end
      if (k == lead + 1 && cfg_ready !== 1'b0)
        fail($sformatf("cfg_ready high at edge w + 1 after a request at edge w - %0d", lead));
      if (k == lead - 1) begin
        sram_hold = 1'b1;
        bist_run = 1'b1;
      end
      if (k == lead + HOLD_CYCLES - 1) begin
        sram_hold = 1'b0;
        bist_run = 1'b0;
      end
      step();
    end
    bist_mask = 2'b00;
  endtask

  // A read must answer the stored word once, and a write must be made.
  task automatic hold_requests();
    int answers;
    logic [31:0] answer;
    for (int lead = 4; lead >= 0; lead--) begin
      string when;
      when = {lead == 0 ? "at edge w" : $sformatf("at edge w - %0d", lead), " (w first samples sram_hold)"};
      write(10'h0A9, 32'hCD04_5803);
      write(10'h0DC, 32'h250C_689B);
      read(10'h0A9, 32'hCD04_5803, "coefficient read ahead of the hold");

      request_at_hold(1'b0, 10'h0DC, '0, lead, answers, answer);
      if (answers != 1)
        fail($sformatf("coefficient read taken with cfg_ready high %s: %0d answers, expected 1", when, answers));
      else if (answer !== 32'h250C_689B)
        fail($sformatf("coefficient read taken with cfg_ready high %s: read %08h, expected the stored 250c689b", when,
                       answer));

      request_at_hold(1'b1, 10'h0A9, 32'hB584_7EC8, lead, answers, answer);
      if (answers != 0)
        fail($sformatf("coefficient write taken with cfg_ready high %s: %0d answers", when, answers));
      read(10'h0A9, 32'hB584_7EC8, $sformatf("coefficient write taken with cfg_ready high %s", when));
    end
  endtask

  // RUN
  task automatic run_ports();
    longint started;

    // power-on reset, asserted between edges
    #(period_ns / 8.0);
    rst_core_n = 1'b0;
    reset_low(16, "power-on reset");
    reset_release("power-on reset");

    // read timing, from a register and from the coefficient store
    write(ADDR_FTW0, 32'h5A5A_1234);
    write(10'h02A, 32'h8001_0C35);
    step(4);
    read(ADDR_FTW0, 32'h5A5A_1234, "ftw0 read");
    step(2);
    read(10'h02A, 32'h8001_0C35, "coefficient read");
    read(ADDR_FTW0, 32'h5A5A_1234, "read right after a read");

    // a reset asserted in the cycle of a read's cfg_rvalid discards it at once
    request(1'b0, 10'h02A, '0, started);
    while (cfg_rvalid !== 1'b1 && edge_index < started + 10)
      step();
    if (cfg_rvalid !== 1'b1 || cfg_rdata === '0)
      fail("no read answer to reset against");
    rst_core_n = 1'b0;
    reset_low(16, "reset during cfg_rvalid");
    reset_release("reset during cfg_rvalid");

    // a reset while a frame plays
    write(10'h000, 32'h8000_0000);
    write(ADDR_FTW0, 32'h0100_0000);
    step(4);
    env_valid = 1'b1;
    env_sync = 1'b1;
    env_data = beat(8000, 1'b1);
    step();
    env_valid = 1'b0;
    env_sync = 1'b0;
    started = edge_index;
    while (dac_data === '0 && edge_index < started + 60)
      step();
    if (dac_data === '0)
      fail("the frame never reached dac_data");
    rst_core_n = 1'b0;
    reset_low(16, "reset during a frame");
    reset_release("reset during a frame");

    // sram_hold through the reset: cfg_ready waits for the registered hold
    sram_hold = 1'b1;
    step();
    rst_core_n = 1'b0;
    reset_low(16, "reset with sram_hold high");
    rst_core_n = 1'b1;
    step(6);
    if (env_ready !== 1'b1 || cfg_ready !== 1'b0)
      fail($sformatf("sram_hold high after the reset: env_ready %b, cfg_ready %b", env_ready, cfg_ready));
    sram_hold = 1'b0;
    step();
    if (cfg_ready !== 1'b0)
      fail("cfg_ready rose at the edge that registers sram_hold low");
    step();
    if (cfg_ready !== 1'b1)
      fail("cfg_ready low at the edge after sram_hold was registered low");
    read(ADDR_FTW0, 32'h0, "ftw0 after a reset");

    // bist_run high as the reset ends: its register leaves the reset at 0,
    // so both ready outputs are high for the first cycle alone
    bist_run = 1'b1;
    step();
    rst_core_n = 1'b0;
    reset_low(16, "reset with bist_run high");
    rst_core_n = 1'b1;
    step();
    if (env_ready !== 1'b1 || cfg_ready !== 1'b1)
      fail($sformatf("bist_run high: env_ready %b, cfg_ready %b at the first edge after the reset", env_ready, cfg_ready));
    step();
    for (int k = 0; k < 8; k++) begin
      if (env_ready !== 1'b0 || cfg_ready !== 1'b0 || dac_data !== '0)
        fail($sformatf("bist_run high: env_ready %b, cfg_ready %b, dac_data %h %0d edges after the reset",
                       env_ready, cfg_ready, dac_data, k + 2));
      step();
    end
    bist_run = 1'b0;
    step();
    if (env_ready !== 1'b0 || cfg_ready !== 1'b0)
      fail("env_ready or cfg_ready rose at the edge that registers bist_run low");
    step();
    if (env_ready !== 1'b1 || cfg_ready !== 1'b1)
      fail("env_ready or cfg_ready low at the edge after bist_run was registered low");

    // offset binary: the quiet word switches exactly FORMAT_CYCLES edges
    // after a write, keeps its format through a tone and bist_run, and is
    // 0 again after a reset
    step(2);
    if (dac_data !== '0)
      fail($sformatf("dac_data %h before the format write", dac_data));
    format_switch(1'b1);
    read(10'h132, 32'h1, "dac_format after a write of 1");
    format_switch(1'b0);
    read(10'h132, 32'h0, "dac_format after a write of 0");
    format_switch(1'b1);

    env_valid = 1'b1;
    env_sync = 1'b1;
    env_data = beat(8000, 1'b1);
    step();
    env_valid = 1'b0;
    env_sync = 1'b0;
    started = edge_index;
    while (dac_data === OFFSET_BINARY && edge_index < started + 60)
      step();
    if (dac_data === OFFSET_BINARY)
      fail("the frame never reached dac_data in offset binary");
    bist_run = 1'b1;
    step(2);
    for (int k = 0; k < 8; k++) begin
      if (dac_data !== OFFSET_BINARY)
        fail($sformatf("bist_run high in offset binary: dac_data %h", dac_data));
      step();
    end
    bist_run = 1'b0;
    step(2);
    read(10'h132, 32'h1, "dac_format after bist_run");

    rst_core_n = 1'b0;
    reset_low(16, "reset in offset binary");
    reset_release("reset in offset binary");
    read(10'h132, 32'h0, "dac_format after a reset");

    // requests accepted next to the SRAM hold
    hold_requests();
  endtask

  // FINISH
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "ports";
    case (test_name)
      "ports": run_ports();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    step(4);
    $display("run %s: %0d cycles, %0d errors", test_name, edge_index, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
