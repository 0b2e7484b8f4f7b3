# Outline of the top. The width is four partitions and three channels. The
# strip above them is sized so that the top's own cells, counted as scan
# flops, and the two calibration banks fill 54% of the strip less the
# keep-out. It is never lower than the keep-out plus its clearance. The DAC
# strip under the partitions comes on top.
source $::env(TOP_PLAN)

set block [ord::get_db_block]
set db [ord::get_db]
lassign [top_plan::master_size $top_plan::partition_master] partition_width partition_height
lassign [top_plan::site_size $::env(PLACE_SITE)] site_width row_height

# CELL AREA
lassign [top_plan::master_size $top_plan::scan_flop_master] scan_width scan_height
set scan_area [expr { $scan_width * $scan_height }]
set cell_area 0.0
set bank_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [top_plan::um [$master getWidth]] * [top_plan::um [$master getHeight]] }]
  if { [$master getName] eq $top_plan::partition_master } {
    continue
  } elseif { [$master isBlock] } {
    set bank_area [expr { $bank_area + $area }]
  } elseif { [string match sg13g2_dfrbp* [$master getName]] } {
    set cell_area [expr { $cell_area + $scan_area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# OUTLINE
set width [expr { 4 * $partition_width + 3 * $top_plan::channel }]
set width [expr { ceil($width / $site_width - 1e-6) * $site_width }]
set keepout_area [expr { $top_plan::keepout * $top_plan::keepout }]
set strip_needed [expr { (($cell_area + $bank_area) / $top_plan::utilization + $keepout_area) / $width }]
set strip_least [expr { $top_plan::keepout + $top_plan::keepout_clearance }]
set strip [expr { max($strip_needed, $strip_least) }]
set partition_top [top_plan::partition_top]
set height [expr { ceil(($partition_top + $strip) / $row_height - 1e-6) * $row_height }]
set strip [expr { $height - $partition_top }]
set logic_region [expr { $width * $strip - $keepout_area }]

utl::info FLW 102 [format "Top outline: cells %.0f um2 after the scan swap, banks %.0f um2, partition %.2f x %.2f um." \
  $cell_area $bank_area $partition_width $partition_height]
utl::info FLW 103 [format "Top outline: strip %.2f um (%.2f for 54%%, at least %.2f), DAC strip %.2f um, die %.2f x %.2f um, logic region %.0f um2 at %.1f%%." \
  $strip $strip_needed $strip_least $top_plan::dac_strip $width $height $logic_region [expr { 100.0 * ($cell_area + $bank_area) / $logic_region }]]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
