foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps would hide the cells, so they are left out of the picture.
set block [ord::get_db_block]
foreach net_name { VDD VSS } {
  foreach swire [[$block findNet $net_name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
