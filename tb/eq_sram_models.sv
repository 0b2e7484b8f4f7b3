// SRAM models with the kit macros' pins and access timing, and read faults chosen by plusarg.
module eq_tb_sram #(
  parameter int    WIDTH = 32,
  parameter int    PORTS = 2,
  parameter string KIND = "coefficient"
) (
  input  logic             A_CLK,
  input  logic             A_MEN,
  input  logic             A_WEN,
  input  logic             A_REN,
  input  logic [7:0]       A_ADDR,
  input  logic [WIDTH-1:0] A_DIN,
  input  logic             A_DLY,
  output logic [WIDTH-1:0] A_DOUT,
  input  logic [WIDTH-1:0] A_BM,
  input  logic             A_BIST_CLK,
  input  logic             A_BIST_EN,
  input  logic             A_BIST_MEN,
  input  logic             A_BIST_WEN,
  input  logic             A_BIST_REN,
  input  logic [7:0]       A_BIST_ADDR,
  input  logic [WIDTH-1:0] A_BIST_DIN,
  input  logic [WIDTH-1:0] A_BIST_BM,
  input  logic             B_CLK,
  input  logic             B_MEN,
  input  logic             B_WEN,
  input  logic             B_REN,
  input  logic [7:0]       B_ADDR,
  input  logic [WIDTH-1:0] B_DIN,
  input  logic             B_DLY,
  output logic [WIDTH-1:0] B_DOUT,
  input  logic [WIDTH-1:0] B_BM,
  input  logic             B_BIST_CLK,
  input  logic             B_BIST_EN,
  input  logic             B_BIST_MEN,
  input  logic             B_BIST_WEN,
  input  logic             B_BIST_REN,
  input  logic [7:0]       B_BIST_ADDR,
  input  logic [WIDTH-1:0] B_BIST_DIN,
  input  logic [WIDTH-1:0] B_BIST_BM
);

  // FAULTS
  // +sram_faults=PLACE:KIND:PORT:ADDRESS:BIT:VALUE[,...] makes the read data
  // of one port read VALUE in bit BIT at ADDRESS. PLACE is a name part of the
  // instance path (u_feedline3, u_cal_bank1), so that the same plusarg binds
  // in the RTL and in the netlists. KIND is coefficient, delay or calibration.
  localparam int MOST = 4;   // faults in one instance

  int   fault_count = 0;
  logic fault_port [MOST];
  logic [7:0] fault_address [MOST];
  int   fault_bit [MOST];
  logic fault_value [MOST];

  function automatic bit word_character(byte character);
    return (character >= "a" && character <= "z") || (character >= "A" && character <= "Z")
           || (character >= "0" && character <= "9") || character == "_" || character == "$";
  endfunction

  // Only the end of the part is bounded, because the gate-level simulation
  // prefixes the escaped instance names of a netlist (u_u_cal_bank1).
  function automatic bit names(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part
          && (i + part.len() == path.len() || !word_character(path.getc(i + part.len()))))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void split(string text, byte separator, ref string parts [$]);
    int start = 0;
    parts.delete();
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == separator) begin
        parts.push_back(i > start ? text.substr(start, i - 1) : "");
        start = i + 1;
      end
    end
  endfunction

  // Decimal, or hexadecimal after 0x; -1 for anything else.
  function automatic int number(string text);
    bit hex = text.len() > 2 && text.substr(0, 1) == "0x";
    string digits = hex ? text.substr(2, text.len() - 1) : text;
    if (digits.len() == 0 || digits.len() > 6)
      return -1;
    for (int i = 0; i < digits.len(); i++) begin
      byte character = digits.getc(i);
      if (!(character >= "0" && character <= "9")
          && !(hex && ((character >= "a" && character <= "f") || (character >= "A" && character <= "F"))))
        return -1;
    end
    return hex ? digits.atohex() : digits.atoi();
  endfunction

  string path;
  string faults;
  string entries [$];
  string fields [$];

  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("sram_faults=%s", faults)) begin
      split(faults, ",", entries);
      foreach (entries[k]) begin
        int address;
        int position;
        split(entries[k], ":", fields);
        if (fields.size() != 6 || !(fields[1] inside {"coefficient", "delay", "calibration"})
            || !(fields[2] inside {"A", "B"}) || !(fields[5] inside {"0", "1"})) begin
          $error("sram_faults entry '%s' is not PLACE:KIND:PORT:ADDRESS:BIT:VALUE", entries[k]);
          continue;
        end
        if (fields[1] != KIND || !names(path, fields[0]))
          continue;
        address = number(fields[3]);
        position = number(fields[4]);
        if (address < 0 || address > 255 || position < 0 || position >= WIDTH || (fields[2] == "B" && PORTS == 1)
            || fault_count == MOST) begin
          $error("sram_faults entry '%s' does not fit %s", entries[k], path);
          continue;
        end
        fault_port[fault_count] = fields[2] == "B";
        fault_address[fault_count] = 8'(address);
        fault_bit[fault_count] = position;
        fault_value[fault_count] = fields[5] == "1";
        fault_count++;
        $display("FAULT %s: port %s, address %0d, bit %0d stuck at %s", path, fields[2], address, position, fields[5]);
      end
    end
  end

  function automatic logic [WIDTH-1:0] read_back(logic port, logic [7:0] address, logic [WIDTH-1:0] word);
    for (int k = 0; k < fault_count; k++)
      if (fault_port[k] == port && fault_address[k] == address)
        word[fault_bit[k]] = fault_value[k];
    return word;
  endfunction

  // PORT SELECTION
  // BIST_EN switches every pin of its port to the BIST set, the clock too.
  logic             a_clock;
  logic             a_enable;
  logic             a_write;
  logic             a_read;
  logic [7:0]       a_address;
  logic [WIDTH-1:0] a_data;
  logic [WIDTH-1:0] a_mask;

  assign a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // ARRAY
  // A write with the read enable also set returns the merged word.
  logic [WIDTH-1:0] memory [256];
  logic [WIDTH-1:0] a_word;

  always @(posedge a_clock) begin
    if (a_enable && a_write) begin
      memory[a_address] <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
      if (a_read)
        a_word <= read_back(1'b0, a_address, (memory[a_address] & ~a_mask) | (a_data & a_mask));
    end else if (a_enable && a_read) begin
      a_word <= read_back(1'b0, a_address, memory[a_address]);
    end
  end

  assign A_DOUT = a_word;

  if (PORTS == 2) begin : g_port_b
    logic             b_clock;
    logic             b_enable;
    logic             b_write;
    logic             b_read;
    logic [7:0]       b_address;
    logic [WIDTH-1:0] b_data;
    logic [WIDTH-1:0] b_mask;
    logic [WIDTH-1:0] b_word;

    assign b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
    assign b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
    assign b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
    assign b_read = B_BIST_EN ? B_BIST_REN : B_REN;
    assign b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    assign b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
    assign b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

    always @(posedge b_clock) begin
      if (b_enable && b_write) begin
        memory[b_address] <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
        if (b_read)
          b_word <= read_back(1'b1, b_address, (memory[b_address] & ~b_mask) | (b_data & b_mask));
      end else if (b_enable && b_read) begin
        b_word <= read_back(1'b1, b_address, memory[b_address]);
      end
    end

    assign B_DOUT = b_word;
  end else begin : g_no_port_b
    assign B_DOUT = '0;
  end

endmodule

// COEFFICIENT STORE
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  eq_tb_sram #(.WIDTH(32), .PORTS(2), .KIND("coefficient")) u_array (.*);

endmodule

// DELAY LINE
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

  eq_tb_sram #(.WIDTH(16), .PORTS(2), .KIND("delay")) u_array (.*);

endmodule

// CALIBRATION BANK
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] unused_dout;

  eq_tb_sram #(.WIDTH(64), .PORTS(1), .KIND("calibration")) u_array (
    .B_CLK       (1'b0),
    .B_MEN       (1'b0),
    .B_WEN       (1'b0),
    .B_REN       (1'b0),
    .B_ADDR      (8'd0),
    .B_DIN       (64'd0),
    .B_DLY       (1'b0),
    .B_DOUT      (unused_dout),
    .B_BM        (64'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (64'd0),
    .B_BIST_BM   (64'd0),
    .*
  );

endmodule
