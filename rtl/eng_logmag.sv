module eng_logmag (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] data_re,
  input  logic signed [15:0] data_im,
  output logic [4:0]         mag
);

  function automatic logic [14:0] magnitude(input logic signed [15:0] value);
    if (value == -16'sd32768) begin
      return 15'h7fff;
    end
    return value[15] ? 15'(-value) : value[14:0];
  endfunction

  logic [14:0] abs_re;
  logic [14:0] abs_im;
  logic [15:0] level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_re <= '0;
      abs_im <= '0;
    end else begin
      abs_re <= magnitude(data_re);
      abs_im <= magnitude(data_im);
    end
  end

  // max plus half of min, both sums formed beside the compare
  logic [15:0] re_larger;
  logic [15:0] im_larger;

  assign re_larger = {1'b0, abs_re} + {2'b0, abs_im[14:1]};
  assign im_larger = {1'b0, abs_im} + {2'b0, abs_re[14:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
    end else begin
      level <= (abs_re > abs_im) ? re_larger : im_larger;
    end
  end

  // twice the exponent plus the bit below the leading one
  logic [4:0] grade;

  always_comb begin
    grade = '0;
    for (int i = 1; i < 16; i++) begin
      if (level[i]) begin
        grade = 5'(2 * i) + {4'd0, level[i - 1]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag <= '0;
    end else begin
      mag <= grade;
    end
  end

endmodule
