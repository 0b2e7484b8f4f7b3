// Unit testbench of eq_mixer against the arithmetic rules.
module eq_mixer_tb;

  localparam int LATENCY = 1;

  logic               clk;
  logic               rst_n = 1'b0;
  logic signed [15:0] env_i = '0;
  logic signed [15:0] env_q = '0;
  logic signed [11:0] cosine = '0;
  logic signed [11:0] sine = '0;
  logic signed [16:0] product;

  int expected [$];
  int passed = 0;
  int failed = 0;

  eq_mixer dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .env_i   (env_i),
    .env_q   (env_q),
    .cosine  (cosine),
    .sine    (sine),
    .product (product)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Extremes of each input, else a random value.
  function automatic logic [15:0] pick16(int choice);
    case (choice)
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h0000;
      3: return 16'hffff;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [11:0] pick12(int choice);
    case (choice)
      0: return 12'h800;
      1: return 12'h801;
      2: return 12'h7ff;
      3: return 12'h000;
      default: return 12'($urandom);
    endcase
  endfunction

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int step = 0; step < 50000 + LATENCY; step++) begin
      @(negedge clk);
      if (step >= LATENCY) begin
        if (int'(product) == expected[0]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("mismatch: product %0d, expected %0d", product, expected[0]);
          end
        end
        void'(expected.pop_front());
      end
      env_i = pick16(int'($urandom_range(0, 7)));
      env_q = pick16(int'($urandom_range(0, 7)));
      cosine = pick12(int'($urandom_range(0, 7)));
      sine = pick12(int'($urandom_range(0, 7)));
      expected.push_back(int'((longint'(env_i) * longint'(cosine) - longint'(env_q) * longint'(sine)) >>> 11));
    end
    $display("eq_mixer: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "eq_mixer failed");
    end
    $finish;
  end

endmodule
