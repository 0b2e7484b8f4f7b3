// Top registers: identity, underrun counters and the calibration settings.
module eq_top_registers
  import eq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write,
  input  logic [4:0]       address,       // decoded as valid by the decoder
  input  logic [31:0]      write_data,
  output logic [31:0]      read_data,
  input  logic [3:0]       underrun_start,
  input  logic             busy,
  input  logic             bank,
  input  logic [8:0]       points_done,
  input  logic [1:0][17:0] flags,         // per bank {any, first point, count}
  output logic [31:0]      cal_start_ftw,
  output logic [31:0]      cal_step_ftw,
  output logic [7:0]       cal_points,
  output logic [15:0]      cal_settle,
  output logic [14:0]      cal_length,
  output logic [15:0]      cal_amplitude,
  output logic             cal_start,
  output logic             cal_abort
);

  logic [3:0][15:0] underrun_count;
  logic [1:0]       cal_feedline;
  logic             cal_tone;

  // The settings take writes at any time, and the engine keeps its own copy
  // through a sweep. A start while the engine is busy is ignored.
  assign cal_start = write && !busy && (address == ADDR_CAL_CONTROL[4:0]) && write_data[8] && !write_data[9];
  assign cal_abort = write && (address == ADDR_CAL_CONTROL[4:0]) && write_data[9];

  // UNDERRUN COUNTERS
  // A clearing write wins over an underrun frame that starts at the same edge.
  for (genvar f = 0; f < 4; f++) begin : g_underrun
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        underrun_count[f] <= '0;
      end else if (write && (address == ADDR_UNDERRUN0[4:0] + 5'(f))) begin
        underrun_count[f] <= '0;
      end else if (underrun_start[f] && (underrun_count[f] != 16'hFFFF)) begin
        underrun_count[f] <= underrun_count[f] + 16'd1;
      end
    end
  end

  // CALIBRATION SETTINGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_feedline  <= '0;
      cal_tone      <= 1'b0;
      cal_start_ftw <= '0;
      cal_step_ftw  <= '0;
      cal_points    <= '0;
      cal_settle    <= '0;
      cal_length    <= '0;
      cal_amplitude <= '0;
    end else if (write) begin
      case (address)
        ADDR_CAL_CONTROL[4:0]: begin
          cal_feedline <= write_data[1:0];
          cal_tone     <= write_data[2];
        end
        ADDR_CAL_START_FTW[4:0]: cal_start_ftw <= write_data;
        ADDR_CAL_STEP_FTW[4:0]: cal_step_ftw <= write_data;
        ADDR_CAL_POINTS[4:0]: cal_points <= write_data[7:0];
        ADDR_CAL_SETTLE[4:0]: cal_settle <= write_data[15:0];
        ADDR_CAL_LENGTH[4:0]: cal_length <= write_data[14:0];
        ADDR_CAL_AMPLITUDE[4:0]: cal_amplitude <= write_data[15:0];
        default: ;
      endcase
    end
  end

  // READ
  always_comb begin
    case (address)
      ADDR_ID[4:0]: read_data = TOP_ID;
      ADDR_UNDERRUN0[4:0]: read_data = {16'd0, underrun_count[0]};
      ADDR_UNDERRUN0[4:0] + 5'd1: read_data = {16'd0, underrun_count[1]};
      ADDR_UNDERRUN0[4:0] + 5'd2: read_data = {16'd0, underrun_count[2]};
      ADDR_UNDERRUN0[4:0] + 5'd3: read_data = {16'd0, underrun_count[3]};
      ADDR_CAL_CONTROL[4:0]: read_data = {22'd0, 1'b0, busy, 5'd0, cal_tone, cal_feedline};
      ADDR_CAL_STATUS[4:0]: read_data = {7'd0, points_done, 14'd0, bank, busy};
      ADDR_CAL_START_FTW[4:0]: read_data = cal_start_ftw;
      ADDR_CAL_STEP_FTW[4:0]: read_data = cal_step_ftw;
      ADDR_CAL_POINTS[4:0]: read_data = {24'd0, cal_points};
      ADDR_CAL_SETTLE[4:0]: read_data = {16'd0, cal_settle};
      ADDR_CAL_LENGTH[4:0]: read_data = {17'd0, cal_length};
      ADDR_CAL_AMPLITUDE[4:0]: read_data = {16'd0, cal_amplitude};
      ADDR_CAL_FLAGS0[4:0]: read_data = {flags[0][17], 7'd0, flags[0][16:9], 7'd0, flags[0][8:0]};
      ADDR_CAL_FLAGS1[4:0]: read_data = {flags[1][17], 7'd0, flags[1][16:9], 7'd0, flags[1][8:0]};
      default: read_data = '0;
    endcase
  end

endmodule
