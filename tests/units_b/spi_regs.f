tests/units_b/cells.sv
rtl/sync2.sv
rtl/clk_gate.sv
rtl/clk_mux.sv
rtl/clk_rst.sv
rtl/evq.sv
rtl/spi_slave.sv
rtl/regs.sv
tests/units_b/tb_spi_regs.sv
