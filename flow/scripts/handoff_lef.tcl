read_lef $::env(READ_TECH_LEF)
foreach path $::env(READ_LEFS) {
  read_lef $path
}

foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master isBlock] } {
      puts [format "block %s %.2f x %.2f um, %d pins" [$master getName] [ord::dbu_to_microns [$master getWidth]] \
        [ord::dbu_to_microns [$master getHeight]] [llength [$master getMTerms]]]
    }
  }
}
