# Via resistance as the technology LEF gives it. The platform's RC settings
# give every cut a tenth of the LEF's resistance (2 ohms for Via1 to Via4
# against 20), so the global router's estimates and the extraction of the
# routed layout read the clock's long wires to the partitions too fast: the
# top balanced the four partition pins within 0.04 ns, and sign-off, which
# extracts with the LEF's values, read them up to 0.15 ns apart.
proc set_cut_resistance_from_lef { } {
  set source [open $::env(TECH_LEF)]
  set text [read $source]
  close $source
  regsub -all {#[^\n]*} $text {} text
  set count 0
  foreach { - name body } [regexp -all -inline {\n\s*LAYER\s+(\S+)\s*\n(.*?)\n\s*END\s+\1\M} $text] {
    if { ![regexp {\mTYPE\s+CUT\s*;} $body] || ![regexp {\mRESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms] } {
      continue
    }
    # set_layer_rc takes kilohms per cut.
    set_layer_rc -via $name -resistance [expr { $ohms / 1000.0 }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 160 "No cut layer with a resistance in $::env(TECH_LEF)."
  }
  utl::info FLW 161 "Resistance of $count cut layers taken from the technology LEF."
}
set_cut_resistance_from_lef
