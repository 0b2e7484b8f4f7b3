# Extracts the routed layout and reads the parasitics into every scene,
# scaled as sign-off scales them (capacitance 1.12 at the slow corner, 0.88
# at the fast one). A scene is named after its corner, or MODE_CORNER.
# Extraction alone leaves the timer without wires, so the SPEF is written and
# read back. The vias are extracted at the technology LEF's resistance, as
# sign-off extracts them.
source $::env(FLOW_SCRIPTS)/route_cut_resistance.tcl
proc read_corner_parasitics { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  set source [open $spef]
  set text [read $source]
  close $source
  foreach corner $::env(CORNERS) {
    set scale [dict get { slow 1.12 typ 1 fast 0.88 } $corner]
    regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled
    set name [file rootname $spef]_$corner.spef
    set target [open $name w]
    puts -nonewline $target $scaled
    close $target
    foreach scene [get_scenes] {
      set scene_name [get_name $scene]
      if { $scene_name eq $corner || [string match *_$corner $scene_name] } {
        read_spef -corner $scene_name $name
      }
    }
  }
}
