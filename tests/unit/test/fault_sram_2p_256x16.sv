// Two-port 256 x 16 SRAM with the macro's pins, one flipped read bit and protocol checks.
module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [15:0] B_DIN,
  input  logic        B_DLY,
  output logic [15:0] B_DOUT,
  input  logic [15:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [15:0] B_BIST_DIN,
  input  logic [15:0] B_BIST_BM
);

  // FAULT, SET BY THE TESTBENCH
  // A read of fault_addr through an enabled port returns fault_bit inverted.
  logic       fault_on_a = 1'b0;
  logic       fault_on_b = 1'b0;
  logic [7:0] fault_addr = 8'h00;
  logic [3:0] fault_bit = 4'd0;

  // OBSERVATIONS, READ BY THE TESTBENCH
  int a_bist_reads = 0;
  int a_bist_writes = 0;
  int b_bist_reads = 0;
  int b_bist_writes = 0;
  int functional_accesses = 0;
  int protocol_errors = 0;

  logic [15:0] memory [256];

  // PORT SELECTION
  logic        a_en;
  logic        a_wr;
  logic        a_rd;
  logic [7:0]  a_address;
  logic [15:0] a_data;
  logic [15:0] a_mask;
  logic        b_en;
  logic        b_wr;
  logic        b_rd;
  logic [7:0]  b_address;
  logic [15:0] b_data;
  logic [15:0] b_mask;

  assign a_en = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_wr = a_en && (A_BIST_EN ? A_BIST_WEN : A_WEN);
  assign a_rd = a_en && (A_BIST_EN ? A_BIST_REN : A_REN);
  assign a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_mask = A_BIST_EN ? A_BIST_BM : A_BM;
  assign b_en = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_wr = b_en && (B_BIST_EN ? B_BIST_WEN : B_WEN);
  assign b_rd = b_en && (B_BIST_EN ? B_BIST_REN : B_REN);
  assign b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

  function automatic logic [15:0] flip(input logic on, input logic [7:0] address);
    flip = '0;
    if (on && (address == fault_addr)) begin
      flip[fault_bit] = 1'b1;
    end
  endfunction

  // ARRAY
  // Port A and port B are taken in turn inside one clock edge, so a write
  // by A is seen by a read of B at the same edge; the tests never do that.
  always @(posedge A_CLK) begin
    if (a_wr) begin
      memory[a_address] <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
    end
    if (a_rd && a_wr) begin
      A_DOUT <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
    end else if (a_rd) begin
      A_DOUT <= memory[a_address] ^ flip(fault_on_a, a_address);
    end
  end

  always @(posedge B_CLK) begin
    if (b_wr) begin
      memory[b_address] <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
    end
    if (b_rd && b_wr) begin
      B_DOUT <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
    end else if (b_rd) begin
      B_DOUT <= memory[b_address] ^ flip(fault_on_b, b_address);
    end
  end

  // COUNTS
  always @(posedge A_CLK) begin
    if (A_BIST_EN && a_rd) a_bist_reads <= a_bist_reads + 1;
    if (A_BIST_EN && a_wr) a_bist_writes <= a_bist_writes + 1;
    if (B_BIST_EN && b_rd) b_bist_reads <= b_bist_reads + 1;
    if (B_BIST_EN && b_wr) b_bist_writes <= b_bist_writes + 1;
    if ((!A_BIST_EN && a_en) || (!B_BIST_EN && b_en)) functional_accesses <= functional_accesses + 1;
  end

  // DATASHEET RULES
  // DLY tied high. No access at the edge before, at, or after a change of
  // BIST_EN, with either MEN or BIST_MEN.
  logic a_access;
  logic b_access;
  logic a_access_before;
  logic b_access_before;
  logic a_bist_en_before = 1'b0;
  logic b_bist_en_before = 1'b0;
  logic a_changed_before = 1'b0;
  logic b_changed_before = 1'b0;

  logic a_change;
  logic b_change;

  // An unknown BIST_EN before the first clock edges is not taken as a change.
  assign a_access = (A_MEN && (A_WEN || A_REN)) || (A_BIST_MEN && (A_BIST_WEN || A_BIST_REN));
  assign b_access = (B_MEN && (B_WEN || B_REN)) || (B_BIST_MEN && (B_BIST_WEN || B_BIST_REN));
  assign a_change = ((A_BIST_EN === 1'b1) && (a_bist_en_before === 1'b0)) || ((A_BIST_EN === 1'b0) && (a_bist_en_before === 1'b1));
  assign b_change = ((B_BIST_EN === 1'b1) && (b_bist_en_before === 1'b0)) || ((B_BIST_EN === 1'b0) && (b_bist_en_before === 1'b1));

  always @(posedge A_CLK) begin
    if ((A_DLY !== 1'b1) || (B_DLY !== 1'b1)) protocol_errors <= protocol_errors + 1;
    if (a_change && (a_access || a_access_before)) protocol_errors <= protocol_errors + 1;
    if (b_change && (b_access || b_access_before)) protocol_errors <= protocol_errors + 1;
    if (a_changed_before && a_access) protocol_errors <= protocol_errors + 1;
    if (b_changed_before && b_access) protocol_errors <= protocol_errors + 1;
    a_changed_before <= a_change;
    b_changed_before <= b_change;
    a_bist_en_before <= A_BIST_EN;
    b_bist_en_before <= B_BIST_EN;
    a_access_before <= a_access;
    b_access_before <= b_access;
  end

  logic unused;
  assign unused = A_BIST_CLK ^ B_BIST_CLK;

endmodule
