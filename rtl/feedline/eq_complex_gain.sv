// Complex gain g e^(j phi) applied to one tone envelope.
module eq_complex_gain (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] env_i,
  input  logic signed [15:0] env_q,
  input  logic [11:0]        gain,   // unsigned Q1.11
  input  logic [9:0]         phase,  // turns times 1024
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 3;  // read by the partition to balance its pipeline
  /* verilator lint_on UNUSEDPARAM */

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value[18:15] == {4{value[15]}}) begin
      return value[15:0];
    end
    return value[18] ? 16'sh8000 : 16'sh7fff;
  endfunction

  // STAGE 1: SINE AND COSINE OF PHI
  logic signed [11:0] cosine_value;
  logic signed [11:0] sine_value;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic [11:0]        gain_delayed;
  logic signed [15:0] env_i_stage1;
  logic signed [15:0] env_q_stage1;

  eq_sine_table u_cosine (
    .angle ({phase[9:8] + 2'd1, phase[7:0], 2'b00}),
    .value (cosine_value)
  );

  eq_sine_table u_sine (
    .angle ({phase, 2'b00}),
    .value (sine_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine <= '0;
      gain_delayed <= '0;
      env_i_stage1 <= '0;
      env_q_stage1 <= '0;
    end else begin
      cosine <= cosine_value;
      sine <= sine_value;
      gain_delayed <= gain;
      env_i_stage1 <= env_i;
      env_q_stage1 <= env_q;
    end
  end

  // STAGE 2: SCALED COSINE AND SINE
  logic signed [24:0] gain_cosine_product;
  logic signed [24:0] gain_sine_product;
  logic signed [12:0] gain_cosine;
  logic signed [12:0] gain_sine;
  logic signed [15:0] env_i_stage2;
  logic signed [15:0] env_q_stage2;

  assign gain_cosine_product = 25'(signed'({1'b0, gain_delayed})) * 25'(cosine);
  assign gain_sine_product = 25'(signed'({1'b0, gain_delayed})) * 25'(sine);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_cosine <= '0;
      gain_sine <= '0;
      env_i_stage2 <= '0;
      env_q_stage2 <= '0;
    end else begin
      gain_cosine <= 13'(gain_cosine_product >>> 11);
      gain_sine <= 13'(gain_sine_product >>> 11);
      env_i_stage2 <= env_i_stage1;
      env_q_stage2 <= env_q_stage1;
    end
  end

  // STAGE 3: ROTATION
  logic signed [29:0] rotated_i;
  logic signed [29:0] rotated_q;

  assign rotated_i = 30'(env_i_stage2) * 30'(gain_cosine) - 30'(env_q_stage2) * 30'(gain_sine);
  assign rotated_q = 30'(env_i_stage2) * 30'(gain_sine) + 30'(env_q_stage2) * 30'(gain_cosine);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= saturate(19'(rotated_i >>> 11));
      out_q <= saturate(19'(rotated_q >>> 11));
    end
  end

endmodule
