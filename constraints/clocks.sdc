create_clock -name clk -period $core_period [get_ports clk]
create_clock -name smp_clk -period 31.25 [get_ports smp_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
create_clock -name tck -period 50.0 [get_ports tck]

# clk_res is defined on the buffer after the divider register, because the tree builder fails on a clock created on a register output
create_generated_clock -name clk_res -source [get_ports clk] -divide_by 2 [get_pins u_core.u_clk_rst.u_res_buf/X]

# the forwarded copy at the result port, which the result port budget counts from
create_generated_clock -name res_clk -combinational -source [get_pins u_core.u_clk_rst.u_res_buf/X] -master_clock clk_res [get_ports res_clk]
