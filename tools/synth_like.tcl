# SYNTHESIS AS THE RELEASE BUILT IT
# The release's synthesis script and settings, unchanged, with one option
# added to its build: the operators are built as the release's run built
# them, from the record that synth_choices.tcl wrote (SYNTH_LIKE). Where the
# patched text leaves an operator as it was, the ECO's reference then holds
# the release's cells for it, which the layout keeps.
rename synthesize release_synthesize
proc synthesize { args } {
  release_synthesize {*}$args -like $::env(SYNTH_LIKE)
}
source [file join [file dirname [info script]] synth.tcl]
