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
