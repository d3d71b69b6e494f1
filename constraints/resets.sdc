# rst_n is asynchronous and reaches only the reset synchronisers, so it gets a bound instead of an input budget
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
