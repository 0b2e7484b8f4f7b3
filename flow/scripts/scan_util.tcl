namespace eval scan {
  variable flop_masters { sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1 sg13g2_dfrbp_2 }
  variable scan_master sg13g2_sdfrbpq_1
  variable lockup_master sg13g2_dllrq_1
  variable tie_high_master sg13g2_tiehi
}

proc scan::driver_of { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

# The port (or the last cell) that a clock pin is traced back to, through
# buffers, inverters and clock gates. A gated clock thus counts as its source.
proc scan::clock_root { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return unconnected
    }
    lassign [scan::driver_of $net] kind driver
    if { $kind eq "port" } {
      return $driver
    }
    if { $kind eq "none" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    set next ""
    foreach pin { CLK A } {
      set candidate [$inst findITerm $pin]
      if { $candidate ne "NULL" } {
        set next $candidate
        break
      }
    }
    set inputs 0
    foreach candidate [$inst getITerms] {
      if { [$candidate isInputSignal] } {
        incr inputs
      }
    }
    if { $next eq "" || ([$next getMTerm] ne "NULL" && [[$next getMTerm] getName] eq "A" && $inputs != 1) } {
      return [$inst getName]
    }
    set iterm $next
  }
  return [$iterm getName]
}

proc scan::port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 9110 "Port $name is missing; scan ports must stand in the RTL."
  }
  return [$bterm getNet]
}

proc scan::is_scan_flop { inst } {
  return [expr { [[$inst getMaster] getName] eq $scan::scan_master }]
}

proc scan::matches_any { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# One record per scan flop: instance, centre x and y in microns, clock root.
proc scan::flop_records { block } {
  set records {}
  foreach inst [$block getInsts] {
    if { ![scan::is_scan_flop $inst] } {
      continue
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    lappend records [list $inst $x $y [scan::clock_root [$inst findITerm CLK]]]
  }
  return $records
}

# A first synchronizer stage is a flop whose data comes straight from a flop
# of another clock, or one that the settings name.
proc scan::is_first_stage { record clock_of patterns } {
  lassign $record inst x y clock
  if { [scan::matches_any [$inst getName] $patterns] } {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if { $net eq "NULL" } {
    return 0
  }
  lassign [scan::driver_of $net] kind driver
  if { $kind ne "pin" } {
    return 0
  }
  set source [[$driver getInst] getName]
  return [expr { [dict exists $clock_of $source] && [dict get $clock_of $source] ne $clock }]
}

proc scan::clock_map { records } {
  set clock_of {}
  foreach record $records {
    dict set clock_of [[lindex $record 0] getName] [lindex $record 3]
  }
  return $clock_of
}

# Moves the last flop that is no first synchronizer stage to the end, so that
# a segment never hands a first stage's output to a port or latch.
proc scan::end_off_first_stage { order clock_of patterns } {
  set last [expr { [llength $order] - 1 }]
  for { set k $last } { $k > 0 } { incr k -1 } {
    if { ![scan::is_first_stage [lindex $order $k] $clock_of $patterns] } {
      break
    }
  }
  if { $k != $last } {
    set tail [lindex $order $k]
    set order [linsert [lreplace $order $k $k] end $tail]
  }
  return $order
}

# Rows of band_height, walked east and west in turn.
proc scan::snake { records descending } {
  variable band_height
  set bands {}
  foreach record $records {
    set band [expr { int(floor([lindex $record 2] / $band_height)) }]
    dict lappend bands $band $record
  }
  set order {}
  set band_keys [lsort -integer [dict keys $bands]]
  if { $descending } {
    set band_keys [lreverse $band_keys]
  }
  set eastward 1
  foreach band $band_keys {
    set members [lsort -real -index 1 [dict get $bands $band]]
    if { !$eastward } {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set eastward [expr { !$eastward }]
  }
  return $order
}

proc scan::place_beside { inst record } {
  lassign $record source x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# A lockup latch behind the flop of record, open while its clock is low.
# Returns the latch's output net.
proc scan::insert_lockup { block name input_net record } {
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster $scan::lockup_master] $name]
  set tie [odb::dbInst_create $block [$db findMaster $scan::tie_high_master] "${name}_tie"]
  set tie_net [odb::dbNet_create $block "${name}_reset_b"]
  set latch_net [odb::dbNet_create $block "${name}_q"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $input_net
  [$latch findITerm GATE_N] connect [[[lindex $record 0] findITerm CLK] getNet]
  [$latch findITerm Q] connect $latch_net
  scan::place_beside $latch $record
  scan::place_beside $tie $record
  return $latch_net
}

proc scan::input_net { block name } {
  set port [$block findBTerm $name]
  if { $port eq "NULL" } {
    utl::error FLW 9121 "Port $name is missing."
  }
  set net [$port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# The RTL ties each scan output low; that driver gives way to the chain's
# last flop, through a buffer placed beside it.
proc scan::drive_output { block name last_net record buffer_name } {
  set port [$block findBTerm $name]
  if { $port eq "NULL" } {
    utl::error FLW 9122 "Port $name is missing."
  }
  set net [$port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      if { [llength [$net getITerms]] == 1 && [[$driver getMaster] getName] eq "sg13g2_tielo" } {
        odb::dbInst_destroy $driver
      } else {
        utl::error FLW 9123 "$name is driven by [$driver getName], not by a tie cell."
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $buffer_name]
  [$buffer findITerm A] connect $last_net
  [$buffer findITerm X] connect $net
  scan::place_beside $buffer $record
}
