// One tone: phase accumulator, clock gate, sine and cosine, and the mixers of both lanes.
module eq_tone #(
  parameter bit MIXER_INPUT_REGISTER = 1'b1,  // one stage between envelope and mixer
  parameter int KEEP_CYCLES = 15
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  output logic               tone_clk,
  input  logic               wake,           // an enabled word is on its way to the mixer
  input  logic               keep_on,        // calibration drive or MBIST window
  input  logic [31:0]        ftw,
  input  logic               phase_clear,
  input  logic               cal_select,
  input  logic signed [15:0] cal_amp,
  input  logic signed [15:0] envelope_i,
  input  logic signed [15:0] envelope_q,
  output logic signed [16:0] product [2]
);

  // PHASE ACCUMULATOR
  // Never gated, so the carrier phase runs on through any gap.
  logic [31:0] accumulator;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (phase_clear) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator + {ftw[30:0], 1'b0};
    end
  end

  // CLOCK GATE
  // The gate opens before an enabled word reaches the mixer, so the phase and sine registers
  // are refilled, and closes KEEP_CYCLES after the mixer input went to zero, once zeros have
  // passed through every gated register. A closed gate therefore changes no value. The gate is
  // also open around a reset (eq_clock_gate).
  logic       live;
  logic [3:0] keep_count;

  assign live = cal_select || (envelope_i != 16'sd0) || (envelope_q != 16'sd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep_count <= '0;
    end else if (wake || keep_on || live) begin
      keep_count <= 4'(KEEP_CYCLES);
    end else if (keep_count != 4'd0) begin
      keep_count <= keep_count - 4'd1;
    end
  end

  eq_clock_gate u_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (keep_count != 4'd0),
    .scan_en (scan_en),
    .gclk    (tone_clk)
  );

  // LANE PHASES
  // The sine table reads phase bits 31:20 only, so only those are registered.
  logic [11:0] lane1_phase;
  logic [11:0] phase [2];

  assign lane1_phase = 12'((accumulator + ftw) >> 20);

  always_ff @(posedge tone_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase[0] <= '0;
      phase[1] <= '0;
    end else begin
      phase[0] <= accumulator[31:20];
      phase[1] <= lane1_phase;
    end
  end

  // MIXER INPUT
  logic signed [15:0] select_i;
  logic signed [15:0] select_q;
  logic signed [15:0] mixer_i;
  logic signed [15:0] mixer_q;

  assign select_i = cal_select ? cal_amp : envelope_i;
  assign select_q = cal_select ? 16'sd0 : envelope_q;

  if (MIXER_INPUT_REGISTER) begin : g_mixer_register
    always_ff @(posedge tone_clk or negedge rst_n) begin
      if (!rst_n) begin
        mixer_i <= '0;
        mixer_q <= '0;
      end else begin
        mixer_i <= select_i;
        mixer_q <= select_q;
      end
    end
  end else begin : g_mixer_direct
    assign mixer_i = select_i;
    assign mixer_q = select_q;
  end

  // LANES
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [11:0] sine;
    logic signed [11:0] cosine;

    eq_sincos u_sincos (
      .clk    (tone_clk),
      .rst_n  (rst_n),
      .phase  ({phase[lane], 20'd0}),
      .sine   (sine),
      .cosine (cosine)
    );

    eq_mixer u_mixer (
      .clk     (tone_clk),
      .rst_n   (rst_n),
      .env_i   (mixer_i),
      .env_q   (mixer_q),
      .cosine  (cosine),
      .sine    (sine),
      .product (product[lane])
    );
  end

endmodule
