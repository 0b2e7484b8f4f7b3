{
  "top": "eq_feedline",
  "files": [
    "rtl/common/eq_pkg.sv",
    "rtl/common/eq_clock_gate.sv",
    "rtl/test/eq_sram_coef.sv",
    "rtl/test/eq_sram_collar.sv",
    "rtl/test/eq_sram_delay.sv",
    "rtl/feedline/eq_coefficient_store.sv",
    "rtl/feedline/eq_complex_gain.sv",
    "rtl/feedline/eq_delay_line.sv",
    "rtl/feedline/eq_enable_ring.sv",
    "rtl/feedline/eq_feedline.sv",
    "rtl/feedline/eq_feedline_config.sv",
    "rtl/feedline/eq_iir_section.sv",
    "rtl/feedline/eq_mixer.sv",
    "rtl/feedline/eq_sincos.sv",
    "rtl/feedline/eq_sine_table.sv",
    "rtl/feedline/eq_tone.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "eq_tb",
    "files": [
      "rtl/common/eq_reset_sync.sv",
      "rtl/common/eq_sync.sv",
      "rtl/test/eq_mbist.sv",
      "rtl/test/eq_sram_cal.sv",
      "rtl/test/eq_tap.sv",
      "rtl/test/eq_test_ctrl.sv",
      "rtl/top/eq_cal_access.sv",
      "rtl/top/eq_cal_correlator.sv",
      "rtl/top/eq_cal_engine.sv",
      "rtl/top/eq_config_decoder.sv",
      "rtl/top/eq_config_queue.sv",
      "rtl/top/eq_core_reset.sv",
      "rtl/top/eq_response_fifo.sv",
      "rtl/top/eq_rx_fifo.sv",
      "rtl/top/eq_stream_input.sv",
      "rtl/top/eq_sync_bus.sv",
      "rtl/top/eq_top.sv",
      "rtl/top/eq_top_registers.sv",
      "tb/eq_sram_models.sv",
      "tb/eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_feedline0",
    "plusargs": [
      "+test=workload",
      "+test=delay",
      "+test=gaps",
      "+test=underrun",
      "+test=iir",
      "+test=format",
      "+test=config",
      "+test=calibration",
      "+test=resets",
      "+test=mbist",
      "+test=mbist_faults +sram_faults=u_feedline0:coefficient:A:0x3c:17:1,u_feedline0:delay:A:0xc3:9:0,u_feedline3:delay:A:0xf0:15:0,u_feedline3:delay:B:0x0f:2:1,u_cal_bank1:calibration:A:0x80:63:1",
      "+test=mbist_faults +sram_faults=u_feedline0:coefficient:B:0x5a:31:0,u_feedline0:delay:B:0xa5:0:1,u_feedline1:coefficient:B:0x10:4:0,u_feedline1:coefficient:B:0xe0:20:1,u_cal_bank0:calibration:A:0xff:40:0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/feedline.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/eq_feedline/config.mk",
    "sdc": [
      "constraints/eq_feedline/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
