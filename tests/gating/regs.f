tb/models/sg13g2_slgcp_1.v
rtl/clk_gate.sv
tests/cases/gating/regs_r11.sv
tests/gating/tb_regs_gating.sv
