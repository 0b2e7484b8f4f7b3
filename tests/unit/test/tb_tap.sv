// TAP test: IDCODE, instructions and MBIST runs on one wrapper through the TAP.
module tb_tap;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  always #3.571 clk = !clk;
  always #25 tck = !tck;

  // DESIGN
  // The delay line stands as SRAM 3, behind one register stage each way as
  // at a partition's edge. The other nine report passed.
  logic       bist_run;
  logic       bist_en;
  logic       bist_port;
  logic       bist_wen;
  logic       bist_ren;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_check;
  logic       bist_expect;
  logic       bist_clear;
  logic [9:0] bist_mask;
  logic [9:0] fail;
  logic [9:0] fail_port;
  logic [79:0] fail_addr;

  eq_test_ctrl u_test_ctrl (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .clk_core    (clk),
    .rst_core_n  (rst_n),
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
    .fail        (fail),
    .fail_port   (fail_port),
    .fail_addr   (fail_addr)
  );

  // The top holds the functional enables low from shortly after its reset
  // pin falls, and asserts the internal reset some edges later.
  logic       reset_hold = 1'b0;
  logic       run_q;
  logic       en_q;
  logic       port_q;
  logic       wen_q;
  logic       ren_q;
  logic [7:0] addr_q;
  logic       data_q;
  logic       check_q;
  logic       expect_q;
  logic       clear_q;
  logic       mask_q;

  always_ff @(posedge clk) begin
    run_q    <= bist_run;
    en_q     <= bist_en;
    port_q   <= bist_port;
    wen_q    <= bist_wen;
    ren_q    <= bist_ren;
    addr_q   <= bist_addr;
    data_q   <= bist_data;
    check_q  <= bist_check;
    expect_q <= bist_expect;
    clear_q  <= bist_clear;
    mask_q   <= bist_mask[3];
  end

  logic [15:0] delay_a_dout;
  logic [15:0] delay_b_dout;
  logic        delay_fail;
  logic        delay_fail_port;
  logic [7:0]  delay_fail_addr;
  logic [7:0]  sweep = 8'h00;

  always_ff @(posedge clk) begin
    sweep <= sweep + 8'd1;
  end

  eq_sram_delay u_delay (
    .clk         (clk),
    .rst_n       (rst_n),
    .sram_hold   (run_q || reset_hold),
    .a_men       (1'b1),
    .a_wen       (1'b0),
    .a_ren       (1'b1),
    .a_addr      (sweep),
    .a_din       ('0),
    .a_dout      (delay_a_dout),
    .b_men       (1'b1),
    .b_wen       (1'b0),
    .b_ren       (1'b1),
    .b_addr      (~sweep),
    .b_din       ('0),
    .b_dout      (delay_b_dout),
    .bist_en     (en_q),
    .bist_enable (mask_q),
    .bist_port   (port_q),
    .bist_wen    (wen_q),
    .bist_ren    (ren_q),
    .bist_addr   (addr_q),
    .bist_data   (data_q),
    .bist_check  (check_q),
    .bist_expect (expect_q),
    .bist_clear  (clear_q),
    .fail        (delay_fail),
    .fail_port   (delay_fail_port),
    .fail_addr   (delay_fail_addr)
  );

  always_ff @(posedge clk) begin
    fail      <= {6'b0, delay_fail, 3'b0};
    fail_port <= {6'b0, delay_fail_port, 3'b0};
    fail_addr <= {48'b0, delay_fail_addr, 24'b0};
  end

  // WATCHES
  // tdo moves only on a falling tck edge and is 0 outside the shift states.
  // Runs are counted at bist_run's rising edge.
  int tdo_errors = 0;
  int run_count = 0;
  int run_cycles = 0;
  logic run_before = 1'b0;

  always @(tdo) begin
    if (trst_n && (tck !== 1'b0)) tdo_errors++;
  end

  always @(posedge tck) begin
    if (trst_n && (u_test_ctrl.u_tap.state != u_test_ctrl.u_tap.SHIFT_DR)
        && (u_test_ctrl.u_tap.state != u_test_ctrl.u_tap.SHIFT_IR) && (tdo !== 1'b0)) begin
      tdo_errors++;
    end
  end

  always @(posedge clk) begin
    run_before <= bist_run;
    if (bist_run && !run_before) run_count <= run_count + 1;
    if (bist_run) run_cycles <= run_cycles + 1;
  end

  // JTAG
  // tms and tdi change on the falling edge, tdo is taken on the rising edge.
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic idle(input int count);
    logic unused;
    for (int i = 0; i < count; i++) step(1'b0, 1'b0, unused);
  endtask

  task automatic shift(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], data_out[i]);
    end
  endtask

  task automatic scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic         unused;
    logic [127:0] out;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    shift(4, {124'b0, instruction}, out);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    captured = out[3:0];
  endtask

  task automatic scan_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    logic unused;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    shift(length, data_in, data_out);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic reset_by_tms();
    logic unused;
    for (int i = 0; i < 5; i++) step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // MBIST TASKS
  localparam logic [3:0] IR_EXTEST = 4'b0000;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SAMPLE = 4'b0010;
  localparam logic [3:0] IR_CTRL = 4'b0100;
  localparam logic [3:0] IR_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  task automatic write_ctrl(input logic [9:0] mask, input logic start);
    logic [3:0]   captured;
    logic [127:0] out;
    scan_ir(IR_CTRL, captured);
    scan_dr(11, {117'b0, mask, start}, out);
  endtask

  // Every scan of MBIST_CTRL ends in Update-DR, so a read writes the mask
  // given here with start 0.
  task automatic read_ctrl(input logic [9:0] mask, output logic [10:0] value);
    logic [3:0]   captured;
    logic [127:0] out;
    scan_ir(IR_CTRL, captured);
    scan_dr(11, {117'b0, mask, 1'b0}, out);
    value = out[10:0];
  endtask

  task automatic read_status(output logic [101:0] status);
    logic [3:0]   captured;
    logic [127:0] out;
    scan_ir(IR_STATUS, captured);
    scan_dr(102, '0, out);
    status = out[101:0];
  endtask

  task automatic wait_done(output logic [101:0] status, output bit finished);
    finished = 1'b0;
    for (int i = 0; i < 100; i++) begin
      idle(20);
      read_status(status);
      if (status[0]) begin
        finished = 1'b1;
        break;
      end
    end
  endtask

  task automatic set_fault(input bit on_a, input bit on_b, input logic [7:0] address, input logic [3:0] bit_index);
    u_delay.u_sram.fault_on_a = on_a;
    u_delay.u_sram.fault_on_b = on_b;
    u_delay.u_sram.fault_addr = address;
    u_delay.u_sram.fault_bit = bit_index;
  endtask

  task automatic check_status(input string name, input logic [101:0] status, input logic aborted,
                              input logic sram3_fail, input logic sram3_port, input logic [7:0] sram3_addr);
    logic [101:0] expected;
    expected = '0;
    expected[0] = 1'b1;
    expected[1] = aborted;
    expected[2 + 10 * 3] = sram3_fail;
    expected[3 + 10 * 3] = sram3_port;
    expected[4 + 10 * 3 +: 8] = sram3_addr;
    check(status == expected, {name, ": status"});
    if (status != expected) begin
      $display("  read     %h", status);
      $display("  expected %h", expected);
    end
  endtask

  task automatic core_reset(input int cycles);
    reset_hold = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    reset_hold = 1'b0;
  endtask

  // TESTS
  logic [3:0]   captured;
  logic [127:0] out;
  logic [10:0]  ctrl;
  logic [101:0] status;
  bit           finished;
  int           runs_before;
  int           cycles_before;

  initial begin
    repeat (4) @(negedge tck);
    trst_n = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    // IDCODE after reset, IR capture and the bypass instructions
    scan_dr(32, '0, out);
    check(out[31:0] == 32'h1EC0_1001, "IDCODE after TAP reset");
    $display("IDCODE 0x%08h", out[31:0]);
    scan_ir(IR_BYPASS, captured);
    check(captured == 4'b0001, "IR captures 0001");
    scan_dr(9, 128'h1A5, out);
    check(out[8:0] == {8'hA5, 1'b0}, "BYPASS is one bit and captures 0");
    scan_ir(IR_EXTEST, captured);
    scan_dr(9, 128'h1A5, out);
    check(out[8:0] == {8'hA5, 1'b0}, "EXTEST selects BYPASS");
    scan_ir(IR_SAMPLE, captured);
    scan_dr(9, 128'h1A5, out);
    check(out[8:0] == {8'hA5, 1'b0}, "SAMPLE/PRELOAD selects BYPASS");
    scan_ir(4'b1010, captured);
    scan_dr(9, 128'h1A5, out);
    check(out[8:0] == {8'hA5, 1'b0}, "unused code selects BYPASS");
    scan_ir(IR_IDCODE, captured);
    scan_dr(33, 128'h1, out);
    check(out[32:0] == {1'b1, 32'h1EC0_1001}, "IDCODE is 32 bits");
    reset_by_tms();
    scan_dr(32, '0, out);
    check(out[31:0] == 32'h1EC0_1001, "IDCODE after Test-Logic-Reset by tms");

    // Control register
    read_ctrl(10'h3FF, ctrl);
    check(ctrl == {10'h3FF, 1'b0}, "MBIST_CTRL after reset: all SRAMs, no start");
    write_ctrl(10'h2A5, 1'b0);
    read_ctrl(10'h3FF, ctrl);
    check(ctrl == {10'h2A5, 1'b0}, "MBIST_CTRL reads back");
    check(run_count == 0, "no run without start");

    // Run with a fault on both ports at 0x5A
    set_fault(1'b1, 1'b1, 8'h5A, 4'd7);
    write_ctrl(10'h3FF, 1'b1);
    wait_done(status, finished);
    check(finished, "run 1 done");
    check_status("run 1, fault at 0x5A", status, 1'b0, 1'b1, 1'b0, 8'h5A);
    read_ctrl(10'h3FF, ctrl);
    check(ctrl == {10'h3FF, 1'b0}, "start clears itself");
    check(run_count == 1, "one run");
    check(u_delay.u_sram.protocol_errors == 0, "datasheet rules around BIST_EN");

    // Port B only
    set_fault(1'b0, 1'b1, 8'h21, 4'd0);
    write_ctrl(10'h3FF, 1'b1);
    wait_done(status, finished);
    check(finished, "run 2 done");
    check_status("run 2, fault on port B at 0x21", status, 1'b0, 1'b1, 1'b1, 8'h21);

    // Good SRAM
    set_fault(1'b0, 1'b0, 8'h00, 4'd0);
    write_ctrl(10'h3FF, 1'b1);
    wait_done(status, finished);
    check(finished, "run 3 done");
    check_status("run 3, good SRAM", status, 1'b0, 1'b0, 1'b0, 8'h00);

    // Masked SRAM reads as passed
    set_fault(1'b1, 1'b1, 8'h5A, 4'd7);
    write_ctrl(10'h3F7, 1'b1);
    wait_done(status, finished);
    check(finished, "run 4 done");
    check_status("run 4, SRAM 3 masked", status, 1'b0, 1'b0, 1'b0, 8'h00);

    // Core reset during a run aborts it and never restarts it
    write_ctrl(10'h3FF, 1'b1);
    wait (bist_run);
    repeat (500) @(negedge clk);
    core_reset(20);
    runs_before = run_count;
    wait_done(status, finished);
    check(finished, "run 5 done after core reset");
    check_status("run 5, core reset during the run", status, 1'b1, 1'b0, 1'b0, 8'h00);
    read_ctrl(10'h3FF, ctrl);
    check(ctrl[0] == 1'b0, "abort clears start");
    repeat (6000) @(negedge clk);
    check(run_count == runs_before, "no run after the abort");
    write_ctrl(10'h3FF, 1'b1);
    wait_done(status, finished);
    check(finished, "run 6 done");
    check_status("run 6, after the abort", status, 1'b0, 1'b1, 1'b0, 8'h5A);

    // Start held through a core reset
    reset_hold = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    write_ctrl(10'h3FF, 1'b1);
    repeat (20) @(negedge clk);
    runs_before = run_count;
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    reset_hold = 1'b0;
    wait_done(status, finished);
    check(finished, "run 7 done");
    check_status("run 7, start high when the core reset ends", status, 1'b1, 1'b0, 1'b0, 8'h00);
    repeat (6000) @(negedge clk);
    check(run_count == runs_before, "no run from a start held through reset");

    // Core reset after a finished run does not rerun it
    write_ctrl(10'h3FF, 1'b1);
    wait_done(status, finished);
    check(finished, "run 8 done");
    runs_before = run_count;
    core_reset(20);
    repeat (6000) @(negedge clk);
    check(run_count == runs_before, "no run after a core reset");

    // TAP reset during a run does not stop it
    write_ctrl(10'h3FF, 1'b1);
    wait (bist_run);
    cycles_before = run_cycles;
    repeat (300) @(negedge clk);
    @(negedge tck);
    trst_n = 1'b0;
    repeat (4) @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b1;
    idle(2);
    wait_done(status, finished);
    check(finished, "run 9 done after a TAP reset");
    check_status("run 9, TAP reset during the run", status, 1'b0, 1'b1, 1'b0, 8'h5A);
    check(run_cycles - cycles_before > 5120, "run 9 ran to its end");
    $display("bist_run high for %0d cycles", run_cycles - cycles_before);

    check(tdo_errors == 0, "tdo on the falling edge and 0 outside shift");
    check(u_delay.u_sram.protocol_errors == 0, "datasheet rules around BIST_EN, all runs");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("TAP test failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
