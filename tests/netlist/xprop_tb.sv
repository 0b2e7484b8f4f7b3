// Starts eq_top from an unknown state and checks that its control and DAC outputs are known after reset.
`timescale 1ns/1ps
module xprop_tb;

  `include "top_bench.svh"

  // OUTPUT WATCH
  // Each group counts the samples in which it was unknown once its reset had
  // been released. up_tready is watched for every up_tuser class in turn,
  // so that the readiness of each feedline and of the config queue is seen.
  typedef enum int {UP_TREADY, RSP_TVALID, RSP_TLAST, RSP_TDATA, TDO, DAC0, DAC1, DAC2, DAC3, GROUPS} group_t;

  string   names [GROUPS] = '{"up_tready", "rsp_tvalid", "rsp_tlast", "rsp_tdata while valid", "tdo",
                              "dac0_data", "dac1_data", "dac2_data", "dac3_data"};
  int      samples [GROUPS];
  int      unknown [GROUPS];
  realtime first_unknown [GROUPS];
  bit      core_watch = 1'b0;
  bit      tap_watch = 1'b0;

  function automatic void sample(input group_t group, input bit is_unknown);
    samples[group]++;
    if (is_unknown) begin
      if (unknown[group] == 0) first_unknown[group] = $realtime;
      unknown[group]++;
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_watch) begin
      sample(UP_TREADY, $isunknown(up_tready));
      sample(RSP_TVALID, $isunknown(rsp_tvalid));
      sample(RSP_TLAST, $isunknown(rsp_tlast));
      if (rsp_tvalid === 1'b1) sample(RSP_TDATA, $isunknown(rsp_tdata));
      for (int feedline = 0; feedline < 4; feedline++) begin
        sample(group_t'(DAC0 + feedline), $isunknown(dac_data[feedline]));
      end
    end
  end

  always @(posedge tck) begin
    if (tap_watch) sample(TDO, $isunknown(tdo));
  end

  always @(core_released) core_watch = 1'b1;
  always @(tap_released) tap_watch = 1'b1;

  // STIMULUS
  logic [127:0] idcode;
  logic [127:0] status;
  logic [3:0]   captured;
  logic [31:0]  response [2];
  logic [79:0]  config_read;

  task automatic check(input bit condition, input string text);
    $display("CHECK %s %s", condition ? "pass" : "fail", text);
  endtask

  task automatic idle_sweep(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      up_tuser = (cycle % 5 == 4) ? 4'b0001 : {1'b0, 2'(cycle % 5), 1'b0};
    end
    @(negedge clk_core);
    up_tuser = '0;
  endtask

  // Inputs change and outputs are taken at the falling edge of clk_core, so
  // a transfer takes place at the rising edge that follows.
  // A packet that waits 200 cycles is dropped, so that a design whose
  // responses never drain still reaches the results.
  task automatic send(input logic [3:0] user, input logic [79:0] data);
    int waited;
    waited = 0;
    @(negedge clk_core);
    up_tuser = user;
    up_tdata = data;
    up_tvalid = 1'b1;
    #0.1;
    while (up_tready !== 1'b1 && waited < 200) begin
      @(negedge clk_core);
      #0.1;
      waited++;
    end
    if (up_tready !== 1'b1)
      check(1'b0, $sformatf("packet with up_tuser %b taken within 200 cycles", user));
    @(negedge clk_core);
    up_tvalid = 1'b0;
    up_tuser = '0;
  endtask

  task automatic receive(output logic [31:0] data);
    int waited;
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
    end while (rsp_tvalid !== 1'b1 && waited < 200);
    data = (rsp_tvalid === 1'b1) ? rsp_tdata : 'x;
  endtask

  initial begin
    // Known outputs before the first reset would mean that the run did not
    // start from an unknown state.
    repeat (3) @(posedge clk_core);
    @(negedge clk_core);
    check($isunknown(rsp_tvalid) && $isunknown(dac_data[0]),
          $sformatf("outputs unknown before reset (rsp_tvalid %b, dac0_data %h)", rsp_tvalid, dac_data[0]));
    apply_resets();
    idle_sweep(80);

    // IDCODE is selected after reset.
    tap_reset();
    tap_scan_ir(IR_IDCODE, captured);
    check(captured === 4'b0001, $sformatf("IR captures 0001 (%b)", captured));
    tap_scan_dr(32, '0, idcode);
    check(idcode[31:0] === 32'h1EC0_1001, $sformatf("IDCODE 1EC01001 (%h)", idcode[31:0]));

    // Read of the top's id register.
    config_read = '0;
    config_read[1:0] = 2'd2;
    config_read[7:4] = 4'd4;
    config_read[63:56] = 8'h5A;
    send(4'b0001, config_read);
    receive(response[0]);
    receive(response[1]);
    check(response[0] === 32'h5A00_0000 && response[1] === 32'h4551_0001,
          $sformatf("id register read returns tag 5A and 45510001 (%h %h)", response[0], response[1]));

    // Reads of ftw0 through each partition's cfg_ port.
    for (int feedline = 0; feedline < 4; feedline++) begin
      config_read = '0;
      config_read[1:0] = 2'd2;
      config_read[7:4] = 4'(feedline);
      config_read[23:8] = 16'h0100;
      config_read[63:56] = 8'(feedline);
      send(4'b0001, config_read);
      receive(response[0]);
      receive(response[1]);
      check(response[0] === {8'(feedline), 8'h00, 16'h0100} && !$isunknown(response[1]),
            $sformatf("ftw0 read of feedline %0d returns status 0 and known data (%h %h)", feedline,
                      response[0], response[1]));
    end

    // The DAC format register of each partition reads 0 after reset.
    for (int feedline = 0; feedline < 4; feedline++) begin
      config_read = '0;
      config_read[1:0] = 2'd2;
      config_read[7:4] = 4'(feedline);
      config_read[23:8] = 16'h0132;
      config_read[63:56] = 8'(feedline);
      send(4'b0001, config_read);
      receive(response[0]);
      receive(response[1]);
      check(response[0] === {8'(feedline), 8'h00, 16'h0132} && response[1] === 32'h0,
            $sformatf("dac_format of feedline %0d reads 0 after reset (%h %h)", feedline,
                      response[0], response[1]));
    end

    // MBIST_STATUS reads all zeros before a run.
    tap_scan_ir(IR_MBIST_STATUS, captured);
    tap_scan_dr(102, '0, status);
    check(status[101:0] === '0, $sformatf("MBIST_STATUS all zeros before a run (%h)", status[101:0]));

    // Envelope beats with both tones disabled, then idle.
    for (int beat = 0; beat < 32; beat++) begin
      send({1'b0, 2'(beat % 4), 1'b0}, '0);
    end
    idle_sweep(80);

    // RESULTS
    for (int group = 0; group < GROUPS; group++) begin
      if (unknown[group] == 0) begin
        check(samples[group] > 0, $sformatf("%s known in %0d samples", names[group], samples[group]));
      end else begin
        check(1'b0, $sformatf("%s unknown in %0d of %0d samples, first at %0.3f ns", names[group],
                              unknown[group], samples[group], first_unknown[group]));
      end
    end
    $display("BENCH END");
    $finish;
  end

endmodule
