// Collar and March C- test on three wrappers, with a faulty delay-line SRAM.
module tb_sram_collar;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.571 clk = !clk;

  // CONTROLLER
  logic       start = 1'b0;
  logic [9:0] mask = '1;
  logic       done;
  logic       aborted;
  logic       bist_run;
  logic       bist_en;
  logic       bist_port;
  logic       bist_wen;
  logic       bist_ren;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_check;
  logic       bist_expect;
  logic       bist_clear;
  logic [9:0] bist_mask;

  eq_mbist u_mbist (
    .clk_core    (clk),
    .rst_core_n  (rst_n),
    .start       (start),
    .mask        (mask),
    .done        (done),
    .aborted     (aborted),
    .bist_run    (bist_run),
    .bist_en     (bist_en),
    .bist_port   (bist_port),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_mask   (bist_mask)
  );

  // PARTITION INPUT STAGE
  // One register stage on the broadcast, as at a partition's north band,
  // and the SRAM hold taken from the registered bist_run.
  logic       run_q;
  logic       en_q;
  logic       port_q;
  logic       wen_q;
  logic       ren_q;
  logic [7:0] addr_q;
  logic       data_q;
  logic       check_q;
  logic       expect_q;
  logic       clear_q;
  logic [2:0] mask_q;

  always_ff @(posedge clk) begin
    run_q    <= bist_run;
    en_q     <= bist_en;
    port_q   <= bist_port;
    wen_q    <= bist_wen;
    ren_q    <= bist_ren;
    addr_q   <= bist_addr;
    data_q   <= bist_data;
    check_q  <= bist_check;
    expect_q <= bist_expect;
    clear_q  <= bist_clear;
    mask_q   <= bist_mask[2:0];
  end

  // FUNCTIONAL TRAFFIC
  // Every port reads all the time, so a missing hold shows at the macros.
  logic        func_wen = 1'b0;
  logic [7:0]  func_addr = 8'h00;
  logic [15:0] func_din = 16'h0000;
  logic [7:0]  sweep = 8'h00;

  always_ff @(posedge clk) begin
    sweep <= sweep + 8'd1;
  end

  logic [31:0] coef_a_dout;
  logic [31:0] coef_b_dout;
  logic [15:0] delay_a_dout;
  logic [15:0] delay_b_dout;
  logic [63:0] cal_dout;
  logic [2:0]  fail;
  logic [2:0]  fail_port;
  logic [7:0]  fail_addr [3];

  eq_sram_coef u_coef (
    .clk         (clk),
    .rst_n       (rst_n),
    .sram_hold   (run_q),
    .a_men       (1'b1),
    .a_wen       (1'b0),
    .a_ren       (1'b1),
    .a_addr      (sweep),
    .a_din       ('0),
    .a_dout      (coef_a_dout),
    .b_men       (1'b1),
    .b_wen       (1'b0),
    .b_ren       (1'b1),
    .b_addr      (~sweep),
    .b_din       ('0),
    .b_dout      (coef_b_dout),
    .bist_en     (en_q),
    .bist_enable (mask_q[0]),
    .bist_port   (port_q),
    .bist_wen    (wen_q),
    .bist_ren    (ren_q),
    .bist_addr   (addr_q),
    .bist_data   (data_q),
    .bist_check  (check_q),
    .bist_expect (expect_q),
    .bist_clear  (clear_q),
    .fail        (fail[0]),
    .fail_port   (fail_port[0]),
    .fail_addr   (fail_addr[0])
  );

  eq_sram_delay u_delay (
    .clk         (clk),
    .rst_n       (rst_n),
    .sram_hold   (run_q),
    .a_men       (1'b1),
    .a_wen       (func_wen),
    .a_ren       (!func_wen),
    .a_addr      (func_wen ? func_addr : sweep),
    .a_din       (func_din),
    .a_dout      (delay_a_dout),
    .b_men       (1'b1),
    .b_wen       (1'b0),
    .b_ren       (1'b1),
    .b_addr      (func_addr),
    .b_din       ('0),
    .b_dout      (delay_b_dout),
    .bist_en     (en_q),
    .bist_enable (mask_q[1]),
    .bist_port   (port_q),
    .bist_wen    (wen_q),
    .bist_ren    (ren_q),
    .bist_addr   (addr_q),
    .bist_data   (data_q),
    .bist_check  (check_q),
    .bist_expect (expect_q),
    .bist_clear  (clear_q),
    .fail        (fail[1]),
    .fail_port   (fail_port[1]),
    .fail_addr   (fail_addr[1])
  );

  eq_sram_cal u_cal (
    .clk         (clk),
    .rst_n       (rst_n),
    .sram_hold   (run_q),
    .men         (1'b1),
    .wen         (1'b0),
    .ren         (1'b1),
    .addr        (sweep),
    .din         ('0),
    .dout        (cal_dout),
    .bist_en     (en_q),
    .bist_enable (mask_q[2]),
    .bist_port   (port_q),
    .bist_wen    (wen_q),
    .bist_ren    (ren_q),
    .bist_addr   (addr_q),
    .bist_data   (data_q),
    .bist_check  (check_q),
    .bist_expect (expect_q),
    .bist_clear  (clear_q),
    .fail        (fail[2]),
    .fail_port   (fail_port[2]),
    .fail_addr   (fail_addr[2])
  );

  // HOLD WATCH
  // No functional MEN may reach a macro while the registered bist_run is high.
  int hold_leaks = 0;

  always @(posedge clk) begin
    if (run_q && (u_coef.u_sram.A_MEN || u_coef.u_sram.B_MEN || u_delay.u_sram.A_MEN
        || u_delay.u_sram.B_MEN || u_cal.u_sram.A_MEN)) begin
      hold_leaks <= hold_leaks + 1;
    end
  end

  // MARGIN WATCH
  // Cycles between the bist_run and bist_en edges at the controller.
  int cycle = 0;
  int run_rise = 0;
  int run_fall = 0;
  int en_rise = 0;
  int en_fall = 0;
  logic run_before = 1'b0;
  logic en_before = 1'b0;

  int last_check = 0;
  int clear_cycle = 0;
  int done_rise = 0;
  logic done_before = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    run_before <= bist_run;
    en_before <= bist_en;
    done_before <= done;
    if (bist_run && !run_before) run_rise <= cycle;
    if (!bist_run && run_before) run_fall <= cycle;
    if (bist_en && !en_before) en_rise <= cycle;
    if (!bist_en && en_before) en_fall <= cycle;
    if (bist_check) last_check <= cycle;
    if (bist_clear) clear_cycle <= cycle;
    if (done && !done_before) done_rise <= cycle;
  end

  // SEQUENCE WATCH
  // Every BIST access at the wrappers is compared with March C- written out
  // here: port, write, address and data background, in order.
  logic [11:0] expected_ops [$];
  int sequence_errors = 0;

  task automatic expect_march();
    int elements [6] = '{1, 2, 2, 2, 2, 1};
    expected_ops.delete();
    for (int port = 0; port < 2; port++) begin
      for (int element = 0; element < 6; element++) begin
        for (int step = 0; step < 256; step++) begin
          logic [7:0] address;
          address = ((element == 3) || (element == 4)) ? 8'(255 - step) : 8'(step);
          for (int op = 0; op < elements[element]; op++) begin
            logic write;
            logic value;
            write = (element == 0) || (op == 1);
            value = write && ((element == 1) || (element == 3));
            expected_ops.push_back({1'(port), write, address, value, 1'b0});
          end
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (en_q && (wen_q || ren_q)) begin
      if (expected_ops.size() == 0) begin
        sequence_errors <= sequence_errors + 1;
      end else begin
        if (expected_ops[0] != {port_q, wen_q, addr_q, data_q && wen_q, ren_q && wen_q}) begin
          sequence_errors <= sequence_errors + 1;
        end
        void'(expected_ops.pop_front());
      end
    end
  end

  // RUN
  task automatic run_march(input string name);
    int waited;
    int reads_a;
    int writes_a;
    int reads_b;
    int writes_b;
    reads_a = u_delay.u_sram.a_bist_reads;
    writes_a = u_delay.u_sram.a_bist_writes;
    reads_b = u_delay.u_sram.b_bist_reads;
    writes_b = u_delay.u_sram.b_bist_writes;
    expect_march();
    @(negedge clk);
    start = 1'b1;
    waited = 0;
    while (done && (waited < 100)) begin
      @(negedge clk);
      waited++;
    end
    while (!done && (waited < 20000)) begin
      @(negedge clk);
      waited++;
    end
    check(done && (waited < 20000), {name, ": done"});
    check(!aborted, {name, ": not aborted"});
    start = 1'b0;
    repeat (4) @(negedge clk);
    check(run_rise + 3 <= en_rise, {name, ": bist_run leads bist_en by 3 cycles or more"});
    check(en_fall + 3 <= run_fall, {name, ": bist_run trails bist_en by 3 cycles or more"});
    check(clear_cycle == run_rise, {name, ": bist_clear with the rise of bist_run"});
    check(done_rise == last_check + 17, {name, ": done 17 cycles after the last check"});
    if (mask[1]) begin
      check(u_delay.u_sram.a_bist_reads - reads_a == 1280, {name, ": 1280 reads on port A"});
      check(u_delay.u_sram.a_bist_writes - writes_a == 1280, {name, ": 1280 writes on port A"});
      check(u_delay.u_sram.b_bist_reads - reads_b == 1280, {name, ": 1280 reads on port B"});
      check(u_delay.u_sram.b_bist_writes - writes_b == 1280, {name, ": 1280 writes on port B"});
    end else begin
      check(u_delay.u_sram.a_bist_reads == reads_a, {name, ": no BIST access when masked"});
    end
    check((sequence_errors == 0) && (expected_ops.size() == 0), {name, ": March C- sequence"});
    check(u_delay.u_sram.protocol_errors == 0, {name, ": datasheet rules around BIST_EN"});
    check(hold_leaks == 0, {name, ": functional enables held low"});
  endtask

  task automatic set_fault(input bit on_a, input bit on_b, input logic [7:0] address, input logic [3:0] bit_index);
    u_delay.u_sram.fault_on_a = on_a;
    u_delay.u_sram.fault_on_b = on_b;
    u_delay.u_sram.fault_addr = address;
    u_delay.u_sram.fault_bit = bit_index;
  endtask

  task automatic expect_result(input string name, input logic delay_fail, input logic delay_port,
                               input logic [7:0] delay_addr);
    check(fail[0] == 1'b0, {name, ": coefficient SRAM passes"});
    check(fail[2] == 1'b0, {name, ": calibration SRAM passes"});
    check(fail[1] == delay_fail, {name, ": delay-line fail flag"});
    if (delay_fail) begin
      check(fail_port[1] == delay_port, {name, ": first failing port"});
      check(fail_addr[1] == delay_addr, {name, ": first failing address"});
      $display("%s: fail port %0d address 0x%02h", name, fail_port[1], fail_addr[1]);
    end
  endtask

  initial begin
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    // A word that a masked run must leave alone
    func_wen = 1'b1;
    func_addr = 8'h10;
    func_din = 16'h1234;
    @(negedge clk);
    func_wen = 1'b0;
    repeat (2) @(negedge clk);
    check(delay_b_dout == 16'h1234, "functional write and read");

    set_fault(1'b0, 1'b0, 8'h00, 4'd0);
    run_march("good SRAMs");
    expect_result("good SRAMs", 1'b0, 1'b0, 8'h00);

    set_fault(1'b1, 1'b1, 8'h5A, 4'd3);
    run_march("fault at 0x5A bit 3");
    expect_result("fault at 0x5A bit 3", 1'b1, 1'b0, 8'h5A);

    set_fault(1'b0, 1'b1, 8'hC3, 4'd15);
    run_march("fault at 0xC3 bit 15, port B");
    expect_result("fault at 0xC3 bit 15, port B", 1'b1, 1'b1, 8'hC3);

    set_fault(1'b1, 1'b0, 8'hFF, 4'd0);
    run_march("fault at 0xFF bit 0, port A");
    expect_result("fault at 0xFF bit 0, port A", 1'b1, 1'b0, 8'hFF);

    set_fault(1'b0, 1'b0, 8'h00, 4'd0);
    run_march("good SRAMs after failures");
    expect_result("good SRAMs after failures", 1'b0, 1'b0, 8'h00);

    // Masked delay line: untested, passed and its content kept
    func_wen = 1'b1;
    func_addr = 8'h10;
    func_din = 16'h1234;
    @(negedge clk);
    func_wen = 1'b0;
    set_fault(1'b1, 1'b1, 8'h5A, 4'd3);
    mask = 10'b11_1111_1101;
    run_march("delay line masked");
    expect_result("delay line masked", 1'b0, 1'b0, 8'h00);
    repeat (2) @(negedge clk);
    check(delay_b_dout == 16'h1234, "masked SRAM keeps its content");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("collar test failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
