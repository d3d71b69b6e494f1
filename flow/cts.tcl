set_thread_count $::env(FLOW_THREADS)
source $::env(FLOW_DIR)/scenes.tcl
read_libraries
read_db $::env(RESULTS_DIR)/5_place.odb
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}
source $::env(SET_RC_TCL)
read_mode func $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# mean rising clock arrival
proc mean_arrival {pins scene} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {[regexp {\(\S+ \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# an SRAM's capture registers
proc capture_registers {inst} {
  set capture {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      if {[[$load getMTerm] getName] eq "D" && [$master isSequential]} {
        lappend capture [$load getInst]
      } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        set output [[$load getInst] findITerm [expr {[string match sg13g2_buf_* [$master getName]] ? "X" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $capture]
}

# SRAM clock pins off the tree
# the SRAMs are hung on the finished tree further down, at a point that leads
# their capture registers, because the tree builder would balance them with
# the registers
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pins {}
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      lappend clock_pins [[$iterm getMTerm] getName]
      $iterm disconnect
    }
  }
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock net"
  }
  lappend srams [list $inst $net $clock_pins]
}
puts "cts: [llength $srams] SRAMs taken off the tree"

# divider outputs
# the scan data loads of a register that feeds a clock source go behind a
# buffer of their own, because the tree builder takes the whole net for a
# clock net and hold repair leaves clock nets alone
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set iterm [sta::sta_to_db_pin $source]
    if {$iterm eq "" || $iterm eq "NULL"} {
      continue
    }
    set source_inst [$iterm getInst]
    foreach input [$source_inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set driver [[$input getNet] getFirstOutput]
      if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
        continue
      }
      set loads {}
      foreach load [[$input getNet] getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $source_inst} {
          lappend loads [get_pins [$load getName]]
        }
      }
      if {[llength $loads] > 0} {
        set name [[$driver getInst] getName]
        insert_buffer -buffer_cell $::env(SCAN_DATA_BUFFER) -load_pins $loads \
          -buffer_name ${name}_data -net_name ${name}_data
        puts "cts: [llength $loads] data loads of $name moved off its clock net"
      }
    }
  }
}

# clock spine
# the core clock runs through an H-tree of large buffers to one tap in each
# region, and every clock gate is copied into each region that holds its
# loads. Left alone, the tree builder reaches the far side of the core only
# through chains of small cells, about 1.9 ps a micron, and delays every
# branch to the latest (sign-off 5: 5.3 ns of insertion at the slow corner,
# 60 levels).
set pad [$block findInst $::env(CLOCK_ROOT_PAD)]
set root_net [[$pad findITerm p2c] getNet]
set spine_master [[ord::get_db] findMaster $::env(CLOCK_SPINE_BUFFER)]
set spine_step [expr {int($::env(CLOCK_SPINE_STEP) * $dbu)}]
set spine_cells {}
set spine_nets {}

proc spine_wire {from x0 y0 x1 y1 name} {
  set count [expr {max(1, int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / $::spine_step)))}]
  set net $from
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set buffer [odb::dbInst_create $::block $::spine_master "${name}_$index"]
    set out [odb::dbNet_create $::block "${name}_${index}_clock"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $buffer setLocation [expr {int($x0 + ($x1 - $x0) * $fraction)}] [expr {int($y0 + ($y1 - $y0) * $fraction)}]
    $buffer setPlacementStatus PLACED
    lappend ::spine_cells $buffer
    lappend ::spine_nets $out
    set net $out
  }
  return $net
}

# taps as {net xmin ymin xmax ymax}
proc spine_node {net xmin ymin xmax ymax levels name} {
  if {$levels == 0} {
    return [list [list $net $xmin $ymin $xmax $ymax]]
  }
  set x [expr {($xmin + $xmax) / 2}]
  set y [expr {($ymin + $ymax) / 2}]
  if {$xmax - $xmin >= $ymax - $ymin} {
    set halves [list [list $xmin $ymin $x $ymax] [list $x $ymin $xmax $ymax]]
  } else {
    set halves [list [list $xmin $ymin $xmax $y] [list $xmin $y $xmax $ymax]]
  }
  set taps {}
  set side 0
  foreach half $halves {
    lassign $half x0 y0 x1 y1
    set child [spine_wire $net $x $y [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] ${name}_$side]
    lappend taps {*}[spine_node $child $x0 $y0 $x1 $y1 [expr {$levels - 1}] ${name}_$side]
    incr side
  }
  return $taps
}

# H-tree regions in tap order
proc spine_regions {xmin ymin xmax ymax levels} {
  if {$levels == 0} {
    return [list [list {} $xmin $ymin $xmax $ymax]]
  }
  set x [expr {($xmin + $xmax) / 2}]
  set y [expr {($ymin + $ymax) / 2}]
  if {$xmax - $xmin >= $ymax - $ymin} {
    return [concat [spine_regions $xmin $ymin $x $ymax [expr {$levels - 1}]] [spine_regions $x $ymin $xmax $ymax [expr {$levels - 1}]]]
  }
  return [concat [spine_regions $xmin $ymin $xmax $y [expr {$levels - 1}]] [spine_regions $xmin $y $xmax $ymax [expr {$levels - 1}]]]
}

# free spine, pruned to its loads
proc free_node {net xmin ymin xmax ymax levels name needed {first 0}} {
  set count [expr {1 << $levels}]
  set wanted 0
  foreach region $needed {
    if {$region >= $first && $region < $first + $count} {
      set wanted 1
    }
  }
  if {!$wanted} {
    return [lrepeat $count {}]
  }
  if {$levels == 0} {
    return [list $net]
  }
  set x [expr {($xmin + $xmax) / 2}]
  set y [expr {($ymin + $ymax) / 2}]
  if {$xmax - $xmin >= $ymax - $ymin} {
    set halves [list [list $xmin $ymin $x $ymax] [list $x $ymin $xmax $ymax]]
  } else {
    set halves [list [list $xmin $ymin $xmax $y] [list $xmin $y $xmax $ymax]]
  }
  set taps {}
  set side 0
  foreach half $halves {
    lassign $half x0 y0 x1 y1
    set half_first [expr {$first + $side * $count / 2}]
    set half_wanted 0
    foreach region $needed {
      if {$region >= $half_first && $region < $half_first + $count / 2} {
        set half_wanted 1
      }
    }
    if {$half_wanted} {
      set child [spine_wire $net $x $y [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] ${name}_$side]
      lappend taps {*}[free_node $child $x0 $y0 $x1 $y1 [expr {$levels - 1}] ${name}_$side $needed $half_first]
    } else {
      lappend taps {*}[lrepeat [expr {$count / 2}] {}]
    }
    incr side
  }
  return $taps
}

proc region_of {iterm} {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best 0
  set best_distance ""
  set index 0
  foreach tap $::taps {
    lassign $tap net xmin ymin xmax ymax
    set distance [expr {abs($x - ($xmin + $xmax) / 2) + abs($y - ($ymin + $ymax) / 2)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

set root_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_loads $iterm
  }
}
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set pad_box [[$pad findITerm p2c] getBBox]
set start_x [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin]), [$core xMax])}]
set start_y [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin]), [$core yMax])}]
set levels [expr {int(round(log($::env(CLOCK_SPINE_TAPS)) / log(2)))}]
set taps [spine_regions [$core xMin] [$core yMin] [$core xMax] [$core yMax] $levels]
set root_gate ""
set gate_net ""
set free_taps {}
set free_target [dict create]
if {$::env(CLOCK_ROOT_GATE) ne ""} {
  # core gate at the root, free-running loads on a second spine
  set root_gate [$block findInst $::env(CLOCK_ROOT_GATE)]
  set gate_net [[$root_gate findITerm GCLK] getNet]
  $root_gate setLocation $start_x $start_y
  $root_gate setPlacementStatus PLACED
  set root_loads [lsearch -all -inline -not -exact $root_loads [$root_gate findITerm CLK]]
  set gate_loads {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend gate_loads $iterm
    }
  }
  # a chain below the gate for the gated spine's share of the delay that
  # balances it against the free spine, where it stops at idle; without it the
  # tree builder puts that delay above the gate (route 21: 10 buffers, 0.08 mW
  # at idle)
  set gate_out $gate_net
  set delay_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_GATE_DELAY_BUFFER)]
  for {set index 1} {$index <= $::env(CLOCK_ROOT_GATE_DELAY)} {incr index} {
    set buffer [odb::dbInst_create $block $delay_master "clock_gate_delay_$index"]
    set out [odb::dbNet_create $block "clock_gate_delay_${index}_clock"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $gate_out
    [$buffer findITerm X] connect $out
    $buffer setLocation $start_x $start_y
    $buffer setPlacementStatus PLACED
    lappend spine_cells $buffer
    lappend spine_nets $out
    set gate_out $out
  }
  set centre_net [spine_wire $gate_out $start_x $start_y $centre_x $centre_y clock_spine]
  set taps [spine_node $centre_net [$core xMin] [$core yMin] [$core xMax] [$core yMax] $levels clock_spine]

  set needed {}
  set pending $root_loads
  while {[llength $pending] > 0} {
    set pending [lassign $pending iterm]
    lappend needed [region_of $iterm]
    set inst [$iterm getInst]
    if {[string match $::env(CLOCK_GATE_CELL) [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend pending $load
        }
      }
    }
  }
  set needed [lsort -unique -integer $needed]

  # regions whose free-running tap would feed fewer than CLOCK_FREE_MIN_LOADS
  # sinks (registers, and one gate or gate copy for each free-running gate
  # with loads there) are served from the nearest region that has enough, by
  # a branch of that tap's tree, so that the spine needs no branch of its own
  # for them; 0 keeps a tap in every region with a load
  set free_target [dict create]
  foreach region $needed {
    dict set free_target $region $region
  }
  if {$::env(CLOCK_FREE_MIN_LOADS) > 0} {
    set sinks [dict create]
    foreach iterm $root_loads {
      set own [region_of $iterm]
      dict incr sinks $own
      set inst [$iterm getInst]
      if {[string match $::env(CLOCK_GATE_CELL) [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set below {}
        set walk [list $inst]
        while {[llength $walk] > 0} {
          set walk [lassign $walk gate]
          foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$load isInputSignal]} {
              continue
            }
            lappend below [region_of $load]
            set load_inst [$load getInst]
            if {[string match $::env(CLOCK_GATE_CELL) [[$load_inst getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
              lappend walk $load_inst
            }
          }
        }
        foreach region [lsort -unique -integer $below] {
          if {$region != $own} {
            dict incr sinks $region
          }
        }
      }
    }
    set kept {}
    foreach region $needed {
      if {[dict exists $sinks $region] && [dict get $sinks $region] >= $::env(CLOCK_FREE_MIN_LOADS)} {
        lappend kept $region
      }
    }
    if {[llength $kept] > 0} {
      foreach region $needed {
        if {$region in $kept} {
          continue
        }
        lassign [lindex $taps $region] net xmin ymin xmax ymax
        set best ""
        foreach other $kept {
          lassign [lindex $taps $other] net oxmin oymin oxmax oymax
          set distance [expr {abs(($xmin + $xmax) - ($oxmin + $oxmax)) + abs(($ymin + $ymax) - ($oymin + $oymax))}]
          if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
          }
        }
        dict set free_target $region $best
        puts "cts: free-running region $region served from region $best"
      }
      set needed $kept
    }
  }
  set ::spine_master [[ord::get_db] findMaster $::env(CLOCK_FREE_SPINE_BUFFER)]
  set free_centre [spine_wire $root_net $start_x $start_y $centre_x $centre_y clock_free]
  set free_taps [free_node $free_centre [$core xMin] [$core yMin] [$core xMax] [$core yMax] $levels clock_free $needed]
  set ::spine_master [[ord::get_db] findMaster $::env(CLOCK_SPINE_BUFFER)]
  puts "cts: free spine to [llength [lsearch -all -inline -not -exact $free_taps {}]] of [llength $free_taps] regions"
} else {
  set centre_net [spine_wire $root_net $start_x $start_y $centre_x $centre_y clock_spine]
  set taps [spine_node $centre_net [$core xMin] [$core yMin] [$core xMax] [$core yMax] $levels clock_spine]
}

# a clock net's region counterpart
set region_copies [dict create]
proc region_net {net region} {
  if {$::root_gate ne "" && ($net eq $::root_net || [lsearch -exact $::free_taps $net] >= 0)} {
    return [lindex $::free_taps [dict get $::free_target $region]]
  }
  if {$net eq $::root_net || $net eq $::gate_net || [lsearch -exact -index 0 $::taps $net] >= 0} {
    return [lindex $::taps $region 0]
  }
  set gate [[$net getFirstOutput] getInst]
  set key [list [$gate getName] $region]
  if {![dict exists $::region_copies $key] && [region_of [$gate findITerm CLK]] == $region} {
    dict set ::region_copies $key $gate
  }
  if {![dict exists $::region_copies $key]} {
    set parent [region_net [[$gate findITerm CLK] getNet] $region]
    lassign [lindex $::taps $region] tap xmin ymin xmax ymax
    set copy [odb::dbInst_create $::block [$gate getMaster] "[$gate getName]_region$region"]
    set copy_net [odb::dbNet_create $::block "[$net getName]_region$region"]
    $copy_net setSigType CLOCK
    [$copy findITerm CLK] connect $parent
    foreach pin {GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    $copy setLocation [expr {($xmin + $xmax) / 2}] [expr {($ymin + $ymax) / 2}]
    $copy setPlacementStatus PLACED
    dict set ::region_copies $key $copy
  }
  return [[[dict get $::region_copies $key] findITerm GCLK] getNet]
}

# loads to their region's nets
set pending [list $root_net]
if {$root_gate ne ""} {
  lappend pending $gate_net
}
set moved 0
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {$net eq $root_net} {
    set loads $root_loads
  } elseif {$net eq $gate_net} {
    set loads $gate_loads
  } else {
    set loads [$net getITerms]
  }
  foreach iterm $loads {
    if {![$iterm isInputSignal] || [$iterm getNet] ne $net} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match $::env(CLOCK_GATE_CELL) [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pending [[$inst findITerm GCLK] getNet]
    }
    set target [region_net $net [region_of $iterm]]
    if {$target ne $net} {
      $iterm disconnect
      $iterm connect $target
      incr moved
    }
  }
}
puts "cts: clock spine of [llength $spine_cells] buffers to [llength $taps] taps, [dict size $region_copies] gate copies, $moved loads moved"
detailed_placement
foreach cell $spine_cells {
  set_dont_touch [get_cells [$cell getName]]
}
foreach net $spine_nets {
  if {[lsearch -exact -index 0 $taps $net] < 0 && [lsearch -exact $free_taps $net] < 0} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# tree
# leaf clusters hold 8 sinks at most, because the kit's Liberty limits every
# pin to a fanout of 8, clock nets included
clock_tree_synthesis \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clocks
# each SRAM's own buffer is fed from the net of its capture registers' branch
# whose arrival comes closest to leading them by SRAM_CLOCK_LEAD
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set buffer_delay $::env(SRAM_CLOCK_PATH_DELAY)
set driver_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_DRIVER)]
set sram_record [open $reports/cts_sram_clocks.txt w]
foreach entry $srams {
  lassign $entry inst gated_net clock_pins
  set name [$inst getName]

  set capture [capture_registers $inst]
  if {[llength $capture] == 0} {
    error "cts: no register captures the outputs of $name"
  }
  set capture_pins {}
  foreach flop $capture {
    lappend capture_pins [get_pins [[$flop findITerm CLK] getName]]
  }
  set capture_mean [mean_arrival $capture_pins func_slow]
  set target [expr {$capture_mean - $::env(SRAM_CLOCK_LEAD) - $buffer_delay}]

  set candidates {}
  set reached 0
  set gate_name [[[$gated_net getFirstOutput] getInst] getName]
  set net [[[lindex $capture 0] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    if {![$net isDoNotTouch]} {
      lappend candidates [list $net [mean_arrival [list [get_pins [$driver getName]]] func_slow]]
    }
    if {$net eq $gated_net || [string first "${gate_name}_region" [[$driver getInst] getName]] == 0} {
      set reached 1
      break
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {!$reached} {
    set candidates [list [list $gated_net [mean_arrival [list [get_pins [[$gated_net getFirstOutput] getName]]] func_slow]]]
  }
  # own gate copy as candidate
  set gate [[$gated_net getFirstOutput] getInst]
  if {[string match $::env(CLOCK_GATE_CELL) [[$gate getMaster] getName]]} {
    set pin_box [[$inst findITerm [lindex $clock_pins 0]] getBBox]
    set nearest $gate
    set box [$gate getBBox]
    set nearest_distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    dict for {key copy} $region_copies {
      if {[lindex $key 0] ne [$gate getName]} {
        continue
      }
      set box [$copy getBBox]
      set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $copy
        set nearest_distance $distance
      }
    }
    set parent [[$nearest findITerm CLK] getNet]
    set parent_arrival [mean_arrival [list [get_pins [[$parent getFirstOutput] getName]]] func_slow]
    if {$parent_arrival ne ""} {
      lappend candidates [list $parent [expr {$parent_arrival + $::env(SRAM_GATE_DELAY)}] copy]
    }
  }
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival
    if {$arrival eq ""} {
      continue
    }
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
      set best $candidate
    }
  }
  set source_net [lindex $best 0]
  if {[lindex $best 2] eq "copy"} {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$name"]
    set copy_net [odb::dbNet_create $block "${name}_gated_clock"]
    $copy_net setSigType CLOCK
    [$copy findITerm CLK] connect $source_net
    foreach pin {GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    set source_net $copy_net
  }

  set x 0
  set y 0
  foreach pin $clock_pins {
    set box [[$inst findITerm $pin] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $clock_pins]}]
  set y [expr {$y / [llength $clock_pins]}]
  set orient [$inst getOrient]
  set inside [expr {$orient eq "R0" ? -1 : 1}]
  set y [expr {$y + $inside * round(($::env(MACRO_HALO) + 4.0) * $dbu)}]

  # a strong driver at the tap carries the clock to the SRAM's buffer, because
  # a tapped leaf driving the wire alone left two ring SRAMs 0.55 ns behind
  # their capture registers
  set tap_driver [[$source_net getFirstOutput] getInst]
  if {[lindex $best 2] eq "copy"} {
    set tap_driver [[[$copy findITerm CLK] getNet] getFirstOutput]
    set tap_driver [$tap_driver getInst]
  }
  set driver [odb::dbInst_create $block $driver_master "${name}_clock_driver"]
  set driver_net [odb::dbNet_create $block "${name}_clock_wire"]
  $driver_net setSigType CLOCK
  if {[lindex $best 2] eq "copy"} {
    set copy_clock [[$copy findITerm CLK] getNet]
    [$copy findITerm CLK] disconnect
    [$driver findITerm A] connect $copy_clock
    [$copy findITerm CLK] connect $driver_net
    set buffer_input $source_net
  } else {
    [$driver findITerm A] connect $source_net
    set buffer_input $driver_net
  }
  [$driver findITerm X] connect $driver_net
  set driver_box [$tap_driver getBBox]
  $driver setLocation [$driver_box xMin] [$driver_box yMin]
  $driver setPlacementStatus PLACED

  set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
  set buffer_net [odb::dbNet_create $block "${name}_clock"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $buffer_input
  [$buffer findITerm X] connect $buffer_net
  foreach pin $clock_pins {
    [$inst findITerm $pin] connect $buffer_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[lindex $best 2] eq "copy"} {
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
  puts $sram_record [format "%s capture %d registers at %.3f ns, fed from %s at %.3f ns" \
    $name [llength $capture] $capture_mean [$source_net getName] [lindex $best 1]]
}
close $sram_record

# early clocks for output registers
# the irq and spi_miso registers take their clock about EARLY_CLOCK_ADVANCE
# ahead of the leaf, because their pads take about 4.5 ns into the board's
# 10 pF at the slow corner, which leaves no room for the tree's insertion
# delay. The walk up bypasses no clock gate or mux and ends at the region's
# tap, since a buffer fed from further up drives a wire across the core
# (575 ps of slew at the irq register in a trial).
proc edge_arrival {pin scene edge} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+ [v^])\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $line -> label early late]} {
      if {$edge eq "" || $label eq $edge} {
        return [list $label [expr {($early + $late) / 2.0}]]
      }
    }
  }
  return ""
}

set early_master [[ord::get_db] findMaster $::env(EARLY_CLOCK_BUFFER)]
set early_record [open $reports/cts_early_clocks.txt w]
foreach pattern $::env(EARLY_CLOCK_REGISTERS) {
  set flops [get_cells $pattern]
  if {[llength $flops] == 0} {
    error "cts: no register matches $pattern"
  }
  foreach flop $flops {
    set inst [sta::sta_to_db_inst $flop]
    set name [$inst getName]
    set clock_iterm [$inst findITerm CLK]
    set leaf [edge_arrival [get_pins [$clock_iterm getName]] func_slow ""]
    if {$leaf eq ""} {
      error "cts: no rising clock arrival at $name"
    }
    lassign $leaf edge leaf_arrival
    set target [expr {$leaf_arrival - $::env(EARLY_CLOCK_ADVANCE)}]

    set best ""
    set net [$clock_iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set arrival [edge_arrival [get_pins [$driver getName]] func_slow $edge]
      if {$arrival ne "" && ![$net isDoNotTouch]} {
        set arrival [lindex $arrival 1]
        if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
          set best [list $net $arrival $driver]
        }
      }
      if {![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      # stop at the spine's tap
      if {[regexp {^clock_(spine|free)} [[$driver getInst] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$best eq ""} {
      error "cts: no net on the clock branch of $name"
    }
    lassign $best source_net source_arrival source_driver

    # buffer beside the tapped driver
    set buffer [odb::dbInst_create $block $early_master "${name}_early_clock_buffer"]
    set buffer_net [odb::dbNet_create $block "${name}_early_clock"]
    $buffer_net setSigType CLOCK
    $clock_iterm disconnect
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm X] connect $buffer_net
    $clock_iterm connect $buffer_net
    set box [[$source_driver getInst] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts $early_record [format "%s on %s: clocked from %s at %.3f ns, leaf at %.3f ns" \
      $name $edge [$source_net getName] $source_arrival $leaf_arrival]
  }
}
close $early_record

# taps balanced
# the tree builder balances the tree below each tap on its own, and pads a
# few taps with chains of single-fanout buffers (route 25: six cells below
# the west free-running tap, 5.2 ns against a median of 4.5). With
# CLOCK_BALANCE_TARGET = median, such a chain is taken out of a tap whose
# registers trail the median tap by more than CLOCK_BALANCE_STEP, and a tap
# that leads it by more gets a chain of CLOCK_BALANCE_BUFFER, one a step;
# with latest, every tap is padded to the latest, as route 16 tried
proc tap_registers {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[string match $::env(CLOCK_GATE_CELL) [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend nets [[$load findITerm GCLK] getNet]
        }
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [get_pins [$iterm getName]]
      } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        set output [$load findITerm [expr {[string match sg13g2_buf_* [$master getName]] ? "X" : "Y"}]]
        lappend nets [$output getNet]
      }
    }
  }
  return $pins
}

# delay chains below a tap: buffers in series that each drive one buffer and
# stand together, which the tree builder leaves as padding, as
# {first kept} pairs: the chain from first on, and the buffer it feeds
proc padding_chains {net} {
  set chains {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set chain {}
    set origin [$inst getBBox]
    while {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set loads {}
      foreach load [[[$inst findITerm X] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      set box [$inst getBBox]
      if {[llength $loads] != 1 || abs([$box xMin] - [$origin xMin]) + abs([$box yMin] - [$origin yMin]) > 20 * $::dbu} {
        break
      }
      set next [[lindex $loads 0] getInst]
      if {![string match sg13g2_buf_* [[$next getMaster] getName]]} {
        break
      }
      lappend chain $inst
      set inst $next
    }
    if {[llength $chain] > 0} {
      lappend chains [list $chain $inst]
    }
  }
  return $chains
}

if {$::env(CLOCK_BALANCE_BUFFER) ne ""} {
  set balance_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
  set balance_record [open $reports/cts_tap_balance.txt w]
  set tap_means {}
  foreach tap [concat $taps $free_taps] {
    set net [lindex $tap 0]
    if {$net eq ""} {
      continue
    }
    set pins [tap_registers $net]
    if {[llength $pins] > 0} {
      lappend tap_means [list $net [mean_arrival $pins func_slow] [llength $pins]]
    }
  }
  if {$::env(CLOCK_BALANCE_TARGET) eq "median"} {
    set total [tcl::mathop::+ {*}[lmap item $tap_means {lindex $item 2}]]
    set count 0
    foreach item [lsort -real -index 1 $tap_means] {
      incr count [lindex $item 2]
      if {2 * $count >= $total} {
        set target [lindex $item 1]
        break
      }
    }
  } else {
    set target [tcl::mathfunc::max {*}[lmap item $tap_means {lindex $item 1}]]
  }
  puts $balance_record [format "target %.3f ns (%s)" $target $::env(CLOCK_BALANCE_TARGET)]
  foreach item $tap_means {
    lassign $item net mean count
    if {$mean - $target > $::env(CLOCK_BALANCE_STEP)} {
      set removed 0
      foreach found [padding_chains $net] {
        lassign $found chain kept
        [$kept findITerm A] disconnect
        [$kept findITerm A] connect $net
        foreach inst $chain {
          set out [[$inst findITerm X] getNet]
          odb::dbInst_destroy $inst
          if {[llength [$out getITerms]] == 0} {
            odb::dbNet_destroy $out
          }
          incr removed
        }
      }
      puts $balance_record [format "%s %d registers at %.3f ns, %d chain buffers removed" [$net getName] $count $mean $removed]
      continue
    }
    set stages [expr {int(floor(($target - $mean) / $::env(CLOCK_BALANCE_STEP)))}]
    puts $balance_record [format "%s %d registers at %.3f ns, %d buffers added" [$net getName] $count $mean [expr {max(0, $stages)}]]
    if {$stages < 1} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set box [[[$net getFirstOutput] getInst] getBBox]
    set previous $net
    for {set index 1} {$index <= $stages} {incr index} {
      set buffer [odb::dbInst_create $block $balance_master "[$net getName]_balance_$index"]
      set out [odb::dbNet_create $block "[$net getName]_balance_${index}_clock"]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $previous
      [$buffer findITerm X] connect $out
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      set previous $out
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $previous
    }
  }
  close $balance_record
}
global_connect
detailed_placement
estimate_parasitics -placement

# constraints behind the tree
read_modes
estimate_parasitics -placement

# repair
# the scan enable and test mode nets are buffered with -case_ports, because
# case analysis holds them. Design rules are repaired again after timing,
# because its rebuffering can leave a long wire on a small driver.
repair_design -case_ports
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_design -case_ports
detailed_placement
check_placement -verbose -report_file_name $reports/cts_check_placement.txt
estimate_parasitics -placement

# SRAM lead as built
set sram_record [open $reports/cts_sram_clocks.txt a]
foreach entry $srams {
  lassign $entry inst gated_net clock_pins
  set capture_pins {}
  foreach flop [capture_registers $inst] {
    lappend capture_pins [get_pins [[$flop findITerm CLK] getName]]
  }
  set sram_pin [get_pins [[$inst findITerm [lindex $clock_pins 0]] getName]]
  foreach scene {func_slow func_fast} {
    set capture_mean [mean_arrival $capture_pins $scene]
    set sram_arrival [mean_arrival [list $sram_pin] $scene]
    puts $sram_record [format "lead %s %s %.3f ns (registers %.3f, SRAM %.3f)" $scene [$inst getName] \
      [expr {$capture_mean - $sram_arrival}] $capture_mean $sram_arrival]
  }
}
close $sram_record

# reports
source $::env(FLOW_DIR)/clock_arrivals.tcl
write_clock_arrivals $reports/cts_clock_arrivals.txt {func_slow func_fast}
report_cts -out_file $reports/cts_tree.txt
foreach scene {func_slow func_fast} {
  report_clock_latency -scene $scene -digits 3 > $reports/cts_latency_$scene.txt
  report_clock_skew -scene $scene -digits 3 > $reports/cts_skew_$scene.txt
}
report_worst_slack -max -digits 3 > $reports/cts_wns.txt
report_worst_slack -min -digits 3 > $reports/cts_whs.txt
report_tns -digits 3 > $reports/cts_tns.txt
report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 3 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 3 > $reports/cts_hold_paths.txt

write_db $::env(RESULTS_DIR)/6_cts.odb
write_def $::env(RESULTS_DIR)/6_cts.def
