# Every input port whose net reaches anything but a buffer or an antenna
# diode gets a buffer beside its pin, named after the given stem. Repairs can
# rebuild logic onto an input's net or remove its buffer; the top's tree step
# and the ECO of both levels call this after their repairs. Returns the
# number of ports buffered.
proc buffer_bare_inputs { block stem } {
  set count 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if { [$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if { ![string match "sg13g2_buf_*" $master] && ![string match "sg13g2_antenna*" $master] } {
        set bare 1
      }
    }
    if { $bare } {
      set box [[lindex [$port getBPins] 0] getBBox]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name $stem -net_name $stem
      incr count
    }
  }
  return $count
}
