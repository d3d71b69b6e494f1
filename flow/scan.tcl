set_thread_count $::env(FLOW_THREADS)
read_db $::env(RESULTS_DIR)/3_grid.odb
source $::env(FLOW_DIR)/scan_map.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

proc pad_net {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst eq "NULL"} {
    error "scan: pad $pad is not in the design"
  }
  set net [pin_net $inst $pin]
  if {$net eq "NULL"} {
    error "scan: $pad/$pin is not connected"
  }
  return $net
}

# swap flops for scan flops
# each swap makes a new instance rather than a new master, because the scan
# flops have two pins more than the plain ones
set scan_flops {}
foreach inst [$block getInsts] {
  set twin [scan_twin $inst]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  if {$status ne "NONE"} {
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  lappend scan_flops $scan
}
puts "scan: [llength $scan_flops] flops swapped"
global_connect

# SPI below its pads
# the SPI registers, reset synchroniser and clock muxes are fenced in below
# the SPI pads, because placed freely they drift south toward the register
# file and the SPI clock then crosses the die twice, which costs spi_miso its
# budget
set dbu [$block getDbUnitsPerMicron]
set fence_x0 ""
set fence_x1 ""
foreach name $::env(SPI_PADS) {
  set box [[$block findInst $name] getBBox]
  if {$fence_x0 eq "" || [$box xMin] < $fence_x0} {
    set fence_x0 [$box xMin]
  }
  if {$fence_x1 eq "" || [$box xMax] > $fence_x1} {
    set fence_x1 [$box xMax]
  }
}
set core [$block getCoreArea]
set fence_y1 [$core yMax]
set fence_y0 [expr {$fence_y1 - round($::env(SPI_FENCE_DEPTH) * $dbu)}]
set region [odb::dbRegion_create $block spi_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $fence_x0 $fence_y0 $fence_x1 $fence_y1
set group [odb::dbGroup_create $region spi_group]
set fenced 0
foreach inst [$block getInsts] {
  foreach pattern $::env(SPI_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr fenced
      break
    }
  }
}
puts [format "scan: %d SPI cells fenced in %.0f x %.0f um" $fenced \
  [expr {($fence_x1 - $fence_x0) / double($dbu)}] [expr {($fence_y1 - $fence_y0) / double($dbu)}]]

# first placement for stitching
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(GPL_SEED) -skip_io

# chain units
# a synchroniser's first stage stays next to its second stage, so that it
# never ends a chain and drives no other flop. Flops behind an inverted clock
# go to the front of their chain, where a shift into them cannot race.
set in_chain [dict create]
foreach flop $scan_flops {
  dict set in_chain [$flop getName] $flop
}
set partner [dict create]
foreach flop $scan_flops {
  if {![string match $::env(SYNC_FIRST_STAGE) [$flop getName]]} {
    continue
  }
  set second ""
  foreach iterm [[pin_net $flop Q] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $in_chain [$load getName]]} {
      set second $load
    }
  }
  if {$second eq ""} {
    error "scan: first stage [$flop getName] drives no scanned second stage"
  }
  dict set partner [$flop getName] $second
}
proc falling {flop} {
  set net [pin_net $flop CLK]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
# nearest clock gate above a flop
proc clock_group {flop} {
  set net [pin_net $flop CLK]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [pin_net $driver A]
  }
  return ""
}
set seconds [dict values $partner]
set units {}
foreach flop $scan_flops {
  if {$flop in $seconds} {
    continue
  }
  set members [list $flop]
  if {[dict exists $partner [$flop getName]]} {
    lappend members [dict get $partner [$flop getName]]
  }
  lassign [$flop getLocation] x y
  lappend units [list $x $y [falling $flop] $members [clock_group $flop]]
}

# chain heads
# each chain starts on the sample clock register nearest its scan-in pad,
# because the scan-in pads are sample inputs, and in functional mode the path
# into the head is then timed within the sample clock, not across a crossing
proc clock_driver {flop} {
  set net [pin_net $flop CLK]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match $::env(SCAN_HEAD_CLOCK) [$driver getName]]} {
      return [$driver getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set net [pin_net $driver CLK]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [pin_net $driver A]
    } else {
      return ""
    }
  }
  return ""
}

set chains $::env(SCAN_CHAINS)
set candidates {}
foreach unit $units {
  lassign $unit x y falling members
  if {$falling || [llength $members] != 1} {
    continue
  }
  if {[clock_driver [lindex $members 0]] ne ""} {
    lappend candidates $unit
  }
}
if {[llength $candidates] < $chains} {
  error "scan: [llength $candidates] registers of the sample clock for $chains chain heads"
}
set heads {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [[[ord::get_db_block] findInst [format $::env(SCAN_IN_PADS) $chain]] getLocation] pad_x pad_y
  set best ""
  set best_distance 0
  foreach unit $candidates {
    lassign $unit x y
    set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $unit
      set best_distance $distance
    }
  }
  set candidates [lsearch -all -inline -not -exact $candidates $best]
  set units [lsearch -all -inline -not -exact $units $best]
  lappend heads [lindex $best 3 0]
}

# chains by location
# bands of equal count, chain 0 at the south, each walked west to east in
# columns that snake up and down
set total [expr {[llength $scan_flops] - $chains}]
set units [lsort -integer -index 1 $units]
set column [expr {round($::env(SCAN_COLUMN) * [$block getDbUnitsPerMicron])}]
set position 0
set deferred {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set band $deferred
  set deferred {}
  set count 0
  foreach unit $band {
    incr count [llength [lindex $unit 3]]
  }
  while {$count < $size && $position < [llength $units]} {
    set unit [lindex $units $position]
    incr position
    set length [llength [lindex $unit 3]]
    if {$count + $length > $size} {
      lappend deferred $unit
      continue
    }
    lappend band $unit
    incr count $length
  }
  # each clock group's flops of the band together, because chain neighbours on
  # different gates share little of the tree and the derates give their shift
  # paths hold misses
  set sums [dict create]
  foreach unit $band {
    lassign $unit x y falling members group
    dict lappend sums $group $x
  }
  set ranked {}
  dict for {group xs} $sums {
    lappend ranked [list $group [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
  }
  set rank [dict create]
  set index 0
  foreach item [lsort -integer -index 1 $ranked] {
    dict set rank [lindex $item 0] $index
    incr index
  }
  set keyed {}
  foreach unit $band {
    lassign $unit x y falling members group
    set slot [expr {$x / $column}]
    set height [expr {$slot % 2 ? -$y : $y}]
    lappend keyed [list [expr {1 - $falling}] [dict get $rank $group] $slot $height $unit]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]]] {
    lappend order {*}[lindex $item 4 3]
  }
  set chain_flops($chain) [linsert $order 0 [lindex $heads $chain]]
}
if {$position < [llength $units] || [llength $deferred] > 0} {
  error "scan: [expr {[llength $units] - $position + [llength $deferred]}] flops were left out of the chains"
}

# stitch
set enable [pad_net u_pad_scan_en p2c]
set select [pad_net $::env(SCAN_OUT_SELECT) p2c]
set mux_master [$db findMaster $::env(SCAN_OUT_MUX)]
file mkdir $::env(RESULTS_DIR)/reports
set record [open $::env(RESULTS_DIR)/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [pad_net [format $::env(SCAN_IN_PADS) $chain] p2c]
  foreach flop $chain_flops($chain) {
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect $enable
    set previous [pin_net $flop Q]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm Q] connect $previous
    }
  }

  # scan-out mux before the pad
  set pad_name [format $::env(SCAN_OUT_PADS) $chain]
  set function [pad_net $pad_name c2p]
  set pad_input [odb::dbNet_create $block "scan_out_$chain"]
  set mux [odb::dbInst_create $block $mux_master "u_scan_out_mux_$chain"]
  [[$block findInst $pad_name] findITerm c2p] connect $pad_input
  [$mux findITerm X] connect $pad_input
  [$mux findITerm A0] connect $function
  [$mux findITerm A1] connect $previous
  [$mux findITerm S] connect $select

  set last [lindex $chain_flops($chain) end]
  if {[string match $::env(SYNC_FIRST_STAGE) [$last getName]]} {
    error "scan: chain $chain ends on the first stage [$last getName]"
  }
  set line [format "chain %d length %d in %s out %s first %s last %s" $chain [llength $chain_flops($chain)] \
    [format $::env(SCAN_IN_PADS) $chain] $pad_name [[lindex $chain_flops($chain) 0] getName] [$last getName]]
  puts "scan: $line"
  puts $record $line
}
close $record
global_connect

write_db $::env(RESULTS_DIR)/4_scan.odb
write_def $::env(RESULTS_DIR)/4_scan.def
