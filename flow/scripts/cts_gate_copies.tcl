# CLOCK GATE COPIES
# A clock gate that drives a hundred registers or more sits at the root of a
# subtree of its own, so its clock pin is reached up to 0.8 ns before its
# registers, and the check on its enable sees all of that as skew. Ahead of
# the tree, each gate is copied once for every group of at most four of its
# registers, so that every copy drives one leaf and the tree balances the
# copies against the other leaves. The groups are made by halving the
# registers' spread along its longer side until each group is small enough.
# The copies share the gate's clock, enable and scan enable, so the logic is
# unchanged.

set block [ord::get_db_block]
set group_size 4

proc clock_gate_groups { iterms size } {
  if { [llength $iterms] <= $size } {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set keyed {}
  foreach iterm $iterms {
    set location [$iterm getAvgXY]
    lappend keyed [list [lindex $location $axis] [$iterm getId] $iterm]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $entry 2]
  }
  set half [expr { [llength $sorted] / 2 }]
  return [concat [clock_gate_groups [lrange $sorted 0 [expr { $half - 1 }]] $size] \
    [clock_gate_groups [lrange $sorted $half end] $size]]
}

set gates {}
foreach inst [$block getInsts] {
  if { [string match "sg13g2_slgcp_*" [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
if { [llength $gates] == 0 } {
  utl::error FLW 150 "No clock gate found to copy."
}

set copies 0
foreach gate [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $gates] {
  set master [$gate getMaster]
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  set groups [clock_gate_groups $sinks $group_size]
  # The gate itself takes the first group; each other group gets a copy.
  set number 0
  foreach group $groups {
    if { $number == 0 } {
      set driver $gate
    } else {
      set name "[$gate getName]_copy$number"
      set driver [odb::dbInst_create $block $master $name]
      foreach pin { CLK GATE SCE } {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      $net setSigType CLOCK
      [$driver findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    $driver setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $driver setPlacementStatus PLACED
    incr number
  }
  utl::info FLW 151 [format "%s: %d registers in %d groups." [$gate getName] [llength $sinks] [llength $groups]]
}
utl::info FLW 152 "$copies clock gate copies added."

# The enables now drive a copy at every leaf: buffer them before the tree.
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
