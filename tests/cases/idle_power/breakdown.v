module mazzano (clk, d, q);
 input clk;
 input d;
 output q;
 wire clk_core;
 wire clk_gated;
 wire clk_leaf;
 wire enable;
 sg13g2_IOPadIn u_pad_clk (.pad(clk),
    .p2c(clk_core));
 sg13g2_slgcp_1 \u_core.u_gate.u_icg  (.GATE(enable),
    .SCE(1'b0),
    .CLK(clk_core),
    .GCLK(clk_gated));
 sg13g2_buf_8 clkbuf_leaf_0 (.A(clk_gated),
    .X(clk_leaf));
 sg13g2_sdfrbpq_1 \u_core.gated_q  (.Q(q),
    .CLK(clk_leaf),
    .RESET_B(1'b1),
    .SCD(1'b0),
    .D(d),
    .SCE(1'b0));
 sg13g2_sdfrbpq_1 \u_core.free_q  (.Q(enable),
    .CLK(clk_core),
    .RESET_B(1'b1),
    .SCD(1'b0),
    .D(d),
    .SCE(1'b0));
endmodule
