set_thread_count $::env(FLOW_THREADS)
read_db $::env(RESULTS_DIR)/4_scan.odb
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

# constraints at sign-off's margins
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
tee -file $reports/place_sdc.txt -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
set_timing_derate -early [expr {1.0 - $::env(TIMING_DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(TIMING_DERATE)}]
set_clock_uncertainty -setup $::env(SETUP_UNCERTAINTY) [all_clocks]
source $::env(SET_RC_TCL)

# placement with chains stitched
set options [list -density $::env(PLACE_DENSITY) -random_seed $::env(GPL_SEED) -incremental]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement {*}$options
detailed_placement
check_placement -verbose -report_file_name $reports/place_check_placement.txt
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(RESULTS_DIR)/5_place.odb
write_def $::env(RESULTS_DIR)/5_place.def
write_verilog $::env(RESULTS_DIR)/5_place.v

# placed timing
# repair_design buffers the long and wide nets first, as the next stage will,
# so that the paths reported are the logic's own. Its changes are not saved.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/place_wns.txt
report_tns -digits 3 > $reports/place_tns.txt
report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $reports/place_paths.txt
report_checks -path_delay max -unconstrained -group_path_count 20 -digits 3 > $reports/place_unconstrained.txt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $reports/place_check_setup.txt

# a constraint that matches nothing, or an endpoint without a clock or a
# constraint, fails the stage only after its databases are written, so that
# the reports and the picture can show why. Synchroniser inputs that only a
# set_max_delay bounds, and the forwarded clock's port, count as constrained.
if {[regexp {WARNING|ERROR} $sdc_messages]} {
  error "place: the constraints did not read cleanly, see $reports/place_sdc.txt"
}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set faults {}
set section ""
foreach line [split [read [open $reports/place_check_setup.txt]] "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[string match "*unconstrained endpoint*" $section]} {
    if {$name in $clock_sources} {
      continue
    }
    set objects [get_pins -quiet $name]
    if {$objects eq ""} {
      set objects [get_ports -quiet $name]
    }
    tee -variable bound [list report_checks -to $objects -format end]
    if {[regexp {\((MET|VIOLATED)\)} $bound]} {
      continue
    }
  }
  lappend faults "$section $name"
}
if {[llength $faults] > 0} {
  puts [join $faults "\n"]
  error "place: [llength $faults] unconstrained or unclocked parts, see $reports/place_check_setup.txt"
}
