include = "signoff/eq_feedline_common.toml"

# The resynthesized netlist builds the unchanged multipliers anew, so the
# equivalence of the layout with it needs more time than the release's.
patience = 4

# Release 1.4: the DAC format register, made as an ECO on the release 1.3
# partition. Its sources are the patched copy, and its layout starts from the
# release's routed database as make rebuilds it.
[vars]
sources = "build/eco/src"
build = "build/eco"

# The read mux of cfg_rdata bit 0 is rebuilt from the new netlist, so its
# eleven old cells are removed, and the new dac_format flop joins the clock
# tree at the leaf of its nearest flop.
[frozen]
start = "build/eq_feedline/final/eq_feedline.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_32492_", "_32497_", "_32498_", "_32499_", "_32500_", "_32501_", "_32503_", "_33437_", "_33438_", "_33493_", "_33496_", "u_config.dac_format$_DFFE_PN0P_"]
reason = "cells of the replaced read mux cone, and the new register's flop on the core clock's tree"

# ECO TARGETS
# Set from the change before its sign-off: one flop, the cones of four
# registers and a buffer or two, no release cell moved, and slack within
# 0.05 ns of release 1.3's (setup +0.053 ns, hold +0.086 ns).
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 15

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150

[[goal]]
figure = "setup_slack_ns"
min = 0.003

[[goal]]
figure = "hold_slack_ns"
min = 0.036
