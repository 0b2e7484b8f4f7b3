// Tone enable bits of the last 64 frames, read at the frame's delay.
module eq_enable_ring (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,          // MBIST window: no word in the delay line is valid
  input  logic       write,          // one write per frame
  input  logic [1:0] enable,         // tone enables of the frame
  input  logic       read_tone,
  input  logic [5:0] read_delay,
  output logic       read_enable
);

  logic [63:0] ring [2];
  logic [5:0]  pointer;              // next entry to write
  logic [5:0]  read_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring[0] <= '0;
      ring[1] <= '0;
      pointer <= '0;
    end else if (clear) begin
      ring[0] <= '0;
      ring[1] <= '0;
    end else if (write) begin
      ring[0][pointer] <= enable[0];
      ring[1][pointer] <= enable[1];
      pointer <= pointer + 6'd1;
    end
  end

  // The frame being read wrote its own entry at pointer - 1.
  assign read_index = pointer - 6'd1 - read_delay;
  assign read_enable = ring[read_tone][read_index];

endmodule
