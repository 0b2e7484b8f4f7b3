rtl/top/eq_stream_input.sv
tests/unit/top/tb_stream_pacing.sv
