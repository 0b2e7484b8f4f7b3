// Receive crossing: ADC register, 16-pair FIFO with Gray pointers, and the aligned core-side read.
module eq_rx_fifo (
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic        test_mode,
  input  logic [23:0] adc_data,
  input  logic        adc_valid,
  input  logic        clk_core,
  input  logic        core_reset_n,    // internal, already synchronized
  output logic        pair_valid,
  output logic [23:0] pair_data        // bits 11:0 the earlier sample
);

  localparam int DEPTH = 16;
  localparam logic [4:0] ALIGN_LEVEL = 5'd8;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] code);
    logic [4:0] value;
    value[4] = code[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value;
  endfunction

  // ==== RECEIVE CLOCK DOMAIN ====

  // The core side samples the receive reset, so that it empties its side too.
  /* verilator lint_off SYNCASYNCNET */
  logic                    rx_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                    core_active;      // core out of reset, seen on clk_rx
  logic [23:0]             adc_sample;
  logic                    adc_sample_valid;
  logic [DEPTH-1:0][23:0]  storage;
  logic [4:0]              write_pointer;
  logic [4:0]              write_gray;
  logic [4:0]              read_gray;        // core side, synchronized below
  logic [4:0]              read_gray_rx;
  logic                    full;
  logic [1:0]              overflow_gray;    // counts dropped pairs

  eq_reset_sync u_rx_reset (
    .clk       (clk_rx),
    .rst_in_n  (rst_rx_n),
    .test_mode (test_mode),
    .rst_out_n (rx_reset_n)
  );

  eq_sync u_core_active (
    .clk   (clk_rx),
    .rst_n (rx_reset_n),
    .d     (core_reset_n),
    .q     (core_active)
  );

  eq_sync_bus #(
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clk   (clk_rx),
    .rst_n (rx_reset_n),
    .d     (read_gray),
    .q     (read_gray_rx)
  );

  // ADC input register
  always_ff @(posedge clk_rx or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      adc_sample       <= '0;
      adc_sample_valid <= 1'b0;
    end else begin
      adc_sample       <= adc_data;
      adc_sample_valid <= adc_valid;
    end
  end

  assign full = (write_gray == {~read_gray_rx[4:3], read_gray_rx[2:0]});

  // Write side. While the core is in reset the write side stays empty, so that
  // both pointers restart from zero together.
  always_ff @(posedge clk_rx or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      overflow_gray <= '0;
    end else if (!core_active) begin
      write_pointer <= '0;
      write_gray    <= '0;
      overflow_gray <= '0;
    end else if (adc_sample_valid && !full) begin
      write_pointer <= write_pointer + 5'd1;
      write_gray    <= to_gray(write_pointer + 5'd1);
    end else if (adc_sample_valid) begin
      overflow_gray <= {overflow_gray[0], !overflow_gray[1]};
    end
  end

  always_ff @(posedge clk_rx or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      storage <= '0;
    end else if (core_active && adc_sample_valid && !full) begin
      storage[write_pointer[3:0]] <= adc_sample;
    end
  end

  // ==== CORE CLOCK DOMAIN ====

  logic       rx_active;           // receive side out of reset, seen on clk_core
  logic [4:0] write_gray_core;
  logic [4:0] write_pointer_core;
  logic [1:0] overflow_core;
  logic [1:0] overflow_seen;
  logic       overflow;
  logic [4:0] read_pointer;
  logic [4:0] read_pointer_next;
  logic [4:0] level;
  logic       running;             // aligned and popping one pair per cycle
  logic       running_next;
  logic       pop;

  eq_sync u_rx_active (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .d     (rx_reset_n),
    .q     (rx_active)
  );

  eq_sync_bus #(
    .WIDTH (5)
  ) u_write_pointer_sync (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  eq_sync_bus #(
    .WIDTH (2)
  ) u_overflow_sync (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .d     (overflow_gray),
    .q     (overflow_core)
  );

  assign write_pointer_core = from_gray(write_gray_core);
  assign level = write_pointer_core - read_pointer;
  assign overflow = (overflow_core != overflow_seen);
  assign pop = running && rx_active && !overflow && (level != 5'd0);

  // Alignment. After reset, an overflow or an empty read the core side waits
  // for 8 pairs and then reads one pair every cycle. An overflow discards what
  // is stored, so the read pointer jumps to the write pointer. The write side
  // may then see a mix of old and new bits for one cycle, which at worst
  // drops one more pair while the point is already flagged.
  always_comb begin
    read_pointer_next = read_pointer;
    running_next = running;
    if (!rx_active) begin
      read_pointer_next = '0;
      running_next = 1'b0;
    end else if (overflow) begin
      read_pointer_next = write_pointer_core;
      running_next = 1'b0;
    end else if (!running) begin
      running_next = (level >= ALIGN_LEVEL);
    end else if (level == 5'd0) begin
      running_next = 1'b0;
    end else begin
      read_pointer_next = read_pointer + 5'd1;
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_pointer  <= '0;
      read_gray     <= '0;
      running       <= 1'b0;
      overflow_seen <= '0;
      pair_valid    <= 1'b0;
      pair_data     <= '0;
    end else begin
      read_pointer  <= read_pointer_next;
      read_gray     <= to_gray(read_pointer_next);
      running       <= running_next;
      overflow_seen <= overflow_core;
      pair_valid    <= pop;
      if (pop) begin
        pair_data <= storage[read_pointer[3:0]];
      end
    end
  end

endmodule
