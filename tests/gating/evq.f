tb/models/sg13g2_slgcp_1.v
rtl/clk_gate.sv
tests/cases/gating/evq_r11.sv
tests/gating/tb_evq_gating.sv
