set design $::env(DESIGN_NAME)
puts "read-back: begin"
foreach corner $::env(VIEW_CORNERS) {
  read_liberty $::env(VIEWS_DIR)/${design}_$corner.lib
  set cell [get_lib_cells ${design}_$corner/$design]
  puts "read-back: [get_full_name $cell], [llength [get_lib_pins -of_objects $cell]] pins and buses"
}
puts "read-back: end"
