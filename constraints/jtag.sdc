set jtag_inputs [get_ports {tms tdi}]
set_input_delay -clock tck -max 10.0 $jtag_inputs
set_input_delay -clock tck -min 0.0 $jtag_inputs
set_output_delay -clock tck -max 10.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# trst_n gets a bound on its way to the TAP clears and the MBIST synchroniser, because it is
# asynchronous to every clock. The zero delay on clk only gives that bound a launch.
# Proof for the hold false path: on clk, trst_n reaches only the D input of the first flop of
# u_mbist.u_trst_sync (sync2), which may resolve late by design and is retimed by the second flop;
# sign-off's crossings check (scheme synchroniser) finds that reach in the routed netlist. Its other
# loads, the asynchronous clears of the TAP, lie on tck, not on clk.
set_input_delay -clock clk 0.0 [get_ports trst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# the MBIST start and abort levels cross to clk through synchronisers
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# the MBIST status is captured by the TAP while it stands still
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
