// Four-entry queue of configuration packets between the stream and the decoder.
module eq_config_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,
  input  logic        push,
  input  logic [61:0] packet,   // {tag, write data, address, target, opcode}
  input  logic        pop,
  output logic        head_valid,
  output logic [61:0] head,
  output logic        room
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][61:0] entries;
  logic [1:0]             write_index;
  logic [1:0]             read_index;
  logic [2:0]             count;
  logic [2:0]             count_next;

  assign head_valid = (count != 3'd0);
  assign head = entries[read_index];

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 3'd1;
    end else if (pop && !push) begin
      count_next = count - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries     <= '0;
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      room        <= 1'b0;
    end else begin
      if (push) begin
        entries[write_index] <= packet;
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count_next;
      room  <= active && (count_next != 3'(DEPTH));
    end
  end

endmodule
