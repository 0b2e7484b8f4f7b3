source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb" }]

set failures {}
set summary [open $::env(FLOW_CHECKS_REPORT) w]
proc record { name failed detail } {
  upvar 1 summary summary failures failures
  puts $summary "$name: [expr { $failed ? {fail} : {pass} }] $detail"
  if { $failed } {
    lappend failures $name
  }
}

# CONSTRAINTS AS WRITTEN
# The flow's own copy of the constraints drops what matched nothing, so the
# original file is read and its warnings are counted.
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC)
set text [sta::redirect_string_end]
set unmatched {}
foreach line [split $text "\n"] {
  if { [regexp {not found|does nothing|matches nothing} $line] } {
    lappend unmatched $line
  }
}
record constraints_match [llength $unmatched] [join $unmatched "; "]

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set text [sta::redirect_string_end]
set count 0
regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $text -> count
record unconstrained_endpoints [expr { $count > 0 }] "$count [string range [string map {"\n" " "} $text] 0 400]"

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set manufacturing_grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni { FIRM LOCKED COVER } } {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "$name lies outside the core"
  }
  if { [$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid } {
    lappend problems "$name is off the manufacturing grid"
  }
  if { [$inst getOrient] ne "R0" } {
    lappend problems "$name is [$inst getOrient], its pins do not face south"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [string compare $name [$other getName]] < 0 &&
         [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
record macros [llength $problems] "[llength $macros] macros; [join $problems {; }]"

# SUPPLIES
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni { POWER GROUND } } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
    } elseif { [$net getSigType] ne $type } {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
    }
  }
  if { [llength $problems] > 20 } {
    break
  }
}
foreach net { VDD VSS } {
  if { [catch { check_power_grid -net $net } message] } {
    lappend problems "$net: $message"
  }
}
record supplies [llength $problems] [join $problems "; "]

puts $summary "result: [expr { [llength $failures] ? {fail} : {pass} }]"
close $summary
