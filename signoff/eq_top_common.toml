include = "signoff/eq_top.limits.toml"
design = "$sources/designs/eq_top.json"

# In scan shift and capture the tester drives clk_core and clk_rx in phase,
# and those modes' constraints time them together.
related_clocks = [["clk_core", "clk_rx"]]

[files]
synth = "$build/eq_top/synth/eq_top.v"
def = "$build/eq_top/final/eq_top.def"
gds = "$build/eq_top/final/eq_top.gds"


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

# The resets are asynchronous. Their zero input delay only starts the timer at
# the pin, and a maximum delay bounds them.
[[timing.port]]
name = ["rst_core_n", "rst_rx_n", "trst_n"]
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 20

# PARTITION
[[macro]]
name = "eq_feedline"
lef = "$build/eq_feedline/views/eq_feedline.lef"
gds = "$build/eq_feedline/final/eq_feedline.gds"
lib = { slow = "$build/eq_feedline/views/eq_feedline_slow.lib", typical = "$build/eq_feedline/views/eq_feedline_typ.lib", fast = "$build/eq_feedline/views/eq_feedline_fast.lib" }

# SCAN
# The stitched chains reach each partition's scan inputs through the top's
# own flops and lockup latches, where the RTL wires them to the scan_in ports.
# With scan_en low a partition never reads its scan inputs (its own sign-off
# proves it with scan_en held low), so they are held low here too.
[[inserted]]
hold = { scan_en = 0, "u_feedline*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after the first global placement, so the RTL's scan outputs are tied low and the partitions' scan inputs are driven by the top's chains"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes between clk_rx and clk_core or between the top and a partition"

[[allow]]
what = "unread_input"
names = ["up_tlast"]
reason = "every packet is one beat, so the stream's last flag carries nothing"

# CROSSINGS
# In the test modes the reset synchronizers are bypassed, so the tester drives
# every register's reset straight from the pins.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rx_n", "trst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers and the tester changes the resets only between patterns"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray", "u_rx_fifo.overflow_gray", "u_rx_fifo.read_gray", "u_test_ctrl.u_tap.mbist_start", "u_test_ctrl.u_mbist.done"]
reason = "Gray-coded FIFO pointers and the overflow count, MBIST start and MBIST done, each into a two-flop synchronizer. Done also enters a second one whose first stage samples at the falling tck edge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.u_sample.meta"]
reason = "the core reset pin is sampled by a two-flop synchronizer that announces the reset before it acts"

[[crossing]]
scheme = "reset"
from = ["rst_rx_n"]
to = ["u_rx_fifo.u_rx_reset.meta", "u_rx_fifo.u_rx_reset.sync"]
reason = "receive reset synchronizer, asserted asynchronously and released on clk_rx"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.request_n", "u_rx_fifo.u_rx_reset.sync"]
reason = "each side's reset state reaches the other side of the receive FIFO through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.storage"]
to = ["u_rx_fifo.pair_data"]
reason = "a FIFO word is read only once the synchronized write pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_test_ctrl.u_tap.mbist_mask"]
to = ["u_test_ctrl.u_mbist.bist_mask"]
reason = "the SRAM mask is held while start rises and is taken on the synchronized start"

[[crossing]]
scheme = "synchroniser"
from = ["u_cal_bank0.u_collar.fail", "u_cal_bank0.u_collar.fail_addr", "u_cal_bank0.u_collar.fail_port", "u_cal_bank1.u_collar.fail", "u_cal_bank1.u_collar.fail_addr", "u_cal_bank1.u_collar.fail_port", "u_feedline*.bist_fail", "u_feedline*.bist_fail_addr", "u_feedline*.bist_fail_port", "u_test_ctrl.u_mbist.aborted"]
reason = "the MBIST results, each into a two-flop synchronizer sampled at the same tck edges as done. The controller sets them a cycle or more ahead of done and holds them while done is high, and a core reset clears done with them, so the TAP shows the synchronized results only while done was high when they were sampled and half a tck period later"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously from TRST, and the tester holds TMS high while it releases it, so the controller stays in Test-Logic-Reset"

# The scan chains pass between clk_rx and clk_core at a lockup latch ahead of
# a partition's scan input and at the chain that ends on a receive FIFO word.
# Data moves there only while scan_en is high, when the tester drives both
# clocks in phase. Which partitions' chains start on a clk_rx lockup follows
# the stitching by location.
[[crossing]]
scheme = "other"
from = ["scan_lockup_*_*"]
to = ["u_feedline*.scan_in"]
modes = ["func", "bist"]
reason = "scan shift path only, closed while scan_en is held low in func and bist"

[[crossing]]
scheme = "other"
from = ["u_rx_fifo.storage"]
to = ["scan_out"]
modes = ["func", "bist"]
reason = "the last flop of a scan chain is a receive FIFO word, which the placement picks, read at scan_out only in shift"

