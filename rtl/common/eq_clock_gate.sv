// Clock gate for idle tones and sections, with the scan enable forcing it open. The gate is also
// open from the first clock edge in reset until the first edge after it, so the registers behind it
// see clock edges during a reset of two cycles or more: a simulation that starts with rst_n already
// low, and so never sees it fall, then resets them too. That term comes from a register of the
// gate's own, so that the enable check stays within the clock tree of the block that holds it.
module eq_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable || in_reset),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
