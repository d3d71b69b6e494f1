tb/models/sg13g2_slgcp_1.v
rtl/clk_gate.sv
tests/cases/gating/res_tx_r11.sv
tests/gating/tb_res_tx_gating.sv
