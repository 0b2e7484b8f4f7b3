include = "signoff/eq_feedline.limits.toml"
design = "$sources/designs/eq_feedline.json"

[files]
synth = "$build/eq_feedline/synth/eq_feedline.v"
def = "$build/eq_feedline/final/eq_feedline.def"
gds = "$build/eq_feedline/final/eq_feedline.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/eq_feedline/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_feedline/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/eq_feedline/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/eq_feedline/bist.sdc"]

# PORT BUDGETS
# Not the specification's. Every north-edge bus is registered in the top
# right above the partition and again in the partition's north band, so the
# edge splits the period in half. The scan input comes from a lockup latch in
# the top that opens on the falling edge, and the scan output and the test
# controls cross the strip to the top's scan pins, which have 40% of the
# period, with 2.1 ns of wire. The DAC word keeps the top's budget and 0.4 ns
# for the top's port buffer.
[[timing.port]]
name = ["rst_core_n", "env_*", "cfg_*", "cal_*", "bist_*", "sram_hold"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 4.271]

[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.7]

[[timing.port]]
name = ["scan_out*", "scan_en", "test_mode"]
modes = ["func", "bist"]
input_ns = [0.0, 4.957]
output_ns = [0.0, 4.957]

[[timing.port]]
name = ["scan_out*", "scan_en", "test_mode"]
modes = ["shift", "capture"]
input_ns = [0.0, 18.1]
output_ns = [0.0, 18.1]

[[timing.port]]
name = "dac_data*"
modes = ["func", "bist"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "dac_data*"
modes = ["shift", "capture"]
output_ns = [0.0, 16.4]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after the first global placement, so the RTL's scan outputs are tied low"

# The partition is tested where it stands, in the top's bench, so the top's
# calibration SRAM needs its simulation model here too. The bench's own SRAM
# models stand in for the kit's at both levels.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["$sources/tb/eq_sram_models.sv"]

# PARTITION PORTS
# The top's bench cannot see the partition's own ports, so a bench of the
# partition alone checks its outputs through a reset and cfg_ready after a read.
[[extra_bench]]
top = "eq_feedline_ports_tb"
files = ["$sources/tb/eq_sram_models.sv", "$sources/tb/eq_feedline_ports_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=ports"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the reset bypass sits in the top, and the partition keeps the port for the chip's pin map"
