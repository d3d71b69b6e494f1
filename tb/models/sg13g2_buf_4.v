module sg13g2_buf_4 (
  output wire X,
  input  wire A
);

  assign X = A;

endmodule
