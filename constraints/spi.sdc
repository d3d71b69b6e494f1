set_input_delay -clock spi_sclk -max 40.0 [get_ports spi_mosi]
set_input_delay -clock spi_sclk -min 0.0 [get_ports spi_mosi]
set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# spi_cs_n is bounded as an asynchronous input, because it only clears the frame logic and enters a
# clk synchroniser. The zero delay on clk only gives that bound a launch.
# Proof for the hold false path: on clk, spi_cs_n reaches only the D input of the first flop of
# u_spi.u_cs_sync (sync2), which may resolve late by design and is retimed by the second flop;
# sign-off's crossings check (scheme synchroniser) finds that reach in the routed netlist. Its other
# loads, the asynchronous clears of the frame logic (frame_rst_n in spi_slave), lie on spi_sclk and
# the SPI output clock, not on clk.
set_input_delay -clock clk 0.0 [get_ports spi_cs_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports spi_cs_n]
set_false_path -hold -from [get_ports spi_cs_n]

# interrupt
set_output_delay -clock clk -max 0.0 [get_ports irq]
set_output_delay -clock clk -min 0.0 [get_ports irq]

# register writes get a bound to clk instead of a cut, because they cross by a synchronised handshake with held data
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
# read data is held in clk registers for eight SPI clocks before the shift register loads it
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
