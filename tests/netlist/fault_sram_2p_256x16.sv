// Two-port 256 x 16 SRAM with the kit macro's pins, whose read data has one bit flipped at one address.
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

  // FAULT
  // Plusargs: +fault_scope=TEXT limits the fault to instances whose path
  // contains TEXT, +fault_port=0 (A) or 1 (B), +fault_address=N, +fault_bit=N.
  // Without them every instance reads bit 3 of address 165 inverted on port B.
  string      scope = "";
  int         fault_port = 1;
  int         fault_address = 165;
  int         fault_bit = 3;
  logic       faulty = 1'b0;
  logic [7:0] address_a;
  logic [7:0] address_b;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return part.len() == 0;
  endfunction

  initial begin
    string path;
    void'($value$plusargs("fault_scope=%s", scope));
    void'($value$plusargs("fault_port=%d", fault_port));
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    path = $sformatf("%m");
    faulty = contains(path, scope);
    if (faulty) begin
      $display("FAULT %s: port %s, address %0d, bit %0d", path, fault_port ? "B" : "A", fault_address, fault_bit);
    end
  end

  // PORT SELECTION
  // BIST_EN selects the BIST pins, the BIST clock among them, as in the kit's model.
  logic        a_clock;
  logic        a_enable;
  logic        a_write;
  logic        a_read;
  logic [7:0]  a_address;
  logic [15:0] a_data;
  logic [15:0] a_mask;
  logic        b_clock;
  logic        b_enable;
  logic        b_write;
  logic        b_read;
  logic [7:0]  b_address;
  logic [15:0] b_data;
  logic [15:0] b_mask;

  assign a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_write = a_enable && (A_BIST_EN ? A_BIST_WEN : A_WEN);
  assign a_read = a_enable && (A_BIST_EN ? A_BIST_REN : A_REN);
  assign a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_mask = A_BIST_EN ? A_BIST_BM : A_BM;
  assign b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_write = b_enable && (B_BIST_EN ? B_BIST_WEN : B_WEN);
  assign b_read = b_enable && (B_BIST_EN ? B_BIST_REN : B_REN);
  assign b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

  // ARRAY
  logic [15:0] memory [256];
  logic [15:0] read_a;
  logic [15:0] read_b;

  always @(posedge a_clock) begin
    if (a_write) begin
      memory[a_address] <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
      if (a_read) read_a <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
    end else if (a_read) begin
      read_a <= memory[a_address];
    end
    if (a_read) address_a <= a_address;
  end

  always @(posedge b_clock) begin
    if (b_write) begin
      memory[b_address] <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
      if (b_read) read_b <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
    end else if (b_read) begin
      read_b <= memory[b_address];
    end
    if (b_read) address_b <= b_address;
  end

  assign A_DOUT = read_a ^ ((faulty && fault_port == 0 && address_a == 8'(fault_address)) ? 16'(1 << fault_bit) : 16'd0);
  assign B_DOUT = read_b ^ ((faulty && fault_port == 1 && address_b == 8'(fault_address)) ? 16'(1 << fault_bit) : 16'd0);

  logic unused;
  assign unused = A_DLY ^ B_DLY;

endmodule
