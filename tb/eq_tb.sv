// Self-checking testbench of eq_top, driven and observed at its ports only.
module eq_tb;
  import eq_pkg::*;

  localparam int SECTIONS = IIR_SECTIONS_DEFAULT;
  localparam int LATENCY = (SECTIONS == 3) ? 32 : 21 + 4 * SECTIONS;
  localparam int LINES = FEEDLINES;
  localparam int MAX_WORDS = 16384;
  localparam int MARCH_CYCLES = 2 * 10 * 256;   // March C- over port A and port B

  // PORTS
  logic        clk_core;
  logic        rst_core_n;
  logic [79:0] up_tdata;
  logic [3:0]  up_tuser;
  logic        up_tvalid;
  logic        up_tready;
  logic        up_tlast;
  logic [31:0] rsp_tdata;
  logic        rsp_tvalid;
  logic        rsp_tready;
  logic        rsp_tlast;
  logic [31:0] dac0_data;
  logic [31:0] dac1_data;
  logic [31:0] dac2_data;
  logic [31:0] dac3_data;
  logic        clk_rx;
  logic        rst_rx_n;
  logic [23:0] adc_data;
  logic        adc_valid;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        trst_n;
  logic        scan_en;
  logic        test_mode;
  logic [27:0] scan_in;
  logic [27:0] scan_out;

  eq_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .up_tdata   (up_tdata),
    .up_tuser   (up_tuser),
    .up_tvalid  (up_tvalid),
    .up_tready  (up_tready),
    .up_tlast   (up_tlast),
    .rsp_tdata  (rsp_tdata),
    .rsp_tvalid (rsp_tvalid),
    .rsp_tready (rsp_tready),
    .rsp_tlast  (rsp_tlast),
    .dac0_data  (dac0_data),
    .dac1_data  (dac1_data),
    .dac2_data  (dac2_data),
    .dac3_data  (dac3_data),
    .clk_rx     (clk_rx),
    .rst_rx_n   (rst_rx_n),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHECK ACCOUNTING
  string test_name;
  int    error_count = 0;
  int    note_count = 0;
  longint edge_index = 0;   // clk_core rising edges so far

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR edge %0d: %s", edge_index, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE edge %0d: %s", edge_index, message);
  endfunction

  // CLOCKS
  real period_ns = 7.142;
  real rx_period_ns = 7.142;
  real rx_phase_ns = 2.6;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.142;
    rx_period_ns = period_ns;
    rx_phase_ns = 0.37 * period_ns;
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // rx_shift_ns moves the next clk_rx edge once, and then returns to 0.
  real rx_shift_ns = 0.0;
  realtime core_edge_time = 0;
  realtime rx_edge_time = 0;

  initial begin
    clk_rx = 1'b0;
    #(0.001);
    #(rx_phase_ns);
    forever begin
      real half;
      half = rx_period_ns / 2.0 + rx_shift_ns;
      rx_shift_ns = 0.0;
      #(half);
      clk_rx = ~clk_rx;
    end
  end

  always @(posedge clk_core)
    core_edge_time = $realtime;

  always @(posedge clk_rx)
    rx_edge_time = $realtime;

  // tck_half_ns changes only with the TAP in Run-Test/Idle (tck_rate)
  real tck_half_ns = 25.0;

  initial begin
    tck = 1'b0;
    forever #(tck_half_ns) tck = ~tck;
  end

  // TEST-MODE PINS
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    up_tlast = 1'b1;
  end

  // ARITHMETIC
  int sine_table [0:65];

  initial begin
    for (int k = 0; k <= 64; k++)
      sine_table[k] = $rtoi(2047.0 * $sin(3.14159265358979 / 2.0 * k / 64.0) + 0.5);
    sine_table[65] = sine_table[64];
  end

  function automatic int sine(logic [31:0] phase);
    int x;
    int q;
    int k;
    int r;
    int m;
    x = int'(phase[29:20]);
    q = phase[30] ? 1024 - x : x;
    k = q >> 4;
    r = q & 15;
    m = sine_table[k] + (((sine_table[k + 1] - sine_table[k]) * r) >>> 4);
    return phase[31] ? -m : m;
  endfunction

  function automatic int cosine(logic [31:0] phase);
    return sine(phase + 32'h4000_0000);
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int field16(logic [79:0] data, int index);
    return int'($signed(data[16 * index +: 16]));
  endfunction

  // FRAME MODEL
  // Tracks the frame starts of every feedline (beats and the underrun frames
  // that the port rules imply), the enable rings and the interpolation, and
  // predicts the DAC words while the IIR sections are disabled.
  typedef struct {
    longint at;       // DAC edge from which this frame's envelope plays
    int     i [2];
    int     q [2];
  } frame_t;

  logic [31:0] coefficient [LINES][256];
  bit          coefficient_known [LINES][256];
  logic [31:0] ftw_written [LINES][2];
  bit          ftw_known [LINES][2];
  logic [31:0] iir_enable_shadow [LINES];
  bit          iir_shadow_known [LINES];
  bit          iir_off [LINES];           // active set known to have every section disabled

  bit     ring_enable [LINES][2][64];
  int     ring_i [LINES][2][64];
  int     ring_q [LINES][2][64];
  int     ring_pointer [LINES];
  int     read_i [LINES][2];
  int     read_q [LINES][2];
  int     last_profile [LINES][2];
  frame_t frames [LINES][$];
  frame_t playing [LINES];

  bit     predict_on [LINES];             // frame starts of this feedline are known
  longint last_start [LINES];
  bit     last_was_beat [LINES];
  int     underruns_predicted [LINES];
  bit     underruns_known [LINES];

  bit     model_on [LINES];               // DAC words of this feedline are predicted
  longint compare_from [LINES];
  longint phase_edge [LINES];
  logic [31:0] model_ftw [LINES][2];
  bit     calibration_drive [LINES];
  int     model_mismatches = 0;
  int     model_compared = 0;

  // latency measurement
  int     frames_dark [LINES];            // frames since the last one that carried a tone
  longint dac_zero_since [LINES];
  bit     latency_pending [LINES];
  longint latency_start [LINES];
  int     latency_max = -1;
  int     latency_min = 1 << 30;
  int     latency_count = 0;

  function automatic void model_reset(int f);
    for (int t = 0; t < 2; t++) begin
      for (int k = 0; k < 64; k++)
        ring_enable[f][t][k] = 1'b0;
      read_i[f][t] = 0;
      read_q[f][t] = 0;
      last_profile[f][t] = 0;
      playing[f].i[t] = 0;
      playing[f].q[t] = 0;
    end
    frames[f].delete();
    model_on[f] = 1'b0;
    predict_on[f] = 1'b0;
    latency_pending[f] = 1'b0;
    frames_dark[f] = 64;
  endfunction

  function automatic void complex_gain(int i, int q, logic [31:0] word, output int out_i, output int out_q);
    longint gc;
    longint gs;
    int gain;
    logic [31:0] angle;
    gain = int'(word[31:20]);
    angle = {word[19:10], 22'd0};
    gc = (longint'(gain) * cosine(angle)) >>> 11;
    gs = (longint'(gain) * sine(angle)) >>> 11;
    out_i = sat16((i * gc - q * gs) >>> 11);
    out_q = sat16((i * gs + q * gc) >>> 11);
  endfunction

  // One frame start of feedline f at edge e; beat is 0 for an underrun frame.
  function automatic void model_frame(int f, longint e, bit beat, logic [79:0] data, bit sync);
    frame_t frame;
    bit bright;
    bit delayed;
    bright = 1'b0;
    delayed = 1'b0;
    frame.at = e + LATENCY;
    for (int t = 0; t < 2; t++) begin
      int profile;
      bit enable;
      int address;
      logic [31:0] word;
      int written_i;
      int written_q;
      int depth;
      int fraction;
      int slot;
      int now_i;
      int now_q;
      profile = beat ? int'(t == 0 ? data[70:64] : data[77:71]) : last_profile[f][t];
      enable = beat ? data[78 + t] : 1'b0;
      if (beat)
        last_profile[f][t] = profile;
      address = 2 * profile + t;
      if (!coefficient_known[f][address])
        model_on[f] = 1'b0;
      word = coefficient[f][address];
      written_i = 0;
      written_q = 0;
      if (enable)
        complex_gain(field16(data, 2 * t), field16(data, 2 * t + 1), word, written_i, written_q);
      if (enable && (field16(data, 2 * t) != 0 || field16(data, 2 * t + 1) != 0))
        bright = 1'b1;
      ring_enable[f][t][ring_pointer[f]] = enable;
      ring_i[f][t][ring_pointer[f]] = written_i;
      ring_q[f][t][ring_pointer[f]] = written_q;
      depth = int'(word[9:4]);
      fraction = int'(word[3:0]);
      if (depth != 0)
        delayed = 1'b1;
      slot = (ring_pointer[f] - depth) & 63;
      now_i = ring_enable[f][t][slot] ? ring_i[f][t][slot] : 0;
      now_q = ring_enable[f][t][slot] ? ring_q[f][t][slot] : 0;
      frame.i[t] = ((16 - fraction) * now_i + fraction * read_i[f][t]) >>> 4;
      frame.q[t] = ((16 - fraction) * now_q + fraction * read_q[f][t]) >>> 4;
      read_i[f][t] = now_i;
      read_q[f][t] = now_q;
    end
    ring_pointer[f] = (ring_pointer[f] + 1) & 63;
    frames[f].push_back(frame);

    // phase sync
    if (beat && sync) begin
      phase_edge[f] = e + LATENCY;
      model_on[f] = iir_off[f] && !calibration_drive[f] && !model_block[f] && ftw_known[f][0] && ftw_known[f][1];
      model_ftw[f][0] = ftw_written[f][0];
      model_ftw[f][1] = ftw_written[f][1];
      compare_from[f] = e + LATENCY;
    end

    // latency start: a tone lit at D = 0 after the delay line has gone dark
    if (beat && bright && !latency_pending[f] && frames_dark[f] >= 64 && e - dac_zero_since[f] >= 8) begin
      bit lit_at_zero_delay;
      lit_at_zero_delay = 1'b0;
      for (int t = 0; t < 2; t++) begin
        int profile;
        profile = int'(t == 0 ? data[70:64] : data[77:71]);
        if (data[78 + t] && (field16(data, 2 * t) != 0 || field16(data, 2 * t + 1) != 0)
            && coefficient_known[f][2 * profile + t] && coefficient[f][2 * profile + t][9:4] == 0
            && coefficient[f][2 * profile + t][31:20] != 0)
          lit_at_zero_delay = 1'b1;
      end
      if (lit_at_zero_delay) begin
        latency_pending[f] = 1'b1;
        latency_start[f] = e;
      end
    end
    frames_dark[f] = bright ? 0 : frames_dark[f] + 1;
  endfunction

  function automatic logic [31:0] model_dac(int f, longint e);
    int lane [2];
    while (frames[f].size() > 0 && frames[f][0].at <= e)
      playing[f] = frames[f].pop_front();
    for (int k = 0; k < 2; k++) begin
      longint sum;
      sum = 0;
      for (int t = 0; t < 2; t++) begin
        logic [31:0] phase;
        phase = 32'((2 * (e - phase_edge[f]) + k) * longint'(model_ftw[f][t]));
        sum += (longint'(playing[f].i[t]) * cosine(phase) - longint'(playing[f].q[t]) * sine(phase)) >>> 11;
      end
      lane[k] = sat16(sum);
    end
    return {16'(lane[1]), 16'(lane[0])};
  endfunction

  // STREAM DRIVER
  typedef struct packed {
    logic        valid;
    logic        strict;   // must be accepted at the first edge it is presented
    logic [3:0]  user;
    logic [79:0] data;
  } item_t;

  item_t  stream_queue [$];
  item_t  current;
  bit     presenting = 1'b0;
  bit     current_filler = 1'b0;
  bit     current_queued = 1'b0;
  bit     current_refused = 1'b0;
  bit     filler_on = 1'b0;
  bit     withdraw_filler = 1'b0;
  bit     withdraw_item = 1'b0;
  int     filler_next = 0;
  bit     item_in_round = 1'b0;
  longint round_first = 0;
  bit     round_consecutive = 1'b0;
  longint items_done = 0;
  longint items_pushed = 0;

  logic [84:0] schedule [MAX_WORDS];   // {valid, user, data}
  bit     schedule_refused [MAX_WORDS];  // the entry must be refused
  int     schedule_length = 0;
  bit     schedule_armed = 1'b0;
  bit     schedule_running = 1'b0;
  int     schedule_index = 0;
  longint t0 = 0;
  bit     rsp_hold = 1'b0;
  bit     rsp_random = 1'b0;

  // MONITOR STATE
  event   tick;
  bit     pre_valid;
  bit     pre_ready;
  logic [3:0]  pre_user;
  logic [79:0] pre_data;
  bit     pre_rsp_valid;
  bit     pre_rsp_ready;
  bit     pre_rsp_last;
  logic [31:0] pre_rsp_data;
  bit     up_accepted;
  logic [31:0] dac_now [LINES];
  bit     checks_on = 1'b0;
  longint core_fall = 0;
  longint core_rise = 1 << 40;
  bit     core_in_reset = 1'b1;
  bit     mbist_window = 1'b0;     // refusal expected: MBIST may be running
  longint dac_zero_from = 1 << 40;
  longint dac_zero_to = 0;
  longint last_config_edge = -100;
  longint config_accepted = 0;

  // vector window
  logic [127:0] dac_expected [MAX_WORDS];
  int     dac_length = 0;
  bit     vector_armed = 1'b0;
  bit     vector_on = 1'b0;
  bit     vector_skip [LINES];
  int     vector_mismatches = 0;
  int     vector_compared = 0;
  int     underruns_at_t0 [LINES];
  int     underruns_at_end [LINES];

  // stream-driven update interval, measured at the stream
  bit     interval_on = 1'b0;
  longint interval_last [LINES];
  int     interval_max = 0;

  // history of the last LOG_LENGTH edges
  localparam int LOG_LENGTH = 16384;
  logic [31:0] dac_log [LINES][LOG_LENGTH];
  bit     refused_log [LOG_LENGTH];    // a beat was presented and not taken
  longint beat_log [LINES][$];
  longint first_accept_after = 0;      // first acceptance after the last core reset
  longint config_refused_at = -1;

  // DAC FORMAT
  // The format of each DAC word as the writes to dac_format and the core
  // resets set it. The checks of the DAC words compare in two's complement
  // after undoing the expected format, so a word in the wrong format fails.
  // An idle queue lets a write out at the edge after its acceptance, and the
  // first word in the new format is registered 3 edges later.
  localparam int FORMAT_CYCLES = 1 + 3;
  localparam logic [31:0] OFFSET_BINARY = 32'h8000_8000;

  typedef struct {
    longint at;       // first DAC edge in this format
    bit     offset;
  } format_change_t;

  format_change_t format_changes [LINES][$];
  bit     format_now [LINES];             // 1: offset binary
  bit     format_log [LINES][LOG_LENGTH];
  longint format_write_edge [LINES];
  int     offset_compared = 0;            // vector words compared in offset binary

  function automatic logic [31:0] format_mask(bit offset);
    return offset ? OFFSET_BINARY : 32'd0;
  endfunction

  // responses
  typedef struct {
    logic [7:0]  tag;
    logic [7:0]  status;
    logic [15:0] address;
    logic [31:0] data;
    longint      at;
  } response_t;

  logic [7:0] response_order [$];
  bit         response_optional [256];   // a response to this tag may come or not
  response_t  responses [$];
  bit         response_half = 1'b0;
  response_t  response_building;
  longint     request_edge [256];
  int         next_tag = 1;

  bit model_block [LINES];

  function automatic bit refusal_expected(longint e);
    return core_in_reset || (e <= core_rise + 4) || mbist_window;
  endfunction

  function automatic void observe_config(logic [79:0] data, longint e);
    int opcode;
    int target;
    int address;
    logic [31:0] value;
    opcode = int'(data[1:0]);
    target = int'(data[7:4]);
    address = int'(data[23:8]);
    value = data[55:24];
    config_accepted++;
    last_config_edge = e;
    request_edge[data[63:56]] = e;
    if (opcode != 1) begin
      response_order.push_back(data[63:56]);
      return;
    end
    if (target < LINES) begin
      if (address < 256) begin
        coefficient[target][address] = value;
        coefficient_known[target][address] = 1'b1;
      end else if (address == 32'h100 || address == 32'h101) begin
        ftw_written[target][address - 32'h100] = value;
        ftw_known[target][address - 32'h100] = 1'b1;
        model_on[target] = 1'b0;
      end else if (address == 32'h130) begin
        iir_enable_shadow[target] = value;
        iir_shadow_known[target] = 1'b1;
      end else if (address == 32'h131) begin
        iir_off[target] = iir_shadow_known[target] && iir_enable_shadow[target][SECTIONS - 1:0] == 0;
        if (!iir_off[target])
          model_on[target] = 1'b0;
      end else if (address == 32'h132 && !core_in_reset) begin
        format_changes[target].push_back('{e + FORMAT_CYCLES, value[0]});
        format_write_edge[target] = e;
      end
    end else if (target == 4) begin
      if (address >= 1 && address <= 4) begin
        underruns_predicted[address - 1] = 0;
      end else if (address == 32'h10 && value[8]) begin
        calibration_drive[value[1:0]] = 1'b1;
        model_on[value[1:0]] = 1'b0;
      end
    end
  endfunction

  function automatic void observe_response(longint e);
    if (!response_half) begin
      if (pre_rsp_last)
        fail("response beat 0 with tlast set");
      response_building.tag = pre_rsp_data[31:24];
      response_building.status = pre_rsp_data[23:16];
      response_building.address = pre_rsp_data[15:0];
      response_building.at = e;
      response_half = 1'b1;
    end else begin
      if (!pre_rsp_last)
        fail("response beat 1 without tlast");
      response_building.data = pre_rsp_data;
      response_half = 1'b0;
      if (response_optional[response_building.tag]) begin
        response_optional[response_building.tag] = 1'b0;
        responses.push_back(response_building);
        return;
      end
      if (response_order.size() == 0)
        fail($sformatf("response with tag %0d status %0d address %04h that no request asked for",
                       response_building.tag, response_building.status, response_building.address));
      else begin
        logic [7:0] expected;
        expected = response_order.pop_front();
        if (expected != response_building.tag)
          fail($sformatf("response tag %0d out of order, expected %0d", response_building.tag, expected));
      end
      responses.push_back(response_building);
    end
  endfunction

  // An underrun frame is due 8 cycles after a beat frame or 4 after an
  // underrun frame. It waits while the stream shows a beat for another
  // feedline, accepted or not, for at most 4 cycles.
  function automatic bit underrun_starts(int f, longint e);
    longint waited;
    longint limit;
    bit other;
    waited = e - last_start[f];
    limit = last_was_beat[f] ? 8 : 4;
    other = pre_valid && !pre_user[0] && int'(pre_user[2:1]) != f;
    return waited >= limit && (waited >= limit + 4 || !other);
  endfunction

  // Frame starts at edge e: the accepted beat, else the underrun frames due.
  function automatic void observe_frames(longint e);
    int accepted_line;
    accepted_line = -1;
    if (up_accepted && !pre_user[0])
      accepted_line = int'(pre_user[2:1]);

    // a presented beat that could have started a frame
    refused_log[e % LOG_LENGTH] = pre_valid && !up_accepted;
    if (pre_valid && pre_user[0] && !up_accepted && config_refused_at < 0 && !refusal_expected(e))
      config_refused_at = e;
    if (up_accepted && first_accept_after == 0 && e > core_rise)
      first_accept_after = e;

    // Underrun frames during MBIST are not defined, and the enable rings are
    // cleared at its end, so the frame model restarts at the next beat.
    if (mbist_window && pre_valid && !up_accepted)
      for (int f = 0; f < LINES; f++)
        model_reset(f);

    if (pre_valid && !pre_user[0] && !up_accepted) begin
      int f;
      f = int'(pre_user[2:1]);
      if (predict_on[f] && e - last_start[f] >= 4 && !refusal_expected(e))
        fail($sformatf("beat for feedline %0d refused although its last frame started at edge %0d",
                       f, last_start[f]));
    end

    for (int f = 0; f < LINES; f++) begin
      if (f == accepted_line) begin
        if (predict_on[f] && e - last_start[f] < 4)
          fail($sformatf("feedline %0d accepted a beat %0d cycles after its last frame start (%s)",
                         f, e - last_start[f], last_was_beat[f] ? "a beat" : "an underrun frame"));
        if (interval_on) begin
          if (interval_last[f] >= 0 && int'(e - interval_last[f]) > interval_max)
            interval_max = int'(e - interval_last[f]);
          interval_last[f] = e;
        end
        last_start[f] = e;
        last_was_beat[f] = 1'b1;
        predict_on[f] = 1'b1;
        beat_log[f].push_back(e);
        if (beat_log[f].size() > 256)
          void'(beat_log[f].pop_front());
        model_frame(f, e, 1'b1, pre_data, pre_user[3]);
      end else if (predict_on[f] && underrun_starts(f, e)) begin
        last_start[f] = e;
        last_was_beat[f] = 1'b0;
        underruns_predicted[f]++;
        model_frame(f, e, 1'b0, '0, 1'b0);
      end
    end
  endfunction

  function automatic void observe_dac(longint e);
    for (int f = 0; f < LINES; f++) begin
      logic [31:0] expected;
      logic [31:0] sample;
      while (format_changes[f].size() > 0 && format_changes[f][0].at <= e)
        format_now[f] = format_changes[f].pop_front().offset;
      format_log[f][e % LOG_LENGTH] = format_now[f];
      sample = dac_now[f] ^ format_mask(format_now[f]);
      dac_log[f][e % LOG_LENGTH] = dac_now[f];
      if (sample != 0)
        dac_zero_since[f] = e + 1;

      // latency
      if (latency_pending[f]) begin
        if (sample != 0) begin
          int measured;
          measured = int'(e - latency_start[f]);
          latency_pending[f] = 1'b0;
          latency_count++;
          if (measured > latency_max)
            latency_max = measured;
          if (measured < latency_min)
            latency_min = measured;
          if (measured != LATENCY)
            fail($sformatf("feedline %0d latency %0d, expected %0d", f, measured, LATENCY));
        end else if (e - latency_start[f] > 4 * LATENCY) begin
          latency_pending[f] = 1'b0;
          fail($sformatf("feedline %0d: beat of edge %0d never reached the DAC", f, latency_start[f]));
        end
      end

      // own model
      if (model_on[f] && e >= compare_from[f]) begin
        expected = model_dac(f, e) ^ format_mask(format_now[f]);
        model_compared++;
        if (expected != dac_now[f]) begin
          model_mismatches++;
          if (model_mismatches <= 8)
            fail($sformatf("feedline %0d DAC %08h, frame model expects %08h", f, dac_now[f], expected));
        end
      end else if (frames[f].size() > 0) begin
        void'(model_dac(f, e));
      end

      // zero windows
      if (e >= dac_zero_from && e <= dac_zero_to && dac_now[f] != 0)
        fail($sformatf("feedline %0d DAC %08h where it must be zero", f, dac_now[f]));
    end

    // reference vectors
    if (vector_on && e >= t0 && e < t0 + dac_length) begin
      logic [127:0] expected;
      expected = dac_expected[e - t0];
      for (int f = 0; f < LINES; f++) begin
        logic [31:0] word;
        if (vector_skip[f])
          continue;
        word = expected[32 * f +: 32] ^ format_mask(format_now[f]);
        vector_compared++;
        if (format_now[f])
          offset_compared++;
        if (word != dac_now[f]) begin
          vector_mismatches++;
          if (vector_mismatches <= 5)
            fail($sformatf("vector word %0d feedline %0d: DAC %08h, expected %08h",
                           e - t0, f, dac_now[f], word));
        end
      end
      if (e == t0 + schedule_length - 1)
        for (int f = 0; f < LINES; f++)
          underruns_at_end[f] = underruns_predicted[f] - underruns_at_t0[f];
      if (e == t0 + dac_length - 1)
        vector_on = 1'b0;
    end
  endfunction

  function automatic item_t filler_item(int f);
    item_t item;
    item.valid = 1'b1;
    item.strict = 1'b0;
    item.user = {1'b0, 2'(f), 1'b0};
    item.data = '0;
    return item;
  endfunction

  function automatic void drive_stream(longint e);
    // outcome of what was presented before this edge
    if (presenting) begin
      if (!current.valid) begin
        presenting = 1'b0;
        if (current_queued)
          items_done++;
      end else if (up_accepted) begin
        presenting = 1'b0;
        if (current_refused)
          fail($sformatf("schedule entry %0d accepted, where it must be refused", e - t0));
        if (current_filler) begin
          if (filler_next == 0) begin
            round_first = e;
            round_consecutive = 1'b1;
          end else if (e != round_first + filler_next) begin
            round_consecutive = 1'b0;
          end
          if (filler_next == 3) begin
            item_in_round = 1'b0;
            if (schedule_armed && round_consecutive && stream_queue.size() == 0) begin
              schedule_armed = 1'b0;
              schedule_running = 1'b1;
              schedule_index = 0;
              filler_on = 1'b0;
              t0 = e + 1;
              vector_on = vector_armed;
              vector_armed = 1'b0;
              for (int f = 0; f < LINES; f++)
                underruns_at_t0[f] = underruns_predicted[f];
            end
          end
          filler_next = (filler_next + 1) % 4;
        end else if (current_queued) begin
          items_done++;
        end
      end else if (current_refused) begin
        presenting = 1'b0;
      end else if (current.strict) begin
        if (current_queued)
          fail($sformatf("stream item with user %h stalled", current.user));
        else
          fail($sformatf("schedule entry %0d not accepted at its edge", e - t0));
        presenting = 1'b0;
        if (current_queued)
          items_done++;
      end
    end

    // A zero beat may be withdrawn while the core is in reset, where no
    // handshake exists, so that another item waits in its place.
    if (withdraw_filler && presenting && current_filler && core_in_reset) begin
      presenting = 1'b0;
      withdraw_filler = 1'b0;
    end
    if (withdraw_item && presenting && core_in_reset) begin
      presenting = 1'b0;
      withdraw_item = 1'b0;
      if (current_queued)
        items_done++;
    end

    // next item
    if (!presenting) begin
      if (schedule_running) begin
        if (schedule_index < schedule_length) begin
          logic [84:0] entry;
          entry = schedule[schedule_index];
          current.valid = entry[84];
          current_refused = schedule_refused[schedule_index];
          current.strict = !current_refused;
          current.user = entry[83:80];
          current.data = entry[79:0];
          current_filler = 1'b0;
          current_queued = 1'b0;
          presenting = 1'b1;
          schedule_index++;
        end else begin
          schedule_running = 1'b0;
        end
      end else if (stream_queue.size() > 0 && (!filler_on || (filler_next == 0 && !item_in_round))) begin
        current = stream_queue.pop_front();
        current_filler = 1'b0;
        current_queued = 1'b1;
        current_refused = 1'b0;
        presenting = 1'b1;
        item_in_round = filler_on;
      end else if (filler_on) begin
        current = filler_item(filler_next);
        current_filler = 1'b1;
        current_queued = 1'b0;
        current_refused = 1'b0;
        presenting = 1'b1;
      end
    end

    up_tvalid = presenting && current.valid;
    up_tuser = presenting ? current.user : 4'd0;
    up_tdata = presenting ? current.data : 80'd0;
    rsp_tready = rsp_random ? 1'($urandom_range(0, 1)) : !rsp_hold;
  endfunction

  // MONITOR
  // Outputs are read at the falling edge, after the rising edge they follow,
  // and handshakes three quarters into the cycle, so that netlists with zero
  // delays and buffered clocks give the same samples as the RTL.
  initial begin
    up_tvalid = 1'b0;
    up_tuser = '0;
    up_tdata = '0;
    rsp_tready = 1'b1;
    pre_valid = 1'b0;
    pre_ready = 1'b0;
    pre_rsp_valid = 1'b0;
    pre_rsp_ready = 1'b0;
    for (int f = 0; f < LINES; f++) begin
      model_reset(f);
      ring_pointer[f] = 0;
      calibration_drive[f] = 1'b0;
      iir_off[f] = 1'b0;
      iir_shadow_known[f] = 1'b0;
      ftw_known[f][0] = 1'b0;
      ftw_known[f][1] = 1'b0;
      underruns_predicted[f] = 0;
      underruns_known[f] = 1'b0;
      dac_zero_since[f] = 0;
      vector_skip[f] = 1'b0;
      model_block[f] = 1'b0;
      interval_last[f] = -1;
      format_now[f] = 1'b0;
      format_write_edge[f] = -1;
      for (int a = 0; a < 256; a++)
        coefficient_known[f][a] = 1'b0;
    end
    for (int k = 0; k < 256; k++)
      response_optional[k] = 1'b0;
    forever begin
      @(negedge clk_core);
      edge_index++;
      dac_now[0] = dac0_data;
      dac_now[1] = dac1_data;
      dac_now[2] = dac2_data;
      dac_now[3] = dac3_data;
      up_accepted = pre_valid && pre_ready;
      if (checks_on) begin
        if (up_accepted && pre_user[0])
          observe_config(pre_data, edge_index);
        observe_frames(edge_index);
        if (pre_rsp_valid && pre_rsp_ready)
          observe_response(edge_index);
        observe_dac(edge_index);
      end

      // At power-up the core ports are undefined, and the partitions' assertions
      // see a reset of any level, until the internal reset has acted 4 edges
      // after rst_core_n falls. Transfers before then are discarded, so checks
      // and assertions start there, on clean state.
      if (core_in_reset && edge_index == core_fall + 4) begin
        clear_core_state();
        checks_on = 1'b1;
        $asserton;
      end
      drive_stream(edge_index);
      -> tick;

      #(period_ns / 4.0);
      if (checks_on && !core_in_reset && edge_index > core_rise + 4 && pre_rsp_valid && !pre_rsp_ready
          && (!rsp_tvalid || rsp_tdata != pre_rsp_data || rsp_tlast != pre_rsp_last))
        fail("response beat changed or withdrawn before it was taken");
      pre_valid = up_tvalid;
      pre_ready = up_tready;
      pre_user = up_tuser;
      pre_data = up_tdata;
      pre_rsp_valid = rsp_tvalid;
      pre_rsp_ready = rsp_tready;
      pre_rsp_last = rsp_tlast;
      pre_rsp_data = rsp_tdata;

      // nothing is accepted while the logic behind a port is in reset
      if (checks_on && edge_index + 1 >= core_fall + 3 && (core_in_reset || edge_index + 1 <= core_rise + 4)) begin
        if (up_tready)
          fail($sformatf("up_tready high before edge %0d, rst_core_n fell after edge %0d", edge_index + 1, core_fall));
        if (rsp_tvalid)
          fail($sformatf("rsp_tvalid high before edge %0d, rst_core_n fell after edge %0d", edge_index + 1, core_fall));
      end
    end
  end

  // Watchdog: every run is bounded in clk_core cycles.
  longint watchdog_edges = 200000;

  always @(negedge clk_core) begin
    if (edge_index > watchdog_edges) begin
      $display("ERROR watchdog: %s still running after %0d cycles", test_name, edge_index);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // RECEIVE SIDE
  // The ADC is fed with a constant, or with the DAC words of one feedline
  // truncated to 12 bits, as a loop-back cable would.
  int  adc_mode = 0;       // 0 zero, 1 constant, 2 loop-back, 3 loop-back through a cable
  int  adc_constant = 0;
  int  adc_line = 0;
  int  adc_drop = 0;       // adc_valid low in one of this many clk_rx cycles, 0 for never
  int  adc_count = 0;
  logic [31:0] loop_word;

  // The cable gives the ADC the DAC word of CABLE_CYCLES core cycles earlier,
  // taken from the middle of that word's cycle, so that a clk_rx edge close to
  // a clk_core edge still samples a settled word.
  localparam int CABLE_CYCLES = 3;

  function automatic logic [31:0] cable_word(int f);
    longint source;
    source = longint'($floor($realtime / period_ns + 0.5)) - CABLE_CYCLES;
    return dac_log[f][source % LOG_LENGTH];
  endfunction

  initial begin
    adc_data = '0;
    adc_valid = 1'b0;
    forever begin
      @(negedge clk_rx);
      loop_word = (adc_mode == 3) ? cable_word(adc_line) : dac_now[adc_line];
      adc_count++;
      adc_valid = adc_drop == 0 || adc_count % adc_drop != 0;
      case (adc_mode)
        1: adc_data = {12'(adc_constant), 12'(adc_constant)};
        2, 3: adc_data = {loop_word[31:20], loop_word[15:4]};
        default: adc_data = '0;
      endcase
    end
  end

  // Place the next clk_rx rising edge offset_ns after a clk_core rising edge.
  task automatic rx_align(real offset_ns);
    real now;
    real shift;
    @(posedge clk_rx);
    #(0.001);
    now = rx_edge_time - core_edge_time;
    while (now < 0.0)
      now += period_ns;
    shift = offset_ns - now;
    while (shift > period_ns / 2.0)
      shift -= period_ns;
    while (shift <= -period_ns / 2.0)
      shift += period_ns;
    rx_shift_ns = shift;
  endtask

  // STREAM AND CONFIGURATION TASKS
  task automatic cycles(int count);
    repeat (count) @(tick);
  endtask

  function automatic logic [79:0] config_packet(int opcode, int target, int address, logic [31:0] value, int tag);
    logic [79:0] packet;
    packet = '0;
    packet[1:0] = 2'(opcode);
    packet[7:4] = 4'(target);
    packet[23:8] = 16'(address);
    packet[55:24] = value;
    packet[63:56] = 8'(tag);
    return packet;
  endfunction

  function automatic logic [79:0] beat_data(int i0, int q0, int i1, int q1, int profile0, int profile1,
                                            bit enable0, bit enable1);
    return {enable1, enable0, 7'(profile1), 7'(profile0), 16'(q1), 16'(i1), 16'(q0), 16'(i0)};
  endfunction

  task automatic push_item(logic [3:0] user, logic [79:0] data, bit strict = 1'b0);
    item_t item;
    item.valid = 1'b1;
    item.strict = strict;
    item.user = user;
    item.data = data;
    stream_queue.push_back(item);
    items_pushed++;
  endtask

  task automatic push_beat(int f, logic [79:0] data, bit sync = 1'b0, bit strict = 1'b0);
    push_item({sync, 2'(f), 1'b0}, data, strict);
  endtask

  task automatic push_idle();
    item_t item;
    item = '0;
    stream_queue.push_back(item);
    items_pushed++;
  endtask

  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    while (items_done < items_pushed && waited < limit) begin
      @(tick);
      waited++;
    end
    if (waited >= limit)
      fail("stream items not accepted in time");
  endtask

  task automatic write(int target, int address, logic [31:0] value);
    push_item(4'b0001, config_packet(1, target, address, value, 0));
  endtask

  function automatic int new_tag();
    int tag;
    tag = next_tag;
    next_tag = (next_tag % 255) + 1;
    return tag;
  endfunction

  task automatic wait_response(int tag, output response_t response, input int limit = 4000);
    int waited;
    bit found;
    waited = 0;
    found = 1'b0;
    while (!found && waited < limit) begin
      for (int k = 0; k < responses.size(); k++) begin
        if (responses[k].tag == 8'(tag)) begin
          response = responses[k];
          responses.delete(k);
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        @(tick);
        waited++;
      end
    end
    if (!found) begin
      fail($sformatf("no response for tag %0d", tag));
      response.tag = 8'(tag);
      response.status = 8'hFF;
      response.address = '0;
      response.data = '0;
      response.at = edge_index;
    end
  endtask

  task automatic read(int target, int address, output logic [31:0] value, output int status);
    response_t response;
    int tag;
    tag = new_tag();
    push_item(4'b0001, config_packet(2, target, address, '0, tag));
    wait_response(tag, response);
    value = response.data;
    status = int'(response.status);
    if (status == 0 && response.address != 16'(address))
      fail($sformatf("response to tag %0d carries address %04h, expected %04h", tag, response.address, address));
  endtask

  task automatic expect_read(int target, int address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    int status;
    read(target, address, value, status);
    if (status != 0)
      fail($sformatf("%s: read status %0d", what, status));
    else if ((value & mask) != (expected & mask))
      fail($sformatf("%s: read %08h, expected %08h (mask %08h)", what, value, expected, mask));
  endtask

  task automatic expect_status(int opcode, int target, int address, int status, string what);
    response_t response;
    int tag;
    tag = new_tag();
    push_item(4'b0001, config_packet(opcode, target, address, 32'hA5A5_5A5A, tag));
    wait_response(tag, response);
    if (int'(response.status) != status)
      fail($sformatf("%s: status %0d, expected %0d", what, response.status, status));
    if (status != 0 && response.data != 0)
      fail($sformatf("%s: error response carries data %08h", what, response.data));
  endtask

  // RESETS
  // bookkeeping of the core domain
  function automatic void clear_core_state();
    for (int f = 0; f < LINES; f++) begin
      model_reset(f);
      underruns_predicted[f] = 0;
      underruns_known[f] = 1'b0;
      iir_off[f] = 1'b0;
      iir_shadow_known[f] = 1'b0;
      ftw_known[f][0] = 1'b0;
      ftw_known[f][1] = 1'b0;
      calibration_drive[f] = 1'b0;
    end
    response_order.delete();
    responses.delete();
    response_half = 1'b0;
  endfunction

  // The pin falls after the next edge, or after the current one when at_once is set.
  task automatic core_reset_begin(bit at_once = 1'b0);
    if (!at_once)
      @(tick);
    rst_core_n = 1'b0;
    core_fall = edge_index;
    core_in_reset = 1'b1;
    core_rise = 1 << 40;
    dac_zero_from = edge_index + 5;
    dac_zero_to = 1 << 40;
    clear_core_state();

    // the internal reset clears dac_format with the DAC register
    for (int f = 0; f < LINES; f++) begin
      while (format_changes[f].size() > 0 && format_changes[f][$].at >= edge_index + 4)
        void'(format_changes[f].pop_back());
      format_changes[f].push_back('{edge_index + 4, 1'b0});
    end
  endtask

  task automatic core_reset_end();
    rst_core_n = 1'b1;
    core_rise = edge_index;
    core_in_reset = 1'b0;
    first_accept_after = 0;
    dac_zero_to = edge_index + 4 + LATENCY;

    // the internal reset ends 3 edges after rst_core_n rises, and the first
    // underrun frame follows 8 cycles later
    for (int f = 0; f < LINES; f++) begin
      predict_on[f] = 1'b1;
      last_was_beat[f] = 1'b1;
      last_start[f] = edge_index + 3;
    end
    cal_bank_next = 0;
  endtask

  task automatic core_reset(int length = 16);
    core_reset_begin();
    cycles(length);
    core_reset_end();
  endtask

  task automatic rx_reset(int length = 16);
    @(negedge clk_rx);
    rst_rx_n = 1'b0;
    repeat (length) @(negedge clk_rx);
    rst_rx_n = 1'b1;
  endtask

  task automatic tap_reset_pin(int length = 4);
    @(negedge tck);
    trst_n = 1'b0;
    repeat (length) @(negedge tck);
    trst_n = 1'b1;
    tap_state = 0;
  endtask

  // Power-on: every domain in reset for at least its minimum length.
  task automatic power_on();
    $assertoff;
    rst_core_n = 1'b0;
    rst_rx_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    core_fall = 0;
    core_in_reset = 1'b1;
    dac_zero_from = 6;
    dac_zero_to = 1 << 40;
    cycles(24);
    trst_n = 1'b1;
    rst_rx_n = 1'b1;
    cycles(2);
    core_reset_end();
  endtask

  // Zero rounds keep every feedline busy from reset release on, so that no
  // underrun frame starts before a scenario.
  task automatic start_rounds();
    filler_on = 1'b1;
  endtask

  task automatic settle_rounds(int rounds);
    cycles(5 * rounds);
  endtask

  // TAP
  int tap_state = 0;   // 0 Test-Logic-Reset, 1 Run-Test/Idle, 2 Shift-DR, 3 Shift-IR, 4 other
  realtime tck_fall_at = 0;      // falling edge of the last step
  realtime tap_capture_at = 0;   // capture edge of the last scan

  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tck_fall_at = $realtime;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    if (tap_state != 2 && tap_state != 3 && tdo !== 1'b0)
      fail("tdo not 0 outside Shift-IR and Shift-DR");
  endtask

  task automatic tap_idle();
    bit unused;
    for (int k = 0; k < 5; k++)
      tap_step(1'b1, 1'b0, unused);
    tap_state = 0;
    tap_step(1'b0, 1'b0, unused);
    tap_state = 1;
  endtask

  // Shift length bits from Run-Test/Idle and return to it.
  task automatic tap_shift(bit instruction, int length, logic [127:0] data_in, output logic [127:0] data_out);
    bit bit_out;
    data_out = '0;
    tap_state = 4;
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction)
      tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_capture_at = $realtime;
    tap_state = instruction ? 3 : 2;
    for (int k = 0; k < length; k++) begin
      tap_step(k == length - 1, data_in[k], bit_out);
      data_out[k] = bit_out;
    end
    tap_state = 4;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_state = 1;
  endtask

  // As tap_shift, with two cycles in Pause after the first split bits.
  task automatic tap_shift_paused(bit instruction, int length, int split, logic [127:0] data_in,
                                  output logic [127:0] data_out);
    bit bit_out;
    data_out = '0;
    tap_state = 4;
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction)
      tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_state = instruction ? 3 : 2;
    for (int k = 0; k < length; k++) begin
      tap_step(k == split - 1 || k == length - 1, data_in[k], bit_out);
      data_out[k] = bit_out;
      if (k == split - 1) begin
        tap_state = 4;
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        tap_state = instruction ? 3 : 2;
      end
    end
    tap_state = 4;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_state = 1;
  endtask

  // Capture straight to Exit1 and Update, from Run-Test/Idle and back.
  task automatic tap_empty_scan(bit instruction);
    bit bit_out;
    tap_state = 4;
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction)
      tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_state = 1;
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [127:0] captured;
    tap_shift(1'b1, 4, {124'd0, code}, captured);
    if (captured[3:0] != 4'b0001)
      fail($sformatf("IR captured %04b, expected 0001", captured[3:0]));
  endtask

  task automatic mbist_start(logic [9:0] mask);
    logic [127:0] unused;
    tap_instruction(4'b0100);
    tap_shift(1'b0, 11, {117'd0, mask, 1'b1}, unused);
  endtask

  task automatic mbist_status(output logic [127:0] status);
    tap_instruction(4'b0101);
    tap_shift(1'b0, 102, '0, status);
  endtask

  task automatic mbist_wait(output logic [127:0] status, input int polls = 40);
    int k;
    for (k = 0; k < polls; k++) begin
      mbist_status(status);
      if (status[0])
        break;
    end
    if (k == polls)
      fail("MBIST done not seen");
  endtask

  // CALIBRATION
  int cal_bank_next = 0;

  task automatic cal_setup(int f, int tone, logic [31:0] start_ftw, logic [31:0] step_ftw, int points,
                           int settle, int length, int amplitude);
    write(TARGET_TOP, 32'h12, start_ftw);
    write(TARGET_TOP, 32'h13, step_ftw);
    write(TARGET_TOP, 32'h14, 32'(points - 1));
    write(TARGET_TOP, 32'h15, 32'(settle));
    write(TARGET_TOP, 32'h16, 32'(length));
    write(TARGET_TOP, 32'h17, 32'(amplitude));
    write(TARGET_TOP, 32'h10, {22'd0, 1'b0, 1'b0, 5'd0, 1'(tone), 2'(f)});
  endtask

  task automatic cal_start(int f, int tone);
    write(TARGET_TOP, 32'h10, {22'd0, 1'b0, 1'b1, 5'd0, 1'(tone), 2'(f)});
  endtask

  // Poll cal_status until the sweep ends; checks that points done only grows.
  task automatic cal_wait(int points, int limit_cycles, output int bank);
    logic [31:0] value;
    int status;
    int done_before;
    longint started;
    started = edge_index;
    done_before = 0;
    bank = cal_bank_next;
    forever begin
      read(TARGET_TOP, 32'h11, value, status);
      if (int'(value[24:16]) < done_before)
        fail($sformatf("points done fell from %0d to %0d", done_before, value[24:16]));
      done_before = int'(value[24:16]);
      if (!value[0])
        break;
      if (edge_index - started > limit_cycles) begin
        fail("calibration sweep did not finish");
        break;
      end
      cycles(40);
    end
    if (int'(value[24:16]) != points)
      fail($sformatf("points done %0d after the sweep, expected %0d", value[24:16], points));
    if (int'(value[1]) != bank)
      fail($sformatf("sweep filled bank %0d, expected %0d", value[1], bank));
    cal_bank_next = 1 - bank;
    for (int f = 0; f < LINES; f++)
      calibration_drive[f] = 1'b0;
  endtask

  task automatic cal_point(int bank, int point, output logic [31:0] sum_i, output logic [31:0] sum_q);
    int status;
    read(TARGET_BANK0 + bank, 2 * point, sum_i, status);
    if (status != 0)
      fail($sformatf("bank %0d point %0d I read status %0d", bank, point, status));
    read(TARGET_BANK0 + bank, 2 * point + 1, sum_q, status);
    if (status != 0)
      fail($sformatf("bank %0d point %0d Q read status %0d", bank, point, status));
  endtask

  // VECTORS
  logic [79:0]  config_file [MAX_WORDS];
  logic [84:0]  beats_file [MAX_WORDS];
  logic [31:0]  underrun_file [8];
  int underrun_file_valid = 0;

  task automatic load_vectors(string name, output bit loaded);
    logic [127:0] dac_file [MAX_WORDS];
    loaded = 1'b0;
    config_file[0] = '1;
    beats_file[0] = '1;
    dac_file[0] = '1;
    underrun_file[0] = '1;
    $readmemh({"tests/cases/", name, ".cfg.hex"}, config_file);
    $readmemh({"tests/cases/", name, ".beats.hex"}, beats_file);
    $readmemh({"tests/cases/", name, ".dac.hex"}, dac_file);
    if (name == "underrun")
      $readmemh({"tests/cases/", name, ".underrun.hex"}, underrun_file);
    if (config_file[0] == '1 || beats_file[0] == '1 || dac_file[0] == '1) begin
      fail($sformatf("vectors of scenario %s missing in tests/cases", name));
      return;
    end
    if (beats_file[0] >= MAX_WORDS || dac_file[0] >= MAX_WORDS) begin
      fail($sformatf("scenario %s longer than %0d words", name, MAX_WORDS - 1));
      return;
    end
    schedule_length = int'(beats_file[0]);
    for (int k = 0; k < schedule_length; k++) begin
      schedule[k] = beats_file[k + 1];
      schedule_refused[k] = 1'b0;
    end
    dac_length = int'(dac_file[0]);
    for (int k = 0; k < dac_length; k++)
      dac_expected[k] = dac_file[k + 1];
    underrun_file_valid = (underrun_file[0] == 4) ? 1 : 0;
    loaded = 1'b1;
  endtask

  // The configuration goes out between zero rounds, which carry on until the
  // writes have settled and every delay line holds 64 dark frames. The
  // schedule then starts right after a round accepted in 4 consecutive
  // cycles.
  task automatic play_vectors(string name, bit keep_rounds_after = 1'b1);
    bit loaded;
    logic [31:0] value;
    int status;
    load_vectors(name, loaded);
    if (!loaded)
      return;
    for (int k = 1; k <= int'(config_file[0]); k++)
      push_item(4'b0001, config_file[k]);
    drain();
    for (int f = 0; f < LINES; f++)
      expect_read(TARGET_TOP, 1 + f, 0, 32'hFFFF, $sformatf("underrun%0d before the scenario", f));
    settle_rounds(70);

    vector_armed = 1'b1;
    interval_on = 1'b1;
    for (int f = 0; f < LINES; f++)
      interval_last[f] = -1;
    schedule_armed = 1'b1;
    wait (schedule_running);
    wait (!schedule_running);
    interval_on = 1'b0;
    if (config_accepted > 0 && last_config_edge >= t0)
      interval_max = -1;
    while (edge_index < t0 + dac_length)
      @(tick);

    // underrun counts of the model against the frame-start rules
    if (name == "underrun" && underrun_file_valid == 0)
      fail("underrun counts of scenario underrun missing in tests/cases");
    if (underrun_file_valid != 0) begin
      for (int f = 0; f < LINES; f++)
        if (underruns_at_end[f] != int'(underrun_file[f + 1]))
          fail($sformatf("feedline %0d: %0d underrun frames by the port rules, %0d in the vectors",
                         f, underruns_at_end[f], underrun_file[f + 1]));
    end
    if (keep_rounds_after) begin
      start_rounds();
      cycles(12);
      for (int f = 0; f < LINES; f++) begin
        read(TARGET_TOP, 1 + f, value, status);
        if (status != 0 || int'(value[15:0]) != underruns_predicted[f])
          fail($sformatf("underrun%0d reads %0d, expected %0d", f, value[15:0], underruns_predicted[f]));
      end
    end
    $display("vectors %s: %0d words compared, %0d mismatches", name, vector_compared, vector_mismatches);
  endtask

  // OWN SCENARIO SETUP
  localparam logic [31:0] UNITY = {12'd2048, 10'd0, 6'd0, 4'd0};

  function automatic logic [31:0] coefficient_word(int gain, int phase, int depth, int fraction);
    return {12'(gain), 10'(phase), 6'(depth), 4'(fraction)};
  endfunction

  task automatic line_setup(int f, logic [31:0] ftw0, logic [31:0] ftw1);
    write(f, 32'h100, ftw0);
    write(f, 32'h101, ftw1);
    write(f, 32'h130, 32'd0);
    write(f, 32'h131, 32'd0);
  endtask

  task automatic wait_dark(int f);
    int waited;
    waited = 0;
    while ((frames_dark[f] < 64 || edge_index - dac_zero_since[f] < 8) && waited < 2000) begin
      @(tick);
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("feedline %0d did not go dark", f));
  endtask

  // Bright beats at D = 0 on every feedline after dark frames: each gives
  // one latency measurement.
  task automatic latency_probe(int profile0, bit sections_on);
    for (int f = 0; f < LINES; f++) begin
      write(f, 32'h130, 32'd0);
      write(f, 32'h131, 32'd0);
      if (sections_on) begin
        write(f, 32'h130, 32'hFFFF_FFFF);
        write(f, 32'h131, 32'd0);
      end
    end
    drain();
    for (int f = 0; f < LINES; f++)
      wait_dark(f);
    filler_on = 1'b0;
    drain();
    for (int f = 0; f < LINES; f++)
      push_beat(f, beat_data(12000, -4000, 6000, 3000, profile0, 0, 1'b1, 1'b1), 1'b1);
    drain();
    start_rounds();
    cycles(4 * LATENCY + 8);
  endtask

  task automatic print_latency();
    if (latency_count > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
  endtask

  // RUNS
  task automatic run_workload();
    int bank;
    logic [31:0] value;
    int status;
    power_on();
    start_rounds();

    // calibration sweep on feedline 3, tone 1, fed back through the ADC
    adc_mode = 2;
    adc_line = 3;
    vector_skip[3] = 1'b1;
    cal_setup(3, 1, 32'h0400_0000, 32'h0100_0000, 24, 24, 96, 12000);
    cal_start(3, 1);
    play_vectors("workload");
    if (interval_max < 0)
      fail("the workload window carried configuration packets");
    else if (interval_max == 0)
      fail("no update interval measured");
    else
      $display("FIGURE tone_update_interval_cycles %0d", interval_max);

    cal_wait(24, 20000, bank);
    read(TARGET_TOP, 32'h18 + bank, value, status);
    if (value[31])
      fail($sformatf("loop-back sweep flagged %0d points with locked clocks", value[8:0]));

    latency_probe(0, 1'b0);
    latency_probe(0, 1'b1);
    if (latency_count < 9)
      fail($sformatf("only %0d latency measurements", latency_count));
    print_latency();
  endtask

  task automatic run_scenario(string name);
    power_on();
    start_rounds();
    play_vectors(name);
    latency_probe(0, 1'b0);
    if (name == "underrun") begin
      underrun_timing_test();
      underrun_profile_test();
    end else if (name == "delay") begin
      burst_end_test();
    end
    print_latency();
  endtask

  // DIRECTED SCHEDULES
  // schedule[] is filled by the test, with entry k accepted at edge t0 + k.
  task automatic play_schedule();
    start_rounds();
    settle_rounds(8);
    vector_armed = 1'b0;
    schedule_armed = 1'b1;
    wait (schedule_running);
    wait (!schedule_running);
  endtask

  function automatic void clear_schedule(int length);
    for (int k = 0; k < length; k++) begin
      schedule[k] = '0;
      schedule_refused[k] = 1'b0;
    end
  endfunction

  function automatic logic [84:0] schedule_beat(int f, logic [79:0] data, bit sync = 1'b0);
    return {1'b1, sync, 2'(f), 1'b0, data};
  endfunction

  // Gained I of a tone with Q = 0, and the DAC word of DC envelopes at phase 0.
  function automatic int gained(int i, logic [31:0] word);
    int out_i;
    int out_q;
    complex_gain(i, 0, word, out_i, out_q);
    return out_i;
  endfunction

  function automatic logic [31:0] dc_word(int envelope0, int envelope1 = 0);
    int lane;
    lane = sat16(((longint'(envelope0) * cosine(0)) >>> 11) + ((longint'(envelope1) * cosine(0)) >>> 11));
    return {16'(lane), 16'(lane)};
  endfunction

  task automatic expect_dac(int f, longint e, logic [31:0] expected, string what);
    logic [31:0] word;
    word = dac_log[f][e % LOG_LENGTH];
    if (word != expected)
      fail($sformatf("%s: feedline %0d DAC %08h at edge %0d, expected %08h", what, f, word, e, expected));
  endtask

  // Every DAC word of every feedline from edge first to edge last, as it leaves the port.
  task automatic expect_words(longint first, longint last, logic [31:0] words [LINES], string what);
    int wrong;
    wrong = 0;
    if (last < first || edge_index - first >= LOG_LENGTH)
      fail($sformatf("%s: edges %0d to %0d cannot be checked", what, first, last));
    for (longint e = first; e <= last; e++)
      for (int f = 0; f < LINES; f++)
        if (dac_log[f][e % LOG_LENGTH] != words[f]) begin
          wrong++;
          if (wrong <= 4)
            fail($sformatf("%s: feedline %0d DAC %08h at edge %0d, expected %08h", what, f,
                           dac_log[f][e % LOG_LENGTH], e, words[f]));
        end
  endtask

  // UNDERRUN TIMING
  // Feedline 0 takes a beat at every edge that the frame rules allow after a
  // beat frame (4 to 12 cycles) and after an underrun frame (4 to 8 cycles).
  // While its underrun frame is due and waits, feedlines 1 to 3 show beats,
  // accepted where they can start a frame and refused where not. The underrun
  // frames before the second group start at the due edge or at the last edge
  // of the wait. Each beat of feedline 0 carries its own DC level, which must
  // first reach the DAC exactly LATENCY edges after the beat was accepted.
  localparam int AFTER_BEAT_GAPS [9] = '{4, 5, 6, 7, 8, 9, 10, 11, 12};
  localparam int AFTER_UNDERRUN_GAPS [5] = '{4, 5, 6, 7, 8};

  longint plan_last [LINES];
  bit     plan_after_beat [LINES];
  int     plan_edge;
  int     plan_holder;

  // One schedule entry, with a beat for feedline shown (-1 for none) that is
  // accepted where the feedline can start a frame.
  function automatic void plan_step(int shown, logic [79:0] data, bit sync);
    bit accepted;
    accepted = shown >= 0 && plan_edge - plan_last[shown] >= 4;
    schedule[plan_edge] = (shown >= 0) ? schedule_beat(shown, data, sync) : '0;
    schedule_refused[plan_edge] = shown >= 0 && !accepted;
    for (int f = 0; f < LINES; f++) begin
      longint waited;
      longint limit;
      waited = plan_edge - plan_last[f];
      limit = plan_after_beat[f] ? 8 : 4;
      if (accepted && f == shown) begin
        plan_last[f] = plan_edge;
        plan_after_beat[f] = 1'b1;
      end else if (waited >= limit && (waited >= limit + 4 || shown < 0 || shown == f)) begin
        plan_last[f] = plan_edge;
        plan_after_beat[f] = 1'b0;
      end
    end
    plan_edge++;
  endfunction

  // The next of feedlines 1 to 3 that can start a frame, else the next one.
  function automatic int plan_holder_pick();
    for (int k = 1; k <= 3; k++) begin
      int g;
      g = 1 + (plan_holder - 1 + k) % 3;
      if (plan_edge - plan_last[g] >= 4) begin
        plan_holder = g;
        return g;
      end
    end
    plan_holder = 1 + plan_holder % 3;
    return plan_holder;
  endfunction

  // Feedline 0's next beat gap cycles after its last frame start.
  function automatic int plan_beat_after(int gap, logic [79:0] data);
    longint start;
    longint limit;
    int placed;
    start = plan_last[0];
    limit = plan_after_beat[0] ? 8 : 4;
    while (plan_edge < start + gap)
      plan_step(plan_edge >= start + limit ? plan_holder_pick() : -1, '0, 1'b0);
    placed = plan_edge;
    plan_step(0, data, 1'b0);
    return placed;
  endfunction

  // Feedline 0 runs into count underrun frames, at the due edge or held to the end of the wait.
  function automatic void plan_underruns(int count, bit held);
    for (int n = 0; n < count; n++) begin
      longint start;
      longint limit;
      start = plan_last[0];
      limit = plan_after_beat[0] ? 8 : 4;
      while (plan_last[0] == start)
        plan_step((held && plan_edge >= start + limit) ? plan_holder_pick() : -1, '0, 1'b0);
    end
  endfunction

  task automatic underrun_timing_test();
    localparam int BEATS = 1 + 9 + 2 * 5;
    int placed [BEATS];
    int level [BEATS];
    int n;
    int measured_min;
    int measured_max;

    filler_on = 1'b0;
    drain();
    for (int f = 0; f < LINES; f++) begin
      write(f, 0, UNITY);
      write(f, 1, UNITY);
      line_setup(f, 32'h0, 32'h0);
    end
    drain();

    // the round before the schedule starts feedline f at edge f - 4
    for (int f = 0; f < LINES; f++) begin
      plan_last[f] = f - 4;
      plan_after_beat[f] = 1'b1;
    end
    plan_edge = 0;
    plan_holder = 1;
    for (int k = 0; k < BEATS; k++)
      level[k] = 1000 + 173 * k;
    placed[0] = 0;
    plan_step(0, beat_data(level[0], 0, 0, 0, 0, 0, 1'b1, 1'b0), 1'b1);
    n = 1;
    foreach (AFTER_BEAT_GAPS[k]) begin
      placed[n] = plan_beat_after(AFTER_BEAT_GAPS[k], beat_data(level[n], 0, 0, 0, 0, 0, 1'b1, 1'b0));
      n++;
    end
    foreach (AFTER_UNDERRUN_GAPS[k]) begin
      for (int held = 0; held < 2; held++) begin
        plan_underruns(1 + (2 * k + held) % 3, held);
        placed[n] = plan_beat_after(AFTER_UNDERRUN_GAPS[k], beat_data(level[n], 0, 0, 0, 0, 0, 1'b1, 1'b0));
        n++;
      end
    end
    schedule_length = plan_edge;
    play_schedule();
    cycles(2 * LATENCY + 8);

    // latency of every beat
    measured_min = 1 << 30;
    measured_max = -1;
    for (int k = 0; k < BEATS; k++) begin
      longint accepted;
      logic [31:0] word;
      int measured;
      accepted = t0 + placed[k];
      word = dc_word(gained(level[k], UNITY));
      measured = -1;
      for (int x = 1; x <= 2 * LATENCY && measured < 0; x++)
        if (dac_log[0][(accepted + x) % LOG_LENGTH] == word)
          measured = x;
      if (measured < 0) begin
        fail($sformatf("underrun timing: beat %0d (edge %0d) never reached the DAC", k, accepted));
        continue;
      end
      if (measured != LATENCY)
        fail($sformatf("underrun timing: beat %0d (edge %0d) reached the DAC after %0d edges", k, accepted,
                       measured));
      latency_count++;
      if (measured > latency_max)
        latency_max = measured;
      if (measured < latency_min)
        latency_min = measured;
      if (measured > measured_max)
        measured_max = measured;
      if (measured < measured_min)
        measured_min = measured;
    end
    $display("underrun timing: %0d beats in %0d cycles, latency %0d to %0d", BEATS, schedule_length, measured_min,
             measured_max);
    start_rounds();
    cycles(20);
  endtask

  // UNDERRUN PROFILES
  // Profile 5 has D = 20 and profile 0 has D = 0 on feedlines 0 and 1.
  // Feedline 0 plays on profile 5 and feedline 1 on profile 0 until the
  // stream stops. Underrun frames keep those profiles, so feedline 0 plays
  // out its last 20 beats and feedline 1 replays nothing.
  task automatic underrun_profile_test();
    localparam int BEATS = 40;
    localparam int DRAIN_FRAMES = 24;
    logic [31:0] delayed;
    int level [2][BEATS];
    delayed = coefficient_word(2048, 0, 20, 0);
    filler_on = 1'b0;
    drain();
    for (int f = 0; f < 2; f++) begin
      write(f, 0, UNITY);
      write(f, 1, UNITY);
      write(f, 10, delayed);
      write(f, 11, delayed);
      line_setup(f, 32'h0, 32'h0);
    end
    drain();

    clear_schedule(4 * BEATS);
    for (int n = 0; n < BEATS; n++) begin
      level[0][n] = 2000 + 150 * n;
      level[1][n] = -2000 - 150 * n;
      schedule[4 * n] = schedule_beat(0, beat_data(level[0][n], 0, 0, 0, 5, 5, 1'b1, 1'b0), n == 0);
      schedule[4 * n + 1] = schedule_beat(1, beat_data(level[1][n], 0, 0, 0, 0, 0, 1'b1, 1'b0), n == 0);
      schedule[4 * n + 2] = schedule_beat(2, '0);
      schedule[4 * n + 3] = schedule_beat(3, '0);
    end
    schedule_length = 4 * BEATS;
    play_schedule();
    cycles(8 + 4 * DRAIN_FRAMES + LATENCY);

    // underrun frame m after the last beat starts 4 + 4m edges after it
    for (int m = 1; m <= DRAIN_FRAMES; m++) begin
      longint start;
      for (int f = 0; f < 2; f++) begin
        logic [31:0] expected;
        start = t0 + 4 * (BEATS - 1) + f + 4 + 4 * m;
        expected = (f == 0 && m <= 20) ? dc_word(gained(level[0][BEATS - 21 + m], delayed)) : 32'd0;
        expect_dac(f, start + LATENCY, expected, $sformatf("underrun frame %0d after the stream stopped", m));
      end
    end
    start_rounds();
    cycles(20);
  endtask

  // BURST END
  // Profile 6 interpolates half way (f = 8), with D = 0 on feedline 0 and
  // D = 3 on feedline 1. A burst of 8 enabled beats ends once in disabled
  // beats and once in a stopped stream. The frame whose own sample is the
  // first disabled one must play half of the last enabled sample, and the
  // frame after it nothing.
  task automatic burst_end_test();
    localparam int BURST = 8;
    logic [31:0] words [2];
    int level [3 * BURST];
    filler_on = 1'b0;
    drain();
    words[0] = coefficient_word(2048, 0, 0, 8);
    words[1] = coefficient_word(2048, 0, 3, 8);
    for (int f = 0; f < 2; f++) begin
      write(f, 12, words[f]);
      write(f, 13, words[f]);
      line_setup(f, 32'h0, 32'h0);
    end
    drain();

    // enabled, disabled and enabled again, then the stream stops
    clear_schedule(12 * BURST);
    for (int n = 0; n < 3 * BURST; n++) begin
      bit on;
      on = (n / BURST) != 1;
      level[n] = 3000 + 500 * n;
      for (int f = 0; f < 2; f++)
        schedule[4 * n + f] = schedule_beat(f, beat_data(level[n], 0, 0, 0, 6, 6, on, 1'b0), n == 0);
      schedule[4 * n + 2] = schedule_beat(2, '0);
      schedule[4 * n + 3] = schedule_beat(3, '0);
    end
    schedule_length = 12 * BURST;
    play_schedule();
    cycles(8 + 4 * 8 + LATENCY);

    for (int f = 0; f < 2; f++) begin
      int depth;
      longint start;
      logic [31:0] half;
      depth = int'(words[f][9:4]);

      // ended by disabled beats
      half = dc_word((8 * gained(level[BURST - 1], words[f])) >>> 4);
      start = t0 + 4 * (BURST + depth) + f;
      expect_dac(f, start + LATENCY, half, "first frame after a burst ended by disabled beats");
      expect_dac(f, start + 4 + LATENCY, 32'd0, "second frame after a burst ended by disabled beats");

      // ended by the stream stopping: underrun frame m starts 4 + 4m edges after the last beat
      half = dc_word((8 * gained(level[3 * BURST - 1], words[f])) >>> 4);
      start = t0 + 4 * (3 * BURST - 1) + f + 4 + 4 * (depth + 1);
      expect_dac(f, start + LATENCY, half, "first frame after a burst ended by a stopped stream");
      expect_dac(f, start + 4 + LATENCY, 32'd0, "second frame after a burst ended by a stopped stream");
    end
    start_rounds();
    cycles(20);
  endtask

  // COMMON TRAFFIC
  localparam logic [31:0] LINE_FTW [LINES] = '{32'h0C00_0000, 32'h1400_0000, 32'h0A00_0000, 32'h2000_0000};

  // Profile 0 of both tones at unity, profile 2 of tone 0 with D = 5, no IIR.
  task automatic traffic_setup();
    for (int f = 0; f < LINES; f++) begin
      write(f, 0, UNITY);
      write(f, 1, UNITY);
      write(f, 4, coefficient_word(1800, 100, 5, 8));
      line_setup(f, LINE_FTW[f], 32'h0500_0000 + 32'(f) * 32'h0110_0000);
    end
    drain();
    cycles(16);
  endtask

  // Bright beats with a sync on every feedline, checked by the frame model.
  task automatic traffic_burst(int frames, int profile0 = 0);
    filler_on = 1'b0;
    for (int k = 0; k < frames; k++)
      for (int f = 0; f < LINES; f++)
        push_beat(f, beat_data(9000 + 40 * k, -3000 + 25 * k * f, 7000 - 30 * k, 2000, profile0, 0, 1'b1, k % 7 != 3),
                  k == 0);
    drain();
    start_rounds();
  endtask

  task automatic expect_model(int minimum, string what);
    if (model_compared < minimum)
      fail($sformatf("%s: only %0d DAC words checked by the frame model", what, model_compared));
  endtask

  // FORMAT RUN
  // Each feedline switches format at every offset from one of its frame
  // starts, while all feedlines are quiet. The saturate scenario then plays
  // with feedlines 1 and 3 in offset binary, and both switch back.
  task automatic run_format();
    logic [31:0] quiet [LINES];
    int checked;
    power_on();
    start_rounds();
    cycles(40);
    quiet = '{default: 32'd0};
    expect_words(dac_zero_from, edge_index, quiet, "quiet words after power-on");

    for (int offset = 0; offset < LINES; offset++)
      for (int f = 0; f < LINES; f++)
        format_offset_test(f, offset, quiet);

    // offset binary through the scenario and the latency probe
    format_offset_test(1, 0, quiet);
    format_offset_test(3, 2, quiet);
    play_vectors("saturate");
    if (offset_compared != 2 * dac_length)
      fail($sformatf("%0d vector words compared in offset binary, expected %0d", offset_compared, 2 * dac_length));
    latency_probe(0, 1'b0);
    print_latency();

    // back to two's complement, checked by the frame model
    for (int f = 0; f < LINES; f++)
      wait_dark(f);
    format_offset_test(1, 3, quiet);
    format_offset_test(3, 1, quiet);
    traffic_setup();
    checked = model_compared;
    traffic_burst(16);
    cycles(LATENCY + 20);
    if (model_compared - checked < 40)
      fail("frame model checked too little traffic after the switch back");
    expect_words(edge_index - 8, edge_index, quiet, "quiet words after the switch back");
  endtask

  // The write to dac_format of feedline f is accepted offset + 1 edges after
  // a beat of f, in a schedule of zero beats. At offset 0 the partition takes
  // the write from its cfg_ port at the edge at which it takes that frame from
  // env_ (3 edges after the beat, 2 after the write). The quiet words of f
  // change at exactly FORMAT_CYCLES edges after the write, and the others keep
  // theirs.
  task automatic format_offset_test(int f, int offset, inout logic [31:0] quiet [LINES]);
    logic [31:0] previous [LINES];
    longint frame;
    longint written;
    int index;
    bit offset_binary;
    bit frame_seen;
    offset_binary = quiet[f] == 0;
    clear_schedule(3 * LINES + 1);
    index = 0;
    for (int n = 0; n < 3 * LINES; n++) begin
      schedule[index] = schedule_beat(n % LINES, '0);
      index++;
      if (n == LINES + f + offset) begin
        schedule[index] = {1'b1, 4'b0001, config_packet(1, f, 32'h132, {31'd0, offset_binary}, 0)};
        index++;
      end
    end
    schedule_length = index;
    play_schedule();
    start_rounds();
    cycles(FORMAT_CYCLES + 12);

    // the timing that the schedule arranged, as the stream accepted it
    frame = t0 + LINES + f;
    written = frame + offset + 1;
    frame_seen = 1'b0;
    foreach (beat_log[f][k])
      if (beat_log[f][k] == frame)
        frame_seen = 1'b1;
    if (!frame_seen)
      fail($sformatf("format offset %0d: no frame start of feedline %0d at edge %0d", offset, f, frame));
    if (format_write_edge[f] != written)
      fail($sformatf("format offset %0d: write to feedline %0d accepted at edge %0d, arranged for %0d", offset, f,
                     format_write_edge[f], written));

    previous = quiet;
    quiet[f] = format_mask(offset_binary);
    for (longint e = written - 4; e <= written + FORMAT_CYCLES + 8; e++)
      for (int g = 0; g < LINES; g++) begin
        logic [31:0] expected;
        expected = (g == f && e < written + FORMAT_CYCLES) ? previous[g] : quiet[g];
        if (dac_log[g][e % LOG_LENGTH] != expected)
          fail($sformatf("format offset %0d, write to %0d at edge %0d: feedline %0d DAC %08h at edge %0d, expected %08h",
                         offset, f, written, g, dac_log[g][e % LOG_LENGTH], e, expected));
      end
  endtask

  // CONFIGURATION RUN
  function automatic logic [31:0] pattern(int f, int address);
    return 32'h9E37_79B9 * 32'(f * 1024 + address + 1) ^ 32'h5A5A_0F0F;
  endfunction

  task automatic read_batch(int target, int first, int count, logic [31:0] expected [], logic [31:0] mask,
                            string what);
    int tags [];
    response_t response;
    tags = new[count];
    for (int k = 0; k < count; k++) begin
      tags[k] = new_tag();
      push_item(4'b0001, config_packet(2, target, first + k, '0, tags[k]));
    end
    for (int k = 0; k < count; k++) begin
      wait_response(tags[k], response);
      if (response.status != 0)
        fail($sformatf("%s %0d/%03h: status %0d", what, target, first + k, response.status));
      else if ((response.data & mask) != (expected[first + k] & mask))
        fail($sformatf("%s %0d/%03h: read %08h, expected %08h", what, target, first + k, response.data,
                       expected[first + k] & mask));
    end
  endtask

  // DC level of tone 0 at phase 0 with IIR off, for a coefficient word.
  function automatic int dc_level(int i, logic [31:0] word);
    int out_i;
    int out_q;
    complex_gain(i, 0, word, out_i, out_q);
    return sat16((longint'(out_i) * cosine(0)) >>> 11);
  endfunction

  // {address, read mask, value} of the calibration settings
  localparam logic [79:0] SETTINGS [7] = '{
    {16'h12, 32'hFFFF_FFFF, 32'hDEAD_BEEF},
    {16'h13, 32'hFFFF_FFFF, 32'h0123_4567},
    {16'h14, 32'h0000_00FF, 32'h0000_00A5},
    {16'h15, 32'h0000_FFFF, 32'h0000_BEEF},
    {16'h16, 32'h0000_7FFF, 32'h0000_7ABC},
    {16'h17, 32'h0000_FFFF, 32'h0000_8001},
    {16'h10, 32'h0000_0007, 32'h0000_0006}
  };

  // {written, value} of each feedline per step, and the bit 0 that each then reads
  localparam logic [32:0] FORMAT_WRITES [4][LINES] = '{
    '{{1'b1, 32'h0000_0001}, 33'd0, {1'b1, 32'hFFFF_FFFF}, 33'd0},
    '{{1'b1, 32'hFFFF_FFFE}, {1'b1, 32'hFFFF_FFFF}, {1'b1, 32'h0000_0000}, {1'b1, 32'h0000_0001}},
    '{{1'b1, 32'hFFFF_FFFF}, {1'b1, 32'h0000_0001}, {1'b1, 32'h0000_0001}, {1'b1, 32'hFFFF_FFFF}},
    '{{1'b1, 32'h0000_0000}, {1'b1, 32'h8000_0000}, {1'b1, 32'hFFFF_FFFE}, {1'b1, 32'h0000_0000}}
  };
  localparam bit FORMAT_READS [4][LINES] = '{'{1, 0, 1, 0}, '{0, 1, 0, 1}, '{1, 1, 1, 1}, '{0, 0, 0, 0}};

  task automatic run_config();
    logic [31:0] expected [];
    logic [31:0] value;
    int status;
    power_on();
    start_rounds();

    // identity and a write to a read-only register
    expect_read(TARGET_TOP, 0, TOP_ID, '1, "id");
    write(TARGET_TOP, 0, 32'h1234_5678);
    expect_read(TARGET_TOP, 0, TOP_ID, '1, "id after a write");

    // every coefficient word and feedline register
    filler_on = 1'b0;
    for (int f = 0; f < LINES; f++) begin
      for (int a = 0; a < 256; a++)
        write(f, a, pattern(f, a));
      write(f, 32'h100, pattern(f, 300));
      write(f, 32'h101, pattern(f, 301));
      for (int s = 0; s < SECTIONS; s++)
        for (int k = 0; k < 5; k++)
          write(f, 32'h110 + 8 * s + k, pattern(f, 400 + 8 * s + k));
      write(f, 32'h130, 32'hFFFF_FFFF);
    end
    drain();
    expected = new[256];
    for (int f = 0; f < LINES; f++) begin
      for (int a = 0; a < 256; a++)
        expected[a] = pattern(f, a);
      for (int block = 0; block < 256; block += 64)
        read_batch(f, block, 64, expected, '1, "coefficient");
      expect_read(f, 32'h100, pattern(f, 300), '1, "ftw0");
      expect_read(f, 32'h101, pattern(f, 301), '1, "ftw1");
      for (int s = 0; s < SECTIONS; s++)
        for (int k = 0; k < 5; k++)
          expect_read(f, 32'h110 + 8 * s + k, pattern(f, 400 + 8 * s + k) & 32'h0000_FFFF, '1,
                      $sformatf("IIR section %0d coefficient %0d", s, k));
      expect_read(f, 32'h130, 32'hFFFF_FFFF, (32'd1 << SECTIONS) - 1, "iir_enable");
    end

    // dac_format of every feedline on its own, with bits 31:1 reading 0
    for (int f = 0; f < LINES; f++)
      expect_read(f, 32'h132, 32'h0, '1, $sformatf("dac_format %0d after reset", f));
    foreach (FORMAT_WRITES[k]) begin
      for (int f = 0; f < LINES; f++)
        if (FORMAT_WRITES[k][f][32])
          write(f, 32'h132, FORMAT_WRITES[k][f][31:0]);
      for (int f = 0; f < LINES; f++)
        expect_read(f, 32'h132, {31'd0, FORMAT_READS[k][f]}, '1, $sformatf("dac_format %0d, step %0d", f, k));
    end

    // top registers
    write(TARGET_TOP, 32'h12, 32'hDEAD_BEEF);
    write(TARGET_TOP, 32'h13, 32'h0123_4567);
    write(TARGET_TOP, 32'h14, 32'h0000_00A5);
    write(TARGET_TOP, 32'h15, 32'h0000_BEEF);
    write(TARGET_TOP, 32'h16, 32'h0000_7ABC);
    write(TARGET_TOP, 32'h17, 32'h0000_8001);
    write(TARGET_TOP, 32'h10, 32'h0000_0006);
    expect_read(TARGET_TOP, 32'h12, 32'hDEAD_BEEF, '1, "cal_start_ftw");
    expect_read(TARGET_TOP, 32'h13, 32'h0123_4567, '1, "cal_step_ftw");
    expect_read(TARGET_TOP, 32'h14, 32'h0000_00A5, 32'hFF, "cal_points");
    expect_read(TARGET_TOP, 32'h15, 32'h0000_BEEF, 32'hFFFF, "cal_settle");
    expect_read(TARGET_TOP, 32'h16, 32'h0000_7ABC, 32'h7FFF, "cal_length");
    expect_read(TARGET_TOP, 32'h17, 32'h0000_8001, 32'hFFFF, "cal_amplitude");
    expect_read(TARGET_TOP, 32'h10, 32'h0000_0006, 32'h107, "cal_control");
    expect_read(TARGET_TOP, 32'h11, 32'h0, 32'h1, "cal_status idle");

    // every setting bit once more, inverted
    foreach (SETTINGS[k])
      write(TARGET_TOP, SETTINGS[k][79:64], ~SETTINGS[k][31:0] & SETTINGS[k][63:32]);
    foreach (SETTINGS[k])
      expect_read(TARGET_TOP, SETTINGS[k][79:64], ~SETTINGS[k][31:0], SETTINGS[k][63:32],
                  $sformatf("top register %02h inverted", SETTINGS[k][79:64]));

    // underrun counters count while the stream is idle, and a write clears them
    cycles(120);
    read(TARGET_TOP, 1, value, status);
    if (status != 0 || value[15:0] == 0)
      fail($sformatf("underrun0 reads %0d with status %0d after an idle stream", value[15:0], status));
    start_rounds();
    cycles(20);
    for (int f = 0; f < LINES; f++)
      write(TARGET_TOP, 1 + f, 32'h0);
    drain();
    for (int f = 0; f < LINES; f++)
      expect_read(TARGET_TOP, 1 + f, 0, 32'hFFFF, $sformatf("underrun%0d after a clearing write", f));

    // addresses and targets that do not exist, invalid opcodes
    expect_status(2, 0, 32'h102, 1, "read of feedline address 0x102");
    expect_status(2, 1, 32'h115, 1, "read of IIR coefficient k = 5");
    expect_read(2, 32'h132, 32'h0, '1, "dac_format 2 among the missing addresses");
    expect_status(2, 2, 32'h133, 1, "read of feedline address 0x133");
    expect_status(2, 3, 32'h3FF, 1, "read of feedline address 0x3ff");
    expect_status(2, 0, 32'h400, 1, "read of feedline address 0x400");
    if (SECTIONS < 3)
      expect_status(2, 0, 32'h110 + 8 * SECTIONS, 1, "read of a section that does not exist");
    expect_status(2, TARGET_TOP, 32'h05, 1, "read of top address 0x05");
    expect_status(2, TARGET_TOP, 32'h1A, 1, "read of top address 0x1a");
    expect_status(2, 7, 0, 1, "read of target 7");
    expect_status(2, 15, 0, 1, "read of target 15");
    expect_status(2, 5, 32'h200, 1, "read of bank address 0x200");
    expect_status(0, 0, 0, 2, "opcode 0");
    expect_status(3, TARGET_TOP, 0, 2, "opcode 3");
    begin
      int tag;
      tag = new_tag();
      response_optional[tag] = 1'b1;
      push_item(4'b0001, config_packet(1, 0, 32'h102, 32'hFFFF_FFFF, tag));
      expect_read(0, 32'h100, pattern(0, 300), '1, "ftw0 after a write to 0x102");
      expect_read(0, 32'h101, pattern(0, 301), '1, "ftw1 after a write to 0x102");
      tag = new_tag();
      response_optional[tag] = 1'b1;
      push_item(4'b0001, config_packet(1, 1, 32'h133, 32'hFFFF_FFFF, tag));
      expect_read(1, 32'h132, 32'h0, '1, "dac_format 1 after a write to 0x133");
    end

    // one extra cycle per configuration packet on the frame pacing
    traffic_setup();
    filler_on = 1'b0;
    drain();
    for (int f = 0; f < LINES; f++)
      push_beat(f, '0);
    for (int k = 0; k < 12; k++) begin
      for (int f = 0; f < LINES; f++)
        push_beat(f, '0, 1'b0, 1'b1);
      for (int c = 0; c <= k % 3; c++)
        push_item(4'b0001, config_packet(1, TARGET_TOP, 32'h17, 32'(k), 0), 1'b1);
    end
    drain();
    start_rounds();

    // a configuration write meeting the coefficient fetch of the same word
    collision_test();

    // responses held back while envelope beats keep flowing
    held_responses_test();
  endtask

  // Profile 3 of feedline 0 alternates between two gains while beats that use
  // it arrive; the write lands at every offset against the fetch.
  task automatic collision_test();
    logic [31:0] words [2];
    int levels [2];
    int current_word;
    longint window_start;     // frames accepted before this edge belong to earlier tests
    model_block[0] = 1'b1;
    model_on[0] = 1'b0;
    words[0] = coefficient_word(2048, 0, 0, 0);
    words[1] = coefficient_word(1024, 0, 0, 0);
    levels[0] = dc_level(16000, words[0]);
    levels[1] = dc_level(16000, words[1]);
    write(0, 6, words[0]);
    write(0, 32'h100, 32'h0);
    write(0, 32'h101, 32'h0);
    drain();
    cycles(20);
    filler_on = 1'b0;
    drain();
    cycles(8);                // a filler beat still on the stream is taken first
    window_start = edge_index;
    push_beat(0, beat_data(16000, 0, 0, 0, 3, 0, 1'b1, 1'b0), 1'b1);
    current_word = 0;
    for (int offset = 0; offset < 10; offset++) begin
      int new_word;
      new_word = 1 - current_word;
      for (int k = 0; k < 3; k++)
        for (int f = 0; f < LINES; f++)
          push_beat(f, beat_data(f == 0 ? 16000 : 0, 0, 0, 0, f == 0 ? 3 : 0, 0, f == 0, 1'b0));
      for (int k = 0; k < offset % 4; k++)
        push_beat(1 + k % 3, '0);
      for (int k = 0; k < offset / 4; k++)
        push_idle();
      push_item(4'b0001, config_packet(1, 0, 6, words[new_word], 0));
      for (int k = 0; k < 4; k++)
        for (int f = 0; f < LINES; f++)
          push_beat(f, beat_data(f == 0 ? 16000 : 0, 0, 0, 0, f == 0 ? 3 : 0, 0, f == 0, 1'b0));
      drain();
      cycles(LATENCY + 8);
      collision_check(window_start, levels[current_word], levels[new_word], offset);
      current_word = new_word;
      window_start = edge_index;
    end
    start_rounds();
    expect_read(0, 6, words[current_word], '1, "coefficient word after the collisions");
    model_block[0] = 1'b0;
  endtask

  // Every frame of feedline 0 plays the old or the new level, never a third
  // value, and the new level once it has appeared.
  task automatic collision_check(longint from, int old_level, int new_level, int offset);
    bit seen_new;
    int last_level;
    seen_new = 1'b0;
    last_level = old_level;
    foreach (beat_log[0][k]) begin
      longint a;
      logic [31:0] word;
      int level;
      a = beat_log[0][k];
      if (a < from || a + LATENCY > edge_index)
        continue;
      word = dac_log[0][(a + LATENCY) % LOG_LENGTH];
      level = int'($signed(word[15:0]));
      if (level != old_level && level != new_level)
        fail($sformatf("collision offset %0d: frame of edge %0d plays %0d, neither %0d nor %0d", offset, a,
                       level, old_level, new_level));
      else if (seen_new && level == old_level && old_level != new_level)
        fail($sformatf("collision offset %0d: frame of edge %0d went back to the old word", offset, a));
      if (level == new_level)
        seen_new = 1'b1;
      last_level = level;
    end
    if (last_level != new_level)
      fail($sformatf("collision offset %0d: the new word never played", offset));
  endtask

  task automatic held_responses_test();
    int tags [16];
    int accepted;
    response_t response;
    config_refused_at = -1;
    rsp_hold = 1'b1;
    filler_on = 1'b1;
    for (int k = 0; k < 12; k++) begin
      tags[k] = new_tag();
      push_item(4'b0001, config_packet(2, TARGET_TOP, 0, '0, tags[k]));
    end
    cycles(12 * 5 + 40);
    accepted = 12 - (stream_queue.size() + (presenting && current_queued ? 1 : 0));
    if (config_refused_at < 0)
      fail("configuration packets never refused while responses were held");
    else if (accepted < 8 || accepted > 9)
      fail($sformatf("%0d reads taken while responses were held, expected 8 (4 queued, 8 response beats)",
                     accepted));
    rsp_hold = 1'b0;
    drain();
    for (int k = 0; k < 12; k++) begin
      wait_response(tags[k], response);
      if (response.status != 0 || response.data != TOP_ID)
        fail($sformatf("held read %0d: status %0d data %08h", k, response.status, response.data));
    end

    // random back-pressure
    rsp_random = 1'b1;
    for (int k = 0; k < 6; k++)
      expect_read(TARGET_TOP, 0, TOP_ID, '1, "id under random back-pressure");
    rsp_random = 1'b0;
  endtask

  // CALIBRATION RUN
  logic [127:0] cal_file [256];
  logic [63:0]  cal_expect_file [256];

  task automatic cal_sweep(int f, int tone, logic [31:0] start_ftw, logic [31:0] step_ftw, int points,
                           int settle, int length, int amplitude, output int bank);
    int pairs;
    pairs = (length == 0) ? 1 : length;
    cal_setup(f, tone, start_ftw, step_ftw, points, settle, length, amplitude);
    cal_start(f, tone);
    drain();
    cal_wait(points, points * (settle + pairs + 200) + 2000, bank);
  endtask

  task automatic run_calibration();
    int bank;
    int points;
    logic [31:0] sum_i;
    logic [31:0] sum_q;
    logic [63:0] reference [8];
    logic [31:0] value;
    int status;
    power_on();
    start_rounds();
    traffic_setup();

    // sweep fields and settings written at any time
    control_write_test();
    busy_settings_test();

    // DC points against the reference model
    cal_file[0] = '1;
    $readmemh("tests/cases/cal.hex", cal_file);
    $readmemh("tests/cases/cal_expect.hex", cal_expect_file);
    if (cal_file[0] == '1) begin
      fail("calibration vectors missing in tests/cases");
      points = 0;
    end else begin
      points = int'(cal_file[0]);
    end
    adc_mode = 1;
    for (int p = 0; p < points; p++) begin
      logic [127:0] entry;
      entry = cal_file[p + 1];
      adc_constant = int'($signed(entry[11:0]));
      cal_sweep(p % LINES, p % 2, entry[127:96], 32'h0, 1, int'(entry[95:64]), int'(entry[63:32]), 16000, bank);
      cal_point(bank, 0, sum_i, sum_q);
      if ({sum_q, sum_i} != cal_expect_file[p])
        fail($sformatf("calibration point %0d: {Q, I} = %016h, expected %016h", p, {sum_q, sum_i},
                       cal_expect_file[p]));
    end

    stepped_sweep_test();

    // loop-back sweep at one frequency: every point gives the same sums
    adc_mode = 2;
    adc_line = 1;
    cal_setup(1, 0, 32'h0800_0000, 32'h0, 8, 64, 128, 12000);
    cal_start(1, 0);
    drain();
    bank = cal_bank_next;
    cycles(64 + 128 + 40);
    begin
      response_t response;
      int tag;
      tag = new_tag();
      push_item(4'b0001, config_packet(2, TARGET_BANK0 + bank, 0, '0, tag));
      wait_response(tag, response);
      if (response.at - request_edge[tag] > 16)
        fail($sformatf("read of the bank being filled took %0d cycles", response.at - request_edge[tag]));
    end
    cal_wait(8, 20000, bank);
    for (int p = 0; p < 8; p++) begin
      cal_point(bank, p, sum_i, sum_q);
      reference[p] = {sum_q, sum_i};
      if (p > 0 && reference[p] != reference[0])
        fail($sformatf("loop-back point %0d gives %016h, point 0 gave %016h", p, reference[p], reference[0]));
    end
    if (reference[0] == 0)
      fail("loop-back sweep gave zero sums");
    read(TARGET_TOP, 32'h18 + bank, value, status);
    if (value[31])
      fail("loop-back sweep flagged with locked clocks");

    // the same sweep fills the other bank; the first stays readable meanwhile
    cal_setup(1, 0, 32'h0800_0000, 32'h0, 8, 64, 128, 12000);
    cal_start(1, 0);
    drain();
    cycles(300);
    cal_point(bank, 3, sum_i, sum_q);
    if ({sum_q, sum_i} != reference[3])
      fail("bank of the last sweep changed while the other bank filled");
    begin
      int second;
      cal_wait(8, 20000, second);
      if (second == bank)
        fail("two sweeps filled the same bank");
      for (int p = 0; p < 8; p++) begin
        cal_point(second, p, sum_i, sum_q);
        if ({sum_q, sum_i} != reference[p])
          fail($sformatf("second sweep point %0d: %016h, first sweep %016h", p, {sum_q, sum_i}, reference[p]));
      end
    end

    // points done tells which words are valid while a sweep runs
    cal_setup(1, 0, 32'h0300_0000, 32'h0100_0000, 6, 40, 200, 12000);
    cal_start(1, 0);
    drain();
    bank = cal_bank_next;
    begin
      logic [63:0] early [6];
      bit early_valid [6];
      int done_count;
      for (int p = 0; p < 6; p++)
        early_valid[p] = 1'b0;
      for (int poll = 0; poll < 60; poll++) begin
        read(TARGET_TOP, 32'h11, value, status);
        done_count = int'(value[24:16]);
        for (int p = 0; p < done_count && p < 6; p++)
          if (!early_valid[p]) begin
            cal_point(bank, p, sum_i, sum_q);
            early[p] = {sum_q, sum_i};
            early_valid[p] = 1'b1;
          end
        if (!value[0])
          break;
        cycles(60);
      end
      cal_wait(6, 10000, bank);
      for (int p = 0; p < 6; p++) begin
        cal_point(bank, p, sum_i, sum_q);
        if (early_valid[p] && early[p] != {sum_q, sum_i})
          fail($sformatf("point %0d read as valid during the sweep changed afterwards", p));
      end
    end

    // a free-running ADC clock 3% fast overflows the FIFO and flags points
    rx_period_ns = period_ns * 0.97;
    cal_sweep(1, 0, 32'h0800_0000, 32'h0, 4, 64, 600, 12000, bank);
    read(TARGET_TOP, 32'h18 + bank, value, status);
    if (!value[31] || value[8:0] == 0)
      fail($sformatf("no point flagged with a 3%% fast ADC clock (cal_flags %08h)", value));

    // locked, but the ADC drops every 16th pair: the FIFO runs empty and flags points
    rx_period_ns = period_ns;
    cycles(100);
    adc_drop = 16;
    cal_sweep(1, 0, 32'h0800_0000, 32'h0, 4, 64, 600, 12000, bank);
    adc_drop = 0;
    read(TARGET_TOP, 32'h18 + bank, value, status);
    if (!value[31] || value[8:0] == 0)
      fail($sformatf("no point flagged with an ADC that drops pairs (cal_flags %08h)", value));

    // locked again: no flags and the points agree with each other
    rx_period_ns = period_ns;
    cycles(100);
    cal_sweep(1, 0, 32'h0800_0000, 32'h0, 4, 64, 128, 12000, bank);
    read(TARGET_TOP, 32'h18 + bank, value, status);
    if (value[31])
      fail("points flagged after the ADC clock was locked again");
    cal_point(bank, 0, sum_i, sum_q);
    reference[0] = {sum_q, sum_i};
    for (int p = 1; p < 4; p++) begin
      cal_point(bank, p, sum_i, sum_q);
      if ({sum_q, sum_i} != reference[0])
        fail($sformatf("point %0d differs from point 0 after the clock was locked again", p));
    end

    jitter_sweep_test();
  endtask

  // FIELDS OF THE STARTING WRITE
  // cal_control holds feedline 0, tone 1 when a single write of feedline 2,
  // tone 0 and start begins the sweep. Feedline 2 plays a DC level on tone 1
  // (FTW 0) and point 0 of the sweep has FTW 0 too, so for the whole of point
  // 0 dac2_data must carry the calibration amplitude plus tone 1's level.
  // Feedline 0 plays zero beats and must stay quiet.
  localparam logic [47:0] CONTROL_WRITES [8] = '{
    {16'h10, 32'h0000_0004},
    {16'h12, 32'h0000_0000},
    {16'h13, 32'h0100_0000},
    {16'h14, 32'h0000_0001},
    {16'h15, 32'd16},
    {16'h16, 32'd40},
    {16'h17, 32'd20000},
    {16'h10, 32'h0000_0102}
  };

  task automatic control_write_test();
    localparam int LEVEL = 6000;
    localparam int ROUNDS = 100;
    logic [31:0] driven;
    longint started;
    int run_length;
    int longest;
    int quiet_errors;
    int bank;
    write(2, 32'h101, 32'h0);
    drain();

    // one write between rounds, so that no underrun frame starts
    filler_on = 1'b0;
    for (int k = 0; k < ROUNDS; k++) begin
      for (int f = 0; f < LINES; f++)
        push_beat(f, f == 2 ? beat_data(0, 0, LEVEL, 0, 0, 0, 1'b0, 1'b1) : '0, k == 0);
      if (k >= 12 && k < 12 + $size(CONTROL_WRITES))
        write(TARGET_TOP, CONTROL_WRITES[k - 12][47:32], CONTROL_WRITES[k - 12][31:0]);
    end
    drain();
    started = last_config_edge;
    start_rounds();
    cal_wait(2, 2000, bank);
    expect_read(TARGET_TOP, 32'h10, 32'h0000_0002, 32'h107, "cal_control after a sweep started with its fields");

    driven = dc_word(20000, gained(LEVEL, UNITY));
    longest = 0;
    run_length = 0;
    quiet_errors = 0;
    for (longint e = started; e <= edge_index; e++) begin
      run_length = dac_log[2][e % LOG_LENGTH] == driven ? run_length + 1 : 0;
      if (run_length > longest)
        longest = run_length;
      if (dac_log[0][e % LOG_LENGTH] != 0) begin
        quiet_errors++;
        if (quiet_errors <= 4)
          fail($sformatf("sweep started on feedline 2 by one write of cal_control: feedline 0 DAC %08h at edge %0d, where it plays zero beats",
                         dac_log[0][e % LOG_LENGTH], e));
      end
    end
    if (longest < 40)
      fail($sformatf("sweep started on feedline 2, tone 0 by one write of cal_control: feedline 2 DAC held %08h (tone 0 at the calibration amplitude over tone 1) for %0d edges, expected the 40 of point 0",
                     driven, longest));
    traffic_setup();
  endtask

  // SETTINGS WRITTEN DURING A SWEEP
  // Every calibration setting is written, and a start too, while a sweep on
  // feedline 0 runs. The running sweep must keep its own settings, so its
  // sums equal those of the same sweep run undisturbed. Each register must
  // then read what was written, and the next start must sweep feedline 3,
  // tone 1 with the new settings, as a sweep set up afresh does. The new
  // values are listed in the order of SETTINGS.
  localparam logic [31:0] LATE_SETTINGS [7] = '{32'h98B7_1F0C, 32'h0230_0000, 32'd3, 32'd24, 32'd48, 32'd9000, 32'h7};

  task automatic sweep_sums(int bank, int points, ref logic [63:0] sums [$]);
    logic [31:0] sum_i;
    logic [31:0] sum_q;
    sums.delete();
    for (int p = 0; p < points; p++) begin
      cal_point(bank, p, sum_i, sum_q);
      sums.push_back({sum_q, sum_i});
    end
  endtask

  task automatic compare_sums(logic [63:0] sums [$], logic [63:0] reference [$], string what);
    if (sums.size() != reference.size())
      fail($sformatf("%s: %0d points, expected %0d", what, sums.size(), reference.size()));
    foreach (sums[p])
      if (p < reference.size() && sums[p] != reference[p])
        fail($sformatf("%s: point %0d gives %016h, expected %016h", what, p, sums[p], reference[p]));
  endtask

  task automatic busy_settings_test();
    localparam int POINTS = 8;
    localparam logic [31:0] START_FTW = 32'h705A_ACB5;
    logic [63:0] reference [$];
    logic [63:0] sums [$];
    logic [31:0] value;
    int status;
    int bank;
    adc_mode = 2;
    adc_line = 0;
    cal_sweep(0, 0, START_FTW, 32'h0100_0000, POINTS, 32, 96, 14000, bank);
    sweep_sums(bank, POINTS, reference);

    // the same sweep, with every setting written while it runs
    cal_setup(0, 0, START_FTW, 32'h0100_0000, POINTS, 32, 96, 14000);
    cal_start(0, 0);
    drain();
    read(TARGET_TOP, 32'h11, value, status);
    if (!value[0])
      fail("settings written during a sweep: cal_status not busy after the start");
    foreach (LATE_SETTINGS[k])
      write(TARGET_TOP, SETTINGS[k][79:64], LATE_SETTINGS[k]);
    write(TARGET_TOP, 32'h10, 32'h0000_0107);
    read(TARGET_TOP, 32'h11, value, status);
    if (!value[0])
      fail("settings written during a sweep: the sweep ended before the writes");
    cal_wait(POINTS, POINTS * 400 + 2000, bank);
    sweep_sums(bank, POINTS, sums);
    compare_sums(sums, reference, "sweep whose settings were written while it ran, against the same sweep undisturbed");

    // RW registers read what was written while busy, and the start written then was ignored
    foreach (LATE_SETTINGS[k])
      expect_read(TARGET_TOP, SETTINGS[k][79:64], LATE_SETTINGS[k], SETTINGS[k][63:32],
                  $sformatf("top register %02h written while a sweep ran", SETTINGS[k][79:64]));
    read(TARGET_TOP, 32'h11, value, status);
    if (value[0] || value[1] != 1'(bank) || int'(value[24:16]) != POINTS)
      fail($sformatf("start written while a sweep ran was not ignored: cal_status %08h", value));

    // the next start takes the new feedline, tone, FTWs and sizes
    adc_line = 3;
    cal_start(3, 1);
    drain();
    cal_wait(4, 4 * 400 + 2000, bank);
    sweep_sums(bank, 4, sums);
    cal_sweep(3, 1, 32'h98B7_1F0C, 32'h0230_0000, 4, 24, 48, 9000, bank);
    sweep_sums(bank, 4, reference);
    compare_sums(sums, reference, "sweep started after settings were written during a sweep, against the same sweep set up afresh");
    if (reference[0] == 0)
      fail("sweep of feedline 3 looped back to the ADC gave zero sums");
  endtask

  // STEPPED SWEEP
  // One sweep over the points of cal_sweep.hex, whose FTWs step by a fixed
  // amount and wrap past 2^32, against a constant ADC. Point k must give the
  // model's sums for FTW start + k * step.
  logic [127:0] sweep_file [64];
  logic [63:0]  sweep_expect_file [64];

  task automatic stepped_sweep_test();
    int bank;
    int points;
    logic [31:0] start_ftw;
    logic [31:0] step_ftw;
    logic [31:0] sum_i;
    logic [31:0] sum_q;
    sweep_file[0] = '1;
    $readmemh("tests/cases/cal_sweep.hex", sweep_file);
    $readmemh("tests/cases/cal_sweep_expect.hex", sweep_expect_file);
    if (sweep_file[0] == '1 || sweep_file[0] < 2 || sweep_file[0] > 63) begin
      fail("stepped sweep vectors missing in tests/cases");
      return;
    end
    points = int'(sweep_file[0]);
    start_ftw = sweep_file[1][127:96];
    step_ftw = sweep_file[2][127:96] - start_ftw;
    for (int p = 0; p < points; p++)
      if (sweep_file[p + 1][127:96] != start_ftw + 32'(p) * step_ftw
          || sweep_file[p + 1][95:0] != sweep_file[1][95:0])
        fail($sformatf("stepped sweep vector %0d is not on the sweep", p));

    adc_mode = 1;
    adc_constant = int'($signed(sweep_file[1][11:0]));
    cal_sweep(2, 1, start_ftw, step_ftw, points, int'(sweep_file[1][95:64]), int'(sweep_file[1][63:32]), 16000,
              bank);
    for (int p = 0; p < points; p++) begin
      cal_point(bank, p, sum_i, sum_q);
      if ({sum_q, sum_i} != sweep_expect_file[p])
        fail($sformatf("stepped sweep point %0d (FTW %08h): {Q, I} = %016h, expected %016h", p,
                       start_ftw + 32'(p) * step_ftw, {sum_q, sum_i}, sweep_expect_file[p]));
    end
  endtask

  // CLK_RX AT THE CLK_CORE EDGE
  // The clk_rx edge is moved to 2 ps after the clk_core edge and then hops
  // across it every 37 cycles, by 2 to 6 ps, through a loop-back sweep of
  // equal points. The ADC sees the DAC through a cable, so the samples do not
  // depend on the hops. The FIFO alignment must hold through the sweep: every
  // point gives the same sums and none is flagged.
  bit rx_jitter_on = 1'b0;
  int rx_hops = 0;

  initial begin
    forever begin
      @(tick);
      if (rx_jitter_on && edge_index % 37 == 0) begin
        rx_align((rx_hops % 2 == 0 ? -0.002 : 0.002) * real'(1 + rx_hops % 3));
        rx_hops++;
      end
    end
  end

  task automatic jitter_sweep_test();
    localparam int POINTS = 10;
    int bank;
    logic [31:0] sum_i;
    logic [31:0] sum_q;
    logic [63:0] first;
    logic [31:0] value;
    int status;
    adc_mode = 3;
    adc_line = 1;
    rx_align(0.002);
    cycles(100);
    rx_hops = 0;
    rx_jitter_on = 1'b1;
    cal_sweep(1, 0, 32'h0800_0000, 32'h0, POINTS, 64, 128, 12000, bank);
    rx_jitter_on = 1'b0;
    read(TARGET_TOP, 32'h18 + bank, value, status);
    if (value[31])
      fail($sformatf("sweep with clk_rx hopping across the clk_core edge flagged %0d points, the first %0d",
                     value[8:0], value[23:16]));
    for (int p = 0; p < POINTS; p++) begin
      cal_point(bank, p, sum_i, sum_q);
      if (p == 0)
        first = {sum_q, sum_i};
      else if ({sum_q, sum_i} != first)
        fail($sformatf("clk_rx hopping across the clk_core edge: point %0d gives %016h, point 0 %016h", p,
                       {sum_q, sum_i}, first));
    end
    if (first == 0)
      fail("sweep with clk_rx at the clk_core edge gave zero sums");
    $display("clk_rx hopped %0d times across the clk_core edge in the sweep", rx_hops);
    adc_mode = 2;
  endtask

  // RESET RUN
  task automatic short_sweep_check(string what);
    int bank;
    logic [31:0] sum_i;
    logic [31:0] sum_q;
    logic [63:0] first;
    logic [31:0] value;
    int status;
    cal_sweep(2, 1, 32'h0600_0000, 32'h0, 3, 32, 64, 12000, bank);
    read(TARGET_TOP, 32'h18 + bank, value, status);
    if (value[31])
      fail($sformatf("%s: sweep flagged", what));
    for (int p = 0; p < 3; p++) begin
      cal_point(bank, p, sum_i, sum_q);
      if (p == 0)
        first = {sum_q, sum_i};
      else if ({sum_q, sum_i} != first)
        fail($sformatf("%s: point %0d differs from point 0", what, p));
    end
  endtask

  task automatic run_resets();
    logic [127:0] captured;
    logic [31:0] value;
    int status;
    int checked;
    int bank;
    power_on();
    start_rounds();
    traffic_setup();
    adc_mode = 2;
    adc_line = 2;
    short_sweep_check("after power-on");

    // core reset alone in mid-traffic, with a read waiting in the first cycle after it
    note("core reset in mid-traffic");
    traffic_burst(20);
    cal_setup(2, 1, 32'h0600_0000, 32'h0, 4, 32, 64, 12000);
    cal_start(2, 1);
    cycles(60);
    checked = model_compared;
    core_reset_begin();
    cycles(8);
    filler_on = 1'b0;
    withdraw_filler = 1'b1;
    cycles(2);
    begin
      int tag;
      response_t response;
      tag = new_tag();
      push_item(4'b0001, config_packet(2, TARGET_TOP, 0, '0, tag));
      cycles(8);
      core_reset_end();
      wait_response(tag, response);
      if (request_edge[tag] != core_rise + 5)
        fail($sformatf("read waiting through the core reset taken at edge %0d, expected %0d",
                       request_edge[tag], core_rise + 5));
      if (response.data != TOP_ID)
        fail("first read after the core reset returned the wrong data");
    end
    start_rounds();
    traffic_setup();
    traffic_burst(16);
    cycles(LATENCY + 20);
    if (model_compared - checked < 40)
      fail("frame model checked too little traffic around the core reset");
    short_sweep_check("after a core reset");

    // receive reset alone, during a sweep and in each cycle of a pointer crossing
    note("receive resets");
    for (int phase = 0; phase < 8; phase++) begin
      traffic_burst(4);
      cal_setup(2, 1, 32'h0600_0000, 32'h0, 3, 32, 64, 12000);
      cal_start(2, 1);
      drain();
      cycles(20);
      repeat (phase) @(negedge clk_rx);
      rx_reset(16);
      cal_wait(3, 5000, bank);
      short_sweep_check($sformatf("after a receive reset at phase %0d", phase));
    end

    // core reset in each cycle of the FIFO read side
    note("core resets against the receive FIFO");
    for (int phase = 0; phase < 4; phase++) begin
      cal_setup(2, 1, 32'h0600_0000, 32'h0, 3, 32, 64, 12000);
      cal_start(2, 1);
      drain();
      cycles(40 + phase);
      core_reset(16);
      start_rounds();
      traffic_setup();
      short_sweep_check($sformatf("after a core reset at phase %0d", phase));
    end

    // TAP reset alone: traffic goes on, and IDCODE reads in the first cycles after it
    note("TAP reset");
    traffic_burst(30);
    checked = model_compared;
    fork
      tap_reset_pin(4);
      cycles(40);
    join
    tap_state = 0;
    tap_shift_from_reset(32, captured);
    if (captured[31:0] != IDCODE)
      fail($sformatf("IDCODE %08h right after the TAP reset", captured[31:0]));
    cycles(LATENCY);
    if (model_compared - checked < 100)
      fail("traffic not checked across the TAP reset");

    // all resets together at their minimum lengths
    note("all resets");
    fork
      core_reset(16);
      rx_reset(16);
      tap_reset_pin(4);
    join
    start_rounds();
    traffic_setup();
    traffic_burst(8);
    short_sweep_check("after all resets");
    tap_idle();
    tap_instruction(4'b0001);
    tap_shift(1'b0, 32, '0, captured);
    if (captured[31:0] != IDCODE)
      fail($sformatf("IDCODE %08h after all resets", captured[31:0]));

    // core reset in the middle of coefficient writes
    note("core resets during coefficient writes");
    reset_during_writes();

    note("core resets at every offset of one coefficient write");
    reset_write_offsets();

    note("stale delay-line words after a core reset");
    stale_after_reset_test();

    note("dac_format through a core reset");
    format_reset_test();
  endtask

  // DAC FORMAT THROUGH A CORE RESET
  // The quiet words are 0x00000000 from a core reset until the first write to
  // dac_format. Feedlines 0 and 2 then go to offset binary, and the next core
  // reset returns every feedline to two's complement.
  task automatic format_reset_test();
    logic [31:0] zeros [LINES];
    logic [31:0] value;
    int status;
    zeros = '{default: 32'd0};
    start_rounds();
    core_reset(16);
    cycles(LATENCY + 40);
    write(0, 32'h132, 32'h1);
    cycles(8);
    write(2, 32'h132, 32'h1);
    drain();
    cycles(FORMAT_CYCLES + 20);
    for (int f = 0; f < LINES; f++) begin
      longint first_offset;
      first_offset = (f % 2 == 0) ? format_write_edge[f] + FORMAT_CYCLES : edge_index + 1;
      for (longint e = dac_zero_from; e <= edge_index; e++)
        if (dac_log[f][e % LOG_LENGTH] != (e < first_offset ? 32'd0 : OFFSET_BINARY)) begin
          fail($sformatf("format after a core reset: feedline %0d DAC %08h at edge %0d, offset binary due from %0d",
                         f, dac_log[f][e % LOG_LENGTH], e, first_offset));
          break;
        end
    end
    for (int f = 0; f < LINES; f++)
      expect_read(f, 32'h132, {31'd0, f % 2 == 0}, '1, $sformatf("dac_format %0d before the core reset", f));

    core_reset(16);
    cycles(LATENCY + 20);
    for (int f = 0; f < LINES; f++) begin
      read(f, 32'h132, value, status);
      if (status != 0 || value != 0)
        fail($sformatf("dac_format %0d reads %08h with status %0d after a core reset", f, value, status));
    end
    cycles(20);
    expect_words(dac_zero_from, edge_index, zeros, "quiet words after a core reset in offset binary");
  endtask

  // RESET AGAINST ONE COEFFICIENT WRITE
  // rst_core_n falls at every offset from two edges before the acceptance of a
  // write to feedline 0 (the last edge at which it can be accepted) to twelve
  // after it, and every word of the store is read back after each reset. No
  // other word may change. The interface does not say whether a write that
  // the reset catches is made, so both outcomes of the written word pass and
  // are printed.
  task automatic reset_write_offsets();
    logic [31:0] expected [];
    string outcome;
    expected = new[256];
    filler_on = 1'b0;
    drain();
    for (int a = 0; a < 256; a++) begin
      expected[a] = pattern(2, a);
      write(0, a, expected[a]);
    end
    drain();
    outcome = "";
    for (int offset = -2; offset <= 12; offset++) begin
      int address;
      logic [31:0] value;
      response_t response;
      int tags [64];
      address = 2 * (40 + offset) + (offset & 1);
      value = ~expected[address];

      // accepted two edges after this one, reset after edge acceptance + offset
      @(tick);
      push_item(4'b0001, config_packet(1, 0, address, value, 0), 1'b1);
      cycles(offset + 2);
      core_reset_begin(1'b1);
      cycles(16);
      core_reset_end();
      cycles(8);
      coefficient_known[0][address] = 1'b0;

      for (int block = 0; block < 256; block += 64) begin
        for (int k = 0; k < 64; k++) begin
          tags[k] = new_tag();
          push_item(4'b0001, config_packet(2, 0, block + k, '0, tags[k]));
        end
        for (int k = 0; k < 64; k++) begin
          int a;
          a = block + k;
          wait_response(tags[k], response);
          if (a == address && response.data == value) begin
            outcome = {outcome, " made"};
            expected[a] = value;
          end else if (a == address && response.data == expected[a]) begin
            outcome = {outcome, " lost"};
          end else if (response.data != expected[a]) begin
            fail($sformatf("reset %0d edges after the write to %02h: coefficient %02h reads %08h, expected %08h",
                           offset, address, a, response.data, expected[a]));
            expected[a] = response.data;
          end
        end
      end
    end
    $display("write caught by a core reset at offsets -2 to 12:%s", outcome);
  endtask

  // STALE DELAY-LINE WORDS AFTER RESET
  // Feedline 0 plays enabled words on profile 7 (D = 1, f = 8) for more than
  // 64 frames right up to a core reset, so every delay-line word is enabled
  // and non-zero. The first frame after the reset is an enabled beat: it reads
  // a word from before the reset and must play zero, and the next frame plays
  // half of the first beat.
  task automatic stale_after_reset_test();
    logic [31:0] word;
    longint starts [2];
    int found;
    word = coefficient_word(2048, 0, 1, 8);
    filler_on = 1'b0;
    drain();
    write(0, 14, word);
    write(0, 15, word);
    drain();
    for (int n = 0; n < 72; n++) begin
      push_beat(0, beat_data(20000, 0, -15000, 0, 7, 7, 1'b1, 1'b1));
      for (int f = 1; f < LINES; f++)
        push_beat(f, '0);
    end
    cycles(4 * 68);
    core_reset_begin();
    stream_queue.delete();
    items_done = items_pushed;
    withdraw_item = 1'b1;
    cycles(16);
    withdraw_item = 1'b0;

    // A core reset clears the FTWs and the IIR enables, so the frame model
    // may start at the first beat.
    ftw_written[0] = '{32'h0, 32'h0};
    ftw_known[0] = '{1'b1, 1'b1};
    iir_off[0] = 1'b1;
    push_beat(0, beat_data(9000, 0, 11000, 0, 7, 7, 1'b1, 1'b1), 1'b1);
    for (int f = 1; f < LINES; f++)
      push_beat(f, '0);
    push_beat(0, beat_data(5000, 0, 7000, 0, 7, 7, 1'b1, 1'b1));
    for (int f = 1; f < LINES; f++)
      push_beat(f, '0);
    core_reset_end();
    drain();
    start_rounds();
    cycles(2 * LATENCY);

    found = 0;
    foreach (beat_log[0][k])
      if (beat_log[0][k] > core_rise && found < 2) begin
        starts[found] = beat_log[0][k];
        found++;
      end
    if (found < 2 || starts[0] > core_rise + 11) begin
      fail("stale words after reset: the first beat did not start the first frame after the reset");
    end else begin
      for (longint e = starts[0]; e < starts[1]; e++)
        expect_dac(0, e + LATENCY, 32'd0, "first frame after a core reset");
      expect_dac(0, starts[1] + LATENCY,
                 dc_word((8 * gained(9000, word)) >>> 4, (8 * gained(11000, word)) >>> 4),
                 "second frame after a core reset");
    end
    traffic_setup();
  endtask

  // From Test-Logic-Reset, DR holds IDCODE without an instruction load.
  task automatic tap_shift_from_reset(int length, output logic [127:0] data_out);
    bit unused;
    tap_step(1'b0, 1'b0, unused);
    tap_state = 1;
    tap_shift(1'b0, length, '0, data_out);
  endtask

  task automatic reset_during_writes();
    logic [31:0] initial_word [128];
    logic [31:0] new_word [128];
    bit touched [128];
    response_t response;
    filler_on = 1'b0;
    drain();
    for (int a = 0; a < 128; a++) begin
      initial_word[a] = pattern(0, a);
      new_word[a] = ~pattern(0, a);
      touched[a] = 1'b0;
      write(0, a, initial_word[a]);
    end
    drain();
    for (int offset = 0; offset < 8; offset++) begin
      longint first;
      for (int k = 0; k < 8; k++) begin
        write(0, 64 + 8 * offset + k, new_word[64 + 8 * offset + k]);
        touched[64 + 8 * offset + k] = 1'b1;
      end
      first = edge_index;
      cycles(2 + offset);
      core_reset(16);
      stream_queue.delete();
      items_done = items_pushed;
      wait (!presenting);
      cycles(8);
    end
    for (int a = 0; a < 128; a++)
      coefficient_known[0][a] = 1'b0;
    for (int block = 0; block < 128; block += 32) begin
      int tags [32];
      for (int k = 0; k < 32; k++) begin
        tags[k] = new_tag();
        push_item(4'b0001, config_packet(2, 0, block + k, '0, tags[k]));
      end
      for (int k = 0; k < 32; k++) begin
        int a;
        a = block + k;
        wait_response(tags[k], response);
        if (response.data != initial_word[a] && !(touched[a] && response.data == new_word[a]))
          fail($sformatf("coefficient %03h reads %08h after resets during writes (old %08h, new %08h)", a,
                         response.data, initial_word[a], new_word[a]));
      end
    end
  endtask

  // MBIST RUN
  // Longest run of refused edges since from, with the DAC checked zero inside it.
  task automatic refusal_run(longint from, output int longest);
    int run_length;
    longest = 0;
    run_length = 0;
    for (longint e = from; e <= edge_index; e++) begin
      if (refused_log[e % LOG_LENGTH]) begin
        run_length++;
        if (run_length > 2)
          for (int f = 0; f < LINES; f++)
            if (dac_log[f][(e - 1) % LOG_LENGTH] != format_mask(format_log[f][(e - 1) % LOG_LENGTH]))
              fail($sformatf("feedline %0d DAC %08h during MBIST, expected %08h", f,
                             dac_log[f][(e - 1) % LOG_LENGTH], format_mask(format_log[f][(e - 1) % LOG_LENGTH])));
      end else begin
        run_length = 0;
      end
      if (run_length > longest)
        longest = run_length;
    end
  endtask

  task automatic mbist_begin();
    mbist_window = 1'b1;
    for (int f = 0; f < LINES; f++) begin
      model_reset(f);
      for (int a = 0; a < 256; a++)
        coefficient_known[f][a] = 1'b0;
    end
  endtask

  // The collars are cleared at the start of a run and by a core reset, and
  // only a failure sets them, so a passing SRAM reads 0 in all of its bits.
  task automatic mbist_check(logic [127:0] status, bit aborted, string what);
    logic [9:0] passing [SRAM_COUNT];
    passing = '{default: '0};
    mbist_results(status, aborted, passing, what);
  endtask

  // expected holds {first failing address, port, failed} of each SRAM
  task automatic mbist_results(logic [127:0] status, bit aborted, logic [9:0] expected [SRAM_COUNT], string what);
    if (!status[0])
      fail($sformatf("%s: MBIST not done", what));
    if (status[1] != aborted)
      fail($sformatf("%s: aborted = %0d, expected %0d", what, status[1], aborted));
    for (int k = 0; k < SRAM_COUNT; k++)
      if (status[2 + 10 * k +: 10] != expected[k])
        fail($sformatf("%s: SRAM %0d reads failed %0d, port %0d, address %02h; expected failed %0d, port %0d, address %02h",
                       what, k, status[2 + 10 * k], status[3 + 10 * k], status[4 + 10 * k +: 8],
                       expected[k][0], expected[k][1], expected[k][9:2]));
  endtask

  task automatic run_mbist();
    logic [127:0] captured;
    logic [127:0] status;
    longint from;
    longint started;
    longint window_end;
    longint refused_last;
    int longest;
    power_on();
    start_rounds();
    traffic_setup();
    adc_mode = 2;
    adc_line = 0;

    // feedlines 1 and 3 in offset binary up to the core reset after the first run
    write(1, 32'h132, 32'h1);
    write(3, 32'h132, 32'h1);
    drain();

    // IDCODE after reset, then through the instruction
    tap_state = 0;
    tap_shift_from_reset(32, captured);
    if (captured[31:0] != IDCODE)
      fail($sformatf("IDCODE %08h after TAP reset", captured[31:0]));
    tap_instruction(4'b0001);
    tap_shift(1'b0, 32, '0, captured);
    if (captured[31:0] != IDCODE)
      fail($sformatf("IDCODE %08h", captured[31:0]));

    // BYPASS for the boundary instructions and unused codes
    foreach (bypass_codes[k]) begin
      tap_instruction(bypass_codes[k]);
      tap_shift(1'b0, 17, {111'd0, 17'h0B5A7}, captured);
      if (captured[0] != 1'b0 || captured[16:1] != 16'hB5A7)
        fail($sformatf("IR %04b: %05h shifted out, expected BYPASS", bypass_codes[k], captured[16:0]));
    end

    // Pause-IR and Pause-DR in the middle of a scan, and a scan without a
    // shift, which loads the captured 0001 and so selects IDCODE
    tap_shift_paused(1'b1, 4, 2, {124'd0, 4'b1111}, captured);
    tap_empty_scan(1'b1);
    tap_shift_paused(1'b0, 32, 13, '0, captured);
    if (captured[31:0] != IDCODE)
      fail($sformatf("IDCODE %08h through Pause-DR after an IR scan without a shift", captured[31:0]));
    tap_empty_scan(1'b0);
    tap_shift(1'b0, 32, '0, captured);
    if (captured[31:0] != IDCODE)
      fail($sformatf("IDCODE %08h after a DR scan without a shift", captured[31:0]));

    // MBIST started in mid-traffic
    traffic_burst(12);
    filler_on = 1'b1;
    mbist_begin();
    from = edge_index;
    mbist_start(10'h3FF);
    started = edge_index;
    mbist_wait(status);
    mbist_check(status, 1'b0, "MBIST in mid-traffic");
    cycles(20);
    refused_last = refusal_last(from);
    window_end = refused_last - started;
    refusal_run(from, longest);
    if (longest < MARCH_CYCLES)
      fail($sformatf("stream refused for %0d cycles, a March C- run takes at least %0d", longest, MARCH_CYCLES));
    mbist_window = 1'b0;
    expect_words(refused_last - longest + 2, refused_last - 1, '{32'd0, OFFSET_BINARY, 32'd0, OFFSET_BINARY},
                 "quiet words during MBIST");
    for (int f = 0; f < LINES; f++)
      expect_read(f, 32'h132, {31'd0, f % 2 == 1}, '1, $sformatf("dac_format %0d after MBIST", f));

    // the coefficients are reloaded; nothing of the test is played
    traffic_setup();
    traffic_burst(10, 2);
    traffic_burst(10);
    cycles(LATENCY + 10);
    expect_model(80, "after MBIST");

    // a core reset after the run does not start it again
    from = edge_index;
    core_reset(16);
    start_rounds();
    cycles(200);
    refusal_run(from + 30, longest);
    if (longest > 8)
      fail($sformatf("stream refused for %0d cycles after a core reset: MBIST ran again", longest));
    traffic_setup();
    traffic_burst(10);
    cycles(LATENCY + 10);

    // a core reset during a run aborts it, and the next run works
    mbist_begin();
    mbist_start(10'h3FF);
    cycles(1500);
    core_reset(16);
    start_rounds();
    mbist_wait(status);
    mbist_check(status, 1'b1, "MBIST with a core reset");
    mbist_begin();
    mbist_start(10'h3FF);
    mbist_wait(status);
    mbist_check(status, 1'b0, "MBIST after an aborted run");

    // a TAP reset does not stop a run
    mbist_begin();
    mbist_start(10'h0F0);
    cycles(800);
    tap_reset_pin(4);
    tap_idle();
    mbist_wait(status);
    mbist_check(status, 1'b0, "MBIST across a TAP reset");
    mbist_window = 1'b0;
    traffic_setup();
    traffic_burst(10);
    cycles(LATENCY + 10);

    mbist_content_test();
    mbist_sweep_start_test();
    mbist_reset_cases(window_end);
    mbist_run_time_test();
  endtask

  // Last edge of the longest refused run since from.
  function automatic longint refusal_last(longint from);
    int run_length;
    int longest;
    longint last;
    run_length = 0;
    longest = 0;
    last = from;
    for (longint e = from; e <= edge_index; e++) begin
      run_length = refused_log[e % LOG_LENGTH] ? run_length + 1 : 0;
      if (run_length > longest) begin
        longest = run_length;
        last = e;
      end
    end
    return last;
  endfunction

  // March C- leaves every word of a tested SRAM at 0, and a masked SRAM keeps
  // its content. Bank 1 and feedline 1's coefficient store are tested, bank 0
  // and feedline 0's coefficient store are masked.
  task automatic mbist_content_test();
    localparam logic [9:0] MASK = 10'b10_1111_1110;
    logic [63:0] kept [2];
    logic [31:0] sum_i;
    logic [31:0] sum_q;
    logic [127:0] status;
    int bank;

    // sums in both banks, coefficients in both stores
    for (int sweep = 0; sweep < 2; sweep++)
      cal_sweep(0, 0, 32'h0800_0000, 32'h0100_0000, 2, 8, 32, 12000, bank);
    for (int b = 0; b < 2; b++) begin
      cal_point(b, 1, sum_i, sum_q);
      kept[b] = {sum_q, sum_i};
      if (kept[b] == 0)
        fail($sformatf("bank %0d point 1 holds zero sums before MBIST", b));
    end
    for (int f = 0; f < 2; f++)
      for (int a = 16; a < 24; a++)
        write(f, a, pattern(f, a));
    drain();

    mbist_begin();
    mbist_start(MASK);
    mbist_wait(status);
    mbist_check(status, 1'b0, "MBIST with two SRAMs masked");
    mbist_window = 1'b0;
    cycles(20);

    cal_point(0, 1, sum_i, sum_q);
    if ({sum_q, sum_i} != kept[0])
      fail($sformatf("masked bank 0 reads %016h after MBIST, %016h before", {sum_q, sum_i}, kept[0]));
    cal_point(1, 1, sum_i, sum_q);
    if ({sum_q, sum_i} != 0)
      fail($sformatf("tested bank 1 reads %016h after MBIST", {sum_q, sum_i}));
    for (int a = 16; a < 24; a++) begin
      expect_read(0, a, pattern(0, a), '1, $sformatf("masked coefficient %02h after MBIST", a));
      expect_read(1, a, 32'h0, '1, $sformatf("tested coefficient %02h after MBIST", a));
    end
  endtask

  // SWEEP START DURING MBIST
  // A sweep start waits in the configuration queue behind reads that held
  // responses keep there, and is released once the stream is refused for the
  // run. The engine is stopped then, so the start must leave the status of
  // the last sweep as it was. The interface does not say whether queued
  // packets leave during a run, so a start taken after the run may also
  // sweep, with its own point count and the other bank. Any other status fails.
  task automatic mbist_sweep_start_test();
    localparam int HELD_READS = 5;
    int tags [HELD_READS];
    int bank;
    int longest;
    int waited;
    int status;
    longint from;
    logic [31:0] value;
    logic [127:0] mbist_result;
    response_t response;

    cal_sweep(1, 0, 32'h0800_0000, 32'h0100_0000, 3, 8, 32, 12000, bank);
    write(TARGET_TOP, 32'h14, 32'd1);
    drain();

    // reads fill the response FIFO, the last one and the start stay queued
    rsp_hold = 1'b1;
    for (int k = 0; k < HELD_READS; k++) begin
      tags[k] = new_tag();
      push_item(4'b0001, config_packet(2, TARGET_TOP, 0, '0, tags[k]));
    end
    push_item(4'b0001, config_packet(1, TARGET_TOP, 32'h10, {22'd0, 1'b0, 1'b1, 5'd0, 1'b0, 2'd1}, 0));
    drain();
    cycles(40);

    mbist_begin();
    from = edge_index;
    mbist_start(10'h3FF);
    longest = 0;
    waited = 0;
    while (longest < 16 && waited < 2000) begin
      cycles(8);
      waited += 8;
      refusal_run(from, longest);
    end
    if (longest < 16)
      fail("sweep start during MBIST: the stream was never refused");
    rsp_hold = 1'b0;
    mbist_wait(mbist_result);
    mbist_check(mbist_result, 1'b0, "MBIST with a sweep start queued");
    mbist_window = 1'b0;
    for (int k = 0; k < HELD_READS; k++) begin
      wait_response(tags[k], response);
      if (response.status != 0 || response.data != TOP_ID)
        fail($sformatf("read %0d held across MBIST: status %0d data %08h", k, response.status, response.data));
    end

    // dropped, or a sweep of 2 points into the other bank after the run
    waited = 0;
    do begin
      read(TARGET_TOP, 32'h11, value, status);
      waited++;
      if (value[0])
        cycles(40);
    end while (value[0] && waited < 100);
    if (value[0])
      fail("sweep start during MBIST: the engine stays busy");
    else if (value[1] == 1'(bank) && int'(value[24:16]) == 3)
      note("sweep start during MBIST dropped");
    else if (value[1] != 1'(bank) && int'(value[24:16]) == 2)
      note("sweep start during MBIST taken after the run");
    else
      fail($sformatf("sweep start during MBIST: cal_status %08h, last sweep filled bank %0d with 3 points",
                     value, bank));
    cal_bank_next = int'(value[1]) ^ 1;
    for (int f = 0; f < LINES; f++)
      calibration_drive[f] = 1'b0;
    traffic_setup();
  endtask

  // STATUS CAPTURE AGAINST A CORE RESET
  // rst_core_n falls so that the internal core reset, 4 clk_core edges later,
  // comes lead_ns or up to one clk_core period more ahead of the tck edge at
  // which Capture-DR captures MBIST_STATUS. The capture must give the status
  // from before the reset, whole, or all zeros, and a later read all zeros.
  localparam int CAPTURE_LEADS_NS [5] = '{5, 25, 45, 65, 85};

  realtime internal_reset_at = 0;
  bit      capture_reset_armed = 1'b0;

  // rst_core_n falls between clk_core edges, 3.5 periods ahead of the internal reset
  initial begin
    forever begin
      @(tick);
      if (capture_reset_armed && $realtime + 4.5 * period_ns > internal_reset_at) begin
        capture_reset_armed = 1'b0;
        internal_reset_at = $realtime + 3.5 * period_ns;
        core_reset_begin(1'b1);
        cycles(16);
        core_reset_end();
      end
    end
  end

  task automatic status_capture_reset(logic [127:0] previous, int lead_ns, string what);
    logic [127:0] captured;
    realtime capture_at;
    tap_instruction(4'b0101);

    // Select-DR, Capture-DR, and the capture at the third tck edge
    @(posedge tck);
    capture_at = $realtime + 150.0;
    internal_reset_at = capture_at - lead_ns;
    capture_reset_armed = 1'b1;
    tap_shift(1'b0, 102, '0, captured);
    wait (!core_in_reset);
    start_rounds();
    if (capture_reset_armed) begin
      capture_reset_armed = 1'b0;
      fail($sformatf("%s: no core reset placed ahead of the status capture", what));
    end else if (captured[101:0] != previous[101:0] && captured[101:0] != '0) begin
      fail($sformatf("%s: MBIST_STATUS captured %.1f ns after the internal core reset reads done %0d, aborted %0d, SRAMs %025h; expected done %0d, aborted %0d, SRAMs %025h as before the reset, or all zeros",
                     what, capture_at - internal_reset_at, captured[0], captured[1], captured[101:2], previous[0],
                     previous[1], previous[101:2]));
    end
    mbist_status(captured);
    if (captured[101:0] != '0)
      fail($sformatf("%s: MBIST_STATUS reads %026h after the core reset, expected all zeros", what, captured[101:0]));
  endtask

  // A core reset at points through a run (lead, port A, port B, trail and the
  // tail before done), and a start written while the core is held in reset,
  // each end with done and aborted set. The status is then captured against
  // another core reset, and the next run through the TAP passes.
  task automatic mbist_reset_cases(longint window_end);
    logic [127:0] status;
    longint offsets [5];
    offsets = '{0, 40, 2600, window_end - 12, window_end + 1};
    foreach (offsets[k]) begin
      mbist_begin();
      mbist_start(10'h3FF);
      cycles(int'(offsets[k]));
      core_reset(16);
      start_rounds();
      mbist_wait(status);
      mbist_check(status, 1'b1, $sformatf("core reset %0d cycles into a run", offsets[k]));
      mbist_status(status);
      mbist_check(status, 1'b1, $sformatf("second status read after a core reset %0d cycles into a run",
                                          offsets[k]));
      status_capture_reset(status, CAPTURE_LEADS_NS[k], $sformatf("aborted run, core reset %0d cycles into it",
                                                                  offsets[k]));
      mbist_start(10'h3FF);
      mbist_wait(status);
      mbist_check(status, 1'b0, $sformatf("run after a core reset %0d cycles into a run", offsets[k]));
    end

    mbist_begin();
    core_reset_begin();
    cycles(20);
    mbist_start(10'h3FF);
    cycles(30);
    core_reset_end();
    start_rounds();
    mbist_wait(status);
    mbist_check(status, 1'b1, "start written during a core reset");
    mbist_start(10'h3FF);
    mbist_wait(status);
    mbist_check(status, 1'b0, "run after a start written during a core reset");
    mbist_window = 1'b0;
    traffic_setup();
    traffic_burst(10);
    cycles(LATENCY + 10);
  endtask

  // RUN TIME WITHOUT POLLING
  // A tester that does not poll captures MBIST_STATUS at the first rising tck
  // edge at or after 5,147 clk_core cycles plus 3 tck cycles from the
  // Update-DR that writes start, and must find the whole status of a clean
  // run there. This runs at 20 MHz and at about 3 MHz, where a core reset
  // during a run must also read as an abort.
  localparam int START_TO_DONE_CYCLES = 5147;
  localparam int DONE_TO_CAPTURE_TCKS = 3;
  localparam real SLOW_TCK_NS = 333.334;

  // The next rising edge may still come at the old rate.
  task automatic tck_rate(real tck_ns);
    @(negedge tck);
    tck_half_ns = tck_ns / 2.0;
    repeat (2) @(negedge tck);
  endtask

  task automatic mbist_timed_capture();
    logic [127:0] status;
    realtime update_at;
    realtime bound;
    real tck_ns;
    bit unused;
    tck_ns = 2.0 * tck_half_ns;
    mbist_begin();
    mbist_start(10'h3FF);
    update_at = tck_fall_at;
    bound = update_at + START_TO_DONE_CYCLES * period_ns + DONE_TO_CAPTURE_TCKS * tck_ns;
    tap_instruction(4'b0101);

    // Run-Test/Idle until the third edge of the scan is the first at or after the bound
    while ($realtime + 3.0 * tck_ns < bound - 0.0005)
      tap_step(1'b0, 1'b0, unused);
    tap_shift(1'b0, 102, '0, status);
    note($sformatf("tck %.3f ns: Update-DR of start at %.3f ns, bound %.3f ns, MBIST_STATUS captured at %.3f ns",
                   tck_ns, update_at, bound, tap_capture_at));
    if (tap_capture_at < bound - 0.0005 || tap_capture_at >= bound - 0.0005 + tck_ns)
      fail($sformatf("tck %.3f ns: capture at %.3f ns is not the first rising edge at or after %.3f ns", tck_ns,
                     tap_capture_at, bound));
    mbist_check(status, 1'b0, $sformatf("tck %.3f ns, status captured %0d clk_core and %0d tck cycles after start",
                                        tck_ns, START_TO_DONE_CYCLES, DONE_TO_CAPTURE_TCKS));
  endtask

  task automatic mbist_run_time_test();
    logic [127:0] status;
    mbist_timed_capture();
    tck_rate(SLOW_TCK_NS);

    // an abort read at the slow rate, then a clean run
    mbist_begin();
    mbist_start(10'h3FF);
    cycles(40);
    core_reset(16);
    start_rounds();
    mbist_wait(status);
    mbist_check(status, 1'b1, $sformatf("tck %.3f ns, core reset during a run", SLOW_TCK_NS));
    mbist_timed_capture();
    tck_rate(50.0);
    mbist_window = 1'b0;
  endtask

  // MBIST WITH FAULTY SRAMS
  // +sram_faults lists read faults of the SRAM models, each as
  // PLACE:KIND:PORT:ADDRESS:BIT:VALUE. Every SRAM must report the first read of
  // March C- that meets one of its faults: port A ahead of port B, and within a
  // port the order of the elements ahead of the order of the addresses.
  typedef struct {
    int       sram;
    bit       port;
    bit [7:0] address;
    bit       value;
  } sram_fault_t;

  sram_fault_t sram_faults [$];

  function automatic void split(string text, byte separator, ref string parts [$]);
    int start = 0;
    parts.delete();
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == separator) begin
        parts.push_back(i > start ? text.substr(start, i - 1) : "");
        start = i + 1;
      end
    end
  endfunction

  // SRAM k as the production test numbers it
  function automatic void read_faults(string text);
    string entries [$];
    string fields [$];
    split(text, ",", entries);
    foreach (entries[k]) begin
      int sram;
      sram_fault_t fault;
      split(entries[k], ":", fields);
      if (fields.size() != 6) begin
        fail($sformatf("sram_faults entry '%s' has %0d fields", entries[k], fields.size()));
        continue;
      end
      sram = -1;
      for (int f = 0; f < LINES; f++)
        if (fields[0] == $sformatf("u_feedline%0d", f) && fields[1] inside {"coefficient", "delay"})
          sram = 2 * f + int'(fields[1] == "delay");
      for (int b = 0; b < 2; b++)
        if (fields[0] == $sformatf("u_cal_bank%0d", b) && fields[1] == "calibration")
          sram = 2 * LINES + b;
      if (sram < 0) begin
        fail($sformatf("sram_faults entry '%s' names no SRAM", entries[k]));
        continue;
      end
      fault.sram = sram;
      fault.port = fields[2] == "B";
      fault.address = 8'(fields[3].substr(0, 1) == "0x" ? fields[3].substr(2, fields[3].len() - 1).atohex()
                                                         : fields[3].atoi());
      fault.value = fields[5] == "1";
      sram_faults.push_back(fault);
    end
  endfunction

  // Elements M1 to M5 read r0, r1, r0, r1, r0; M3 and M4 count down.
  function automatic logic [9:0] march_failure(int sram);
    logic [9:0] first;
    first = '0;
    for (int port = 0; port < (sram < 2 * LINES ? 2 : 1); port++)
      for (int element = 1; element <= 5; element++)
        for (int step = 0; step < 256; step++) begin
          int address;
          bit expected;
          address = (element == 3 || element == 4) ? 255 - step : step;
          expected = element == 2 || element == 4;
          foreach (sram_faults[k])
            if (!first[0] && sram_faults[k].sram == sram && sram_faults[k].port == port
                && sram_faults[k].address == address && sram_faults[k].value != expected)
              first = {8'(address), 1'(port), 1'b1};
        end
    return first;
  endfunction

  task automatic run_mbist_faults();
    string text;
    logic [127:0] status;
    logic [9:0] expected [SRAM_COUNT];
    logic [9:0] mask;
    if (!$value$plusargs("sram_faults=%s", text))
      fail("test=mbist_faults needs +sram_faults");
    read_faults(text);
    mask = '1;
    for (int k = 0; k < SRAM_COUNT; k++) begin
      expected[k] = march_failure(k);
      if (expected[k][0])
        mask[k] = 1'b0;
    end
    power_on();
    start_rounds();
    tap_idle();

    mbist_begin();
    mbist_start(10'h3FF);
    mbist_wait(status);
    mbist_results(status, 1'b0, expected, "MBIST with faulty SRAMs");
    for (int k = 0; k < SRAM_COUNT; k++)
      if (expected[k][0])
        note($sformatf("SRAM %0d failed on port %s, first at address %02h", k, expected[k][1] ? "B" : "A",
                       expected[k][9:2]));
    mbist_status(status);
    mbist_results(status, 1'b0, expected, "second status read with faulty SRAMs");

    // the faulty SRAMs masked: the start clears their old failures
    if (mask == 10'h3FF)
      fail("no SRAM is expected to fail");
    mbist_start(mask);
    mbist_wait(status);
    mbist_check(status, 1'b0, "MBIST with the faulty SRAMs masked");

    // the failures are captured whole or not at all against a core reset
    mbist_start(10'h3FF);
    mbist_wait(status);
    mbist_results(status, 1'b0, expected, "MBIST with faulty SRAMs ahead of a status capture");
    mbist_window = 1'b0;
    status_capture_reset(status, CAPTURE_LEADS_NS[0], "run with faulty SRAMs");
  endtask

  localparam logic [3:0] bypass_codes [4] = '{4'b0000, 4'b0010, 4'b1111, 4'b0111};

  // FINISH
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    rst_core_n = 1'b0;
    rst_rx_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    if (test_name == "calibration")
      watchdog_edges = 700000;
    case (test_name)
      "workload": run_workload();
      "delay", "gaps", "underrun", "iir", "saturate": run_scenario(test_name);
      "format": run_format();
      "config": run_config();
      "calibration": run_calibration();
      "resets": run_resets();
      "mbist": run_mbist();
      "mbist_faults": run_mbist_faults();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(4);
    $display("run %s: %0d cycles, %0d model words compared (%0d mismatches), %0d errors",
             test_name, edge_index, model_compared, model_mismatches, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
