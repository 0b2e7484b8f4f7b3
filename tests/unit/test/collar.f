rtl/common/eq_sync.sv
rtl/test/eq_sram_collar.sv
rtl/test/eq_sram_coef.sv
rtl/test/eq_sram_delay.sv
rtl/test/eq_sram_cal.sv
rtl/test/eq_mbist.sv
tests/unit/test/fault_sram_2p_256x16.sv
tests/unit/test/tb_sram_collar.sv
