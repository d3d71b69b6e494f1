set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay -clock res_clk -max 9.0 $result_outputs
set_output_delay -clock res_clk -min 0.0 $result_outputs
