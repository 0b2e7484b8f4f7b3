# LIBRARIES AND NETLISTS
# The partition's netlist comes first, so that the top links its instances to
# the partition's cells and not to a timing view.
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

# PARASITICS
# Each copy of the partition gets the partition's own extraction.
proc read_parasitics {} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach instance $::env(FLAT_INSTANCES) {
        read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
    }
}
read_parasitics

# CONSTRAINTS
# The SDC sees a built tree, so its port budgets count from the mean arrival.
set ::clock_tree_built 1
set here [pwd]
cd $::env(FLAT_ROOT)
source $::env(FLAT_SDC)
cd $here
foreach clock [all_clocks] { set_propagated_clock $clock }
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# A load that the SDC set after the arrivals were asked for is timed only once
# the parasitics are read again.
read_parasitics

# REPORTS
set out $::env(FLAT_REPORT)
report_worst_slack -max -digits 4 > $out
report_worst_slack -min -digits 4 >> $out
report_tns -max -digits 4 >> $out
report_tns -min -digits 4 >> $out
report_clock_latency -digits 4 >> $out
report_clock_skew -digits 4 >> $out
report_clock_skew -hold -digits 4 >> $out
report_checks -path_delay max -group_path_count 3 -digits 4 > $::env(FLAT_PATHS)
report_checks -path_delay min -group_path_count 3 -digits 4 >> $::env(FLAT_PATHS)
report_parasitic_annotation -report_unannotated > $::env(FLAT_UNANNOTATED)

# Clock slew at every register and macro clock pin
set file [open $out a]
foreach clock [all_clocks] {
    set worst 0.0
    set where none
    foreach pin [all_registers -clock $clock -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    puts $file "clock slew [get_name $clock] $worst $where"
}
puts $file "report end"
close $file
