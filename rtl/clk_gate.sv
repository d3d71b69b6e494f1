module clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // latch-based gate with test enable, kept as one kit cell
  sg13g2_slgcp_1 u_icg (
    .CLK (clk),
    .GATE(enable),
    .SCE (test_enable),
    .GCLK(gclk)
  );

endmodule
