// Calibration correlator: reference NCO, truncated products and the I and Q sums of one point.
module eq_cal_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [31:0]        ftw,
  input  logic               reference_clear,  // reference phase is 0 in the next cycle
  input  logic               window,           // this cycle's pair belongs to the point
  input  logic               sums_clear,
  input  logic               pair_valid,       // pair popped in the previous cycle
  input  logic [23:0]        pair_data,
  output logic signed [31:0] sum_i,
  output logic signed [31:0] sum_q
);

  // REFERENCE NCO
  logic [31:0] phase_early;
  logic [31:0] phase_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_early <= '0;
      phase_late  <= '0;
    end else if (reference_clear) begin
      phase_early <= '0;
      phase_late  <= ftw;
    end else begin
      phase_early <= phase_early + {ftw[30:0], 1'b0};
      phase_late  <= phase_late + {ftw[30:0], 1'b0};
    end
  end

  // SINE AND COSINE
  // The table registers its output at the edge that registers the popped pair,
  // so both meet in the next cycle.
  logic signed [11:0] sine_early;
  logic signed [11:0] cosine_early;
  logic signed [11:0] sine_late;
  logic signed [11:0] cosine_late;
  logic               window_pair;

  eq_sincos u_reference_early (
    .clk    (clk),
    .rst_n  (rst_n),
    .phase  (phase_early),
    .sine   (sine_early),
    .cosine (cosine_early)
  );

  eq_sincos u_reference_late (
    .clk    (clk),
    .rst_n  (rst_n),
    .phase  (phase_late),
    .sine   (sine_late),
    .cosine (cosine_late)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pair <= 1'b0;
    end else begin
      window_pair <= window;
    end
  end

  // PRODUCTS
  logic signed [11:0] sample_early;
  logic signed [11:0] sample_late;
  // Bits 6:0 of each product are dropped by the truncation.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] product_i_early;
  logic signed [23:0] product_q_early;
  logic signed [23:0] product_i_late;
  logic signed [23:0] product_q_late;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0] term_i_early;
  logic signed [16:0] term_q_early;
  logic signed [16:0] term_i_late;
  logic signed [16:0] term_q_late;
  logic               terms_valid;

  assign sample_early = pair_data[11:0];
  assign sample_late = pair_data[23:12];
  assign product_i_early = sample_early * cosine_early;
  assign product_q_early = sample_early * sine_early;
  assign product_i_late = sample_late * cosine_late;
  assign product_q_late = sample_late * sine_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_i_early <= '0;
      term_q_early <= '0;
      term_i_late  <= '0;
      term_q_late  <= '0;
      terms_valid  <= 1'b0;
    end else begin
      term_i_early <= product_i_early[23:7];
      term_q_early <= product_q_early[23:7];
      term_i_late  <= product_i_late[23:7];
      term_q_late  <= product_q_late[23:7];
      terms_valid  <= pair_valid && window_pair;
    end
  end

  // PAIR SUM
  logic signed [17:0] pair_i;
  logic signed [17:0] pair_q;
  logic               pair_sum_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_i         <= '0;
      pair_q         <= '0;
      pair_sum_valid <= 1'b0;
    end else begin
      pair_i         <= 18'(term_i_early) + 18'(term_i_late);
      pair_q         <= 18'(term_q_early) + 18'(term_q_late);
      pair_sum_valid <= terms_valid;
    end
  end

  // SUMS
  // At most 32767 pairs of at most 65504 each stay below 2^31, so the sums
  // need no saturation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (sums_clear) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (pair_sum_valid) begin
      sum_i <= sum_i + 32'(pair_i);
      sum_q <= sum_q + 32'(pair_q);
    end
  end

endmodule
