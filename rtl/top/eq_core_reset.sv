// Core reset control: SRAM hold first, internal reset four edges after the fall
// and released three edges after the rise.
module eq_core_reset (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic test_mode,
  input  logic bist_run,
  output logic reset_pending,
  output logic sram_hold,
  output logic core_reset_n
);

  logic sampled_n;    // low from the second edge after the fall
  logic delayed_n;
  logic request_n;    // low from the fourth edge after the fall, high from the third after the rise

  // SAMPLE THE PORT
  // The sampler is never reset, so that it can announce the reset before it acts.
  eq_sync u_sample (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (sampled_n)
  );

  assign reset_pending = !sampled_n;

  // HOLD AND DELAY
  // No reset on these: the hold must rise while the core is still running, and
  // the delay decides when the core reset asserts.
  always_ff @(posedge clk_core) begin
    sram_hold <= bist_run || !sampled_n;
    delayed_n <= sampled_n;
    request_n <= sampled_n || delayed_n;
  end

  // INTERNAL RESET
  // request_n is already synchronous to clk_core, so it drives the core's reset
  // tree directly. In test mode the tester drives the reset from the pin.
  assign core_reset_n = test_mode ? rst_core_n : request_n;

endmodule
