set_thread_count $::env(FLOW_THREADS)
read_db $::env(RESULTS_DIR)/2_macros.odb

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring, rails and top straps
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $::env(CORE_RING_WIDTH) -spacings $::env(CORE_RING_SPACING) \
  -core_offsets $::env(CORE_RING_OFFSET) -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::env(STRAP_WIDTH) \
  -pitch $::env(STRAP_PITCH) -offset [expr {$::env(STRAP_PITCH) / 2.0}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $::env(STRAP_WIDTH) \
  -pitch $::env(STRAP_PITCH) -offset [expr {$::env(STRAP_PITCH) / 2.0}] -extend_to_core_ring
# rail vias stop at RAIL_VIA_COLUMNS cuts a layer, because full-width stacks
# under the 8 um straps took a third of the Metal2 and Metal4 tracks and left
# one track a layer after the capacity cut in the strap columns (route 26)
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $::env(RAIL_VIA_COLUMNS)
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM supply
# Metal5 stripes cross the SRAMs' VDD!, VDDARRAY! and VSS! pins, which run
# north-south on Metal4. A stripe pair every MACRO_STRIPE_PITCH carries several
# times the current of one access a cycle on both ports, and leaves the rest
# of Metal5 to signals.
define_pdn_grid -name sram_grid -macro -cells [list $::env(RING_MASTER) $::env(BANK_MASTER)] \
  -grid_over_boundary -voltage_domains CORE -halo {0 0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width $::env(MACRO_STRIPE_WIDTH) \
  -pitch $::env(MACRO_STRIPE_PITCH) -offset [expr {$::env(MACRO_STRIPE_PITCH) / 4.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(RESULTS_DIR)/3_grid.odb
write_def $::env(RESULTS_DIR)/3_grid.def
