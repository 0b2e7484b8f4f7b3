// Response FIFO of four two-beat responses (eight beats) on the rsp_ stream.
module eq_response_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,         // a core reset is on its way: show nothing
  input  logic        write,
  input  logic [57:0] response,     // {tag, status, address, data}
  output logic        room,
  output logic [31:0] rsp_tdata,
  output logic        rsp_tvalid,
  input  logic        rsp_tready,
  output logic        rsp_tlast
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][57:0] entries;
  logic [DEPTH-1:0]       valid;       // filled from entry 0 up
  logic [DEPTH-1:0][57:0] entries_next;
  logic [DEPTH-1:0]       valid_next;
  logic                   beat;        // 1 while the data beat is shown
  logic                   pop;
  logic [DEPTH-1:0]       free_slot;   // one-hot, first empty entry after the pop

  // STREAM
  assign rsp_tvalid = valid[0] && !hold;
  assign rsp_tlast = beat;
  assign rsp_tdata = beat ? entries[0][31:0] : {entries[0][57:50], 6'd0, entries[0][49:48], entries[0][47:32]};
  assign pop = rsp_tvalid && rsp_tready && beat;
  assign room = !valid[DEPTH-1];

  // SHIFT AND FILL
  always_comb begin
    entries_next = entries;
    valid_next = valid;
    if (pop) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        entries_next[i] = entries[i+1];
        valid_next[i] = valid[i+1];
      end
      valid_next[DEPTH-1] = 1'b0;
    end
    free_slot = ~valid_next & {valid_next[DEPTH-2:0], 1'b1};
    if (write) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (free_slot[i]) begin
          entries_next[i] = response;
        end
      end
      valid_next = valid_next | free_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries <= '0;
      valid   <= '0;
      beat    <= 1'b0;
    end else begin
      entries <= entries_next;
      valid   <= valid_next;
      if (rsp_tvalid && rsp_tready) begin
        beat <= !beat;
      end
    end
  end

endmodule
