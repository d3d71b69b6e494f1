foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/8_route.odb
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}
set views $::env(VIEWS_DIR)
file mkdir $views

# constraints of every mode
foreach {mode sdc} [list func $::env(SDC_FILE) scan $::env(SCAN_SDC_FILE) mbist $::env(MBIST_SDC_FILE)] {
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
foreach mode {func scan mbist} {
  write_sdc -mode $mode $views/$::env(DESIGN_NAME)_$mode.sdc
}

write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
write_verilog $views/$::env(DESIGN_NAME).v
