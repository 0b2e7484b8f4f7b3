// Unit testbench of eq_iir_section against the arithmetic rules, sample by sample.
module eq_iir_section_tb;

  import eq_unit_reference::*;

  localparam int LATENCY = 4;
  localparam int CYCLES = 200000;

  logic               clk;
  logic               rst_n = 1'b0;
  logic               scan_en = 1'b0;
  logic               commit = 1'b0;
  logic               enable_shadow = 1'b0;
  logic signed [15:0] shadow [5];        // b0, b1, a1, a2, a4
  logic signed [15:0] x_lane0 = '0;
  logic signed [15:0] x_lane1 = '0;
  logic signed [15:0] y_lane0;
  logic signed [15:0] y_lane1;

  eq_iir_section dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .commit        (commit),
    .enable_shadow (enable_shadow),
    .b0_shadow     (shadow[0]),
    .b1_shadow     (shadow[1]),
    .a1_shadow     (shadow[2]),
    .a2_shadow     (shadow[3]),
    .a4_shadow     (shadow[4]),
    .x_lane0       (x_lane0),
    .x_lane1       (x_lane1),
    .y_lane0       (y_lane0),
    .y_lane1       (y_lane1)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // DIRTY START
  // With +dirty_start the loop registers hold a value at time zero, as a random start of a
  // gate-level simulation gives them, while rst_n is low from time zero and so never falls. The
  // reset has to clear them all the same, and every output is checked against a filter that
  // starts from zero.
  initial begin
    if ($test$plusargs("dirty_start")) begin
      force dut.y_loop_lane0 = 16'sh5af6;
      force dut.y_loop_lane1 = 16'sh4e3f;
      #1;
      release dut.y_loop_lane0;
      release dut.y_loop_lane1;
    end
  end

  // REFERENCE
  // State arrays are indexed by sample number. A disabled sample stores zeros, which is how the
  // state is cleared by a commit that disables the section.
  int x_state [int];
  int u1_state [int];
  int u2_state [int];
  int y_state [int];
  int set_b0 = 0;
  int set_b1 = 0;
  int set_a1 = 0;
  int set_a2 = 0;
  int set_a4 = 0;
  bit set_enable = 0;

  function automatic int state(ref int values [int], input int n);
    return values.exists(n) ? values[n] : 0;
  endfunction

  function automatic int filter_sample(int n, int x);
    int u1;
    int u2;
    int v;
    int y;
    if (!set_enable) begin
      x_state[n] = 0;
      u1_state[n] = 0;
      u2_state[n] = 0;
      y_state[n] = 0;
      return x;
    end
    u1 = sat16(longint'(x) + ((longint'(set_a1) * state(x_state, n - 1)) >>> 14));
    u2 = sat16(longint'(u1) + ((longint'(set_a2) * state(u1_state, n - 2)) >>> 14));
    v = sat16((longint'(set_b0) * u2 + longint'(set_b1) * state(u2_state, n - 1)) >>> 14);
    y = sat16(longint'(v) + ((longint'(set_a4) * state(y_state, n - 4)) >>> 14));
    x_state[n] = x;
    u1_state[n] = u1;
    u2_state[n] = u2;
    y_state[n] = y;
    return y;
  endfunction

  // STIMULUS
  function automatic logic [15:0] pick_sample(int style);
    case (style)
      0: return 16'h7fff;
      1: return 16'h8000;
      2: return 16'($urandom_range(0, 255)) - 16'd128;
      3: return ($urandom_range(0, 1) == 0) ? 16'h7fff : 16'h8000;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] pick_coefficient(int style);
    case (style)
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h4000;
      3: return 16'h0000;
      4: return 16'($urandom_range(0, 4095)) - 16'd2048;
      5: return ($urandom_range(0, 1) == 0) ? 16'd16384 - 16'($urandom_range(0, 300)) : 16'hc000 + 16'($urandom_range(0, 300));
      default: return 16'($urandom);
    endcase
  endfunction

  int expected0 [$];
  int expected1 [$];
  int passed = 0;
  int failed = 0;
  int filter_gated = 0;
  int bypass_gated = 0;
  int full_scale = 0;
  int commits = 0;
  int pending_b0;
  int pending_b1;
  int pending_a1;
  int pending_a2;
  int pending_a4;
  bit pending_enable;
  bit pending = 0;

  initial begin
    int since_commit;
    int next_commit;
    int sample_style;
    int coefficient_style;
    since_commit = 100;
    next_commit = 20;
    sample_style = 5;
    if ($test$plusargs("gates_open")) begin
      scan_en = 1'b1;
    end
    for (int k = 0; k < 5; k++) begin
      shadow[k] = '0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CYCLES + LATENCY; cycle++) begin
      @(negedge clk);

      // check the pair that entered LATENCY cycles ago
      if (cycle >= LATENCY) begin
        if (int'(y_lane0) == expected0[0] && int'(y_lane1) == expected1[0]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("cycle %0d: y %0d %0d, expected %0d %0d", cycle, y_lane0, y_lane1,
                     expected0[0], expected1[0]);
          end
        end
        if (y_lane0 == 16'sh7fff || y_lane0 == -16'sh8000) begin
          full_scale++;
        end
        void'(expected0.pop_front());
        void'(expected1.pop_front());
      end
      if (!dut.filter_clock_enable) begin
        filter_gated++;
      end
      if (!dut.bypass_clock_enable) begin
        bypass_gated++;
      end

      // a commit of the previous cycle acts from this pair on
      if (pending) begin
        set_b0 = pending_b0;
        set_b1 = pending_b1;
        set_a1 = pending_a1;
        set_a2 = pending_a2;
        set_a4 = pending_a4;
        set_enable = pending_enable;
        pending = 0;
      end

      // commits at frame starts, with the shadows held for two cycles after, else noise on them
      commit = 1'b0;
      since_commit++;
      if (cycle == next_commit) begin
        coefficient_style = int'($urandom_range(0, 7));
        enable_shadow = ($urandom_range(0, 3) != 0);
        for (int k = 0; k < 5; k++) begin
          shadow[k] = pick_coefficient((coefficient_style == 7) ? int'($urandom_range(0, 6)) : coefficient_style);
        end
        commit = 1'b1;
        commits++;
        pending = 1;
        pending_b0 = int'(shadow[0]);
        pending_b1 = int'(shadow[1]);
        pending_a1 = int'(shadow[2]);
        pending_a2 = int'(shadow[3]);
        pending_a4 = int'(shadow[4]);
        pending_enable = enable_shadow;
        since_commit = 0;
        next_commit = cycle + 4 * int'($urandom_range(1, ($urandom_range(0, 3) == 0) ? 3 : 400));
      end else if (since_commit > 2 && $urandom_range(0, 3) == 0) begin
        enable_shadow = 1'($urandom);
        for (int k = 0; k < 5; k++) begin
          shadow[k] = 16'($urandom);
        end
      end

      if ($urandom_range(0, 63) == 0) begin
        sample_style = int'($urandom_range(0, 5));
      end
      x_lane0 = pick_sample(sample_style);
      x_lane1 = pick_sample(sample_style);
      expected0.push_back(filter_sample(2 * cycle, int'(x_lane0)));
      expected1.push_back(filter_sample(2 * cycle + 1, int'(x_lane1)));
      x_state.delete(2 * cycle - 8);
      u1_state.delete(2 * cycle - 8);
      u2_state.delete(2 * cycle - 8);
      y_state.delete(2 * cycle - 8);
    end
    $display("eq_iir_section: %0d commits, %0d full-scale outputs, gates closed %0d and %0d cycles",
             commits, full_scale, filter_gated, bypass_gated);
    $display("eq_iir_section: %0d passed, %0d failed", passed, failed);
    if (!scan_en && (filter_gated == 0 || bypass_gated == 0)) begin
      failed++;
      $display("eq_iir_section: a clock gate never closed");
    end
    if (failed != 0 || passed == 0) begin
      $fatal(1, "eq_iir_section failed");
    end
    $finish;
  end

endmodule
