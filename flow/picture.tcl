foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the supply wires are dropped from this copy, because the grid would hide
# the cells and the offscreen renderer takes only one display option
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Misc/Instances/Names false} $::env(PICTURE_PNG)
