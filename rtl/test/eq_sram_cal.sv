// Calibration bank: single-port 256 x 64 SRAM with its BIST collar.
module eq_sram_cal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_hold,     // forces the functional enable low
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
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

  localparam int WIDTH = 64;

  // MACRO
  // The one port is tested in the port A phase. During the port B phase its
  // BIST port stays idle and the collar ignores the checks. BIST_EN follows
  // bist_en also when this SRAM is masked, and the mask acts on BIST_MEN.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men && !sram_hold),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({WIDTH{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_enable && (bist_wen || bist_ren) && !bist_port),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({WIDTH{bist_data}}),
    .A_BIST_BM   ({WIDTH{1'b1}})
  );

  // COLLAR
  eq_sram_collar #(
    .WIDTH (WIDTH),
    .PORTS (1)
  ) u_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_dout      (dout),
    .b_dout      ('0),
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
