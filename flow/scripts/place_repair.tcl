# Setup repair at placement. Hold waits for the clock tree, since ideal
# clocks would pad paths that the tree moves anyway.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
