module eng_bfly (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [127:0]       bank_data,
  input  logic [15:0]        sample,
  input  logic               load,
  input  logic               radix2,
  input  logic [1:0]         digit,
  input  logic [1:0]         sum,
  output logic signed [16:0] out_re,
  output logic signed [16:0] out_im
);

  localparam logic [1:0] HALVE = 2'd0;
  localparam logic [1:0] CLIP = 2'd1;
  localparam logic [1:0] RAW = 2'd2;
  localparam logic [1:0] SAMPLE = 2'd3;

  // operand d sits in bank (sum + d) mod 4, so each bank gets its own
  // power of -j instead of a crossbar on the data
  logic [3:0] enable;
  logic [7:0] quarter;
  logic [1:0] mode;
  logic [3:0] enable_next;
  logic [7:0] quarter_next;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] operand;
      operand = 2'(bank) - sum;
      enable_next[bank] = !(radix2 && operand[1]);
      quarter_next[2 * bank +: 2] = radix2 ? {digit[0] && operand[0], 1'b0} : 2'(digit * operand);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= '0;
      quarter <= '0;
      mode <= HALVE;
    end else begin
      enable <= enable_next;
      quarter <= quarter_next;
      if (load) begin
        mode <= SAMPLE;
      end else if (!radix2) begin
        mode <= HALVE;
      end else if (digit[0]) begin
        mode <= RAW;
      end else begin
        mode <= CLIP;
      end
    end
  end

  // one output a cycle from the operands held at the bank pins
  logic signed [18:0] sum_re;
  logic signed [18:0] sum_im;
  logic [1:0]         low_re;
  logic [1:0]         low_im;

  always_comb begin
    sum_re = '0;
    sum_im = '0;
    low_re = '0;
    low_im = '0;
    for (int bank = 0; bank < 4; bank++) begin
      logic signed [18:0] re;
      logic signed [18:0] im;
      re = 19'(signed'(bank_data[32 * bank +: 16]));
      im = 19'(signed'(bank_data[32 * bank + 16 +: 16]));
      if (enable[bank]) begin
        case (quarter[2 * bank +: 2])
          2'd0: begin
            sum_re = sum_re + re;
            sum_im = sum_im + im;
            low_re = low_re + re[1:0];
            low_im = low_im + im[1:0];
          end
          2'd1: begin
            sum_re = sum_re + im;
            sum_im = sum_im - re;
            low_re = low_re + im[1:0];
            low_im = low_im - re[1:0];
          end
          2'd2: begin
            sum_re = sum_re - re;
            sum_im = sum_im - im;
            low_re = low_re - re[1:0];
            low_im = low_im - im[1:0];
          end
          default: begin
            sum_re = sum_re - im;
            sum_im = sum_im + re;
            low_re = low_re - im[1:0];
            low_im = low_im + re[1:0];
          end
        endcase
      end
    end
  end

  // Halving rounds half to even, (y + y[1]) >>> 1, so that no bias builds up in bin 0.
  // Bit 1 of the sum comes from a separate 2-bit sum and enters the adder as a carry.
  logic signed [18:0] half_re;
  logic signed [18:0] half_im;

  assign half_re = (sum_re + (low_re[1] ? 19'sd1 : 19'sd0)) >>> 1;
  assign half_im = (sum_im + (low_im[1] ? 19'sd1 : 19'sd0)) >>> 1;

  function automatic logic signed [16:0] clip16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 17'sd32767;
    end
    if (value < -19'sd32768) begin
      return -17'sd32768;
    end
    return value[16:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
    end else begin
      case (mode)
        HALVE: begin
          out_re <= clip16(half_re);
          out_im <= clip16(half_im);
        end
        CLIP: begin
          out_re <= clip16(sum_re);
          out_im <= clip16(sum_im);
        end
        SAMPLE: begin
          out_re <= 17'(signed'(sample[7:0]));
          out_im <= 17'(signed'(sample[15:8]));
        end
        default: begin
          out_re <= sum_re[16:0];
          out_im <= sum_im[16:0];
        end
      endcase
    end
  end

endmodule
