tests/units_b/cells.sv
rtl/clk_gate.sv
rtl/evq.sv
tests/units_b/tb_evq.sv
