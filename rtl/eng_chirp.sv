module eng_chirp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init,
  input  logic [3:0]  sf,
  input  logic        conj,
  input  logic        odd,
  input  logic        step,
  input  logic        point_odd,
  output logic [11:0] phase
);

  logic [12:0] angle;
  logic [12:0] rate;
  logic [12:0] increment;
  logic [11:0] half;

  assign half = angle[12:1];

  // second-order accumulator, angle = n * n * 2^(12 - sf) mod 8192
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle <= '0;
      rate <= '0;
      increment <= '0;
      phase <= '0;
    end else if (init) begin
      angle <= '0;
      rate <= 13'd1 << (4'd12 - sf);
      increment <= 13'd2 << (4'd12 - sf);
    end else if (step) begin
      phase <= (conj ? half : -half) + {point_odd && odd, 11'd0};
      angle <= angle + rate;
      rate <= rate + increment;
    end
  end

endmodule
