foreach path $::env(READ_LIBS) {
  read_liberty $path
}

foreach library [get_libs *] {
  set name [get_name $library]
  set cell [get_lib_cells $name/$::env(READ_CELL)]
  set bits [lmap pin [get_lib_pins $name/$::env(READ_CELL)/*] { if { [$pin is_bus] } continue; set pin }]
  puts "library $name cell [get_name $cell] pins [llength $bits]"
}
