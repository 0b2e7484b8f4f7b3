// Starts MBIST on eq_top through the TAP, waits for done and reports MBIST_STATUS.
`timescale 1ns/1ps
module mbist_tap_tb;

  `include "top_bench.svh"

  localparam int STATUS_BITS = 102;
  localparam int POLLS = 40;
  localparam logic [9:0] ALL_SRAMS = '1;

  task automatic check(input bit condition, input string text);
    $display("CHECK %s %s", condition ? "pass" : "fail", text);
  endtask

  logic [3:0]   captured;
  logic [127:0] control;
  logic [127:0] status;
  bit           clean_while_busy = 1'b1;
  int           polls = 0;

  initial begin
    repeat (3) @(posedge clk_core);
    apply_resets();
    repeat (20) @(posedge clk_core);

    // START
    // A scan of MBIST_CTRL shifts out the value it replaces.
    tap_reset();
    tap_scan_ir(IR_MBIST_CTRL, captured);
    check(captured === 4'b0001, $sformatf("IR captures 0001 (%b)", captured));
    tap_scan_dr(11, {117'd0, ALL_SRAMS, 1'b1}, control);
    check(control[10:0] === {ALL_SRAMS, 1'b0}, $sformatf("MBIST_CTRL after reset: every SRAM, start 0 (%h)",
                                                         control[10:0]));

    // WAIT FOR DONE
    // Every status bit reads 0 until done.
    tap_scan_ir(IR_MBIST_STATUS, captured);
    do begin
      repeat (20) @(posedge tck);
      tap_scan_dr(STATUS_BITS, '0, status);
      polls++;
      if (status[0] !== 1'b1 && status[STATUS_BITS-1:0] !== '0) clean_while_busy = 1'b0;
    end while (status[0] !== 1'b1 && polls < POLLS);
    check(status[0] === 1'b1, $sformatf("done after %0d status reads, %0.1f us", polls, $realtime / 1000.0));
    check(clean_while_busy, "status reads 0 while done is 0");
    $display("STATUS %b", status[STATUS_BITS-1:0]);

    // Start has cleared itself once done returned.
    tap_scan_ir(IR_MBIST_CTRL, captured);
    tap_scan_dr(11, {117'd0, ALL_SRAMS, 1'b0}, control);
    check(control[0] === 1'b0, $sformatf("start cleared after the run (MBIST_CTRL %h)", control[10:0]));

    $display("BENCH END");
    $finish;
  end

endmodule
