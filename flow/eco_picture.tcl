foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# the cells that the ECO added, fillers aside, each marked by a placement
# blockage around it in this copy, because the offscreen renderer draws no
# highlight and the cells alone are a pixel or two wide at die scale
set units [$block getDbUnitsPerMicron]
set margin [expr {12 * $units}]
set boxes {}
set file [open $::env(ECO_CHANGES)]
while {[gets $file line] >= 0} {
  lassign [split $line] change name master
  if {$change ne "added" || [string match sg13g2_fill_* $master]} {
    continue
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco picture: $name is not in the layout"
  }
  set box [$inst getBBox]
  lappend boxes $box
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
close $file
puts "eco picture: [llength $boxes] cells marked"

save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Blockages/Placement true} $::env(PICTURE_PNG)

# the area of the register file, the SPI slave and the TAP, where the cells went
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / double($units) - 40}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / double($units) - 40}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / double($units) + 40}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / double($units) + 40}]
save_image -area [list $x0 $y0 $x1 $y1] -resolution $::env(PICTURE_ZOOM_RESOLUTION) \
  -display_option {Blockages/Placement true} $::env(PICTURE_ZOOM_PNG)
