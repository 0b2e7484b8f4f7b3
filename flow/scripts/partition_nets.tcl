source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/route_parasitics.tcl
read_corner_parasitics $::env(REPORT_SPEF)

# REPEATER CHAINS
# From each partition output down through buffers and inverters to the logic
# that it feeds, and from each partition input up to the logic that drives it.
proc repeater { inst } {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc net_line { net kind } {
  set driver ""
  set master ""
  set loads {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if { [$iterm isOutputSignal] } {
      set driver $name
      set master [[[$iterm getInst] getMaster] getName]
    } elseif { ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] } {
      lappend loads $name
    }
  }
  if { ![llength $loads] } {
    puts "$kind [$net getName] driver $driver $master loads 0"
    return
  }
  set slew 0.0
  foreach load $loads {
    set slew [expr { max($slew, [get_property [sta::find_pin $load] slew_max]) }]
  }
  set slack [get_property [sta::find_pin [lindex $loads 0]] slack_max]
  puts [format "%s %s driver %s %s loads %d cap_pf %.4f slew_ns %.3f slack_ns %s" $kind [$net getName] $driver $master \
    [llength $loads] [get_property [sta::find_net [$net getName]] capacitance] $slew $slack]
}

sta::redirect_file_begin $::env(PARTITION_NETS)
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "eq_feedline" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^(clk_|scan_)} [[$iterm getMTerm] getName]] } {
      continue
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if { [$iterm isOutputSignal] } {
      set frontier [list $net]
      while { [llength $frontier] } {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        net_line $net "out $pin"
        foreach load [$net getITerms] {
          if { ![$load isInputSignal] || ![repeater [$load getInst]] } {
            continue
          }
          foreach output [[$load getInst] getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend frontier [$output getNet]
            }
          }
        }
      }
    } else {
      while { $net ne "NULL" } {
        net_line $net "in $pin"
        set next "NULL"
        foreach source [$net getITerms] {
          if { [$source isOutputSignal] && [repeater [$source getInst]] } {
            foreach input [[$source getInst] getITerms] {
              if { [$input isInputSignal] } {
                set next [$input getNet]
              }
            }
          }
        }
        set net $next
      }
    }
  }
}
sta::redirect_file_end
