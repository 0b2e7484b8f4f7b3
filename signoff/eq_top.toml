include = "signoff/eq_top.limits.toml"
design = "designs/eq_top.json"

# In scan shift and capture the tester drives clk_core and clk_rx in phase,
# and those modes' constraints time them together.
related_clocks = [["clk_core", "clk_rx"]]

[files]
synth = "build/eq_top/synth/eq_top.v"
def = "build/eq_top/final/eq_top.def"
gds = "build/eq_top/final/eq_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/eq_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/eq_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/eq_top/bist.sdc"]

# Scan pins carry no data outside the scan modes, but the flops that they
# reach are timed at the functional clock, so they keep the specification's
# 40% of the period there too.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

# PARTITION
[[macro]]
name = "eq_feedline"
lef = "build/eq_feedline/views/eq_feedline.lef"
gds = "build/eq_feedline/final/eq_feedline.gds"
lib = { slow = "build/eq_feedline/views/eq_feedline_slow.lib", typical = "build/eq_feedline/views/eq_feedline_typ.lib", fast = "build/eq_feedline/views/eq_feedline_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after the first global placement, so the RTL's scan outputs are tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes between clk_rx and clk_core or between the top and a partition"

[[allow]]
what = "unread_input"
names = ["up_tlast"]
reason = "every packet is one beat, so the stream's last flag carries nothing"
