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

  initial begin
    clk_rx = 1'b0;
    #(0.001);
    #(rx_phase_ns);
    forever #(rx_period_ns / 2.0) clk_rx = ~clk_rx;
  end

  initial begin
    tck = 1'b0;
    forever #25 tck = ~tck;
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
      model_on[f] = iir_off[f] && !calibration_drive[f] && ftw_known[f][0] && ftw_known[f][1];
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
  bit     filler_on = 1'b0;
  int     filler_next = 0;
  bit     item_in_round = 1'b0;
  longint round_first = 0;
  bit     round_consecutive = 1'b0;
  longint items_done = 0;
  longint items_pushed = 0;

  logic [84:0] schedule [MAX_WORDS];   // {valid, user, data}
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

  // responses
  typedef struct {
    logic [7:0]  tag;
    logic [7:0]  status;
    logic [15:0] address;
    logic [31:0] data;
    longint      at;
  } response_t;

  logic [7:0] response_order [$];
  response_t  responses [$];
  bit         response_half = 1'b0;
  response_t  response_building;
  longint     request_edge [256];
  int         next_tag = 1;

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
      if (response_order.size() == 0)
        fail($sformatf("response with tag %0d that no request asked for", response_building.tag));
      else begin
        logic [7:0] expected;
        expected = response_order.pop_front();
        if (expected != response_building.tag)
          fail($sformatf("response tag %0d out of order, expected %0d", response_building.tag, expected));
      end
      responses.push_back(response_building);
    end
  endfunction

  // Frame starts at edge e: the accepted beat, else the underrun frames due.
  function automatic void observe_frames(longint e);
    int accepted_line;
    accepted_line = -1;
    if (up_accepted && !pre_user[0])
      accepted_line = int'(pre_user[2:1]);

    // a presented beat that could have started a frame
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
          fail($sformatf("feedline %0d accepted a beat %0d cycles after its last frame start",
                         f, e - last_start[f]));
        if (interval_on) begin
          if (interval_last[f] >= 0 && int'(e - interval_last[f]) > interval_max)
            interval_max = int'(e - interval_last[f]);
          interval_last[f] = e;
        end
        last_start[f] = e;
        last_was_beat[f] = 1'b1;
        predict_on[f] = 1'b1;
        model_frame(f, e, 1'b1, pre_data, pre_user[3]);
      end else if (predict_on[f] && e - last_start[f] == (last_was_beat[f] ? 8 : 4)) begin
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
      if (dac_now[f] != 0)
        dac_zero_since[f] = e + 1;

      // latency
      if (latency_pending[f]) begin
        if (dac_now[f] != 0) begin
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
        expected = model_dac(f, e);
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
        if (vector_skip[f])
          continue;
        vector_compared++;
        if (expected[32 * f +: 32] != dac_now[f]) begin
          vector_mismatches++;
          if (vector_mismatches <= 5)
            fail($sformatf("vector word %0d feedline %0d: DAC %08h, expected %08h",
                           e - t0, f, dac_now[f], expected[32 * f +: 32]));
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
      end else if (current.strict) begin
        fail($sformatf("schedule entry %0d not accepted at its edge", e - t0));
        presenting = 1'b0;
      end
    end

    // next item
    if (!presenting) begin
      if (schedule_running) begin
        if (schedule_index < schedule_length) begin
          logic [84:0] entry;
          entry = schedule[schedule_index];
          current.valid = entry[84];
          current.strict = 1'b1;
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
        presenting = 1'b1;
        item_in_round = filler_on;
      end else if (filler_on) begin
        current = filler_item(filler_next);
        current_filler = 1'b1;
        current_queued = 1'b0;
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
      interval_last[f] = -1;
      for (int a = 0; a < 256; a++)
        coefficient_known[f][a] = 1'b0;
    end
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
      drive_stream(edge_index);
      -> tick;

      #(period_ns / 4.0);
      pre_valid = up_tvalid;
      pre_ready = up_tready;
      pre_user = up_tuser;
      pre_data = up_tdata;
      pre_rsp_valid = rsp_tvalid;
      pre_rsp_ready = rsp_tready;
      pre_rsp_last = rsp_tlast;
      pre_rsp_data = rsp_tdata;

      // nothing is accepted while the logic behind a port is in reset
      if (checks_on && edge_index + 1 >= core_fall + 2 && (core_in_reset || edge_index + 1 <= core_rise + 4)) begin
        if (up_tready)
          fail("up_tready high during core reset");
        if (rsp_tvalid)
          fail("rsp_tvalid high during core reset");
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
  int  adc_mode = 0;       // 0 zero, 1 constant, 2 loop-back
  int  adc_constant = 0;
  int  adc_line = 0;
  logic [31:0] loop_word;

  initial begin
    adc_data = '0;
    adc_valid = 1'b0;
    forever begin
      @(negedge clk_rx);
      loop_word = dac_now[adc_line];
      adc_valid = 1'b1;
      case (adc_mode)
        1: adc_data = {12'(adc_constant), 12'(adc_constant)};
        2: adc_data = {loop_word[31:20], loop_word[15:4]};
        default: adc_data = '0;
      endcase
    end
  end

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

  task automatic push_item(logic [3:0] user, logic [79:0] data);
    item_t item;
    item.valid = 1'b1;
    item.strict = 1'b0;
    item.user = user;
    item.data = data;
    stream_queue.push_back(item);
    items_pushed++;
  endtask

  task automatic push_beat(int f, logic [79:0] data, bit sync = 1'b0);
    push_item({sync, 2'(f), 1'b0}, data);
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
  task automatic core_reset_begin();
    @(tick);
    rst_core_n = 1'b0;
    core_fall = edge_index;
    core_in_reset = 1'b1;
    core_rise = 1 << 40;
    dac_zero_from = edge_index + 5;
    dac_zero_to = 1 << 40;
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
  endtask

  task automatic core_reset_end();
    rst_core_n = 1'b1;
    core_rise = edge_index;
    core_in_reset = 1'b0;
    dac_zero_to = edge_index + 4 + LATENCY;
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
    rst_core_n = 1'b0;
    rst_rx_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    core_fall = 4;
    core_in_reset = 1'b1;
    checks_on = 1'b1;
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

  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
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
    for (int k = 0; k < schedule_length; k++)
      schedule[k] = beats_file[k + 1];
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
    print_latency();
  endtask

  // FINISH
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    rst_core_n = 1'b0;
    rst_rx_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    case (test_name)
      "workload": run_workload();
      "delay", "gaps", "underrun", "iir", "saturate": run_scenario(test_name);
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
