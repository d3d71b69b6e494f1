module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  // level-sensitive form, as sign-off derives it from Liberty, which simulates far faster
  logic enable_q;

  always_latch
    if (!CLK)
      enable_q = GATE | SCE;

  assign GCLK = CLK & enable_q;

endmodule
