foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
read_verilog $views/$design.v
link_design $design

# every warning or error from here on fails the views
puts "read-back: begin"
read_spef $views/$design.spef
read_sdc $::env(VIEW_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

read_lef -library $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "read-back: $views/$design.lef holds no macro $design"
}
set pins [llength [$master getMTerms]]
set ports [llength [get_ports *]]
puts "read-back: LEF macro $design with $pins pins, netlist with $ports ports"
puts "read-back: end"
