// March C- controller for all ten SRAMs, started from the TAP.
module eq_mbist (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       start,         // tck domain
  input  logic [9:0] mask,          // tck domain, steady while start rises
  output logic       done,
  output logic       aborted,
  output logic       bist_run,
  output logic       bist_en,
  output logic       bist_port,
  output logic       bist_wen,
  output logic       bist_ren,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_check,
  output logic       bist_expect,
  output logic       bist_clear,
  output logic [9:0] bist_mask
);

  // MARGINS (CYCLES)
  // bist_run leads and trails bist_en by 4 cycles, one more than the register
  // stages between here and the macros need. Accesses start 2 cycles after
  // bist_en rises and end 2 cycles before it falls. The tail lets the last
  // failures return through the partition and top registers before done.
  localparam logic [3:0] LEAD_CYCLES = 4'd4;
  localparam logic [3:0] DRAIN_CYCLES = 4'd3;
  localparam logic [3:0] TRAIL_CYCLES = 4'd4;
  localparam logic [3:0] TAIL_CYCLES = 4'd12;

  typedef enum logic [2:0] {
    RESET_CHECK,
    WAIT_LOW,
    IDLE,
    LEAD,
    MARCH,
    DRAIN,
    TRAIL,
    TAIL
  } state_t;

  // START SYNCHRONIZER
  // After a core reset, RESET_CHECK waits for the synchronizer to fill. A start
  // found high then is a held one, which is answered with an abort, never
  // taken for a rise.
  logic start_sync;

  eq_sync u_start_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (start),
    .q     (start_sync)
  );

  // MARCH SEQUENCE
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 up r0. Elements 1 to 4 read in phase 0 and write in phase 1.
  state_t     state;
  logic [3:0] wait_count;
  logic [2:0] element;
  logic       phase;
  logic [7:0] count;
  logic       port;

  logic       op_read;
  logic       op_write;
  logic       address_done;
  logic       element_done;
  logic       march_done;
  logic       descending;
  logic       write_value;
  logic       read_value;

  assign op_read = (element != 3'd0) && !phase;
  assign op_write = (element == 3'd0) || phase;
  assign address_done = (element == 3'd0) || (element == 3'd5) || phase;
  assign element_done = address_done && (count == 8'hFF);
  assign march_done = element_done && (element == 3'd5) && port;
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign read_value = (element == 3'd2) || (element == 3'd4);

  // CONTROL
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state      <= RESET_CHECK;
      wait_count <= '0;
      element    <= '0;
      phase      <= 1'b0;
      count      <= '0;
      port       <= 1'b0;
      done       <= 1'b0;
      aborted    <= 1'b0;
      bist_run   <= 1'b0;
      bist_clear <= 1'b0;
      bist_mask  <= '0;
    end else begin
      bist_clear <= 1'b0;
      case (state)
        RESET_CHECK: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd2) begin
            wait_count <= '0;
            if (start_sync) begin
              aborted <= 1'b1;
              state   <= WAIT_LOW;
            end else begin
              state <= IDLE;
            end
          end
        end

        // An abort sets done a cycle after aborted, so that the TAP, which
        // samples the status at every tck edge, never sees done without it.
        WAIT_LOW: begin
          done <= 1'b1;
          if (!start_sync) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (start_sync) begin
            done       <= 1'b0;
            aborted    <= 1'b0;
            bist_run   <= 1'b1;
            bist_clear <= 1'b1;
            bist_mask  <= mask;
            state      <= LEAD;
          end
        end

        LEAD: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == LEAD_CYCLES) begin
            wait_count <= '0;
            state      <= MARCH;
          end
        end

        MARCH: begin
          phase <= !address_done;
          if (address_done) begin
            count <= count + 8'd1;
          end
          if (element_done) begin
            element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
          end
          if (element_done && (element == 3'd5)) begin
            port <= 1'b1;
          end
          if (march_done) begin
            port  <= 1'b0;
            state <= DRAIN;
          end
        end

        DRAIN: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == DRAIN_CYCLES - 4'd1) begin
            wait_count <= '0;
            state      <= TRAIL;
          end
        end

        TRAIL: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == TRAIL_CYCLES - 4'd1) begin
            wait_count <= '0;
            bist_run   <= 1'b0;
            state      <= TAIL;
          end
        end

        TAIL: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == TAIL_CYCLES - 4'd1) begin
            wait_count <= '0;
            done       <= 1'b1;
            state      <= WAIT_LOW;
          end
        end

      endcase
    end
  end

  // BROADCAST
  // Address, data and enables have no reset, as they reach the macros' pins.
  // They load from the reset state while the clock runs. bist_en also stays
  // high for one cycle after the last access, so that a core reset in a run
  // still leaves the macros the idle cycle they need around a BIST_EN change.
  logic marching;
  logic enabling;

  assign marching = (state == MARCH);
  assign enabling = ((state == LEAD) && (wait_count >= LEAD_CYCLES - 4'd1)) || marching
                    || ((state == DRAIN) && (wait_count < DRAIN_CYCLES - 4'd1));

  always_ff @(posedge clk_core) begin
    bist_en   <= enabling || bist_wen || bist_ren;
    bist_wen  <= marching && op_write;
    bist_ren  <= marching && op_read;
    bist_addr <= descending ? ~count : count;
    bist_data <= write_value;
  end

  // CHECK PIPELINE
  // A read is checked two cycles after it is issued, when its data has been
  // summarized in the collar.
  logic read_expect;
  logic read_pending;
  logic expect_pending;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_port      <= 1'b0;
      read_expect    <= 1'b0;
      read_pending   <= 1'b0;
      expect_pending <= 1'b0;
      bist_check     <= 1'b0;
      bist_expect    <= 1'b0;
    end else begin
      bist_port      <= port;
      read_expect    <= read_value;
      read_pending   <= bist_ren;
      expect_pending <= read_expect;
      bist_check     <= read_pending;
      bist_expect    <= expect_pending;
    end
  end

endmodule
