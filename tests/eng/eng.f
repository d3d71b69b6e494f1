+define+FUNCTIONAL
rtl/clk_gate.sv
rtl/sram_bank.sv
rtl/eng_addr.sv
rtl/eng_chirp.sv
rtl/eng_table.sv
rtl/eng_bfly.sv
rtl/eng_cmul.sv
rtl/eng_logmag.sv
rtl/eng_acc.sv
rtl/eng_top.sv
tests/eng/sg13g2_slgcp_1.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
tests/eng/eng_tb.sv
