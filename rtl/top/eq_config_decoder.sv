// Configuration decoder: checks each packet and issues it to a partition, the top registers or a calibration bank.
module eq_config_decoder
  import eq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             head_valid,
  input  logic [61:0]      head,                 // {tag, write data, address, target, opcode}
  output logic             pop,
  input  logic             response_room,
  output logic             response_write,
  output logic [57:0]      response,             // {tag, status, address, data}
  output logic [3:0]       cfg_req,
  output logic [3:0]       cfg_write,
  output logic [3:0][9:0]  cfg_addr,
  output logic [3:0][31:0] cfg_wdata,
  input  logic [3:0]       cfg_ready,
  input  logic [3:0]       cfg_rvalid,
  input  logic [3:0][31:0] cfg_rdata,
  output logic             register_write,
  output logic [4:0]       register_address,
  output logic [31:0]      register_write_data,
  input  logic [31:0]      register_read_data,
  input  logic             bank_hold,
  output logic             bank_read,
  output logic             bank_select,
  output logic [7:0]       bank_address,
  input  logic [1:0][63:0] bank_data             // read data registers of banks 0 and 1
);

  localparam logic [1:0] OPCODE_WRITE = 2'd1;
  localparam logic [1:0] OPCODE_READ = 2'd2;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_NO_ADDRESS = 2'd1;
  localparam logic [1:0] STATUS_BAD_OPCODE = 2'd2;
  localparam logic [6:0] SECTION_BASE = ADDR_IIR_BASE[9:3];
  localparam int         SECTION_WORDS = 5;

  localparam logic [1:0] SOURCE_LOCAL = 2'd0;
  localparam logic [1:0] SOURCE_BANK = 2'd1;
  localparam logic [1:0] SOURCE_FEEDLINE = 2'd2;

  // FIELDS
  logic [1:0]  opcode;
  logic [3:0]  target;
  logic [15:0] address;
  logic [31:0] write_data;
  logic [7:0]  tag;

  assign opcode = head[1:0];
  assign target = head[5:2];
  assign address = head[21:6];
  assign write_data = head[53:22];
  assign tag = head[61:54];

  // ADDRESS CHECK
  logic       is_feedline;
  logic       is_top;
  logic       is_bank;
  logic [6:0] section;
  logic       feedline_exists;
  logic       top_exists;
  logic       bank_exists;
  logic       exists;
  logic       commit_address;

  assign is_feedline = (target[3:2] == 2'b00);
  assign is_top = (target == TARGET_TOP);
  assign is_bank = (target == TARGET_BANK0) || (target == TARGET_BANK1);

  assign section = address[9:3] - SECTION_BASE;
  assign commit_address = (address[9:0] == ADDR_IIR_COMMIT);

  always_comb begin
    feedline_exists = 1'b0;
    if (address[15:10] == 6'd0) begin
      if (address[9:8] == 2'd0) begin
        feedline_exists = 1'b1;
      end else if ((address[9:0] == ADDR_FTW0) || (address[9:0] == ADDR_FTW1)) begin
        feedline_exists = 1'b1;
      end else if ((address[9:0] == ADDR_IIR_ENABLE) || commit_address
                   || (address[9:0] == ADDR_DAC_FORMAT)) begin
        feedline_exists = 1'b1;
      end else if ((section < 7'(IIR_SECTIONS_DEFAULT)) && (address[2:0] < 3'(SECTION_WORDS))) begin
        feedline_exists = 1'b1;
      end
    end
  end

  always_comb begin
    top_exists = 1'b0;
    if (address[15:5] == 11'd0) begin
      if (address[4:0] <= ADDR_UNDERRUN0[4:0] + 5'd3) begin
        top_exists = 1'b1;
      end else if ((address[4:0] >= ADDR_CAL_CONTROL[4:0]) && (address[4:0] <= ADDR_CAL_FLAGS1[4:0])) begin
        top_exists = 1'b1;
      end
    end
  end

  assign bank_exists = (address[15:9] == 7'd0);
  assign exists = (is_feedline && feedline_exists) || (is_top && top_exists) || (is_bank && bank_exists);

  // ACTION
  logic       read;
  logic       bad_opcode;
  logic       needs_response;
  logic       to_feedline;
  logic       to_bank;
  logic       local_read;
  logic [1:0] status;
  logic [3:0] cfg_free;
  logic       issue_ok;
  logic       pending;

  assign read = (opcode == OPCODE_READ);
  assign bad_opcode = (opcode != OPCODE_READ) && (opcode != OPCODE_WRITE);

  // A read of the write-only commit address is answered here with 0.
  assign needs_response = read || bad_opcode || !exists;
  assign to_feedline = !bad_opcode && exists && is_feedline && !(read && commit_address);
  assign to_bank = read && exists && is_bank;
  assign local_read = read && exists && is_top;

  always_comb begin
    if (bad_opcode) begin
      status = STATUS_BAD_OPCODE;
    end else if (!exists) begin
      status = STATUS_NO_ADDRESS;
    end else begin
      status = STATUS_DONE;
    end
  end

  for (genvar f = 0; f < 4; f++) begin : g_free
    assign cfg_free[f] = !cfg_req[f] || cfg_ready[f];
  end

  // One response is outstanding at a time, which keeps responses in order.
  always_comb begin
    issue_ok = 1'b1;
    if (needs_response && (pending || !response_room)) begin
      issue_ok = 1'b0;
    end
    if (to_feedline && !cfg_free[target[1:0]]) begin
      issue_ok = 1'b0;
    end
    if (to_bank && bank_hold) begin
      issue_ok = 1'b0;
    end
  end

  assign pop = head_valid && issue_ok;

  // TOP REGISTERS
  assign register_write = pop && !read && !bad_opcode && exists && is_top;
  assign register_address = address[4:0];
  assign register_write_data = write_data;

  // CALIBRATION BANKS
  assign bank_read = pop && to_bank;
  assign bank_select = (target == TARGET_BANK1);
  assign bank_address = address[8:1];

  // PARTITION REQUESTS
  for (genvar f = 0; f < 4; f++) begin : g_request
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_req[f]   <= 1'b0;
        cfg_write[f] <= 1'b0;
        cfg_addr[f]  <= '0;
        cfg_wdata[f] <= '0;
      end else if (pop && to_feedline && (target[1:0] == 2'(f))) begin
        cfg_req[f]   <= 1'b1;
        cfg_write[f] <= !read;
        cfg_addr[f]  <= address[9:0];
        cfg_wdata[f] <= write_data;
      end else if (cfg_ready[f]) begin
        cfg_req[f] <= 1'b0;
      end
    end
  end

  // OUTSTANDING RESPONSE
  logic [1:0]  source;
  logic [25:0] header;           // {tag, status, address}
  logic [31:0] local_data;
  logic [2:0]  bank_wait;        // bank read data reaches its register two edges after issue
  logic        pending_bank;
  logic        pending_half;
  logic [1:0]  pending_feedline;
  logic [31:0] bank_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending          <= 1'b0;
      source           <= SOURCE_LOCAL;
      header           <= '0;
      local_data       <= '0;
      bank_wait        <= '0;
      pending_bank     <= 1'b0;
      pending_half     <= 1'b0;
      pending_feedline <= '0;
    end else begin
      bank_wait <= {bank_wait[1:0], bank_read};
      if (pop && needs_response) begin
        pending          <= 1'b1;
        header           <= {tag, status, address};
        local_data       <= local_read ? register_read_data : 32'd0;
        pending_bank     <= bank_select;
        pending_half     <= address[0];
        pending_feedline <= target[1:0];
        if (to_bank) begin
          source <= SOURCE_BANK;
        end else if (to_feedline) begin
          source <= SOURCE_FEEDLINE;
        end else begin
          source <= SOURCE_LOCAL;
        end
      end else if (response_write) begin
        pending <= 1'b0;
      end
    end
  end

  assign bank_word = pending_half ? bank_data[pending_bank][63:32] : bank_data[pending_bank][31:0];

  always_comb begin
    response_write = 1'b0;
    response = {header, local_data};
    case (source)
      SOURCE_BANK: begin
        response_write = pending && bank_wait[2];
        response = {header, bank_word};
      end
      SOURCE_FEEDLINE: begin
        response_write = pending && cfg_rvalid[pending_feedline];
        response = {header, cfg_rdata[pending_feedline]};
      end
      default: begin
        response_write = pending;
      end
    endcase
  end

endmodule
