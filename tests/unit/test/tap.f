rtl/common/eq_pkg.sv
rtl/common/eq_sync.sv
rtl/top/eq_sync_bus.sv
rtl/test/eq_sram_collar.sv
rtl/test/eq_sram_delay.sv
rtl/test/eq_mbist.sv
rtl/test/eq_tap.sv
rtl/test/eq_test_ctrl.sv
tests/unit/test/fault_sram_2p_256x16.sv
tests/unit/test/tb_tap.sv
