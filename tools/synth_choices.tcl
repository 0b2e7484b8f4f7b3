# RELEASE CHOICES
# The release's synthesis run again with its own script and settings, with
# nothing changed, and then the record of how it built its operators and
# which polarity its registers took. The ECO's synthesis builds the patched
# text as this record tells (synth_like.tcl). The Makefile checks that the
# netlist written here is the release's, byte for byte.
source [file join [file dirname [info script]] synth.tcl]
report_choices > [setting SYNTH_CHOICES]
