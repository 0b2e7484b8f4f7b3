// Upstream stream acceptance, frame pacing, underrun frames and the env_ bus.
module eq_stream_input (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              active,          // no MBIST and no reset pending
  input  logic [79:0]       up_tdata,
  input  logic [3:0]        up_tuser,
  input  logic              up_tvalid,
  output logic              up_tready,
  input  logic              config_room,     // registered, from the configuration queue
  output logic              config_push,
  output logic [3:0]        underrun_start,
  output logic [3:0]        env_valid,
  output logic [3:0][79:0]  env_data,
  output logic [3:0]        env_sync
);

  localparam int FRAME_CYCLES = 4;
  localparam int UNDERRUN_AFTER_BEAT = 8;
  localparam int UNDERRUN_AFTER_UNDERRUN = 4;
  localparam int UNDERRUN_WAIT = 4;        // longest wait for another feedline's beat

  logic [3:0]      can_start;       // registered flags read by up_tready
  logic [3:0]      underrun_due;
  logic [3:0]      underrun_overdue;
  logic [3:0][3:0] waited;          // cycles since the last frame start, up to 12
  logic [3:0]      last_underrun;
  logic            accept;
  logic [3:0]      beat_start;
  logic [3:0]      other_beat;      // the stream shows a beat for another feedline

  // HANDSHAKE
  // Only a multiplexer of registered flags sits between up_tuser and up_tready.
  // active falls on the second edge after rst_core_n falls, two edges before
  // the internal reset, so that no beat is taken while the reset is pending.
  assign up_tready = active && (up_tuser[0] ? config_room : can_start[up_tuser[2:1]]);
  assign accept = up_tvalid && up_tready;
  assign config_push = accept && up_tuser[0];

  for (genvar f = 0; f < 4; f++) begin : g_pacing
    logic [3:0] waited_next;
    logic       last_underrun_next;

    assign beat_start[f] = accept && !up_tuser[0] && (up_tuser[2:1] == 2'(f));
    assign other_beat[f] = up_tvalid && !up_tuser[0] && (up_tuser[2:1] != 2'(f));

    // A due underrun frame waits while the stream shows another feedline's
    // beat, so that a resuming round-robin source is not stalled into the
    // next feedline's underrun frame again and again.
    assign underrun_start[f] = underrun_due[f] && !beat_start[f] && (underrun_overdue[f] || !other_beat[f]);

    // Outside the active window every feedline restarts as if a beat had just
    // started a frame, so pacing after reset and after MBIST is the same.
    always_comb begin
      if (!active || beat_start[f] || underrun_start[f]) begin
        waited_next = 4'd1;
      end else if (waited[f] == 4'(UNDERRUN_AFTER_BEAT + UNDERRUN_WAIT)) begin
        waited_next = waited[f];
      end else begin
        waited_next = waited[f] + 4'd1;
      end
    end

    always_comb begin
      if (!active || beat_start[f]) begin
        last_underrun_next = 1'b0;
      end else if (underrun_start[f]) begin
        last_underrun_next = 1'b1;
      end else begin
        last_underrun_next = last_underrun[f];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        waited[f]           <= 4'd1;
        last_underrun[f]    <= 1'b0;
        can_start[f]        <= 1'b0;
        underrun_due[f]     <= 1'b0;
        underrun_overdue[f] <= 1'b0;
      end else begin
        waited[f]        <= waited_next;
        last_underrun[f] <= last_underrun_next;
        can_start[f]     <= active && (waited_next >= 4'(FRAME_CYCLES));
        if (last_underrun_next) begin
          underrun_due[f]     <= active && (waited_next >= 4'(UNDERRUN_AFTER_UNDERRUN));
          underrun_overdue[f] <= active && (waited_next >= 4'(UNDERRUN_AFTER_UNDERRUN + UNDERRUN_WAIT));
        end else begin
          underrun_due[f]     <= active && (waited_next >= 4'(UNDERRUN_AFTER_BEAT));
          underrun_overdue[f] <= active && (waited_next >= 4'(UNDERRUN_AFTER_BEAT + UNDERRUN_WAIT));
        end
      end
    end
  end

  // STAGE 1: INPUT REGISTER
  logic [79:0] input_data;
  logic        input_sync;
  logic [3:0]  input_beat;
  logic [3:0]  input_underrun;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_data     <= '0;
      input_sync     <= 1'b0;
      input_beat     <= '0;
      input_underrun <= '0;
    end else begin
      if (|beat_start) begin
        input_data <= up_tdata;
        input_sync <= up_tuser[3];
      end
      input_beat     <= beat_start;
      input_underrun <= underrun_start;
    end
  end

  // STAGE 2: BUS REGISTER
  logic [79:0] bus_data;
  logic        bus_sync;
  logic [3:0]  bus_beat;
  logic [3:0]  bus_underrun;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_data     <= '0;
      bus_sync     <= 1'b0;
      bus_beat     <= '0;
      bus_underrun <= '0;
    end else begin
      if (|input_beat) begin
        bus_data <= input_data;
        bus_sync <= input_sync;
      end
      bus_beat     <= input_beat;
      bus_underrun <= input_underrun;
    end
  end

  // STAGE 3: REGISTER ABOVE EACH PARTITION
  // An underrun frame takes its profile numbers from the frame before it,
  // which already holds those of the last accepted beat.
  for (genvar f = 0; f < 4; f++) begin : g_output
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        env_valid[f] <= 1'b0;
        env_data[f]  <= '0;
        env_sync[f]  <= 1'b0;
      end else begin
        env_valid[f] <= bus_beat[f] || bus_underrun[f];
        env_sync[f]  <= bus_beat[f] && bus_sync;
        if (bus_beat[f]) begin
          env_data[f] <= bus_data;
        end else if (bus_underrun[f]) begin
          env_data[f] <= {2'b00, env_data[f][77:64], 64'd0};
        end
      end
    end
  end

endmodule
