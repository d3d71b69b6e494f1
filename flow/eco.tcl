set_thread_count $::env(FLOW_THREADS)
source $::env(FLOW_DIR)/scenes.tcl
read_libraries

set step $::env(ECO_STEP)
set results $::env(ECO_RESULTS)
set reports $results/reports
file mkdir $reports
set steps {netlist 8_1_netlist scan 8_2_scan place 8_3_place repair 8_4_repair}
set inputs [dict create netlist $::env(ECO_START)/8_route.odb scan $results/8_1_netlist.odb \
  place $results/8_2_scan.odb repair $results/8_3_place.odb route $results/8_4_repair.odb]
read_db [dict get $inputs $step]
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}
source $::env(SET_RC_TCL)
read_modes

source $::env(ECO_CONES)
set db [ord::get_db]
set block [ord::get_db_block]

# release cells and wires
# the netlist step records every cell and wire of the release, and the later
# steps hold the layout to it
proc read_release {} {
  set cells [dict create]
  set file [open $::results/release_cells.txt]
  while {[gets $file line] >= 0} {
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  return $cells
}

proc check_unmoved {release} {
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $release $name]} {
      continue
    }
    lassign [dict get $release $name] master x y orient
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      puts "eco: $name moved from $x $y $orient to $now_x $now_y [$inst getOrient]"
      incr moved
    }
  }
  if {$moved > 0} {
    error "eco: $moved cells of the release moved"
  }
}

# nets whose pins change are listed for the steps that route them
set changed [dict create]
proc note_changed {net} {
  if {$net ne "NULL"} {
    dict set ::changed [$net getName] 1
  }
}

proc write_changed {name} {
  set file [open $::results/$name.nets w]
  foreach net [dict keys $::changed] {
    puts $file $net
  }
  close $file
}

proc read_changed {} {
  set nets {}
  foreach list [glob -nocomplain $::results/8_*.nets] {
    set file [open $list]
    foreach name [split [string trim [read $file]] "\n"] {
      set net [$::block findNet $name]
      if {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
      }
    }
    close $file
  }
  return $nets
}

proc reconnect {iterm net} {
  note_changed [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  note_changed $net
}

# centre of the cells on an instance's signal nets, leaving out clock, reset
# and other wide nets
proc centroid {inst targets {widest 24}} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $widest} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {[dict exists $targets [$neighbour getName]]} {
        lassign [dict get $targets [$neighbour getName]] x y
      } elseif {[$neighbour getPlacementStatus] ni {NONE UNPLACED}} {
        set box [$neighbour getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        continue
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return [expr {$widest < 1000000 ? [centroid $inst $targets 1000000] : ""}]
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc targets {insts} {
  set targets [dict create]
  for {set round 0} {$round < 6} {incr round} {
    foreach inst $insts {
      set point [centroid $inst $targets]
      if {$point ne ""} {
        dict set targets [$inst getName] $point
      }
    }
  }
  foreach inst $insts {
    if {![dict exists $targets [$inst getName]]} {
      error "eco: [$inst getName] has no placed neighbour"
    }
  }
  return $targets
}

# each new cell takes the nearest run of filler sites in the rows, and only
# the fillers under it are removed. freed lists the boxes of cells taken out
# for placing again, which count as free too.
proc place_in_fillers {insts targets freed} {
  set rows [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$row getOrient] [$box xMin] [$box xMax] [[$row getSite] getWidth]]
  }
  set fillers [dict create]
  set spans [dict create]
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  foreach box $freed {
    lassign $box x0 y0 x1
    dict lappend spans $y0 [list $x0 $x1]
  }
  set free [dict create]
  dict for {y list} $spans {
    set runs {}
    foreach span [lsort -integer -index 0 $list] {
      lassign $span x0 x1
      if {[llength $runs] > 0 && [lindex $runs end 1] >= $x0} {
        lset runs end 1 [expr {max([lindex $runs end 1], $x1)}]
      } else {
        lappend runs [list $x0 $x1]
      }
    }
    dict set free $y $runs
  }
  set fences {}
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set removed 0
  set farthest 0
  set farthest_cell ""
  foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $insts] {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [dict get $targets [$inst getName]] target_x target_y
    set target_x [expr {$target_x - $width / 2}]
    set target_y [expr {$target_y - $height / 2}]
    set group [$inst getGroup]
    set home [expr {$group eq "NULL" ? "NULL" : [$group getRegion]}]
    set best ""
    set best_cost 0
    foreach y [lsort -integer -command [list apply {{target a b} {expr {abs($a - $target) - abs($b - $target)}}} $target_y] [dict keys $free]] {
      if {$best ne "" && abs($y - $target_y) >= $best_cost} {
        break
      }
      lassign [dict get $rows $y] orient row_x0 row_x1 site
      set index 0
      foreach run [dict get $free $y] {
        lassign $run x0 x1
        set x [expr {min(max($target_x, $x0), $x1 - $width)}]
        set x [expr {$row_x0 + (($x - $row_x0 + $site - 1) / $site) * $site}]
        if {$x + $width > $x1} {
          incr x -$site
        }
        set fits [expr {$x >= $x0 && $x + $width <= $x1}]
        foreach fence $fences {
          lassign $fence region fx0 fy0 fx1 fy1
          set inside [expr {$x >= $fx0 && $x + $width <= $fx1 && $y >= $fy0 && $y + $height <= $fy1}]
          set overlap [expr {$x < $fx1 && $x + $width > $fx0 && $y < $fy1 && $y + $height > $fy0}]
          if {($region eq $home && !$inside) || ($region ne $home && $overlap)} {
            set fits 0
          }
        }
        set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$fits && ($best eq "" || $cost < $best_cost)} {
          set best [list $y $index $x $orient]
          set best_cost $cost
        }
        incr index
      }
    }
    if {$best eq ""} {
      error "eco: no free sites for [$inst getName]"
    }
    lassign $best y index x orient
    if {$best_cost > $farthest} {
      set farthest $best_cost
      set farthest_cell [$inst getName]
    }
    set runs [dict get $free $y]
    lassign [lindex $runs $index] x0 x1
    set pieces {}
    if {$x > $x0} {
      lappend pieces [list $x0 $x]
    }
    if {$x + $width < $x1} {
      lappend pieces [list [expr {$x + $width}] $x1]
    }
    dict set free $y [lreplace $runs $index $index {*}$pieces]
    set kept {}
    foreach filler [expr {[dict exists $fillers $y] ? [dict get $fillers $y] : {}}] {
      lassign $filler fx0 fx1 cell
      if {$fx0 < $x + $width && $fx1 > $x} {
        odb::dbInst_destroy $cell
        incr removed
      } else {
        lappend kept $filler
      }
    }
    dict set fillers $y $kept
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts [format "eco: %d cells placed on the sites of %d fillers, at most %.1f um from their targets (%s)" \
    [llength $insts] $removed [expr {double($farthest) / [$::block getDbUnitsPerMicron]}] $farthest_cell]
}

# the release's cells are locked while new cells are legalised and the gaps
# filled, and get their own status back after
proc lock_release {release} {
  set status [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $release [$inst getName]]} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  return $status
}

proc unlock_release {status} {
  dict for {name previous} $status {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $previous
    }
  }
}

# new cells that the last command added or resized get sites of their own
proc settle {release before} {
  set moving {}
  set freed {}
  set targets [dict create]
  foreach inst [new_cells $release] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master x0 y0 x1
      if {$master eq [[$inst getMaster] getName]} {
        continue
      }
      lappend freed [list $x0 $y0 $x1]
    }
    set box [$inst getBBox]
    dict set targets $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    $inst setPlacementStatus NONE
    lappend moving $inst
  }
  if {[llength $moving] > 0} {
    place_in_fillers $moving $targets $freed
    set held {}
    foreach inst [new_cells $release] {
      if {$inst ni $moving && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
    global_connect
  }
  return [llength $moving]
}

# repair may change only the new cells and the nets whose pins changed
proc hold_release {release} {
  set open_nets [dict create]
  foreach net [read_changed] {
    dict set open_nets $net 1
  }
  foreach inst [new_cells $release] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set open_nets [$iterm getNet] 1
      }
    }
  }
  foreach inst [$::block getInsts] {
    if {[dict exists $release [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$::block getNets] {
    if {![dict exists $open_nets $net] && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
      $net setDoNotTouch 1
    }
  }
}

proc free_release {} {
  foreach inst [$::block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$::block getNets] {
    $net setDoNotTouch 0
  }
}

proc new_cell_sizes {release} {
  set sizes [dict create]
  foreach inst [new_cells $release] {
    set box [$inst getBBox]
    dict set sizes [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax]]
  }
  return $sizes
}

proc new_cells {release} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {![dict exists $release [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

if {$step eq "netlist"} {
  source $::env(FLOW_DIR)/scan_map.tcl

  set file [open $results/release_cells.txt w]
  foreach inst [$block getInsts] {
    puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  close $file
  set file [open $results/release_wires.txt w]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      puts $file [list [$net getName] [$wire getLength] [$wire count]]
    }
  }
  close $file

  # new registers
  # a new register is the scan twin of its synthesized cell, on the clock
  # leaf, reset net and fence of the routed register that resembles it most
  set nets [dict create]
  foreach register $eco_registers {
    lassign $register name master template q
    set model [$block findInst $template]
    set inst [odb::dbInst_create $block [$db findMaster $scan_twins($master)] $name]
    foreach pin {CLK RESET_B} {
      reconnect [$inst findITerm $pin] [[$model findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block $q]
    [$inst findITerm Q] connect $net
    note_changed $net
    dict set nets $q $net
    if {[$model getGroup] ne "NULL"} {
      [$model getGroup] addInst $inst
    }
    puts "eco: register $name ($scan_twins($master)) on the clock and reset of $template"
  }

  # leaves of the cones
  foreach leaf $eco_leaves {
    lassign $leaf name kind where pin
    if {[dict exists $nets $name]} {
      continue
    }
    if {$kind eq "port"} {
      set net [[$block findBTerm $where] getNet]
    } elseif {$kind eq "net"} {
      set net [$block findNet $where]
      if {$net eq "NULL"} {
        error "eco: shared net $where is not in the database"
      }
    } elseif {$kind eq "pin"} {
      set iterm [[$block findInst $where] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[string map {/ _} $where]_$pin"]
        $iterm connect $net
      }
    } else {
      error "eco: leaf $name of kind $kind"
    }
    note_changed $net
    dict set nets $name $net
  }

  # cone cells
  foreach cell $eco_cells {
    lassign $cell name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin net_name} $connections {
      if {![dict exists $nets $net_name]} {
        dict set nets $net_name [odb::dbNet_create $block $net_name]
      }
      [$inst findITerm $pin] connect [dict get $nets $net_name]
      note_changed [dict get $nets $net_name]
    }
  }
  puts "eco: [llength $eco_cells] cone cells, [llength $eco_leaves] leaves"

  # changed registers
  set lost {}
  foreach endpoint $eco_endpoints {
    lassign $endpoint name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend lost [$iterm getNet]
    }
    reconnect $iterm [dict get $nets $net_name]
  }

  # dead logic
  # only plain logic whose outputs lost their last load here is removed,
  # never a register, clock cell, macro, pad, filler or decap
  set swept {}
  set unloaded {}
  while {[llength $lost] > 0} {
    set net [lindex $lost 0]
    set lost [lrange $lost 1 end]
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
      continue
    }
    set master [$driver getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$master isSequential] || [$net getSigType] ne "SIGNAL"} {
      lappend unloaded [$driver getName]
      continue
    }
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
        note_changed [$iterm getNet]
      }
    }
    lappend swept "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
    dict unset changed [$net getName]
    odb::dbNet_destroy $net
    lappend lost {*}$inputs
  }
  set file [open $reports/eco_swept.txt w]
  puts $file [join $swept "\n"]
  close $file
  puts "eco: [llength $swept] dead cells removed"
  foreach name [lsort -unique $unloaded] {
    puts "eco: $name is left without loads"
  }
}

if {$step eq "scan"} {
  set release [read_release]

  # chains of the release
  # each scan flop's predecessor is found from its SCD pin back through
  # buffers, delay cells and the inverter pairs of timing repair
  proc scan_source {flop} {
    set net [[$flop findITerm SCD] getNet]
    set inverted 0
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        return [expr {$inverted ? "" : $inst}]
      }
      if {[string match sg13g2_inv_* $master]} {
        set inverted [expr {!$inverted}]
      } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
        return ""
      }
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }
  set next [dict create]
  set new_flops {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
      lappend new_flops $inst
      continue
    }
    set source [scan_source $inst]
    if {$source ne ""} {
      dict set next $source $inst
    }
  }
  set file [open $::env(ECO_START)/reports/scan_chains.txt]
  set records [split [string trim [read $file]] "\n"]
  close $file
  set chains {}
  foreach record $records {
    lassign [split $record] - chain - length - in - out - first - last
    set flops [list [$block findInst $first]]
    while {[dict exists $next [lindex $flops end]]} {
      lappend flops [dict get $next [lindex $flops end]]
    }
    if {[llength $flops] != $length || [[lindex $flops end] getName] ne $last} {
      error "eco: chain $chain traced as [llength $flops] flops to [[lindex $flops end] getName], not $length to $last"
    }
    lappend chains $flops
  }

  # stitch
  # each new flop goes between the two neighbours of a chain one flop short
  # that add the least wire, never behind a synchroniser's first stage. A pair
  # with a neighbour below the flop's own clock gate comes first, because a
  # shift path between two gates' trees needs hold buffers.
  proc clock_group {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
        return [$net getName]
      }
      set net [[$driver findITerm A] getNet]
    }
    return ""
  }
  set targets [targets [new_cells $release]]
  set far [expr {1000 * [$block getDbUnitsPerMicron]}]
  set short [lindex [lsort -integer [lmap flops $chains {llength $flops}]] 0]
  foreach flop $new_flops {
    lassign [dict get $targets [$flop getName]] x y
    set group [clock_group $flop]
    set best ""
    for {set index 0} {$index < [llength $chains]} {incr index} {
      set flops [lindex $chains $index]
      if {[llength $flops] != $short} {
        continue
      }
      for {set position 0} {$position < [llength $flops] - 1} {incr position} {
        set before [lindex $flops $position]
        set after [lindex $flops [expr {$position + 1}]]
        if {[string match $::env(SYNC_FIRST_STAGE) [$before getName]]} {
          continue
        }
        lassign [$before getLocation] x0 y0
        lassign [$after getLocation] x1 y1
        set cost [expr {abs($x - $x0) + abs($y - $y0) + abs($x - $x1) + abs($y - $y1) - abs($x1 - $x0) - abs($y1 - $y0)}]
        if {[clock_group $before] ne $group && [clock_group $after] ne $group} {
          incr cost $far
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $index $position]
        }
      }
    }
    if {$best eq ""} {
      error "eco: no chain of $short flops left for [$flop getName]"
    }
    lassign $best cost index position
    set flops [lindex $chains $index]
    set after [lindex $flops [expr {$position + 1}]]
    set scan_in [[$after findITerm SCD] getNet]
    reconnect [$flop findITerm SCD] $scan_in
    reconnect [$flop findITerm SCE] [[$after findITerm SCE] getNet]
    reconnect [$after findITerm SCD] [[$flop findITerm Q] getNet]
    lset chains $index [linsert $flops [expr {$position + 1}] $flop]
    puts [format "eco: %s stitched into chain %d between %s and %s, %.0f um of detour" [$flop getName] $index \
      [[lindex $flops $position] getName] [$after getName] [expr {double($cost % $far) / [$block getDbUnitsPerMicron]}]]
  }

  set file [open $reports/scan_chains.txt w]
  foreach record $records flops $chains {
    lassign [split $record] - chain - length - in - out
    puts $file [format "chain %d length %d in %s out %s first %s last %s" $chain [llength $flops] $in $out \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }
  close $file
}

if {$step eq "place"} {
  set release [read_release]
  set cells [new_cells $release]
  set status [lock_release $release]
  place_in_fillers $cells [targets $cells] {}
  detailed_placement
  filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
  global_connect
  unlock_release $status
  check_placement -verbose -report_file_name $reports/place_check_placement.txt
  check_unmoved $release
}

if {$step eq "repair"} {
  set release [read_release]
  set status [lock_release $release]

  # global routes of the changed nets
  global_route -start_incremental
  foreach net [read_changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3 > $reports/repair_first_wns.txt
  report_worst_slack -min -digits 3 > $reports/repair_first_whs.txt

  # repair on the new and changed nets alone
  hold_release $release
  set before [new_cell_sizes $release]
  global_route -start_incremental
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_cell_moves
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves
  puts "eco: [settle $release $before] cells of the repair placed"
  global_route -end_incremental

  # antennas on the changed nets alone, the others keep their wires
  set before [new_cell_sizes $release]
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN) -spare_given
  global_route -start_incremental
  puts "eco: [settle $release $before] cells of the antenna repair placed"
  global_route -end_incremental
  check_antennas -report_file $reports/repair_antennas.txt

  free_release
  unlock_release $status
  check_placement -verbose -report_file_name $reports/repair_check_placement.txt
  check_unmoved $release
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3 > $reports/repair_wns.txt
  report_worst_slack -min -digits 3 > $reports/repair_whs.txt
}

if {$step eq "route"} {
  set release [read_release]

  # nets of new cells and every net whose pins changed lose their wires
  set nets [read_changed]
  foreach inst [new_cells $release] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  global_route -start_incremental
  set destroyed 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  global_route -end_incremental
  puts "eco: wires of $destroyed of [llength $nets] changed nets removed"

  # the other nets are dont_touch while the router runs, so that its antenna
  # cure leaves them alone; it can still move a few of their wires to make way
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  proc route {release} {
    hold_release $release
    detailed_route \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -droute_end_iter $::env(DRT_END_ITERATION) \
      -droute_time_limit $::env(DRT_TIME_LIMIT) \
      -output_drc $::reports/route_drc.rpt \
      -verbose 1
    free_release
  }
  route $release

  # the port nets are left out of the SPEF copies that the timer reads, and the
  # slow and fast scenes read 1.12 and 0.88 times the nominal capacitance, as in
  # the release's route
  proc read_extraction {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
    write_spef $spef
    set script $::env(FLOW_DIR)/scripts/spef_drop_nets.py
    foreach {corner scale} {slow 1.12 fast 0.88} {
      set copy [file rootname $spef]_$corner.spef
      exec python3 $script $spef --out $copy --cap-scale $scale
      foreach mode {func scan} {
        read_spef -corner ${mode}_$corner $copy
      }
    }
  }

  # repair on the extracted routes
  # the estimates of the global routes leave the clock of a new flop on a
  # rerouted leaf net some 0.2 ns off, so setup and hold of the new and changed
  # nets are repaired again as the release's route was
  read_extraction $results/8_route_first.spef
  report_worst_slack -max -digits 3 > $reports/route_first_wns.txt
  report_worst_slack -min -digits 3 > $reports/route_first_whs.txt
  set status [lock_release $release]
  hold_release $release
  set before [new_cell_sizes $release]
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_cell_moves
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves
  puts "eco: [settle $release $before] cells of the routed repair placed"
  global_route -end_incremental
  free_release
  unlock_release $status
  route $release
  check_antennas -report_file $reports/route_antennas.txt
  check_placement -verbose -report_file_name $reports/route_check_placement.txt
  check_unmoved $release
  write_db $results/8_route.odb
  write_def $results/8_route.def
  write_verilog $results/8_route.v

  # extracted timing, and the hand-off SPEF
  read_extraction $results/8_route.spef
  report_worst_slack -max -digits 3 > $reports/route_wns.txt
  report_worst_slack -min -digits 3 > $reports/route_whs.txt
  report_tns -digits 3 > $reports/route_tns.txt
  report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout cap slew} -digits 3 > $reports/route_paths.txt
  report_checks -path_delay min -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout cap slew} -digits 3 > $reports/route_hold_paths.txt

  # setup and hold at the pins that the ECO rewired
  set pins {}
  foreach endpoint $eco_endpoints {
    lappend pins "[lindex $endpoint 0]/[lindex $endpoint 1]"
  }
  foreach register $eco_registers {
    lappend pins "[lindex $register 0]/SCD"
  }
  set file [open $reports/route_eco_endpoints.txt w]
  puts $file "pin setup_slack hold_slack"
  foreach name $pins {
    set pin [get_pins $name]
    puts $file [format "%s %.3f %.3f" $name [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  close $file
  report_checks -path_delay min_max -to [get_pins $pins] -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 > $reports/route_eco_paths.txt
  source $::env(FLOW_DIR)/clock_arrivals.tcl
  write_clock_arrivals $reports/route_clock_arrivals.txt {func_slow func_fast}
  foreach scene {func_slow func_fast} {
    report_clock_latency -scene $scene -digits 3 > $reports/route_latency_$scene.txt
    report_clock_skew -scene $scene -digits 3 > $reports/route_skew_$scene.txt
  }

  # changes against the release
  set lines {}
  set counts [dict create added 0 removed 0 resized 0 fillers_added 0 fillers_removed 0 rerouted 0 new_nets 0]
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set present $name 1
    set filler [string match sg13g2_fill_* $master]
    if {![dict exists $release $name]} {
      dict incr counts [expr {$filler ? "fillers_added" : "added"}]
      lappend lines "added $name $master"
    } elseif {[lindex [dict get $release $name] 0] ne $master} {
      dict incr counts resized
      lappend lines "resized $name [lindex [dict get $release $name] 0] $master"
    }
  }
  dict for {name record} $release {
    if {![dict exists $present $name]} {
      set master [lindex $record 0]
      dict incr counts [expr {[string match sg13g2_fill_* $master] ? "fillers_removed" : "removed"}]
      lappend lines "removed $name $master"
    }
  }
  set wires [dict create]
  set file [open $results/release_wires.txt]
  while {[gets $file line] >= 0} {
    dict set wires [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  foreach net [$block getNets] {
    set wire [$net getWire]
    set now [expr {$wire eq "NULL" ? "" : [list [$wire getLength] [$wire count]]}]
    if {![dict exists $wires [$net getName]]} {
      if {$now ne ""} {
        dict incr counts new_nets
        lappend lines "routed [$net getName]"
      }
    } elseif {[dict get $wires [$net getName]] ne $now} {
      dict incr counts rerouted
      lappend lines "rerouted [$net getName]"
    }
  }
  set file [open $reports/eco_changes.txt w]
  puts $file [join $lines "\n"]
  close $file
  dict for {key count} $counts {
    puts "eco: $count [string map {_ " "} $key]"
  }
}

if {$step ne "route"} {
  set name [dict get $steps $step]
  write_db $results/$name.odb
  write_def $results/$name.def
  write_changed $name
}
