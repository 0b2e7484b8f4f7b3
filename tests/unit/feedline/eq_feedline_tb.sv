// Unit testbench of the feedline partition alone, against the datapath model and by directed checks.
`timescale 1ns / 1ps

module eq_feedline_tb #(
  parameter int IIR_SECTIONS = eq_pkg::IIR_SECTIONS_DEFAULT
);

  localparam int LATENCY = IIR_SECTIONS < 3 ? 18 + 4 * IIR_SECTIONS : 29;
  localparam int MAX_CONFIG = 64;
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_WORDS = 8192;

  // CLOCK, RESET AND EDGE COUNT
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   edge_count = 0;             // edges so far; the next edge is edge_count + 1

  always #3.571 clk = !clk;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // DUT
  logic        env_valid = 1'b0;
  logic [79:0] env_data = '0;
  logic        env_sync = 1'b0;
  logic        env_ready;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [9:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ready;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic        cal_en = 1'b0;
  logic        cal_tone = 1'b0;
  logic [31:0] cal_ftw = '0;
  logic [15:0] cal_amp = '0;
  logic        cal_phase_clear = 1'b0;
  logic        sram_hold = 1'b0;
  logic        bist_run = 1'b0;
  logic [1:0]  bist_mask = 2'b00;
  logic        bist_en = 1'b0;
  logic        bist_port = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic        bist_check = 1'b0;
  logic        bist_expect = 1'b0;
  logic        bist_clear = 1'b0;
  logic [1:0]  bist_fail;
  logic [1:0]  bist_fail_port;
  logic [15:0] bist_fail_addr;
  logic [5:0]  scan_out;
  logic [31:0] dac_data;

  eq_feedline #(
    .IIR_SECTIONS (IIR_SECTIONS)
  ) dut (
    .clk_core        (clk),
    .rst_core_n      (rst_n),
    .env_valid       (env_valid),
    .env_data        (env_data),
    .env_sync        (env_sync),
    .env_ready       (env_ready),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ready       (cfg_ready),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .cal_en          (cal_en),
    .cal_tone        (cal_tone),
    .cal_ftw         (cal_ftw),
    .cal_amp         (cal_amp),
    .cal_phase_clear (cal_phase_clear),
    .sram_hold       (sram_hold),
    .bist_run        (bist_run),
    .bist_mask       (bist_mask),
    .bist_en         (bist_en),
    .bist_port       (bist_port),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail),
    .bist_fail_port  (bist_fail_port),
    .bist_fail_addr  (bist_fail_addr),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (6'd0),
    .scan_out        (scan_out),
    .dac_data        (dac_data)
  );

  // RESULTS
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  // The datapath read and a configuration write never meet on one coefficient word.
  always @(posedge clk) begin
    if (rst_n && dut.u_coefficients.b_write && dut.u_coefficients.a_enable
        && dut.u_coefficients.b_addr == dut.u_coefficients.a_addr) begin
      errors++;
      $display("FAIL port A read and port B write of word %0d at edge %0d", dut.u_coefficients.a_addr, edge_count);
    end
  end

  // Gate-open runs hold every tone clock gate open; the DAC words must not change.
  initial begin
    if ($test$plusargs("gates_open")) begin
      force dut.g_tone[0].u_tone.keep_count = 4'd15;
      force dut.g_tone[1].u_tone.keep_count = 4'd15;
    end
  end

  int gated_cycles = 0;
  int deferred_writes = 0;

  always @(posedge clk) begin
    if (rst_n && dut.store_valid && !dut.store_accept) begin
      deferred_writes++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && dut.g_tone[0].u_tone.keep_count == 4'd0) begin
      gated_cycles++;
    end
  end

  // STEPS
  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  task automatic reset_dut();
    next_cycle();
    rst_n = 1'b0;
    env_valid = 1'b0;
    cfg_req = 1'b0;
    wait_cycles(16);
    rst_n = 1'b1;
    wait_cycles(2);
  endtask

  task automatic cfg_access(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    do begin
      @(posedge clk);
    end while (!cfg_ready);
    next_cycle();
    cfg_req = 1'b0;
    rdata = '0;
    if (!write) begin
      while (!cfg_rvalid) begin
        check(!cfg_ready, "cfg_ready stays low while a read is outstanding");
        next_cycle();
      end
      rdata = cfg_rdata;
    end
  endtask

  task automatic cfg_store(input logic [9:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic cfg_load(input logic [9:0] addr, output logic [31:0] rdata);
    cfg_access(1'b0, addr, '0, rdata);
  endtask

  function automatic logic [79:0] beat(input int i0, input int q0, input int i1, input int q1,
                                       input int profile0, input int profile1,
                                       input bit enable0, input bit enable1);
    return {enable1, enable0, 7'(profile1), 7'(profile0), 16'(q1), 16'(i1), 16'(q0), 16'(i0)};
  endfunction

  function automatic logic [31:0] coefficient(input int gain, input int phase, input int delay,
                                              input int fraction);
    return {12'(gain), 10'(phase), 6'(delay), 4'(fraction)};
  endfunction

  // One frame per cycle list entry; returns the edge that captured it.
  task automatic send_frame(input logic [79:0] data, input bit sync, output int captured);
    env_valid = 1'b1;
    env_data = data;
    env_sync = sync;
    captured = edge_count + 1;
    next_cycle();
    env_valid = 1'b0;
    env_sync = 1'b0;
  endtask

  // SINE REFERENCE (datapath arithmetic, sine table)
  function automatic int sine_reference(input logic [31:0] phase);
    int table_value [66];
    int quadrant;
    int x;
    int q;
    int k;
    int r;
    int m;
    for (int n = 0; n <= 64; n++) begin
      real value = 2047.0 * $sin(3.14159265358979 / 2.0 * n / 64.0);
      table_value[n] = $rtoi(value + 0.5);
    end
    table_value[65] = table_value[64];
    quadrant = int'(phase[31:30]);
    x = int'(phase[29:20]);
    q = (quadrant == 1 || quadrant == 3) ? 1024 - x : x;
    k = q >> 4;
    r = q & 15;
    m = table_value[k] + (((table_value[k + 1] - table_value[k]) * r) >>> 4);
    return quadrant < 2 ? m : -m;
  endfunction

  function automatic int mix_reference(input int i, input int q, input logic [31:0] phase);
    return (i * sine_reference(phase + 32'h4000_0000) - q * sine_reference(phase)) >>> 11;
  endfunction

  // Envelope through a gain g at phase offset 0 and a mixer at phase p.
  function automatic int gained(input int x, input int gain);
    return (x * ((gain * 2047) >>> 11)) >>> 11;
  endfunction

  function automatic int through(input int i, input int q, input int gain, input logic [31:0] phase);
    return mix_reference(gained(i, gain), gained(q, gain), phase);
  endfunction

  function automatic logic [15:0] lane(input logic [31:0] word, input int index);
    return index == 0 ? word[15:0] : word[31:16];
  endfunction

  // MODEL SCENARIO
  // Static configuration through the port, then frames and mid-schedule writes at fixed edges,
  // with every DAC word from the first frame's first word compared.
  task automatic model_scenario(input string directory);
    logic [31:0]  counts [5];
    logic [63:0]  config_words [MAX_CONFIG];
    logic [103:0] frame_words [MAX_FRAMES];
    logic [31:0]  expected [MAX_WORDS];
    int config_count;
    int frame_count;
    int first;
    int word_count;
    int base;
    int config_index;
    int frame_index;
    int mismatches;

    $readmemh({directory, "/counts.hex"}, counts);
    $readmemh({directory, "/config.hex"}, config_words);
    $readmemh({directory, "/frames.hex"}, frame_words);
    $readmemh({directory, "/expected.hex"}, expected);
    config_count = int'(counts[0]);
    frame_count = int'(counts[1]);
    first = int'(counts[2]);
    word_count = int'(counts[3]);
    check(int'(counts[4]) == LATENCY, "vectors were made for this section count");

    config_index = 0;
    while (config_index < config_count && config_words[config_index][43]) begin
      cfg_store(config_words[config_index][41:32], config_words[config_index][31:0]);
      config_index++;
    end
    wait_cycles(8);

    base = edge_count;
    frame_index = 0;
    mismatches = 0;
    for (int e = 0; e < first + word_count; e++) begin
      // inputs for edge base + e + 1
      env_valid = 1'b0;
      env_sync = 1'b0;
      cfg_req = 1'b0;
      if (frame_index < frame_count && int'(frame_words[frame_index][103:84]) == e + 1) begin
        env_valid = 1'b1;
        env_sync = frame_words[frame_index][80];
        env_data = frame_words[frame_index][79:0];
        frame_index++;
      end
      if (config_index < config_count && int'(config_words[config_index][63:44]) == e + 1) begin
        check(cfg_ready, "cfg_ready high for a scheduled write");
        cfg_req = 1'b1;
        cfg_write = 1'b1;
        cfg_addr = config_words[config_index][41:32];
        cfg_wdata = config_words[config_index][31:0];
        config_index++;
      end
      next_cycle();
      if (e + 1 >= first && e + 1 < first + word_count) begin
        if (dac_data !== expected[e + 1 - first]) begin
          mismatches++;
          if (mismatches <= 5) begin
            $display("FAIL model word at edge %0d: dac %08x, model %08x", e + 1, dac_data, expected[e + 1 - first]);
          end
        end
      end
    end
    env_valid = 1'b0;
    cfg_req = 1'b0;
    checks++;
    if (mismatches != 0) begin
      errors++;
      $display("FAIL model scenario: %0d of %0d DAC words differ", mismatches, word_count);
    end else begin
      $display("model scenario: %0d DAC words equal to the model, %0d frames", word_count, frame_count);
    end
  endtask

  // PORT B ACCESS
  task automatic register_checks();
    logic [31:0] value;
    logic [31:0] words [8];
    logic [9:0]  nowhere [6];

    for (int k = 0; k < 8; k++) begin
      words[k] = 32'h1357_9BDF * (k + 3) ^ 32'hA5A5_0000;
      cfg_store(10'((37 * k) & 255), words[k]);
    end
    for (int k = 0; k < 8; k++) begin
      cfg_load(10'((37 * k) & 255), value);
      check(value == words[k], $sformatf("coefficient word %0d reads back", (37 * k) & 255));
    end

    cfg_store(eq_pkg::ADDR_FTW0, 32'hDEAD_BEEF);
    cfg_store(eq_pkg::ADDR_FTW1, 32'h0BAD_F00D);
    cfg_load(eq_pkg::ADDR_FTW0, value);
    check(value == 32'hDEAD_BEEF, "ftw0 reads back");
    cfg_load(eq_pkg::ADDR_FTW1, value);
    check(value == 32'h0BAD_F00D, "ftw1 reads back");

    for (int s = 0; s < IIR_SECTIONS; s++) begin
      for (int k = 0; k < 5; k++) begin
        cfg_store(eq_pkg::ADDR_IIR_BASE + 10'(8 * s + k), 32'hFFFF_0000 | 32'(100 * s + k + 1));
      end
    end
    for (int s = 0; s < IIR_SECTIONS; s++) begin
      for (int k = 0; k < 5; k++) begin
        cfg_load(eq_pkg::ADDR_IIR_BASE + 10'(8 * s + k), value);
        check(value == 32'(100 * s + k + 1), $sformatf("shadow %0d.%0d reads back with bits 31:16 zero", s, k));
      end
    end
    cfg_store(eq_pkg::ADDR_IIR_ENABLE, 32'hFFFF_FFFF);
    cfg_load(eq_pkg::ADDR_IIR_ENABLE, value);
    check(value == 32'((1 << IIR_SECTIONS) - 1), "iir_enable reads back its sections only");
    cfg_store(eq_pkg::ADDR_IIR_ENABLE, 32'h0);

    nowhere = '{10'h102, 10'h115, 10'h117, 10'(8 * IIR_SECTIONS + 10'h110), 10'h131, 10'h3FF};
    for (int k = 0; k < 6; k++) begin
      cfg_load(nowhere[k], value);
      check(value == 32'd0, $sformatf("address %03x reads 0", nowhere[k]));
    end
  endtask

  // COLLISION
  // A write accepted at the edge that captures a frame meets that frame's port A read of tone 0.
  // The frame must see the old word and the write must still land.
  task automatic collision_check();
    logic [31:0] value;
    int captured;
    int seen;

    cfg_store(10'h000, coefficient(2048, 0, 0, 0));
    cfg_store(10'h001, coefficient(2048, 0, 0, 0));
    cfg_store(eq_pkg::ADDR_FTW0, 32'd0);
    cfg_store(eq_pkg::ADDR_FTW1, 32'd0);
    wait_cycles(4);

    env_valid = 1'b1;
    env_sync = 1'b1;
    env_data = beat(8000, 0, 0, 0, 0, 0, 1'b1, 1'b0);
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 10'h000;
    cfg_wdata = coefficient(1024, 0, 0, 0);
    captured = edge_count + 1;
    next_cycle();
    check(dut.u_config.input_valid, "collision write accepted with the frame");
    env_valid = 1'b0;
    env_sync = 1'b0;
    cfg_req = 1'b0;
    wait_cycles(LATENCY + 2);
    seen = int'(signed'(lane(dac_data, 0)));
    check(seen == through(8000, 0, 2048, 0), $sformatf("frame at the collision used the old gain (lane 0 %0d)", seen));
    check(deferred_writes == 1, $sformatf("the colliding write waited one cycle (%0d deferrals)", deferred_writes));
    cfg_load(10'h000, value);
    check(value == coefficient(1024, 0, 0, 0), "collision write landed one cycle later");
    send_frame(beat(8000, 0, 0, 0, 0, 0, 1'b1, 1'b0), 1'b1, captured);
    wait_cycles(LATENCY + 2);
    seen = int'(signed'(lane(dac_data, 0)));
    check(seen == through(8000, 0, 1024, 0), $sformatf("next frame used the new gain (lane 0 %0d)", seen));
  endtask

  // LATENCY AND DELAY
  // Frames every four cycles; the first DAC word that differs from the settled value must come at
  // exactly the frame's capture edge plus LATENCY plus the delay in frame starts.
  task automatic latency_check(input int delay, input int spacing);
    int captured [64];
    int step_frame;
    int change_edge;

    cfg_store(10'h006, coefficient(2048, 0, delay, 0));
    cfg_store(10'h007, coefficient(2048, 0, 0, 0));
    cfg_store(eq_pkg::ADDR_FTW0, 32'd0);
    cfg_store(eq_pkg::ADDR_FTW1, 32'd0);
    cfg_store(eq_pkg::ADDR_IIR_ENABLE, 32'd0);
    cfg_store(eq_pkg::ADDR_IIR_COMMIT, 32'd1);

    step_frame = 8;
    for (int j = 0; j < 8 + delay + 12; j++) begin
      int amplitude = j >= step_frame ? 12000 : 3000;
      send_frame(beat(amplitude, 0, 0, 0, 3, 3, 1'b1, 1'b0), 1'b0, captured[j % 64]);
      if (j == step_frame + delay) begin
        change_edge = captured[j % 64] + LATENCY;
      end
      wait_cycles(spacing - 1);
    end
    wait_cycles(LATENCY);
    check(dac_history[change_edge - 1] == dac_history[change_edge - 2],
          $sformatf("D=%0d: no change before edge e + %0d", delay, LATENCY));
    check(dac_history[change_edge] != dac_history[change_edge - 1],
          $sformatf("D=%0d: first change at the frame start plus %0d (edge %0d)", delay, LATENCY, change_edge));
    check(int'(signed'(lane(dac_history[change_edge], 0))) == through(12000, 0, 2048, 0),
          $sformatf("D=%0d: the stepped value arrives whole", delay));
    check(int'(signed'(lane(dac_history[change_edge - 1], 0))) == through(3000, 0, 2048, 0),
          $sformatf("D=%0d: the value before the step", delay));
  endtask

  logic [31:0] dac_history [int];

  always @(posedge clk) begin
    #0.1 dac_history[edge_count] = dac_data;
  end

  // PHASE SYNC
  task automatic phase_check();
    int captured;
    logic [31:0] ftw = 32'h0876_5431;

    cfg_store(10'h008, coefficient(2048, 0, 0, 0));
    cfg_store(10'h009, coefficient(2048, 0, 0, 0));
    cfg_store(eq_pkg::ADDR_FTW0, ftw);
    cfg_store(eq_pkg::ADDR_FTW1, 32'h1111_1111);
    wait_cycles(8);
    send_frame(beat(20000, -7000, 0, 0, 4, 4, 1'b1, 1'b0), 1'b0, captured);
    wait_cycles(7);
    send_frame(beat(20000, -7000, 0, 0, 4, 4, 1'b1, 1'b0), 1'b1, captured);
    wait_cycles(LATENCY + 6);
    for (int n = 0; n < 4; n++) begin
      logic [31:0] phase = 32'(2 * n) * ftw;
      check(int'(signed'(lane(dac_history[captured + LATENCY + n], 0))) == through(20000, -7000, 2048, phase),
            $sformatf("sync: lane 0 of word %0d after the sync", n));
      check(int'(signed'(lane(dac_history[captured + LATENCY + n], 1))) == through(20000, -7000, 2048, phase + ftw),
            $sformatf("sync: lane 1 of word %0d after the sync", n));
    end
  endtask

  // CALIBRATION DRIVE
  task automatic calibration_check();
    int cleared;
    logic [31:0] ftw = 32'h0312_0000;

    cal_en = 1'b1;
    cal_tone = 1'b1;
    cal_ftw = ftw;
    cal_amp = 16'd9000;
    wait_cycles(20);
    cal_phase_clear = 1'b1;
    cleared = edge_count + 1;
    next_cycle();
    cal_phase_clear = 1'b0;
    wait_cycles(LATENCY + 4);
    check(eq_pkg::CAL_PHASE_LATENCY == (eq_pkg::IIR_SECTIONS_DEFAULT < 3 ? 18 + 4 * eq_pkg::IIR_SECTIONS_DEFAULT : 29),
          "package latency for the default section count");
    for (int n = 0; n < 3; n++) begin
      logic [31:0] phase = 32'(2 * n) * ftw;
      check(int'(signed'(lane(dac_history[cleared + LATENCY + n], 0))) == mix_reference(9000, 0, phase),
            $sformatf("cal: lane 0 of word %0d after the clear", n));
      check(int'(signed'(lane(dac_history[cleared + LATENCY + n], 1))) == mix_reference(9000, 0, phase + ftw),
            $sformatf("cal: lane 1 of word %0d after the clear", n));
    end
    cal_en = 1'b0;
    wait_cycles(LATENCY + 8);
    check(dac_data == 32'd0, "cal: silent after the drive ends");
  endtask

  // FTW UPDATE
  task automatic ftw_check();
    logic [31:0] previous_phase;
    int written;

    cfg_store(eq_pkg::ADDR_FTW0, 32'h0000_0100);
    wait_cycles(4);
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = eq_pkg::ADDR_FTW0;
    cfg_wdata = 32'h0001_0000;
    written = edge_count + 1;
    next_cycle();
    cfg_req = 1'b0;
    while (edge_count < written + 8) begin
      next_cycle();
    end
    previous_phase = dut.g_tone[0].u_tone.accumulator;
    next_cycle();
    check(dut.g_tone[0].u_tone.accumulator - previous_phase == 32'h0002_0000, "new FTW acts within 8 cycles");
  endtask

  // MBIST WINDOW
  // Enabled words written with a delay of 10, then an MBIST window, then disabled frames that read
  // those old words. Nothing may play.
  task automatic mbist_check();
    int captured;
    int released;
    int loud = 0;

    cfg_store(10'h00A, coefficient(2048, 0, 10, 0));
    cfg_store(10'h00B, coefficient(2048, 0, 10, 0));
    cfg_store(eq_pkg::ADDR_FTW0, 32'h0100_0000);
    for (int j = 0; j < 12; j++) begin
      send_frame(beat(15000, 15000, -15000, 9000, 5, 5, 1'b1, 1'b1), 1'b0, captured);
      wait_cycles(3);
    end
    wait_cycles(LATENCY);
    check(dac_data != 32'd0, "mbist: tones play before the window");
    next_cycle();
    sram_hold = 1'b1;
    bist_run = 1'b1;
    wait_cycles(3);
    check(dac_data == 32'd0 && !env_ready && !cfg_ready, "mbist: DAC zero, env_ready and cfg_ready low");
    wait_cycles(20);
    bist_run = 1'b0;
    sram_hold = 1'b0;
    released = edge_count;
    wait_cycles(3);
    for (int j = 0; j < 16; j++) begin
      send_frame(beat(0, 0, 0, 0, 5, 5, 1'b0, 1'b0), 1'b0, captured);
      wait_cycles(3);
    end
    wait_cycles(LATENCY + 8);
    for (int n = released; n <= edge_count; n++) begin
      if (dac_history[n] != 32'd0) begin
        loud++;
      end
    end
    check(loud == 0, "mbist: no word from before the window is played");
  endtask

  // MBIST PATH
  // One write and two checked reads through the registered broadcast, on both SRAMs at once.
  task automatic bist_access(input bit port, input bit write, input bit read, input logic [7:0] addr,
                             input bit data, input bit compare, input bit expect_value);
    bist_port = port;
    bist_wen = write;
    bist_ren = read;
    bist_addr = addr;
    bist_data = data;
    bist_check = compare;
    bist_expect = expect_value;
    next_cycle();
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_check = 1'b0;
  endtask

  task automatic bist_path_check();
    sram_hold = 1'b1;
    bist_run = 1'b1;
    bist_mask = 2'b11;
    wait_cycles(2);
    bist_en = 1'b1;
    bist_clear = 1'b1;
    next_cycle();
    bist_clear = 1'b0;
    bist_access(1'b0, 1'b1, 1'b0, 8'd5, 1'b0, 1'b0, 1'b0);
    bist_access(1'b1, 1'b1, 1'b0, 8'd6, 1'b1, 1'b0, 1'b0);
    bist_access(1'b0, 1'b0, 1'b1, 8'd5, 1'b0, 1'b0, 1'b0);
    bist_access(1'b1, 1'b0, 1'b1, 8'd6, 1'b0, 1'b0, 1'b0);
    bist_access(1'b0, 1'b0, 1'b0, 8'd0, 1'b0, 1'b1, 1'b0);
    bist_access(1'b0, 1'b0, 1'b0, 8'd0, 1'b0, 1'b1, 1'b1);
    wait_cycles(4);
    check(bist_fail == 2'b00, "mbist path: correct words pass");
    bist_access(1'b0, 1'b0, 1'b1, 8'd5, 1'b0, 1'b0, 1'b0);
    bist_access(1'b0, 1'b0, 1'b0, 8'd0, 1'b0, 1'b0, 1'b0);
    bist_access(1'b0, 1'b0, 1'b0, 8'd0, 1'b0, 1'b1, 1'b1);
    wait_cycles(4);
    check(bist_fail == 2'b11 && bist_fail_port == 2'b00 && bist_fail_addr == 16'h0505,
          $sformatf("mbist path: a wrong word fails on both SRAMs at address 5 (%b %b %04x)",
                    bist_fail, bist_fail_port, bist_fail_addr));
    bist_en = 1'b0;
    wait_cycles(2);
    bist_run = 1'b0;
    sram_hold = 1'b0;
    bist_mask = 2'b00;
    wait_cycles(2);
  endtask

  // SEQUENCE
  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("FAIL no +vectors= folder given");
      $finish;
    end

    check(dut.u_gain.LATENCY == dut.GAIN_LATENCY && dut.g_tone[0].u_tone.g_lane[0].u_sincos.LATENCY == dut.SINCOS_LATENCY
          && dut.g_tone[0].u_tone.g_lane[0].u_mixer.LATENCY == dut.MIXER_LATENCY
          && dut.g_section[0].u_section.LATENCY == 4, "the partition balances the units' own latencies");

    reset_dut();
    model_scenario(directory);
    if ($test$plusargs("gates_open")) begin
      check(gated_cycles == 0, "tone 0 clock gate held open");
    end else begin
      check(gated_cycles > 0, "tone 0 clock gate closed at some time");
    end

    reset_dut();
    register_checks();
    collision_check();

    reset_dut();
    latency_check(0, 4);
    latency_check(5, 4);
    latency_check(3, 6);
    phase_check();
    ftw_check();

    reset_dut();
    calibration_check();
    mbist_check();
    bist_path_check();

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("eq_feedline_tb: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

  // A bench that hangs fails.
  initial begin
    #5ms;
    $display("FAIL time-out");
    $error("eq_feedline_tb: time-out");
    $finish;
  end

endmodule
