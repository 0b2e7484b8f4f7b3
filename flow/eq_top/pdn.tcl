# Top grid. TopMetal2 straps run east to west over the whole block and join
# the partitions' TopMetal1 supply pins through TopVia2. TopMetal1 feeders
# run north to south in the strip and in every channel, and reach the strip's
# Metal1 rails in via stacks. The calibration banks get Metal5 straps across
# their Metal4 supply pins, as in the partition.
source $::env(TOP_PLAN)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRIP AND CHANNELS
# The feeder pitch is a thirty-second of the partition pitch, rounded to the
# manufacturing grid, so that one VDD and VSS pair lands in the middle of
# every channel. The Metal1 rails carry each row's current to the nearest
# feeder, so the pitch sets their current density. At 61.7 um the rails
# reached 71% of the DC limit at the workload; at 30.9 um they carry half.
# The grid leaves out a channel feeder that comes nearer than about 3 um to
# the partitions' TopMetal1 blockage, so the pair is 13 um wide in the 20 um
# channel.
lassign [top_plan::master_size $top_plan::partition_master] partition_width partition_height
set feeder_width 5.0
set feeder_spacing 3.0
set partition_pitch [expr { $partition_width + $top_plan::channel }]
set feeder_pitch [expr { round($partition_pitch / 32.0 / 0.005) * 0.005 }]
set feeder_offset [expr { fmod($partition_width + ($top_plan::channel - $feeder_width - $feeder_spacing) / 2.0, $feeder_pitch) }]
set feeder_offset [expr { round($feeder_offset / 0.005) * 0.005 }]

# TopMetal2 lines keep 5 um from a strap wider than 5 um where they run
# side by side for over 50 um (TM2.bR).
# They count from the partitions' south edge, so that the outermost strap of
# each rail, where the chip feeds it, lies over the partitions.
set strap_width 10.0
set strap_pitch 60.0
set strap_offset [expr { $top_plan::dac_strip + 5.0 }]

# DAC STRIP
# The strip under the partitions holds the DAC registers and port buffers
# at each partition's middle, 490 um from the nearest channel. Its Metal1
# rails alone dropped 6 to 8 mV over that run (VSS 1.23% in all), so the strip
# gets a pair of 4 um TopMetal2 straps of its own, fed by the channel and
# edge feeders and reaching the rails through short feeder stubs under the
# partitions. Both are narrow, so they may stand 3 um apart, and the upper
# one keeps 6.4 um from the first full strap.
set strip_strap_width 4.0
set strip_strap_spacing 3.0
set strip_strap_offset 3.5        ;# centre of the lower strap

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $feeder_width -spacing $feeder_spacing \
  -pitch $feeder_pitch -offset $feeder_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -spacing [expr { $strap_pitch / 2.0 - $strap_width }] \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $strip_strap_width -spacing $strip_strap_spacing \
  -pitch [expr { 2.0 * $top_plan::dac_strip }] -offset $strip_strap_offset -number_of_straps 2
# Each stack from a Metal1 rail to a feeder carries one row's current from
# about 15 um on either side, a few tenths of a milliampere at most, so four
# cuts a via suffice. Stacks the feeder's full 5 um wide blocked ten Metal2
# and Metal4 tracks at every rail of their net and cut the strip's horizontal
# capacity by a sixth in every gcell beside a feeder, where the global route
# overflowed.
add_pdn_connect -grid top -layers { Metal1 TopMetal1 } -max_columns 4
add_pdn_connect -grid top -layers { TopMetal1 TopMetal2 }

# CALIBRATION BANKS
define_pdn_grid -name banks -macro -cells $top_plan::bank_master -voltage_domains CORE \
  -halo { 2.0 6.0 }
add_pdn_stripe -grid banks -layer Metal5 -width 2.4 -pitch 16.8 -offset 4.2
add_pdn_connect -grid banks -layers { Metal4 Metal5 }
add_pdn_connect -grid banks -layers { Metal5 TopMetal1 }

# PARTITIONS
define_pdn_grid -name partitions -macro -cells $top_plan::partition_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers { TopMetal1 TopMetal2 }

