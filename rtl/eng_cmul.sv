module eng_cmul (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [16:0] data_re,
  input  logic signed [16:0] data_im,
  input  logic [20:0]        cos_digits,
  input  logic [20:0]        sin_digits,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  localparam int W = 31;

  // Each product row carries its sign as an inverted top bit, and this constant takes
  // back the 2^17 that every row adds. It also holds the rounding half (1024).
  function automatic logic [W-1:0] row_offset();
    logic [W-1:0] total;
    total = W'(1024);
    for (int j = 0; j < 7; j++) begin
      total = total - (W'(2) << (17 + 2 * j));
    end
    return total;
  endfunction

  localparam logic [W-1:0] OFFSET = row_offset();

  // row j of x times a Booth digit, shifted by 2j
  function automatic logic [W-1:0] product_row(input logic signed [16:0] x, input logic [2:0] digit, input int j);
    logic signed [17:0] magnitude;
    logic [17:0]        row;
    if (digit[0]) begin
      magnitude = 18'(x);
    end else if (digit[1]) begin
      magnitude = 18'(x) <<< 1;
    end else begin
      magnitude = '0;
    end
    row = digit[2] ? ~magnitude : magnitude;
    return W'({~row[17], row[16:0]}) << (2 * j);
  endfunction

  // negative digits add one at their own weight
  function automatic logic [W-1:0] carry_row(input logic [20:0] digits, input logic flip);
    logic [W-1:0] row;
    row = '0;
    for (int j = 0; j < 7; j++) begin
      row[2 * j] = digits[3 * j + 2] ^ flip;
    end
    return row;
  endfunction

  function automatic logic [2*W-1:0] add3(input logic [W-1:0] a, input logic [W-1:0] b, input logic [W-1:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // seventeen rows to two in six carry-save levels
  function automatic logic [2*W-1:0] reduce(input logic [W-1:0] rows [17]);
    logic [W-1:0] level1 [12];
    logic [W-1:0] level2 [8];
    logic [W-1:0] level3 [6];
    logic [W-1:0] level4 [4];
    logic [W-1:0] level5 [3];
    for (int i = 0; i < 5; i++) begin
      {level1[2 * i], level1[2 * i + 1]} = add3(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
    end
    level1[10] = rows[15];
    level1[11] = rows[16];
    for (int i = 0; i < 4; i++) begin
      {level2[2 * i], level2[2 * i + 1]} = add3(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    end
    for (int i = 0; i < 2; i++) begin
      {level3[2 * i], level3[2 * i + 1]} = add3(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int i = 0; i < 2; i++) begin
      {level4[2 * i], level4[2 * i + 1]} = add3(level3[3 * i], level3[3 * i + 1], level3[3 * i + 2]);
    end
    {level5[0], level5[1]} = add3(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    return add3(level5[0], level5[1], level5[2]);
  endfunction

  // first stage: re = a cos - b sin and im = a sin + b cos as carry-save pairs
  logic [W-1:0] rows_re [17];
  logic [W-1:0] rows_im [17];

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      rows_re[j] = product_row(data_re, cos_digits[3 * j +: 3], j);
      rows_re[7 + j] = product_row(data_im, sin_digits[3 * j +: 3] ^ 3'b100, j);
      rows_im[j] = product_row(data_re, sin_digits[3 * j +: 3], j);
      rows_im[7 + j] = product_row(data_im, cos_digits[3 * j +: 3], j);
    end
    rows_re[14] = carry_row(cos_digits, 1'b0);
    rows_re[15] = carry_row(sin_digits, 1'b1);
    rows_re[16] = OFFSET;
    rows_im[14] = carry_row(sin_digits, 1'b0);
    rows_im[15] = carry_row(cos_digits, 1'b0);
    rows_im[16] = OFFSET;
  end

  logic [W-1:0] sum_re;
  logic [W-1:0] carry_re;
  logic [W-1:0] sum_im;
  logic [W-1:0] carry_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      carry_re <= '0;
      sum_im <= '0;
      carry_im <= '0;
    end else begin
      {sum_re, carry_re} <= reduce(rows_re);
      {sum_im, carry_im} <= reduce(rows_im);
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -20'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // second stage: final add, drop the 11 fraction bits, saturate
  logic [W-1:0] total_re;
  logic [W-1:0] total_im;

  assign total_re = sum_re + carry_re;
  assign total_im = sum_im + carry_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_re <= saturate(total_re[30:11]);
      out_im <= saturate(total_im[30:11]);
    end
  end

endmodule
