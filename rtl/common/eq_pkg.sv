// Shared sizes and configuration addresses of Cambrian-EQ.
package eq_pkg;

  // SIZES
  localparam int IIR_SECTIONS_DEFAULT = 1;
  localparam int FEEDLINES = 4;
  localparam int SRAM_COUNT = 10;

  // FEEDLINE LATENCY
  // Edges from the partition's input register to its DAC register, 18 + 4S for one or two IIR
  // sections and 29 for three. A calibration phase clear has the same latency.
  localparam int CAL_PHASE_LATENCY = IIR_SECTIONS_DEFAULT < 3 ? 18 + 4 * IIR_SECTIONS_DEFAULT : 29;

  // CONFIGURATION TARGETS
  localparam logic [3:0] TARGET_TOP = 4'd4;
  localparam logic [3:0] TARGET_BANK0 = 4'd5;
  localparam logic [3:0] TARGET_BANK1 = 4'd6;

  // FEEDLINE REGISTERS
  localparam logic [9:0] ADDR_FTW0 = 10'h100;
  localparam logic [9:0] ADDR_FTW1 = 10'h101;
  localparam logic [9:0] ADDR_IIR_BASE = 10'h110;
  localparam logic [9:0] ADDR_IIR_ENABLE = 10'h130;
  localparam logic [9:0] ADDR_IIR_COMMIT = 10'h131;
  localparam logic [9:0] ADDR_DAC_FORMAT = 10'h132;

  // TOP REGISTERS
  localparam logic [15:0] ADDR_ID = 16'h00;
  localparam logic [15:0] ADDR_UNDERRUN0 = 16'h01;
  localparam logic [15:0] ADDR_CAL_CONTROL = 16'h10;
  localparam logic [15:0] ADDR_CAL_STATUS = 16'h11;
  localparam logic [15:0] ADDR_CAL_START_FTW = 16'h12;
  localparam logic [15:0] ADDR_CAL_STEP_FTW = 16'h13;
  localparam logic [15:0] ADDR_CAL_POINTS = 16'h14;
  localparam logic [15:0] ADDR_CAL_SETTLE = 16'h15;
  localparam logic [15:0] ADDR_CAL_LENGTH = 16'h16;
  localparam logic [15:0] ADDR_CAL_AMPLITUDE = 16'h17;
  localparam logic [15:0] ADDR_CAL_FLAGS0 = 16'h18;
  localparam logic [15:0] ADDR_CAL_FLAGS1 = 16'h19;

  localparam logic [31:0] TOP_ID = 32'h4551_0001;
  localparam logic [31:0] IDCODE = 32'h1EC0_1001;

endpackage
