module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_q;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_q <= GATE | SCE;

  assign GCLK = CLK & enable_q;

endmodule
