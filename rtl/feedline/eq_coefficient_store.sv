// Coefficient store access: datapath reads on port A, configuration on port B.
module eq_coefficient_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_hold,
  input  logic        fetch_valid,    // port A read at the next edge
  input  logic [7:0]  fetch_addr,
  output logic [31:0] fetch_data,     // read data, one edge after the macro's read edge
  input  logic        access_valid,   // port B access offered at the next edge
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_accept,
  output logic [31:0] access_rdata,
  input  logic        bist_en,
  input  logic        bist_enable,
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

  // COLLISION
  // A write to the word that port A reads at the same edge is held back one cycle, so the read
  // returns the old word. The next port A read has the other tone bit, so one cycle is enough.
  assign access_accept = !(access_write && fetch_valid && (fetch_addr == access_addr));

  // PORT REGISTERS
  // These drive the macro pins and have no reset. During reset their inputs are zero, so the
  // enables fall at the first edge.
  logic       a_enable;
  logic [7:0] a_addr;
  logic       b_enable;
  logic       b_write;
  logic       b_read;
  logic [7:0] b_addr;
  logic [31:0] b_wdata;

  always_ff @(posedge clk) begin
    a_enable <= fetch_valid;
    a_addr <= fetch_addr;
    b_enable <= access_valid && access_accept;
    b_write <= access_valid && access_accept && access_write;
    b_read <= access_valid && access_accept && !access_write;
    b_addr <= access_addr;
    b_wdata <= access_wdata;
  end

  // MACRO
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  eq_sram_coef u_sram (
    .clk         (clk),
    .rst_n       (rst_n),
    .sram_hold   (sram_hold),
    .a_men       (a_enable),
    .a_wen       (1'b0),
    .a_ren       (a_enable),
    .a_addr      (a_addr),
    .a_din       (32'd0),
    .a_dout      (a_dout),
    .b_men       (b_enable),
    .b_wen       (b_write),
    .b_ren       (b_read),
    .b_addr      (b_addr),
    .b_din       (b_wdata),
    .b_dout      (b_dout),
    .bist_en     (bist_en),
    .bist_enable (bist_enable),
    .bist_port   (bist_port),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .fail        (fail),
    .fail_port   (fail_port),
    .fail_addr   (fail_addr)
  );

  // READ DATA
  // The read paths leave the macro late, so both go straight into registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_data <= '0;
      access_rdata <= '0;
    end else begin
      fetch_data <= a_dout;
      access_rdata <= b_dout;
    end
  end

endmodule
