foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Misc/Instances/Names false} $::env(PICTURE_PNG)
