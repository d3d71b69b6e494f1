set constraints [file dirname [info script]]

create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name tck -period 50.0 [get_ports tck]

# in test mode the result clock mux passes clk, and the result pad forwards it
create_generated_clock -name res_clk -combinational -source [get_ports clk] [get_ports res_clk]

# every clock mux selects clk, the reset synchronisers are bypassed and the clock gates are open
set_case_analysis 1 [get_ports test_mode]

source $constraints/margins.sdc
source $constraints/board.sdc

source $constraints/test.sdc
source $constraints/jtag.sdc
