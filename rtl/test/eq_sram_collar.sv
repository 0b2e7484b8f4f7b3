// BIST comparator beside one SRAM, keeping the first failure until cleared.
module eq_sram_collar #(
  parameter int WIDTH = 32,
  parameter int PORTS = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] a_dout,
  input  logic [WIDTH-1:0] b_dout,
  input  logic             bist_enable,
  input  logic             bist_port,
  input  logic [7:0]       bist_addr,
  input  logic             bist_check,
  input  logic             bist_expect,
  input  logic             bist_clear,
  output logic             fail,
  output logic             fail_port,
  output logic [7:0]       fail_addr
);

  // READ DATA SUMMARY
  // The background is one bit replicated over the word, so a word is correct
  // exactly when it is all ones (expect 1) or has no one (expect 0). Only these
  // two flags are registered, right behind the macro's late read data.
  logic a_all_ones;
  logic a_any_one;
  logic b_all_ones;
  logic b_any_one;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_all_ones <= 1'b0;
      a_any_one  <= 1'b0;
    end else begin
      a_all_ones <= &a_dout;
      a_any_one  <= |a_dout;
    end
  end

  if (PORTS == 2) begin : g_port_b
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        b_all_ones <= 1'b0;
        b_any_one  <= 1'b0;
      end else begin
        b_all_ones <= &b_dout;
        b_any_one  <= |b_dout;
      end
    end
  end else begin : g_no_port_b
    assign b_all_ones = 1'b0;
    assign b_any_one  = 1'b0;
    logic unused;
    assign unused = ^b_dout;
  end

  // ADDRESS AND PORT OF THE CHECKED READ
  logic [7:0] addr_issued;
  logic [7:0] addr_checked;
  logic       port_issued;
  logic       port_checked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_issued  <= '0;
      addr_checked <= '0;
      port_issued  <= 1'b0;
      port_checked <= 1'b0;
    end else begin
      addr_issued  <= bist_addr;
      addr_checked <= addr_issued;
      port_issued  <= bist_port;
      port_checked <= port_issued;
    end
  end

  // COMPARE
  logic a_mismatch;
  logic b_mismatch;
  logic mismatch;

  assign a_mismatch = bist_expect ? !a_all_ones : a_any_one;
  assign b_mismatch = (PORTS == 2) && (bist_expect ? !b_all_ones : b_any_one);
  assign mismatch = bist_check && bist_enable && (port_checked ? b_mismatch : a_mismatch);

  // FIRST FAILURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail      <= 1'b0;
      fail_port <= 1'b0;
      fail_addr <= '0;
    end else if (bist_clear) begin
      fail      <= 1'b0;
      fail_port <= 1'b0;
      fail_addr <= '0;
    end else if (mismatch && !fail) begin
      fail      <= 1'b1;
      fail_port <= port_checked;
      fail_addr <= addr_checked;
    end
  end

endmodule
