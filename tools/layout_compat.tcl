# OpenROAD's timer names its cone walks all_fanin and all_fanout; laypnr
# names them get_fanin and get_fanout, with the same options. The project's
# layout scripts and reports call OpenROAD's names, which this file supplies
# where the tool lacks them.
if { [info commands all_fanin] eq "" && [info commands get_fanin] ne "" } {
  proc all_fanin { args } { return [get_fanin {*}$args] }
}
if { [info commands all_fanout] eq "" && [info commands get_fanout] ne "" } {
  proc all_fanout { args } { return [get_fanout {*}$args] }
}
