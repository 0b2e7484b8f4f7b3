// Envelope delay line and fractional interpolation of both tones.
module eq_delay_line (
  input  logic               clk,
  input  logic [1:0]         tone_clk,       // gated clocks of the tones' own registers
  input  logic               rst_n,
  input  logic               sram_hold,
  input  logic               clear,          // MBIST window: forget the previous read values
  input  logic               tone_valid,     // a tone's gained envelope, tone 0 then tone 1
  input  logic               tone,
  input  logic signed [15:0] tone_i,
  input  logic signed [15:0] tone_q,
  input  logic               tone_write_enable,
  input  logic               tone_read_enable,
  input  logic [5:0]         tone_delay,
  input  logic [3:0]         tone_fraction,
  output logic signed [15:0] envelope_i [2],
  output logic signed [15:0] envelope_q [2],
  input  logic               bist_en,
  input  logic               bist_enable,
  input  logic               bist_port,
  input  logic               bist_wen,
  input  logic               bist_ren,
  input  logic [7:0]         bist_addr,
  input  logic               bist_data,
  input  logic               bist_check,
  input  logic               bist_expect,
  input  logic               bist_clear,
  output logic               fail,
  output logic               fail_port,
  output logic [7:0]         fail_addr
);

  // WORD ORDER
  // Words 0 to 3 of a frame are tone 0 I, tone 0 Q, tone 1 I, tone 1 Q. They are written on four
  // consecutive cycles and each is read one cycle after its own write.
  typedef struct packed {
    logic               valid;
    logic [1:0]         word;
    logic [5:0]         delay;
    logic [3:0]         fraction;
    logic               read_enable;
    logic signed [15:0] data;
  } word_t;

  word_t incoming_i;
  word_t incoming_q;
  word_t pending [2];
  word_t writing_next;
  logic  writing_valid;
  logic [1:0] writing_word;
  logic [5:0] writing_delay;
  logic [3:0] writing_fraction;
  logic  writing_read_enable;

  assign incoming_i = '{valid: 1'b1, word: {tone, 1'b0}, delay: tone_delay, fraction: tone_fraction,
                        read_enable: tone_read_enable, data: tone_write_enable ? tone_i : 16'sd0};
  assign incoming_q = '{valid: 1'b1, word: {tone, 1'b1}, delay: tone_delay, fraction: tone_fraction,
                        read_enable: tone_read_enable, data: tone_write_enable ? tone_q : 16'sd0};

  // SERIALIZER
  assign writing_next = (tone_valid && !tone) ? incoming_i : pending[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending[0] <= '0;
      pending[1] <= '0;
      writing_valid <= 1'b0;
      writing_word <= '0;
      writing_delay <= '0;
      writing_fraction <= '0;
      writing_read_enable <= 1'b0;
    end else begin
      writing_valid <= writing_next.valid;
      writing_word <= writing_next.word;
      writing_delay <= writing_next.delay;
      writing_fraction <= writing_next.fraction;
      writing_read_enable <= writing_next.read_enable;
      if (tone_valid && !tone) begin
        pending[0] <= incoming_q;
      end else if (tone_valid) begin
        pending[0] <= incoming_i;
        pending[1] <= incoming_q;
      end else begin
        pending[0] <= pending[1];
        pending[1] <= '0;
      end
    end
  end

  // FRAME POINTER AND READ CONTROL
  // The pointer steps as word 3 enters the write stage. The read stage uses the pointer that
  // came with its word, because the next frame's word 0 may follow word 3 directly. A word's
  // control is in the read stage while its address is, and in the access stage while the macro
  // reads it.
  logic [5:0] line_pointer;
  logic [5:0] writing_pointer;
  logic       read_valid;
  logic [1:0] read_word;
  logic [3:0] read_fraction;
  logic       read_word_enable;
  logic       access_valid;
  logic [1:0] access_word;
  logic [3:0] access_fraction;
  logic       access_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pointer <= '0;
      writing_pointer <= '0;
      read_valid <= 1'b0;
      read_word <= '0;
      read_fraction <= '0;
      read_word_enable <= 1'b0;
      access_valid <= 1'b0;
      access_word <= '0;
      access_fraction <= '0;
      access_enable <= 1'b0;
    end else begin
      if (writing_next.valid && writing_next.word == 2'd3) begin
        line_pointer <= line_pointer + 6'd1;
      end
      writing_pointer <= line_pointer;
      read_valid <= writing_valid;
      read_word <= writing_word;
      read_fraction <= writing_fraction;
      read_word_enable <= writing_read_enable;
      access_valid <= read_valid;
      access_word <= read_word;
      access_fraction <= read_fraction;
      access_enable <= read_word_enable;
    end
  end

  // SRAM PORT REGISTERS
  // No reset on the registers that drive the macro pins.
  logic        write_strobe;
  logic [7:0]  write_addr;
  logic [15:0] write_data;
  logic        read_strobe;
  logic [7:0]  read_addr;

  always_ff @(posedge clk) begin
    write_strobe <= writing_next.valid;
    write_addr <= {line_pointer, writing_next.word};
    write_data <= writing_next.data;
    read_strobe <= writing_valid;
    read_addr <= {writing_pointer - writing_delay, writing_word};
  end

  // MACRO
  logic [15:0] a_dout_unused;
  logic [15:0] read_data;

  eq_sram_delay u_sram (
    .clk         (clk),
    .rst_n       (rst_n),
    .sram_hold   (sram_hold),
    .a_men       (write_strobe),
    .a_wen       (write_strobe),
    .a_ren       (1'b0),
    .a_addr      (write_addr),
    .a_din       (write_data),
    .a_dout      (a_dout_unused),
    .b_men       (read_strobe),
    .b_wen       (1'b0),
    .b_ren       (read_strobe),
    .b_addr      (read_addr),
    .b_din       (16'd0),
    .b_dout      (read_data),
    .bist_en     (bist_en),
    .bist_enable (bist_enable),
    .bist_port   (bist_port),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .fail        (fail),
    .fail_port   (fail_port),
    .fail_addr   (fail_addr)
  );

  // READ DATA AND OLDER-SAMPLE PRODUCT
  // The product f * r[j-1] is formed while the word is read, so the interpolation after the read
  // register is one multiply-add.
  logic [3:0][15:0]   previous;      // read values of the previous frame, by word
  logic signed [15:0] sample;
  logic               sample_valid;
  logic [1:0]         sample_word;
  logic               sample_enable;
  logic [4:0]         sample_weight;
  logic signed [20:0] older_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      sample_valid <= 1'b0;
      sample_word <= '0;
      sample_enable <= 1'b0;
      sample_weight <= '0;
      older_product <= '0;
    end else begin
      sample <= read_data;
      sample_valid <= access_valid;
      sample_word <= access_word;
      sample_enable <= access_enable;
      sample_weight <= 5'd16 - {1'b0, access_fraction};
      older_product <= signed'({1'b0, access_fraction}) * 21'(signed'(previous[access_word]));
    end
  end

  // INTERPOLATION
  logic signed [15:0] current;
  logic signed [21:0] weighted_sum;
  logic signed [15:0] interpolated;

  assign current = sample_enable ? sample : 16'sd0;
  assign weighted_sum = signed'({1'b0, sample_weight}) * 22'(current) + 22'(older_product);
  assign interpolated = 16'(weighted_sum >>> 4);

  // TONE REGISTERS
  // Each tone's registers run on its own gated clock. Words 0 to 2 wait in staged registers
  // until word 3 arrives, and then both tones' envelopes load together.
  for (genvar t = 0; t < 2; t++) begin : g_tone
    logic signed [15:0] previous_i;
    logic signed [15:0] previous_q;
    logic signed [15:0] staged_i;
    logic signed [15:0] staged_q;
    logic signed [15:0] tone_envelope_i;
    logic signed [15:0] tone_envelope_q;
    logic               word_i;
    logic               word_q;

    assign word_i = sample_valid && sample_word == {1'(t), 1'b0};
    assign word_q = sample_valid && sample_word == {1'(t), 1'b1};

    always_ff @(posedge tone_clk[t] or negedge rst_n) begin
      if (!rst_n) begin
        previous_i <= '0;
        previous_q <= '0;
        staged_i <= '0;
        tone_envelope_i <= '0;
        tone_envelope_q <= '0;
      end else if (clear) begin
        previous_i <= '0;
        previous_q <= '0;
        staged_i <= '0;
        tone_envelope_i <= '0;
        tone_envelope_q <= '0;
      end else begin
        if (word_i) begin
          previous_i <= current;
          staged_i <= interpolated;
        end
        if (word_q) begin
          previous_q <= current;
        end
        if (sample_valid && sample_word == 2'd3) begin
          tone_envelope_i <= staged_i;
          tone_envelope_q <= t == 0 ? staged_q : interpolated;
        end
      end
    end

    // Tone 1's Q is the last word and goes straight to its envelope register.
    if (t == 0) begin : g_staged_q
      always_ff @(posedge tone_clk[t] or negedge rst_n) begin
        if (!rst_n) begin
          staged_q <= '0;
        end else if (clear) begin
          staged_q <= '0;
        end else if (word_q) begin
          staged_q <= interpolated;
        end
      end
    end else begin : g_direct_q
      assign staged_q = '0;
    end

    assign previous[2 * t] = previous_i;
    assign previous[2 * t + 1] = previous_q;
    assign envelope_i[t] = tone_envelope_i;
    assign envelope_q[t] = tone_envelope_q;
  end

endmodule
