include = "signoff/eq_feedline_common.toml"

# Release 1.4: the DAC format register, made as an ECO on the release 1.3
# partition. Its sources are the patched copy, and its layout starts from the
# release's routed database as make rebuilds it.
[vars]
sources = "build/eco/src"
build = "build/eco"

# The ECO takes the cones of the complex gain's 32 product registers whole
# from the reference netlist, which builds them otherwise than release 1.3,
# so the release's cells of the old cones (some 3,900) are removed, with
# the eleven of the replaced read mux of cfg_rdata bit 0. They are too many
# to list by name, so placement is not kept here: the goals below hold every
# release cell that stays where it stood (cells_moved) and bound the cells
# removed. The new dac_format flop joins the clock tree at the leaf of its
# nearest flop.
[frozen]
start = "build/eq_feedline/final/eq_feedline.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_config.dac_format$_DFFE_PN0P_"]
reason = "the new register's flop on the core clock's tree"

# ECO TARGETS
# Release 1.4's first targets were one flop, the cones of four registers and
# a buffer or two (at most 40 cells added, 15 removed, 150 nets routed
# again). The ECO now also takes the 32 product cones whole from the
# reference, so the targets are restated before the sign-off run from the
# cone search's counts (3,620 cells copied, 1 flop, some 3,900 release cells
# left without loads) and a trial of the ECO's layout step (3,834 cells
# added with the repair's, 3,883 removed, 8,216 nets routed again): about 5%
# above those. No release cell moves, and the slack stays within 0.05 ns of
# release 1.3's (setup +0.053 ns, hold +0.086 ns), as before.
[[goal]]
figure = "cells_added"
max = 4000

[[goal]]
figure = "cells_removed"
max = 4000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8600

[[goal]]
figure = "setup_slack_ns"
min = 0.003

[[goal]]
figure = "hold_slack_ns"
min = 0.036
