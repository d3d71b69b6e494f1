+incdir+tests/units_b
tests/units_b/cells.sv
rtl/sync2.sv
rtl/clk_gate.sv
rtl/sram_ring.sv
rtl/sram_bank.sv
rtl/tap.sv
rtl/mbist.sv
tests/mbist_fault/tb_mbist_fault.sv
