set result_outputs [get_ports {res_valid res_data[*]}]
set result_clock [at_mean_arrival res_clk]
set_output_delay {*}$result_clock -max 9.0 $result_outputs
set_output_delay {*}$result_clock -min 0.0 $result_outputs
