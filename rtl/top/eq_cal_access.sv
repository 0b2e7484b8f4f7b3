// Port registers of the two calibration banks: host reads first, engine writes one cycle later.
module eq_cal_access (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sram_hold,
  input  logic             read,
  input  logic             read_bank,
  input  logic [7:0]       read_address,
  input  logic             store_valid,
  input  logic             store_bank,
  input  logic [7:0]       store_address,
  input  logic [63:0]      store_data,
  output logic             store_grant,
  output logic [1:0][63:0] read_data,
  input  logic [1:0][63:0] sram_dout,
  output logic             sram_hold_bank,
  output logic [1:0]       sram_men,
  output logic [1:0]       sram_wen,
  output logic [1:0]       sram_ren,
  output logic [1:0][7:0]  sram_addr,
  output logic [63:0]      sram_din,
  input  logic             bist_en,
  input  logic [1:0]       bist_mask,
  input  logic             bist_port,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_check,
  input  logic             bist_expect,
  input  logic             bist_clear,
  output logic             bank_bist_en,
  output logic [1:0]       bank_bist_enable,
  output logic             bank_bist_port,
  output logic             bank_bist_wen,
  output logic             bank_bist_ren,
  output logic [7:0]       bank_bist_addr,
  output logic             bank_bist_data,
  output logic             bank_bist_check,
  output logic             bank_bist_expect,
  output logic             bank_bist_clear
);

  // ARBITRATION
  logic [1:0] read_request;
  logic [1:0] write_request;

  assign store_grant = store_valid && !(read && (read_bank == store_bank));

  for (genvar b = 0; b < 2; b++) begin : g_request
    assign read_request[b] = read && (read_bank == 1'(b));
    assign write_request[b] = store_valid && store_grant && (store_bank == 1'(b));
  end

  // SRAM PORT REGISTERS
  // No reset on registers that reach the macro's address, data and enables,
  // and the hold is registered once more here, as at each partition's input.
  always_ff @(posedge clk) begin
    sram_hold_bank <= sram_hold;
    sram_din       <= store_data;
    for (int b = 0; b < 2; b++) begin
      sram_men[b]  <= read_request[b] || write_request[b];
      sram_wen[b]  <= write_request[b];
      sram_ren[b]  <= read_request[b];
      sram_addr[b] <= read_request[b] ? read_address : store_address;
    end
  end

  // READ DATA
  // Captured every cycle with no logic in front, because the macro's read data comes late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_dout;
    end
  end

  // MBIST BROADCAST
  always_ff @(posedge clk) begin
    bank_bist_en   <= bist_en;
    bank_bist_port <= bist_port;
    bank_bist_wen  <= bist_wen;
    bank_bist_ren  <= bist_ren;
    bank_bist_addr <= bist_addr;
    bank_bist_data <= bist_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_bist_enable <= '0;
      bank_bist_check  <= 1'b0;
      bank_bist_expect <= 1'b0;
      bank_bist_clear  <= 1'b0;
    end else begin
      bank_bist_enable <= bist_mask;
      bank_bist_check  <= bist_check;
      bank_bist_expect <= bist_expect;
      bank_bist_clear  <= bist_clear;
    end
  end

endmodule
