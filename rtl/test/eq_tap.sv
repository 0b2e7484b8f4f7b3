// IEEE 1149.1 test access port with the MBIST control and status registers.
module eq_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_start,
  output logic [9:0]  mbist_mask,
  input  logic        mbist_done,      // clk_core domain
  input  logic        mbist_aborted,   // clk_core domain, set a cycle ahead of done, steady while done
  input  logic [9:0]  fail,            // clk_core domain, steady while done until a core reset
  input  logic [9:0]  fail_port,
  input  logic [79:0] fail_addr
);

  // INSTRUCTIONS
  // EXTEST (0000), SAMPLE/PRELOAD (0010) and every unused code select BYPASS.
  localparam logic [3:0] INSTR_IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b0100;
  localparam logic [3:0] MBIST_STATUS = 4'b0101;

  localparam int STATUS_BITS = 102;
  localparam int CTRL_BITS = 11;
  localparam logic [9:0] MASK_RESET = '1;

  // CONTROLLER STATES (IEEE 1149.1, section 6)
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  // The shift stage captures 0001. The instruction is updated on the falling
  // edge of tck, as the standard asks.
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= INSTR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // DONE SYNCHRONIZERS
  // Done is sampled again at the falling edge after each rising one. A core
  // reset clears done and the results at nearly the same moment, so a status
  // sample is shown only if done was still high half a tck period after it.
  logic done_sync;
  logic done_seen;
  logic done_rise;
  logic done_late_meta;
  logic done_late;

  eq_sync u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_done),
    .q     (done_sync)
  );

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_late_meta <= 1'b0;
    end else begin
      done_late_meta <= mbist_done;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_seen <= 1'b0;
      done_late <= 1'b0;
    end else begin
      done_seen <= done_sync;
      done_late <= done_late_meta;
    end
  end

  assign done_rise = done_sync && !done_seen;

  // STATUS
  // The results have synchronizers of their own, sampled at the same edges as
  // done, so the status shown is the one present when done was sampled high.
  logic [STATUS_BITS-1:1] status_core;
  logic [STATUS_BITS-1:1] status_sync;
  logic                   status_valid;

  always_comb begin
    status_core[1] = mbist_aborted;
    for (int k = 0; k < 10; k++) begin
      status_core[2 + 10 * k] = fail[k];
      status_core[3 + 10 * k] = fail_port[k];
      status_core[4 + 10 * k +: 8] = fail_addr[8 * k +: 8];
    end
  end

  eq_sync_bus #(
    .WIDTH (STATUS_BITS - 1)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (status_core),
    .q     (status_sync)
  );

  assign status_valid = done_sync && done_late;

  // DATA REGISTER SHIFT STAGE
  // All data registers share one shift stage. tdi enters at the top bit of the
  // selected register, and the bits above it are left unused.
  logic [STATUS_BITS-1:0] dr_shift;
  logic [STATUS_BITS-1:0] dr_capture;
  logic [STATUS_BITS-1:0] dr_shifted;

  always_comb begin
    dr_capture = '0;
    dr_shifted = {tdi, dr_shift[STATUS_BITS-1:1]};
    case (instruction)
      INSTR_IDCODE: begin
        dr_capture[31:0] = eq_pkg::IDCODE;
        dr_shifted[31]   = tdi;
      end
      MBIST_CTRL: begin
        dr_capture[CTRL_BITS-1:0] = {mbist_mask, mbist_start};
        dr_shifted[CTRL_BITS-1]   = tdi;
      end
      MBIST_STATUS: begin
        dr_capture = status_valid ? {status_sync, 1'b1} : '0;
      end
      default: begin
        dr_shifted[0] = tdi;
      end
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // MBIST CONTROL
  // Start clears itself when the synchronized done rises. A new start written
  // in the same cycle wins.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start <= 1'b0;
      mbist_mask  <= MASK_RESET;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_start <= 1'b0;
      mbist_mask  <= MASK_RESET;
    end else if ((state == UPDATE_DR) && (instruction == MBIST_CTRL)) begin
      mbist_start <= dr_shift[0];
      mbist_mask  <= dr_shift[CTRL_BITS-1:1];
    end else if (done_rise) begin
      mbist_start <= 1'b0;
    end
  end

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
