# rst_n gets a bound instead of an input budget, because it is asynchronous and reaches only the
# reset synchronisers. The zero delay on clk only gives that bound a launch.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
