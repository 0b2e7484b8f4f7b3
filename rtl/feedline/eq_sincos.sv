// Sine and cosine of an NCO phase, one register after the table.
module eq_sincos (
  input  logic               clk,
  input  logic               rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        phase,  // bits 19:0 lie below the table's resolution
  /* verilator lint_on UNUSEDSIGNAL */
  output logic signed [11:0] sine,
  output logic signed [11:0] cosine
);

  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 1;  // read by the partition to balance its pipeline
  /* verilator lint_on UNUSEDPARAM */

  logic [11:0]        cosine_angle;
  logic signed [11:0] sine_value;
  logic signed [11:0] cosine_value;

  // TABLES
  assign cosine_angle = {phase[31:30] + 2'd1, phase[29:20]};

  eq_sine_table u_sine (
    .angle (phase[31:20]),
    .value (sine_value)
  );

  eq_sine_table u_cosine (
    .angle (cosine_angle),
    .value (cosine_value)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine <= '0;
      cosine <= '0;
    end else begin
      sine <= sine_value;
      cosine <= cosine_value;
    end
  end

endmodule
