source $::env(FLOW_SCRIPTS)/scan_util.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster $scan::scan_master]
set scan_enable [scan::port_net $block scan_en]
set excluded_clocks [expr { [info exists ::env(SCAN_EXCLUDED_CLOCKS)] ? $::env(SCAN_EXCLUDED_CLOCKS) : "" }]

# SWAP
# Each flop keeps its name. SCD takes its own Q until the chains are
# stitched, and flops clocked from SCAN_EXCLUDED_CLOCKS stay as they are.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { $master_name ni $scan::flop_masters } {
    continue
  }
  if { [scan::clock_root [$inst findITerm CLK]] in $excluded_clocks } {
    incr kept
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin { D CLK RESET_B Q } {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inverted [$inst findITerm Q_N]
  if { $inverted ne "NULL" && [$inverted getNet] ne "NULL" } {
    utl::error FLW 9111 "$name uses Q_N, which the scan flop lacks; bar $master_name in synthesis."
  }

  if { [dict get $nets Q] eq "NULL" } {
    dict set nets Q [odb::dbNet_create $block "${name}_scan_q"]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for { pin net } $nets {
    if { $net ne "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [dict get $nets Q]
  incr swapped
}
utl::info FLW 9112 "Scan swap: $swapped flops now $scan::scan_master, $kept left on excluded clocks."
