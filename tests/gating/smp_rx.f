tb/models/sg13g2_slgcp_1.v
rtl/sync2.sv
rtl/clk_gate.sv
tests/cases/gating/smp_rx_r11.sv
tests/gating/tb_smp_rx_gating.sv
