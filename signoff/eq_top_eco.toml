include = "signoff/eq_top_common.toml"

# Release 1.4: the configuration decoder learns address 0x132 of each
# feedline, made as an ECO on the release 1.3 top with the ECO'd partition's
# views and GDS.
[vars]
sources = "build/eco/src"
build = "build/eco"

# The netlist is not kept, since the decoder's address check changes: two
# nets of the old decoder hand their loads to 22 cells copied from the new
# netlist, and the two cells left without loads are removed. The routing is
# not kept either, because those nets and the repair's are routed again.
[frozen]
start = "build/eq_top/final/eq_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["remap6376", "remap6377"]
reason = "the decoder's cells left without loads by the change"

# ECO TARGETS
# Set from the change before its sign-off: the decoder's patch and its
# repair, no release cell moved, and slack within 0.05 ns of release 1.3's
# (setup +0.112 ns, hold +0.074 ns).
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 5

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200

[[goal]]
figure = "setup_slack_ns"
min = 0.062

[[goal]]
figure = "hold_slack_ns"
min = 0.024
