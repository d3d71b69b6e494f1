set test_inputs [get_ports {rst_n scan_en test_mode smp_clk smp_valid smp_first smp_i[*] smp_q[*] spi_sclk spi_cs_n spi_mosi}]
set test_outputs [get_ports {res_valid res_data[*] spi_miso irq}]
set_input_delay -clock clk -max 10.0 $test_inputs
set_input_delay -clock clk -min 0.0 $test_inputs
set_output_delay -clock clk -max 10.0 $test_outputs
set_output_delay -clock clk -min 0.0 $test_outputs
