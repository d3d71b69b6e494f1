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

# mean rising clock arrival over pins, in one scene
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

# registers whose D pins an SRAM's outputs reach, through buffers and
# inverters that placement may have put on the way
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
# The tree builder would balance the SRAMs with the registers. Their clock
# pins are taken off their gated nets here and hung on the finished tree
# below, at a point that leads the capture registers.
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
# A register whose output feeds a clock source also shifts scan data into
# the next flop of its chain. Those loads are moved behind a buffer of their
# own, because the tree builder takes the whole net for a clock net and hold
# repair leaves clock nets alone.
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

# tree
# IHP's Liberty limits every pin to a fanout of 8, clock nets included, so
# the leaf clusters hold 8 sinks at most.
clock_tree_synthesis \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clocks
# Each SRAM is driven by a buffer of its own, fed from the net on the path
# down to its DOUT capture registers whose arrival comes closest to leading
# them by SRAM_CLOCK_LEAD. The walk up stops at the SRAM's own gated net.
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set buffer_delay 0.25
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
  set net [[[lindex $capture 0] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    lappend candidates [list $net [mean_arrival [list [get_pins [$driver getName]]] func_slow]]
    if {$net eq $gated_net} {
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

  set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
  set buffer_net [odb::dbNet_create $block "${name}_clock"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm X] connect $buffer_net
  foreach pin $clock_pins {
    [$inst findITerm $pin] connect $buffer_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $sram_record [format "%s capture %d registers at %.3f ns, fed from %s at %.3f ns" \
    $name [llength $capture] $capture_mean [$source_net getName] [lindex $best 1]]
}
close $sram_record

# early clocks for output registers
# The irq and spi_miso pads take about 4.5 ns into the board's 10 pF at the
# slow corner, which leaves their registers no room for the tree's insertion
# delay. Each such register is clocked by a buffer of its own from the net
# of its own branch whose arrival comes closest to EARLY_CLOCK_ADVANCE ahead
# of the leaf. The walk up passes only buffers and inverters, so that no
# clock gate or mux is bypassed, and takes only nets that rise with the
# register's clock pin.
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
      if {$arrival ne ""} {
        set arrival [lindex $arrival 1]
        if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
          set best [list $net $arrival $driver]
        }
      }
      if {![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$best eq ""} {
      error "cts: no net on the clock branch of $name"
    }
    lassign $best source_net source_arrival source_driver

    # buffer beside the tapped driver, driving the long wire to the register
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
global_connect
detailed_placement
estimate_parasitics -placement

# constraints behind the tree
read_modes
estimate_parasitics -placement

# repair
# The scan enable and test mode nets are held by case analysis, so their
# fanout is buffered explicitly. Design rules are repaired again after
# timing, whose rebuffering can leave a long wire on a small driver.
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
