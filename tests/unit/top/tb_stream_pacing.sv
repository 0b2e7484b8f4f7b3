// Frame pacing, underrun frames and the three-stage env_ path against a cycle model of the interface rules.
module tb_stream_pacing;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %s", name);
      end
    end
  endtask

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.571 clk = !clk;

  // DEVICE
  logic             active = 1'b1;
  logic [79:0]      up_tdata = '0;
  logic [3:0]       up_tuser = '0;
  logic             up_tvalid = 1'b0;
  logic             up_tready;
  logic             config_room = 1'b1;
  logic             config_push;
  logic [3:0]       underrun_start;
  logic [3:0]       env_valid;
  logic [3:0][79:0] env_data;
  logic [3:0]       env_sync;

  eq_stream_input u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .active         (active),
    .up_tdata       (up_tdata),
    .up_tuser       (up_tuser),
    .up_tvalid      (up_tvalid),
    .up_tready      (up_tready),
    .config_room    (config_room),
    .config_push    (config_push),
    .underrun_start (underrun_start),
    .env_valid      (env_valid),
    .env_data       (env_data),
    .env_sync       (env_sync)
  );

  // MODEL
  // Edge numbers count from the last edge with reset low, which acts as a beat frame start.
  int          edge_number = 0;
  int          last_start [4];
  bit          last_was_beat [4];
  bit          previous_active = 1'b1;
  logic [13:0] profiles [4];
  bit          started [4][$];
  logic [79:0] frame_data [4][$];
  bit          frame_sync [4][$];
  int          underruns [4];
  int          stalls = 0;
  int          first_ready [4];
  int          underrun_edges [4][$];

  initial begin
    for (int f = 0; f < 4; f++) begin
      last_start[f] = 0;
      last_was_beat[f] = 1'b1;
      profiles[f] = '0;
      underruns[f] = 0;
      first_ready[f] = -1;
      for (int k = 0; k < 3; k++) begin
        started[f].push_back(1'b0);
        frame_data[f].push_back('0);
        frame_sync[f].push_back(1'b0);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      bit          can [4];
      bit          due [4];
      bit          overdue [4];
      bit          other;
      bit          ready;
      bit          beat [4];
      bit          underrun [4];
      logic [79:0] expected_data;
      bit          expected_valid;
      bit          expected_sync;

      edge_number++;
      for (int f = 0; f < 4; f++) begin
        int waited;
        waited = edge_number - last_start[f];
        can[f] = previous_active && (waited >= 4);
        due[f] = previous_active && (waited >= (last_was_beat[f] ? 8 : 4));
        overdue[f] = previous_active && (waited >= (last_was_beat[f] ? 12 : 8));
        if (can[f] && (first_ready[f] < 0)) begin
          first_ready[f] = edge_number;
        end
      end
      ready = up_tuser[0] ? config_room : can[up_tuser[2:1]];
      check(up_tready === ready, $sformatf("up_tready at edge %0d", edge_number));
      check(config_push === (up_tvalid && ready && up_tuser[0]), $sformatf("config_push at edge %0d", edge_number));
      if (up_tvalid && !ready) begin
        stalls++;
      end

      for (int f = 0; f < 4; f++) begin
        beat[f] = up_tvalid && ready && !up_tuser[0] && (up_tuser[2:1] == 2'(f));
        other = up_tvalid && !up_tuser[0] && (up_tuser[2:1] != 2'(f));
        underrun[f] = due[f] && !beat[f] && (overdue[f] || !other);
        check(underrun_start[f] === underrun[f], $sformatf("underrun_start[%0d] at edge %0d", f, edge_number));
        if (underrun[f]) begin
          underruns[f]++;
          underrun_edges[f].push_back(edge_number);
        end

        // Outputs now show what the register loaded at the previous edge, for a frame started 3 edges ago.
        expected_valid = started[f].pop_front();
        expected_data = frame_data[f].pop_front();
        expected_sync = frame_sync[f].pop_front();
        check(env_valid[f] === expected_valid, $sformatf("env_valid[%0d] at edge %0d", f, edge_number));
        if (expected_valid) begin
          check(env_data[f] === expected_data, $sformatf("env_data[%0d] at edge %0d", f, edge_number));
          check(env_sync[f] === expected_sync, $sformatf("env_sync[%0d] at edge %0d", f, edge_number));
        end

        if (beat[f]) begin
          profiles[f] = up_tdata[77:64];
          started[f].push_back(1'b1);
          frame_data[f].push_back(up_tdata);
          frame_sync[f].push_back(up_tuser[3]);
        end else if (underrun[f]) begin
          started[f].push_back(1'b1);
          frame_data[f].push_back({2'b00, profiles[f], 64'd0});
          frame_sync[f].push_back(1'b0);
        end else begin
          started[f].push_back(1'b0);
          frame_data[f].push_back('0);
          frame_sync[f].push_back(1'b0);
        end

        if (!active) begin
          last_start[f] = edge_number;
          last_was_beat[f] = 1'b1;
        end else if (beat[f] || underrun[f]) begin
          last_start[f] = edge_number;
          last_was_beat[f] = beat[f];
        end
      end
      previous_active = active;
    end
  end

  // STIMULUS
  // Inputs change after the falling edge. A beat that is not accepted stays on
  // the bus unchanged, as AXI4-Stream requires.
  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic logic [79:0] random_beat();
    return {$urandom, $urandom, $urandom};
  endfunction

  task automatic send(input logic [3:0] user, input logic [79:0] data);
    bit accepted;
    up_tvalid = 1'b1;
    up_tuser = user;
    up_tdata = data;

    // Ready is read before the edge, since the edge that takes the beat also
    // clears it for the next frame.
    do begin
      #1;
      accepted = up_tready;
      @(posedge clk);
      if (!accepted) begin
        @(negedge clk);
      end
    end while (!accepted);
    @(negedge clk);
    up_tvalid = 1'b0;
  endtask

  int stalls_before;
  int underruns_before;

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Reset, then no traffic: ready at R + 4, underruns at R + 8, 12, 16.
    wait_edges(5);
    rst_n = 1'b1;
    wait_edges(17);
    for (int f = 0; f < 4; f++) begin
      check(first_ready[f] == 4, $sformatf("feedline %0d first ready at R + %0d", f, first_ready[f]));
      check(underrun_edges[f].size() == 3, $sformatf("feedline %0d underrun count %0d", f, underrun_edges[f].size()));
      if (underrun_edges[f].size() == 3) begin
        check(underrun_edges[f][0] == 8 && underrun_edges[f][1] == 12 && underrun_edges[f][2] == 16,
              $sformatf("feedline %0d underrun edges %0d %0d %0d", f, underrun_edges[f][0], underrun_edges[f][1], underrun_edges[f][2]));
      end
    end

    // Feedlines 0, 1, 2, 3 in turn every cycle: no stall and no underrun.
    wait_edges(3);
    for (int i = 0; i < 8; i++) begin
      send({2'b00, 2'(i % 4), 1'b0}, random_beat());
    end
    stalls_before = stalls;
    underruns_before = underruns[0] + underruns[1] + underruns[2] + underruns[3];
    for (int i = 0; i < 400; i++) begin
      send({1'(i % 7 == 0), 2'(i % 4), 1'b0}, random_beat());
    end
    check(stalls == stalls_before, $sformatf("round robin stalled %0d times", stalls - stalls_before));
    check(underruns[0] + underruns[1] + underruns[2] + underruns[3] == underruns_before, "round robin underruns");

    // Random traffic with configuration packets, gaps and inactive windows.
    for (int i = 0; i < 20000; i++) begin
      int choice = $urandom_range(0, 99);
      if (choice < 3) begin
        active = 1'b0;
        wait_edges($urandom_range(1, 12));
        active = 1'b1;
      end else if (choice < 13) begin
        config_room = ($urandom_range(0, 3) != 0);
        send({3'b000, 1'b1}, random_beat());
      end else if (choice < 23) begin
        wait_edges($urandom_range(1, 14));
      end else begin
        config_room = ($urandom_range(0, 3) != 0);
        send({1'($urandom_range(0, 1)), 2'($urandom_range(0, 3)), 1'b0}, random_beat());
      end
    end
    wait_edges(10);

    $display("underrun frames %0d %0d %0d %0d, stalls %0d", underruns[0], underruns[1], underruns[2], underruns[3], stalls);
    $display("tb_stream_pacing: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "tb_stream_pacing failed");
    end
    $finish;
  end

endmodule
