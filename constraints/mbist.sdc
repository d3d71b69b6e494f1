set constraints [file dirname [info script]]
set core_period 10.0

source $constraints/clocks.sdc

# MBIST runs from the TAP with functional clocking, so the clock muxes pass the functional clocks
set_case_analysis 0 [get_ports test_mode]
# no scan shift
set_case_analysis 0 [get_ports scan_en]

source $constraints/margins.sdc
source $constraints/board.sdc

source $constraints/sample_port.sdc
source $constraints/result_port.sdc
source $constraints/spi.sdc
source $constraints/jtag.sdc
source $constraints/resets.sdc
