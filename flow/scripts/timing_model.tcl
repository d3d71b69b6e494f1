# one corner a session, because with several corners loaded the fast model
# gets the slow corner's clock-to-output delays
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/8_route.odb
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)

set views $::env(VIEWS_DIR)
report_checks -path_delay min_max -to [get_ports {res_valid res_data[*] irq}] -group_path_count 4 -digits 3 \
  > $views/ports_$corner.txt
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
