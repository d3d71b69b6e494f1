# Mazzano-CPD chip, flat, from the specification's targets
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
[[corner]]
name = "typ_1p20V_25C"
[[corner]]
name = "fast_1p32V_m40C"

[limits]
# 2% at 1.25 times peak power, judged at peak power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 10.0

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 10.0

[[timing.clock]]
name = ["clk"]
modes = ["scan"]
period_ns = 40.0

# result port clock, divided from clk and forwarded on res_clk
[[timing.clock]]
name = ["clk_res", "res_clk"]
modes = ["func", "mbist"]
period_ns = 20.0

[[timing.clock]]
name = ["smp_clk"]
modes = ["func", "mbist"]
period_ns = 31.25

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "mbist"]
period_ns = 100.0

[[timing.clock]]
name = ["tck"]
modes = ["func", "scan", "mbist"]
period_ns = 50.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]

# sample port
[[timing.port]]
name = ["smp_valid", "smp_first", "smp_i*", "smp_q*"]
modes = ["func", "mbist"]
input_ns = [2.0, 14.0]

# result port
[[timing.port]]
name = ["res_valid", "res_data*"]
modes = ["func", "mbist"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["spi_cs_n", "spi_mosi", "spi_miso"]
modes = ["func", "mbist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

[[timing.port]]
name = ["irq"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "scan", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan shift and capture against the test clock
[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000

# one 4,096-point window, from the bench's workload
[[goal]]
figure = "bench_sf12_window_cycles"
max = 28999

[[goal]]
figure = "bench_engine_load_pct"
max = 45

# outline fixed at RTL freeze: core 2,691.36 um square at 53% starting utilization, die 3,477.6 um square
[[goal]]
figure = "core_area_um2"
min = 7243418
max = 7243419

[[goal]]
figure = "die_area_um2"
min = 12093701
max = 12093702
