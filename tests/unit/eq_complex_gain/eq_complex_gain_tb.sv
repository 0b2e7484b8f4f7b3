// Unit testbench of eq_complex_gain against the arithmetic rules.
module eq_complex_gain_tb;

  import eq_unit_reference::*;

  localparam int LATENCY = 3;

  logic               clk;
  logic               rst_n = 1'b0;
  logic signed [15:0] env_i = '0;
  logic signed [15:0] env_q = '0;
  logic [11:0]        gain = '0;
  logic [9:0]         phase = '0;
  logic signed [15:0] out_i;
  logic signed [15:0] out_q;

  int expected_i [$];
  int expected_q [$];
  int passed = 0;
  int failed = 0;
  int saturated = 0;

  eq_complex_gain dut (
    .clk   (clk),
    .rst_n (rst_n),
    .env_i (env_i),
    .env_q (env_q),
    .gain  (gain),
    .phase (phase),
    .out_i (out_i),
    .out_q (out_q)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  function automatic logic [15:0] pick16(int choice);
    case (choice)
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h0000;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [11:0] pick_gain(int choice);
    case (choice)
      0: return 12'hfff;
      1: return 12'h800;
      2: return 12'h000;
      3: return 12'h001;
      default: return 12'($urandom);
    endcase
  endfunction

  task automatic reference(output int result_i, output int result_q);
    longint c;
    longint s;
    longint gc;
    longint gs;
    c = longint'(cosine({phase, 22'd0}));
    s = longint'(sine({phase, 22'd0}));
    gc = (longint'(gain) * c) >>> 11;
    gs = (longint'(gain) * s) >>> 11;
    result_i = sat16((longint'(env_i) * gc - longint'(env_q) * gs) >>> 11);
    result_q = sat16((longint'(env_i) * gs + longint'(env_q) * gc) >>> 11);
  endtask

  initial begin
    int result_i;
    int result_q;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int step = 0; step < 60000 + LATENCY; step++) begin
      @(negedge clk);
      if (step >= LATENCY) begin
        if (int'(out_i) == expected_i[0] && int'(out_q) == expected_q[0]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("mismatch: %0d %0d, expected %0d %0d", out_i, out_q, expected_i[0], expected_q[0]);
          end
        end
        if (out_i == 16'sh7fff || out_i == -16'sh8000 || out_q == 16'sh7fff || out_q == -16'sh8000) begin
          saturated++;
        end
        void'(expected_i.pop_front());
        void'(expected_q.pop_front());
      end
      env_i = pick16(int'($urandom_range(0, 5)));
      env_q = pick16(int'($urandom_range(0, 5)));
      gain = pick_gain(int'($urandom_range(0, 7)));
      phase = (step < 4096) ? 10'(step) : 10'($urandom);
      reference(result_i, result_q);
      expected_i.push_back(result_i);
      expected_q.push_back(result_q);
    end
    $display("eq_complex_gain: %0d passed, %0d failed, %0d at full scale", passed, failed, saturated);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "eq_complex_gain failed");
    end
    $finish;
  end

endmodule
