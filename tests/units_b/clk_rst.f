tests/units_b/cells.sv
rtl/sync2.sv
rtl/clk_gate.sv
rtl/clk_mux.sv
rtl/clk_rst.sv
tests/units_b/tb_clk_rst.sv
