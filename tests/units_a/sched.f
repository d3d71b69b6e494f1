tests/units_a/cells.sv
rtl/clk_gate.sv
rtl/sched.sv
tests/units_a/sched_tb.sv
