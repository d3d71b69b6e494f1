set_thread_count $::env(FLOW_THREADS)
read_db $::env(RESULTS_DIR)/1_floorplan.odb
source $::env(FLOW_DIR)/scan_map.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# find the SRAMs
# rings and accumulators share one master, so they are told apart by their
# instance names
foreach kind {ring acc bank} {
  set found($kind) {}
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq $::env(BANK_MASTER) && [regexp {bank[^0-9]*([0-9]+)} $name -> index]} {
    set kind bank
  } elseif {$master eq $::env(RING_MASTER) && [regexp {chan[^0-9]*([0-9]+).*ring} $name -> index]} {
    set kind ring
  } elseif {$master eq $::env(RING_MASTER) && [regexp {chan[^0-9]*([0-9]+).*acc} $name -> index]} {
    set kind acc
  } else {
    error "macros: $name ($master) is neither a ring, an accumulator nor a bank"
  }
  if {[info exists sram($kind,$index)]} {
    error "macros: $kind $index found twice ($sram($kind,$index) and $name)"
  }
  set sram($kind,$index) $inst
  lappend found($kind) $index
  puts "macros: $kind $index is $name ($master)"
}
set total [expr {[llength $found(ring)] + [llength $found(acc)] + [llength $found(bank)]}]
if {$total != $::env(MACRO_COUNT)} {
  error "macros: found $total SRAMs, expected $::env(MACRO_COUNT)"
}
foreach kind {ring acc bank} {
  if {[lsort -integer $found($kind)] ne {0 1 2 3}} {
    error "macros: $kind numbers are [lsort $found($kind)], expected 0 to 3"
  }
}

# channel heights from their cells
proc group_area {patterns} {
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isCover]} {
      continue
    }
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set twin [scan_twin $inst]
        if {$twin ne ""} {
          set master [[ord::get_db] findMaster $twin]
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        break
      }
    }
  }
  return $area
}

set core_width [expr {$core_ux - $core_lx}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
foreach channel {NORTH SOUTH} {
  set area [group_area $::env(${channel}_CHANNEL_CELLS)]
  set height [expr {$area / ($core_width * $::env(CHANNEL_DENSITY)) + $::env(CHANNEL_MARGIN)}]
  set channel_height($channel) [expr {ceil($height / $row_height) * $row_height}]
  puts [format "macros: %s channel %.0f um2 of cells, %.2f um high" [string tolower $channel] $area $channel_height($channel)]
}

# rows of macros, north to south, each facing its channel
# the signal pins lie along each SRAM's own bottom edge, so R0 faces them
# south and MX north
set rows {
  {R0 ring 0 bank 0 bank 1}
  {MX ring 1 bank 2 bank 3}
  {R0 ring 2 acc 0 acc 1}
  {MX ring 3 acc 2 acc 3}
}
set row_index 0
foreach row $rows {
  set heights {}
  foreach {kind index} [lrange $row 1 end] {
    lappend heights [expr {[[$sram($kind,$index) getMaster] getHeight] / double($dbu)}]
  }
  set row_size($row_index) [tcl::mathfunc::max {*}$heights]
  set row_least($row_index) [tcl::mathfunc::min {*}$heights]
  incr row_index
}
set stack [expr {$row_size(0) + $channel_height(NORTH) + $row_size(1) + $::env(ROW_PAIR_GAP) \
  + $row_size(2) + $channel_height(SOUTH) + $row_size(3)}]
set free [expr {$core_uy - $core_ly - $stack}]
if {$free < 2 * $::env(MACRO_HALO)} {
  error [format "macros: rows and channels take %.0f um of a %.0f um core" $stack [expr {$core_uy - $core_ly}]]
}
set north_strip [expr {floor($free / 2 / $row_height) * $row_height}]

# pin edges, top to bottom: row 0 bottom, row 1 top, row 2 bottom, row 3 top
proc on_rows {y} {
  upvar core_ly core_ly row_height row_height
  return [expr {$core_ly + floor(($y - $core_ly) / $row_height) * $row_height}]
}
set edge(0) [on_rows [expr {$core_uy - $north_strip - $row_size(0)}]]
set edge(1) [expr {$edge(0) - $channel_height(NORTH)}]
set edge(2) [on_rows [expr {$edge(1) - $row_size(1) - $::env(ROW_PAIR_GAP) - $row_size(2)}]]
set edge(3) [expr {$edge(2) - $channel_height(SOUTH)}]

# columns aligned over all rows, each as wide as its widest SRAM, so that
# the north-south buses run straight through every row's gaps
set column_x {}
set x [expr {$core_lx + $::env(MACRO_WEST_MARGIN)}]
foreach column {0 1 2} {
  set x [expr {round($x / $::env(TRACK_PITCH_X)) * $::env(TRACK_PITCH_X)}]
  lappend column_x $x
  set widest 0.0
  foreach row $rows {
    lassign [lrange $row [expr {1 + 2 * $column}] [expr {2 + 2 * $column}]] kind index
    set widest [expr {max($widest, [[$sram($kind,$index) getMaster] getWidth] / double($dbu))}]
  }
  set x [expr {$x + $widest + $::env(MACRO_GAP)}]
}

set row_index 0
set east_end 0.0
foreach row $rows {
  set orient [lindex $row 0]
  set column 0
  foreach {kind index} [lrange $row 1 end] {
    set inst $sram($kind,$index)
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$orient eq "R0"} {
      set y $edge($row_index)
    } else {
      set y [expr {$edge($row_index) - $height}]
    }
    set x_snap [lindex $column_x $column]
    $inst setOrient $orient
    $inst setLocation [expr {round($x_snap * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set_macro_halo -macro_name [$inst getName] -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)]
    puts [format "macros: %s %d at (%.2f, %.2f) %s" $kind $index $x_snap $y $orient]
    set east_end [expr {max($east_end, $x_snap + $width)}]
    incr column
  }
  incr row_index
}
if {$east_end + $::env(MACRO_HALO) > $core_ux} {
  error [format "macros: rows end at %.0f um, past the core's east edge at %.0f um" $east_end $core_ux]
}
puts [format "macros: east corridor %.0f um wide" [expr {$core_ux - $east_end}]]

# keep-outs
# the gap between the two row pairs, up to the shorter ring above it, holds
# no cells at all
set halo $::env(MACRO_HALO)
foreach key [array names sram] {
  set box [$sram($key) getBBox]
  create_blockage -region [list \
    [expr {max($core_lx, [$box xMin] / double($dbu) - $halo)}] \
    [expr {max($core_ly, [$box yMin] / double($dbu) - $halo)}] \
    [expr {min($core_ux, [$box xMax] / double($dbu) + $halo)}] \
    [expr {min($core_uy, [$box yMax] / double($dbu) + $halo)}]]
}
set gap_top [expr {$edge(1) - $row_least(1)}]
set gap_bottom [expr {$edge(1) - $row_size(1) - $::env(ROW_PAIR_GAP)}]
create_blockage -region [list $core_lx $gap_bottom $east_end $gap_top]
cut_rows -halo_width_x $halo -halo_width_y $halo

# the east corridor is held to half density beside the macro rows, because
# it carries the north-south buses on Metal2 and Metal4
set corridor_top [expr {$edge(0) + $row_size(0)}]
set corridor_bottom [expr {$edge(3) - $row_size(3)}]
if {$core_ux - $east_end - $halo > 10} {
  create_blockage -region [list [expr {$east_end + $halo}] $corridor_bottom $core_ux $corridor_top] -max_density 50
}

# the gaps between the columns carry the north-south buses like the east
# corridor, and route 25's placer strung MBIST and the TAP down the first gap
# (1,357 gcell edges over the cut); they are held to MACRO_GAP_DENSITY
if {$::env(MACRO_GAP_DENSITY) ne ""} {
  foreach right [lrange $column_x 1 end] {
    create_blockage -region [list [expr {$right - $::env(MACRO_GAP) + $halo}] $corridor_bottom \
      [expr {$right - $halo}] $corridor_top] -max_density $::env(MACRO_GAP_DENSITY)
  }
}

# a trial (route 22) held the west margin, where the sample FIFO gathers, to
# a density too; it only moved the congestion east
if {$::env(MACRO_WEST_DENSITY) ne ""} {
  create_blockage -region [list $core_lx $corridor_bottom [lindex $column_x 0] $corridor_top] \
    -max_density $::env(MACRO_WEST_DENSITY)
}

write_db $::env(RESULTS_DIR)/2_macros.odb
write_def $::env(RESULTS_DIR)/2_macros.def
