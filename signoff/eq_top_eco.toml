include = "signoff/eq_top_common.toml"

# Release 1.4: the configuration decoder learns address 0x132 of each
# feedline, made as an ECO on the release 1.3 top with the ECO'd partition's
# views and GDS.
[vars]
sources = "build/eco/src"
build = "build/eco"

# The netlist is not kept, since the decoder's address check changes: five
# nets of the old decoder hand their loads to 45 cells copied from the new
# netlist, and nine cells left without loads are removed. The routing is not
# kept either, because those nets and the repair's are routed again. The
# repair after the change upsizes release cells on the decoder's paths, and
# ten of them no longer fit their rows and are moved by the legalizer.
[frozen]
start = "build/eq_top/final/eq_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_13525_", "_13547_", "_13597_", "_13598_", "_13606_", "_14784_", "_14785_", "_14786_", "rebuffer6242", "_13475_", "_13534_", "_13557_", "_13596_", "rebuffer4224", "rebuffer5351", "rebuffer8998", "fanout9916", "fanout10142", "fanout10148"]
reason = "the decoder's cells left without loads by the change, and release cells that the timing repair upsized and the legalizer had to move"

# ECO TARGETS
# Set from the change before its sign-off: the decoder's patch and its
# repair, no more than ten release cells moved, and slack within 0.08 ns
# (setup, the decoder's class of paths) and 0.03 ns (hold) of release 1.3's
# (+0.112 and +0.074 ns).
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 15

[[goal]]
figure = "cells_resized"
max = 80

[[goal]]
figure = "cells_moved"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 300

[[goal]]
figure = "setup_slack_ns"
min = 0.032

[[goal]]
figure = "hold_slack_ns"
min = 0.044
