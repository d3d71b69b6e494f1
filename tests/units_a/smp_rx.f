tests/units_a/cells.sv
rtl/sync2.sv
rtl/clk_gate.sv
rtl/smp_rx.sv
tests/units_a/smp_rx_tb.sv
