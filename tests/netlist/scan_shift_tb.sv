// Shifts a pseudo-random pattern through every scan chain of a netlist and reports the length of each.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;
  localparam int WINDOW = 64;         // bits that must match behind the measured length
  localparam realtime PERIOD = 40.0;  // 25 MHz shift clock

  // TESTER PINS
  logic              clk_core = 1'b0;
  logic              clk_rx = 1'b0;
  logic              tck = 1'b0;
  logic              rst_core_n = 1'b1;
  logic              rst_rx_n = 1'b1;
  logic              trst_n = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // The tester drives clk_core and clk_rx in phase while shifting.
  always #(PERIOD / 2) begin
    clk_core = !clk_core;
    clk_rx = !clk_rx;
  end

  // PATTERN
  logic [31:0] state [CHAINS];
  logic        sent [CHAINS][CYCLES];
  logic        seen [CHAINS][CYCLES];

  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] mixed;
    mixed = value ^ (value << 13);
    mixed = mixed ^ (mixed >> 17);
    return mixed ^ (mixed << 5);
  endfunction

  // SHIFT
  // scan_out is taken and scan_in changed a quarter period before the rising
  // edge, when every lockup latch on the way is open.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_core);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    // LENGTHS
    // A chain of length L shows at cycle c the bit sent at c - L. The
    // shortest such L with known bits over the rest of the run is taken.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = -1;
      for (int delay = 0; delay <= CYCLES - WINDOW && length < 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
          match = (seen[chain][cycle] === sent[chain][cycle - delay]);
        end
        if (match) length = delay;
      end
      if (length < 0) $display("CHAIN %0d broken", chain);
      else $display("CHAIN %0d length %0d", chain, length);
    end
    $display("BENCH END");
    $finish;
  end

endmodule
