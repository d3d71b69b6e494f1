set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/8_route.odb
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}
read_spef $::env(RESULTS_DIR)/8_route.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# One corner a run, because a session with several corners gives the fast
# view the slow corner's clock to output delays.
set views $::env(RESULTS_DIR)/views
file mkdir $views
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  write_sdc $views/$::env(DESIGN_NAME).sdc
  write_verilog $views/$::env(DESIGN_NAME).v
}
