set sample_inputs [get_ports {smp_valid smp_first smp_i[*] smp_q[*]}]
set_input_delay -clock smp_clk -max 14.0 $sample_inputs
set_input_delay -clock smp_clk -min 2.0 $sample_inputs

# the sample FIFO gets a bound to clk instead of a cut, because it crosses by Gray pointers and held words
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]
# the read pointer, the soft reset and the clock gate enable cross back to smp_clk through synchronisers
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks smp_clk]
