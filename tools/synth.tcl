set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 4

# slow corner libraries, cells first for the units
read_liberty $ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# pads only where the RTL places them
set_dont_use sg13g2_IOPad*

# registers keep their names and polarity for the RTL and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top mazzano $sources
read_sdc constraints/func.sdc

synthesize -stages $out/stages
write_hints $out/hints

report_results
report_checks -path_count 10 > $out/timing.rpt
report_wns > $out/wns.rpt
report_cell_usage > $out/cells_by_module.rpt
report_cell_usage -flat > $out/cells.rpt
write_netlist $out/mazzano.v
