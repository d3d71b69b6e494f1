tests/units_b/cells.sv
rtl/sync2.sv
rtl/clk_gate.sv
rtl/clk_mux.sv
rtl/clk_rst.sv
rtl/evq.sv
rtl/res_tx.sv
tests/units_b/tb_res_tx.sv
