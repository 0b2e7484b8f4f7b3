# Rows are cut under the partitions and the banks, and end at the keep-out.
# The rows of the channels between partitions stay, because the grid draws
# its feeders only over rows and the channels carry the feeders that join the
# strip to the partitions. The slivers between and beside the banks are
# dropped, since no feeder reaches them.
source $::env(TOP_PLAN)

set minimum_row 30.0
set minimum_channel_row 10.0
cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y) -row_min_width $minimum_channel_row

# KEEP-OUT
set block [ord::get_db_block]
lassign [top_plan::die $block] die_width die_height
lassign [lmap value [top_plan::keepout_box $die_width $die_height] { ord::microns_to_dbu $value }] \
  keepout_left keepout_bottom keepout_right keepout_top
set halo [ord::microns_to_dbu $::env(MACRO_HALO_X)]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left - $halo } {
    continue
  }
  lassign [$row getOrigin] x y
  set site [$row getSite]
  set spacing [$row getSpacing]
  set sites [expr { ($keepout_left - $halo - $x) / $spacing }]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  if { $sites * $spacing >= [ord::microns_to_dbu $minimum_row] } {
    odb::dbRow_create $block $name $site $x $y $orient $direction $sites $spacing
  }
}
