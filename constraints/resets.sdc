# rst_n gets a bound instead of an input budget, because it is asynchronous and reaches only the
# reset synchronisers. The zero delay on clk only gives that bound a launch.
# Proof for the hold false path, in the func and mbist modes (test_mode at 0): the pad reset
# reaches only the asynchronous clears of the two flops of each reset synchroniser (sync2 in
# clk_rst, one for each of clk, clk_res, smp_clk and spi_sclk) and the test inputs of the kit
# muxes, which case analysis leaves unselected. The synchroniser's second flop holds 0 and has 0 at
# its D input when the clear is released, so it takes 0 whenever the release falls; only the first
# flop, whose D is 1, can resolve late, and the second flop retimes it by one cycle. A removal miss
# therefore delays the release by at most one cycle and never releases the domain unevenly.
# Sign-off's crossings check (scheme reset) finds the same reach in the routed netlist.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
