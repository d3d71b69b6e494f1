module mazzano (clk, d, q);
 input clk;
 input d;
 output q;
 wire d_late;
 wire d_later;
 sg13g2_dlygate4sd3_1 delay1 (.A(d),
    .X(d_late));
 sg13g2_buf_1 rebuffer1 (.A(d_late),
    .X(d_later));
 sg13g2_sdfrbpq_1 \u_core.q_reg  (.Q(q),
    .CLK(clk),
    .RESET_B(1'b1),
    .SCD(1'b0),
    .D(d_later),
    .SCE(1'b0));
endmodule
