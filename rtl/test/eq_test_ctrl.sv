// Test controller: the TAP in the tck domain and the MBIST controller in clk_core.
module eq_test_ctrl (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        bist_run,
  output logic        bist_en,
  output logic        bist_port,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  output logic        bist_clear,
  output logic [9:0]  bist_mask,
  input  logic [9:0]  fail,
  input  logic [9:0]  fail_port,
  input  logic [79:0] fail_addr    // SRAM k at [8k+7:8k]
);

  logic       mbist_start;
  logic [9:0] mbist_mask;
  logic       mbist_done;
  logic       mbist_aborted;

  // TAP (tck, off the scan chains)
  eq_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .mbist_start   (mbist_start),
    .mbist_mask    (mbist_mask),
    .mbist_done    (mbist_done),
    .mbist_aborted (mbist_aborted),
    .fail          (fail),
    .fail_port     (fail_port),
    .fail_addr     (fail_addr)
  );

  // MBIST CONTROLLER (clk_core)
  eq_mbist u_mbist (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .start       (mbist_start),
    .mask        (mbist_mask),
    .done        (mbist_done),
    .aborted     (mbist_aborted),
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

endmodule
