// First-order IIR section in four-step look-ahead form over two lanes.
module eq_iir_section (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               commit,         // the pair after the pulse is the first of the new set
  input  logic               enable_shadow,
  input  logic signed [15:0] b0_shadow,
  input  logic signed [15:0] b1_shadow,
  input  logic signed [15:0] a1_shadow,
  input  logic signed [15:0] a2_shadow,
  input  logic signed [15:0] a4_shadow,
  input  logic signed [15:0] x_lane0,        // sample n, n even
  input  logic signed [15:0] x_lane1,        // sample n + 1
  output logic signed [15:0] y_lane0,
  output logic signed [15:0] y_lane1
);

  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 4;  // read by the partition to balance its pipeline
  /* verilator lint_on UNUSEDPARAM */

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value[18:15] == {4{value[15]}}) begin
      return value[15:0];
    end
    return value[18] ? 16'sh8000 : 16'sh7fff;
  endfunction

  // ACTIVE SET
  // Each coefficient is loaded in the cycle before the first pair of the new set reaches the stage
  // that uses it, so every pair runs on exactly one set. The shadow inputs must therefore hold for
  // the two cycles after the commit pulse. stage_enable[k] is the enable of the pair in stage k + 1,
  // and stage_enable[4] that of the pair on the output.
  logic [1:0]         commit_delayed;
  logic [4:0]         stage_enable;
  logic signed [15:0] a1;
  logic signed [15:0] a2;
  logic signed [15:0] b0;
  logic signed [15:0] b1;
  logic signed [15:0] a4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_delayed <= '0;
      stage_enable <= '0;
      a1 <= '0;
      a2 <= '0;
      b0 <= '0;
      b1 <= '0;
      a4 <= '0;
    end else begin
      commit_delayed <= {commit_delayed[0], commit};
      stage_enable[4:1] <= stage_enable[3:0];
      if (commit) begin
        stage_enable[0] <= enable_shadow;
        a1 <= a1_shadow;
      end
      if (commit_delayed[0]) begin
        a2 <= a2_shadow;
      end
      if (commit_delayed[1]) begin
        b0 <= b0_shadow;
        b1 <= b1_shadow;
        a4 <= a4_shadow;
      end
    end
  end

  // CLOCK GATES
  // Every register below loads zero when the enable of the pair it would hold is low. The filter
  // registers are then all zero one cycle after the last enabled pair has left, and the bypass
  // registers one cycle after the last disabled pair, so closing the gates changes no value. The
  // same rule clears the state on a commit that disables the section. Both gates are also open
  // around a reset (eq_clock_gate).
  logic filter_clock_enable;
  logic bypass_clock_enable;
  logic filter_clk;
  logic bypass_clk;

  assign filter_clock_enable = |stage_enable;
  assign bypass_clock_enable = ~&stage_enable;

  eq_clock_gate u_filter_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (filter_clock_enable),
    .scan_en (scan_en),
    .gclk    (filter_clk)
  );

  eq_clock_gate u_bypass_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (bypass_clock_enable),
    .scan_en (scan_en),
    .gclk    (bypass_clk)
  );

  // STAGE 1: U1
  logic signed [15:0] x_previous;
  logic signed [15:0] u1_lane0;
  logic signed [15:0] u1_lane1;
  logic signed [31:0] u1_sum_lane0;
  logic signed [31:0] u1_sum_lane1;

  assign u1_sum_lane0 = (32'(x_lane0) <<< 14) + 32'(a1) * 32'(x_previous);
  assign u1_sum_lane1 = (32'(x_lane1) <<< 14) + 32'(a1) * 32'(x_lane0);

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_previous <= '0;
      u1_lane0 <= '0;
      u1_lane1 <= '0;
    end else if (stage_enable[0]) begin
      x_previous <= x_lane1;
      u1_lane0 <= saturate(19'(u1_sum_lane0 >>> 14));
      u1_lane1 <= saturate(19'(u1_sum_lane1 >>> 14));
    end else begin
      x_previous <= '0;
      u1_lane0 <= '0;
      u1_lane1 <= '0;
    end
  end

  // STAGE 2: U2
  logic signed [15:0] u1_previous_lane0;
  logic signed [15:0] u1_previous_lane1;
  logic signed [15:0] u2_lane0;
  logic signed [15:0] u2_lane1;
  logic signed [31:0] u2_sum_lane0;
  logic signed [31:0] u2_sum_lane1;

  assign u2_sum_lane0 = (32'(u1_lane0) <<< 14) + 32'(a2) * 32'(u1_previous_lane0);
  assign u2_sum_lane1 = (32'(u1_lane1) <<< 14) + 32'(a2) * 32'(u1_previous_lane1);

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      u1_previous_lane0 <= '0;
      u1_previous_lane1 <= '0;
      u2_lane0 <= '0;
      u2_lane1 <= '0;
    end else if (stage_enable[1]) begin
      u1_previous_lane0 <= u1_lane0;
      u1_previous_lane1 <= u1_lane1;
      u2_lane0 <= saturate(19'(u2_sum_lane0 >>> 14));
      u2_lane1 <= saturate(19'(u2_sum_lane1 >>> 14));
    end else begin
      u1_previous_lane0 <= '0;
      u1_previous_lane1 <= '0;
      u2_lane0 <= '0;
      u2_lane1 <= '0;
    end
  end

  // STAGE 3: V AND THE LOOP PRODUCT
  logic signed [15:0] u2_previous;
  logic signed [15:0] v_lane0;
  logic signed [15:0] v_lane1;
  logic signed [17:0] feedback_lane0;
  logic signed [17:0] feedback_lane1;
  logic signed [15:0] y_loop_lane0;
  logic signed [15:0] y_loop_lane1;
  logic signed [32:0] v_sum_lane0;
  logic signed [32:0] v_sum_lane1;
  logic signed [31:0] feedback_product_lane0;
  logic signed [31:0] feedback_product_lane1;

  assign v_sum_lane0 = 33'(b0) * 33'(u2_lane0) + 33'(b1) * 33'(u2_previous);
  assign v_sum_lane1 = 33'(b0) * 33'(u2_lane1) + 33'(b1) * 33'(u2_lane0);
  assign feedback_product_lane0 = 32'(a4) * 32'(y_loop_lane0);
  assign feedback_product_lane1 = 32'(a4) * 32'(y_loop_lane1);

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      u2_previous <= '0;
      v_lane0 <= '0;
      v_lane1 <= '0;
      feedback_lane0 <= '0;
      feedback_lane1 <= '0;
    end else if (stage_enable[2]) begin
      u2_previous <= u2_lane1;
      v_lane0 <= saturate(19'(v_sum_lane0 >>> 14));
      v_lane1 <= saturate(19'(v_sum_lane1 >>> 14));
      feedback_lane0 <= 18'(feedback_product_lane0 >>> 14);
      feedback_lane1 <= 18'(feedback_product_lane1 >>> 14);
    end else begin
      u2_previous <= '0;
      v_lane0 <= '0;
      v_lane1 <= '0;
      feedback_lane0 <= '0;
      feedback_lane1 <= '0;
    end
  end

  // STAGE 4: RECURSION
  // The loop of each lane is y_loop and feedback, with the product before feedback and the sum and
  // saturation before y_loop. y_loop two cycles back is y[n - 4] of the same lane. No stage may be
  // added inside this loop.
  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_loop_lane0 <= '0;
      y_loop_lane1 <= '0;
    end else if (stage_enable[3]) begin
      y_loop_lane0 <= saturate(19'(v_lane0) + 19'(feedback_lane0));
      y_loop_lane1 <= saturate(19'(v_lane1) + 19'(feedback_lane1));
    end else begin
      y_loop_lane0 <= '0;
      y_loop_lane1 <= '0;
    end
  end

  // BYPASS
  logic signed [15:0] bypass_lane0 [4];
  logic signed [15:0] bypass_lane1 [4];

  always_ff @(posedge bypass_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        bypass_lane0[k] <= '0;
        bypass_lane1[k] <= '0;
      end
    end else begin
      if (stage_enable[0]) begin
        bypass_lane0[0] <= '0;
        bypass_lane1[0] <= '0;
      end else begin
        bypass_lane0[0] <= x_lane0;
        bypass_lane1[0] <= x_lane1;
      end
      for (int k = 1; k < 4; k++) begin
        if (stage_enable[k]) begin
          bypass_lane0[k] <= '0;
          bypass_lane1[k] <= '0;
        end else begin
          bypass_lane0[k] <= bypass_lane0[k - 1];
          bypass_lane1[k] <= bypass_lane1[k - 1];
        end
      end
    end
  end

  // OUTPUT
  // The loop and bypass registers of one pair are loaded under the same enable, so at least one of
  // them is zero and an OR selects the other.
  assign y_lane0 = y_loop_lane0 | bypass_lane0[3];
  assign y_lane1 = y_loop_lane1 | bypass_lane1[3];

endmodule
