// Core reset control: SRAM hold first, internal reset four edges after the fall.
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
  logic request_n;    // low from the fourth edge
  logic release_in_n;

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
    request_n <= delayed_n;
  end

  // INTERNAL RESET
  assign release_in_n = test_mode ? rst_core_n : request_n;

  eq_reset_sync u_release (
    .clk       (clk_core),
    .rst_in_n  (release_in_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

endmodule
