+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
tests/units_a/cells.sv
rtl/clk_gate.sv
rtl/sram_ring.sv
rtl/chan_det.sv
rtl/chan.sv
tests/units_a/chan_tb.sv
