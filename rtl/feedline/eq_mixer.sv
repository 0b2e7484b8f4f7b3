// Mixer of one lane, I cos - Q sin scaled by 2^-11.
module eq_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] env_i,
  input  logic signed [15:0] env_q,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,
  output logic signed [16:0] product
);

  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 1;  // read by the partition to balance its pipeline
  /* verilator lint_on UNUSEDPARAM */

  logic signed [28:0] difference;

  // The result fits 17 bits for every 12-bit sine and cosine, -2048 included.
  assign difference = 29'(env_i) * 29'(cosine) - 29'(env_q) * 29'(sine);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= 17'(difference >>> 11);
    end
  end

endmodule
