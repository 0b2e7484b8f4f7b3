// Calibration sweep sequencer: per point tune, clear phase, settle, integrate and store.
module eq_cal_engine
  import eq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_run,
  input  logic             start,
  input  logic             abort,
  input  logic [1:0]       feedline,         // read with start
  input  logic             tone,             // read with start
  input  logic [31:0]      start_ftw,
  input  logic [31:0]      step_ftw,
  input  logic [7:0]       last_point,
  input  logic [15:0]      settle,
  input  logic [14:0]      length,
  input  logic [15:0]      amplitude,
  input  logic             pair_valid,
  output logic             busy,
  output logic             bank,
  output logic [8:0]       points_done,
  output logic [1:0][17:0] flags,            // per bank {any, first point, count}
  output logic [3:0]       cal_en,
  output logic             cal_tone,
  output logic [15:0]      cal_amp,
  output logic [31:0]      cal_ftw,
  output logic             cal_phase_clear,
  output logic             reference_clear,
  output logic             window,
  output logic             sums_clear,
  output logic             store_valid,
  output logic [7:0]       store_address,
  input  logic             store_grant
);

  // The partition sees a new cal_ftw within 8 cycles, so the phase clear waits that long.
  localparam logic [15:0] TUNE_CYCLES = 16'd8;
  // Edges from this module's phase clear register to the DAC edge of phase 0:
  // the partition's input register plus its own latency.
  localparam logic [15:0] ALIGN_CYCLES = 16'(CAL_PHASE_LATENCY + 1);
  localparam logic [15:0] DRAIN_CYCLES = 16'd3;

  typedef enum logic [2:0] {
    IDLE,
    TUNE,
    ALIGN,
    SETTLE,
    INTEGRATE,
    DRAIN,
    STORE
  } state_t;

  state_t      state;
  logic [15:0] timer;
  logic [7:0]  point;
  logic        swept;              // a sweep has started since reset
  logic        point_flag;
  logic        flagged;
  logic [15:0] length_cycles;

  // The settings are copied at the start, because the host may write the
  // registers while a sweep runs.
  logic [31:0] sweep_step_ftw;
  logic [7:0]  sweep_last_point;
  logic [15:0] sweep_settle;
  logic [14:0] sweep_length;

  assign busy = (state != IDLE);
  assign length_cycles = (sweep_length == 15'd0) ? 16'd1 : {1'b0, sweep_length};

  assign reference_clear = (state == ALIGN) && (timer == 16'd0);
  assign window = (state == INTEGRATE);
  assign sums_clear = (state == TUNE) && (timer == 16'd0);
  assign store_valid = (state == STORE);
  assign store_address = point;

  // A point is flagged when the receive FIFO failed to deliver a pair at any
  // time since the previous point was stored: an empty read, an overflow, a
  // receive reset or a realignment all show up as a missing pair.
  assign flagged = point_flag || !pair_valid;


  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      timer            <= '0;
      point            <= '0;
      swept            <= 1'b0;
      bank             <= 1'b0;
      points_done      <= '0;
      cal_en           <= '0;
      cal_tone         <= 1'b0;
      cal_amp          <= '0;
      cal_ftw <= '0;
      cal_phase_clear  <= 1'b0;
      sweep_step_ftw   <= '0;
      sweep_last_point <= '0;
      sweep_settle     <= '0;
      sweep_length     <= '0;
    end else if (bist_run || abort) begin
      state           <= IDLE;
      cal_en          <= '0;
      cal_phase_clear <= 1'b0;
    end else begin
      cal_phase_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state            <= TUNE;
            timer            <= TUNE_CYCLES - 16'd1;
            point            <= '0;
            swept            <= 1'b1;
            bank             <= swept && !bank;
            points_done      <= '0;
            cal_en           <= 4'b0001 << feedline;
            cal_tone         <= tone;
            cal_amp          <= amplitude;
            cal_ftw <= start_ftw;
            sweep_step_ftw   <= step_ftw;
            sweep_last_point <= last_point;
            sweep_settle     <= settle;
            sweep_length     <= length;
          end
        end
        TUNE: begin
          if (timer == 16'd0) begin
            state           <= ALIGN;
            timer           <= ALIGN_CYCLES - 16'd1;
            cal_phase_clear <= 1'b1;
          end else begin
            timer <= timer - 16'd1;
          end
        end
        ALIGN: begin
          if (timer != 16'd0) begin
            timer <= timer - 16'd1;
          end else if (sweep_settle == 16'd0) begin
            state <= INTEGRATE;
            timer <= length_cycles - 16'd1;
          end else begin
            state <= SETTLE;
            timer <= sweep_settle - 16'd1;
          end
        end
        SETTLE: begin
          if (timer == 16'd0) begin
            state <= INTEGRATE;
            timer <= length_cycles - 16'd1;
          end else begin
            timer <= timer - 16'd1;
          end
        end
        INTEGRATE: begin
          if (timer == 16'd0) begin
            state <= DRAIN;
            timer <= DRAIN_CYCLES - 16'd1;
          end else begin
            timer <= timer - 16'd1;
          end
        end
        DRAIN: begin
          if (timer == 16'd0) begin
            state <= STORE;
          end else begin
            timer <= timer - 16'd1;
          end
        end
        default: begin
          if (store_grant) begin
            points_done <= {1'b0, point} + 9'd1;
            if (point == sweep_last_point) begin
              state  <= IDLE;
              cal_en <= '0;
            end else begin
              state            <= TUNE;
              timer            <= TUNE_CYCLES - 16'd1;
              point            <= point + 8'd1;
              cal_ftw <= cal_ftw + sweep_step_ftw;
            end
          end
        end
      endcase
    end
  end

  // POINT FLAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_flag <= 1'b0;
    end else if ((state == IDLE) || (store_valid && store_grant)) begin
      point_flag <= 1'b0;
    end else if (!pair_valid) begin
      point_flag <= 1'b1;
    end
  end

  // BANK FLAGS
  for (genvar b = 0; b < 2; b++) begin : g_flags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flags[b] <= '0;
      end else if ((state == IDLE) && start && !bist_run && !abort && ((swept && !bank) == 1'(b))) begin
        flags[b] <= '0;
      end else if (store_valid && store_grant && flagged && (bank == 1'(b)) && !bist_run && !abort) begin
        flags[b][17] <= 1'b1;
        if (!flags[b][17]) begin
          flags[b][16:9] <= point;
        end
        flags[b][8:0] <= flags[b][8:0] + 9'd1;
      end
    end
  end

endmodule
