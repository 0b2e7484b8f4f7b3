// Unit testbench of eq_sincos against the arithmetic rules.
module eq_sincos_tb;

  import eq_unit_reference::*;

  localparam int LATENCY = 1;

  logic               clk;
  logic               rst_n = 1'b0;
  logic [31:0]        phase = '0;
  logic signed [11:0] sine_out;
  logic signed [11:0] cosine_out;

  int expected_sine [$];
  int expected_cosine [$];
  int passed = 0;
  int failed = 0;

  eq_sincos dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .phase  (phase),
    .sine   (sine_out),
    .cosine (cosine_out)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Every table address in order, each with random low bits, then random phases.
  function automatic logic [31:0] stimulus(int step);
    if (step < 4096) begin
      return {12'(step), 20'($urandom)};
    end
    if (step < 4100) begin
      return {2'(step), 30'd0};
    end
    return $urandom;
  endfunction

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int step = 0; step < 20000 + LATENCY; step++) begin
      @(negedge clk);
      if (step >= LATENCY) begin
        if (int'(sine_out) == expected_sine[0] && int'(cosine_out) == expected_cosine[0]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("mismatch: sine %0d cosine %0d, expected %0d %0d", sine_out, cosine_out,
                     expected_sine[0], expected_cosine[0]);
          end
        end
        void'(expected_sine.pop_front());
        void'(expected_cosine.pop_front());
      end
      phase = stimulus(step);
      expected_sine.push_back(sine(phase));
      expected_cosine.push_back(cosine(phase));
    end
    $display("eq_sincos: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "eq_sincos failed");
    end
    $finish;
  end

endmodule
