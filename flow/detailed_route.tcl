set_thread_count $::env(FLOW_THREADS)
source $::env(FLOW_DIR)/scenes.tcl
read_libraries
read_db $::env(RESULTS_DIR)/7_global_route.odb
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}
source $::env(SET_RC_TCL)
read_modes

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# one pin a signal port
# a pad's port keeps only the pin on its bond pad and drops the one on the
# pad cell's bond edge, because the router's checker stops on a port with two
# pins
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] < 2 || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set keep ""
  set largest -1
  foreach pin $pins {
    set area 0.0
    foreach box [$pin getBoxes] {
      set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    }
    if {$area > $largest} {
      set largest $area
      set keep $pin
    }
  }
  foreach pin $pins {
    if {$pin ne $keep} {
      odb::dbBPin_destroy $pin
    }
  }
}

# decoupling cells where the grid's drop is largest, then fillers, before
# routing, so that the router sees their rails
proc place_decaps {} {
  analyze_power_grid -net $::env(DECAP_NET)
  insert_decap -target_cap $::env(DECAP_TARGET_CAP) -cells $::env(DECAP_CELLS) -net $::env(DECAP_NET)
}
place_decaps
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $reports/route_check_placement.txt

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DRT_END_ITERATION) \
  -droute_time_limit $::env(DRT_TIME_LIMIT) \
  -output_drc $reports/route_drc.rpt \
  -verbose 1


# setup and hold on the extracted routes
# the port nets are left out of the SPEF copies that the timer reads, because
# the extraction counts each pad net's bond pad as wire (1.6 to 1.8 pF) and
# sign-off's does not. The slow scenes read 1.12 times the nominal capacitance
# and the fast ones 0.88 times, as sign-off does.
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

# every buffer and inverter on the test_mode and scan_en trees takes size 8,
# because case analysis hides their slew from repair and sign-off judges it
# with the case lifted
proc strengthen_static_trees {pads} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  foreach name $pads {
    set nets [list [[[$block findInst $name] findITerm p2c] getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$inst getMaster] getName] -> kind size]} {
          continue
        }
        if {$size < 8} {
          $inst swapMaster [$db findMaster sg13g2_${kind}_8]
          incr count
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  puts "route: $count buffers of the static test nets enlarged"
}

read_extraction $::env(RESULTS_DIR)/8_route_first.spef
report_worst_slack -max -digits 3 > $reports/route_first_wns.txt
report_worst_slack -min -digits 3 > $reports/route_first_whs.txt
global_route -start_incremental
remove_fillers
strengthen_static_trees $::env(STATIC_TEST_PADS)
repair_design -case_ports -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
place_decaps
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $reports/route_check_placement.txt
global_route -end_incremental
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DRT_END_ITERATION) \
  -droute_time_limit $::env(DRT_TIME_LIMIT) \
  -output_drc $reports/route_drc.rpt \
  -verbose 1

check_antennas -report_file $reports/route_antennas.txt

write_db $::env(RESULTS_DIR)/8_route.odb
write_def $::env(RESULTS_DIR)/8_route.def
write_verilog $::env(RESULTS_DIR)/8_route.v

# extracted timing, and the hand-off SPEF
read_extraction $::env(RESULTS_DIR)/8_route.spef
report_worst_slack -max -digits 3 > $reports/route_wns.txt
report_worst_slack -min -digits 3 > $reports/route_whs.txt
report_tns -digits 3 > $reports/route_tns.txt
report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 3 > $reports/route_paths.txt
report_checks -path_delay min -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 3 > $reports/route_hold_paths.txt
source $::env(FLOW_DIR)/clock_arrivals.tcl
write_clock_arrivals $reports/route_clock_arrivals.txt {func_slow func_fast}
foreach scene {func_slow func_fast} {
  report_clock_latency -scene $scene -digits 3 > $reports/route_latency_$scene.txt
  report_clock_skew -scene $scene -digits 3 > $reports/route_skew_$scene.txt
}
