// Delay line: two-port 256 x 16 SRAM with its BIST collar.
module eq_sram_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_hold,     // forces both functional enables low
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [15:0] a_din,
  output logic [15:0] a_dout,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [15:0] b_din,
  output logic [15:0] b_dout,
  input  logic        bist_en,
  input  logic        bist_enable,   // this SRAM is tested
  input  logic        bist_port,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        fail,
  output logic        fail_port,
  output logic [7:0]  fail_addr
);

  localparam int WIDTH = 16;

  // BIST PORT SELECT
  // Both BIST_EN pins follow bist_en, also when this SRAM is masked, so they
  // change only at the ends of a run. The port under test and the mask act
  // on BIST_MEN alone, and a masked SRAM keeps its content.
  logic bist_access;

  assign bist_access = bist_enable && (bist_wen || bist_ren);

  // MACRO
  RM_IHPSG13_2P_256x16_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (a_men && !sram_hold),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({WIDTH{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_access && !bist_port),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({WIDTH{bist_data}}),
    .A_BIST_BM   ({WIDTH{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men && !sram_hold),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({WIDTH{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_access && bist_port),
    .B_BIST_WEN  (bist_wen),
    .B_BIST_REN  (bist_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({WIDTH{bist_data}}),
    .B_BIST_BM   ({WIDTH{1'b1}})
  );

  // COLLAR
  eq_sram_collar #(
    .WIDTH (WIDTH),
    .PORTS (2)
  ) u_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_dout      (a_dout),
    .b_dout      (b_dout),
    .bist_enable (bist_enable),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .fail        (fail),
    .fail_port   (fail_port),
    .fail_addr   (fail_addr)
  );

endmodule
