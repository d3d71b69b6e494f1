set_thread_count $::env(FLOW_THREADS)
source $::env(FLOW_DIR)/scenes.tcl
read_libraries
read_db $::env(RESULTS_DIR)/6_cts.odb
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}
source $::env(SET_RC_TCL)
read_modes

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# layers
# Metal2 keeps the most room free for the detailed router, because it carries
# most pin access and the SRAM pins. Metal5 is shared with the SRAM supply
# stripes and the routes across the macros.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# a route that keeps overflow is saved under its own name for the
# congestion map and the picture before the stage fails
set routed [catch {
  global_route \
    -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
    -congestion_report_file $reports/global_route_congestion.rpt \
    -verbose
} message]
if {$routed != 0} {
  write_db $::env(RESULTS_DIR)/7_global_route_overflow.odb
  write_def $::env(RESULTS_DIR)/7_global_route_overflow.def
  error "global_route: $message"
}

# antennas, with a margin for what the detailed router changes
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_antennas -report_file $reports/global_route_antennas.txt

# timing on the routes
estimate_parasitics -global_routing
repair_design -case_ports
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose -report_file_name $reports/global_route_check_placement.txt
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

report_worst_slack -max -digits 3 > $reports/global_route_wns.txt
report_worst_slack -min -digits 3 > $reports/global_route_whs.txt
report_tns -digits 3 > $reports/global_route_tns.txt
report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 3 > $reports/global_route_paths.txt
report_checks -path_delay min -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 3 > $reports/global_route_hold_paths.txt

write_guides $::env(RESULTS_DIR)/7_global_route.guide
write_db $::env(RESULTS_DIR)/7_global_route.odb
write_def $::env(RESULTS_DIR)/7_global_route.def
