module eng_cmul (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [16:0] data_re,
  input  logic signed [16:0] data_im,
  input  logic signed [12:0] cos_in,
  input  logic signed [12:0] sin_in,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  logic signed [29:0] re_cos;
  logic signed [29:0] im_sin;
  logic signed [29:0] re_sin;
  logic signed [29:0] im_cos;

  // partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re_cos <= '0;
      im_sin <= '0;
      re_sin <= '0;
      im_cos <= '0;
    end else begin
      re_cos <= data_re * cos_in;
      im_sin <= data_im * sin_in;
      re_sin <= data_re * sin_in;
      im_cos <= data_im * cos_in;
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

  // round half up, then drop the 11 fraction bits
  logic signed [30:0] sum_re;
  logic signed [30:0] sum_im;

  assign sum_re = 31'(re_cos) - 31'(im_sin) + 31'sd1024;
  assign sum_im = 31'(re_sin) + 31'(im_cos) + 31'sd1024;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_re <= saturate(sum_re[30:11]);
      out_im <= saturate(sum_im[30:11]);
    end
  end

endmodule
