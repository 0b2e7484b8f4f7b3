// Configuration port of a feedline: request queue, register file and IIR commit.
module eq_feedline_config #(
  parameter int IIR_SECTIONS = eq_pkg::IIR_SECTIONS_DEFAULT,
  parameter int COMMIT_DELAY = 16   // frame start to the commit pulse of section 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ready,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  input  logic        hold,           // registered sram_hold or bist_run
  input  logic        store_hold,     // the hold that the macro sees one edge after an issue
  input  logic        frame_start,
  output logic        store_valid,
  output logic        store_write,
  output logic [7:0]  store_addr,
  output logic [31:0] store_wdata,
  input  logic        store_accept,
  input  logic [31:0] store_rdata,
  output logic [1:0][31:0] ftw,
  output logic [IIR_SECTIONS-1:0][4:0][15:0] iir_shadow,
  output logic [IIR_SECTIONS-1:0] iir_enable,
  output logic [IIR_SECTIONS-1:0] iir_commit,
  output logic        dac_format      // 1: offset-binary DAC words
);

  localparam int COMMIT_LAST = COMMIT_DELAY - 2 + 4 * (IIR_SECTIONS - 1);
  localparam int COMMIT_LENGTH = COMMIT_LAST + 3;
  localparam int READ_LATENCY = 3;

  // INPUT REGISTERS
  logic        accept;
  logic        input_valid;
  logic        input_write;
  logic [9:0]  input_addr;
  logic [31:0] input_wdata;
  logic        input_keep;

  assign accept = cfg_req && cfg_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_write <= 1'b0;
      input_addr <= '0;
      input_wdata <= '0;
    end else if (accept) begin
      input_valid <= 1'b1;
      input_write <= cfg_write;
      input_addr <= cfg_addr;
      input_wdata <= cfg_wdata;
    end else if (!input_keep) begin
      input_valid <= 1'b0;
    end
  end

  // SKID ENTRY
  // Holds the older request when the one at the head cannot issue. Requests leave in order.
  logic        skid_valid;
  logic        skid_write;
  logic [9:0]  skid_addr;
  logic [31:0] skid_wdata;
  logic        head_valid;
  logic        head_write;
  logic [9:0]  head_addr;
  logic [31:0] head_wdata;
  logic        issue;

  assign head_valid = skid_valid || input_valid;
  assign head_write = skid_valid ? skid_write : input_write;
  assign head_addr = skid_valid ? skid_addr : input_addr;
  assign head_wdata = skid_valid ? skid_wdata : input_wdata;

  // The input entry stays while the skid entry is full and does not leave.
  assign input_keep = input_valid && skid_valid && !issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_write <= 1'b0;
      skid_addr <= '0;
      skid_wdata <= '0;
    end else if (skid_valid ? issue : (input_valid && !issue)) begin
      skid_valid <= skid_valid ? input_valid : 1'b1;
      skid_write <= input_write;
      skid_addr <= input_addr;
      skid_wdata <= input_wdata;
    end
  end

  // DECODE
  logic       select_store;
  logic       select_ftw0;
  logic       select_ftw1;
  logic       select_enable;
  logic       select_commit;
  logic       select_format;
  logic       select_shadow;
  logic [9:0] shadow_offset;
  logic [1:0] shadow_section;
  logic [2:0] shadow_index;

  assign select_store = head_addr[9:8] == 2'b00;
  assign select_ftw0 = head_addr == eq_pkg::ADDR_FTW0;
  assign select_ftw1 = head_addr == eq_pkg::ADDR_FTW1;
  assign select_enable = head_addr == eq_pkg::ADDR_IIR_ENABLE;
  assign select_commit = head_addr == eq_pkg::ADDR_IIR_COMMIT;
  assign select_format = head_addr == eq_pkg::ADDR_DAC_FORMAT;
  assign shadow_offset = head_addr - eq_pkg::ADDR_IIR_BASE;
  assign shadow_section = shadow_offset[4:3];
  assign shadow_index = shadow_offset[2:0];
  assign select_shadow = (head_addr >= eq_pkg::ADDR_IIR_BASE) && (int'(shadow_offset) < 8 * IIR_SECTIONS)
                         && (shadow_index < 3'd5);

  // ISSUE
  // Store accesses wait while the SRAMs are held. Shadow writes wait while a commit is loading the
  // sections, because each section reads its shadow inputs for two cycles after its pulse.
  logic commit_busy;
  logic stall;

  assign stall = (select_store && (store_hold || !store_accept))
                 || (head_write && (select_shadow || select_enable) && commit_busy);
  assign issue = head_valid && !stall;

  assign store_valid = head_valid && select_store && !store_hold;
  assign store_write = head_write;
  assign store_addr = head_addr[7:0];
  assign store_wdata = head_wdata;

  // REGISTER FILE
  logic commit_request;

  assign commit_request = issue && head_write && select_commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ftw <= '0;
      iir_shadow <= '0;
      iir_enable <= '0;
      dac_format <= 1'b0;
    end else if (issue && head_write) begin
      if (select_ftw0) begin
        ftw[0] <= head_wdata;
      end
      if (select_ftw1) begin
        ftw[1] <= head_wdata;
      end
      if (select_enable) begin
        iir_enable <= head_wdata[IIR_SECTIONS-1:0];
      end
      if (select_format) begin
        dac_format <= head_wdata[0];
      end
      for (int s = 0; s < IIR_SECTIONS; s++) begin
        for (int k = 0; k < 5; k++) begin
          if (select_shadow && int'(shadow_section) == s && int'(shadow_index) == k) begin
            iir_shadow[s][k] <= head_wdata[15:0];
          end
        end
      end
    end
  end

  // READ VALUE
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (select_ftw0) begin
      register_value = ftw[0];
    end
    if (select_ftw1) begin
      register_value = ftw[1];
    end
    if (select_enable) begin
      register_value[IIR_SECTIONS-1:0] = iir_enable;
    end
    if (select_format) begin
      register_value[0] = dac_format;
    end
    for (int s = 0; s < IIR_SECTIONS; s++) begin
      for (int k = 0; k < 5; k++) begin
        if (select_shadow && int'(shadow_section) == s && int'(shadow_index) == k) begin
          register_value[15:0] = iir_shadow[s][k];
        end
      end
    end
  end

  // READ RESPONSE
  // Every read answers three edges after it issues, the time a store read takes to come back.
  logic [READ_LATENCY-1:0] read_pipe;
  logic                    read_from_store;
  logic [31:0]             read_value;
  logic                    read_outstanding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      read_from_store <= 1'b0;
      read_value <= '0;
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      read_pipe <= {read_pipe[READ_LATENCY-2:0], issue && !head_write};
      if (issue && !head_write) begin
        read_from_store <= select_store;
        read_value <= register_value;
      end
      cfg_rvalid <= read_pipe[READ_LATENCY-1];
      if (read_pipe[READ_LATENCY-1]) begin
        cfg_rdata <= read_from_store ? store_rdata : read_value;
      end
    end
  end

  // READY
  // Low after an accepted read until its answer, while both entries could be full, and while
  // the SRAMs are held.
  logic read_outstanding_next;
  logic skid_valid_next;
  logic input_valid_next;

  assign read_outstanding_next = (accept && !cfg_write) || (read_outstanding && !read_pipe[READ_LATENCY-1]);
  assign input_valid_next = accept || input_keep;
  assign skid_valid_next = skid_valid ? (issue ? input_valid : 1'b1) : (input_valid && !issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_outstanding <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      read_outstanding <= read_outstanding_next;
      cfg_ready <= !read_outstanding_next && !(skid_valid_next && input_valid_next) && !hold;
    end
  end

  // COMMIT
  // A commit write is performed by the next frame start. Section s gets its pulse in the cycle
  // before the frame's first sample pair reaches it, so every section switches on that pair.
  // The line runs two cycles past the last pulse, while the last section still reads its shadow.
  logic                     commit_pending;
  logic                     commit_fire;
  logic [COMMIT_LENGTH-1:0] commit_line;

  assign commit_fire = frame_start && commit_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_line <= '0;
    end else begin
      commit_pending <= commit_request || (commit_pending && !commit_fire);
      commit_line <= {commit_line[COMMIT_LENGTH-2:0], commit_fire};
    end
  end

  assign commit_busy = commit_fire || (|commit_line);

  for (genvar s = 0; s < IIR_SECTIONS; s++) begin : g_commit
    assign iir_commit[s] = commit_line[COMMIT_DELAY - 2 + 4 * s];
  end

endmodule
