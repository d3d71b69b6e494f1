module eng_table (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [11:0]        phase,
  output logic [20:0]        cos_digits,
  output logic [20:0]        sin_digits
);

  // pi * 2^40
  localparam longint PI_SCALED = 64'sd3454217652358;
  localparam logic [11:0] DIAGONAL = 12'd1448;

  // entry k holds round(2048 cos(2 pi k / 4096)) and round(2048 sin(2 pi k / 4096)),
  // from a Taylor series in 64-bit fixed point with 31 fraction bits
  function automatic logic [22:0] eighth_entry(input int index);
    longint angle;
    longint square;
    longint cos_term;
    longint sin_term;
    longint cos_sum;
    longint sin_sum;
    longint cos_value;
    longint sin_value;
    angle = (index * PI_SCALED + (64'sd1 <<< 19)) >>> 20;
    square = (angle * angle) >>> 31;
    cos_term = 64'sd1 <<< 31;
    sin_term = angle;
    cos_sum = cos_term;
    sin_sum = sin_term;
    for (int i = 1; i <= 10; i++) begin
      cos_term = -((cos_term * square) >>> 31) / longint'((2 * i - 1) * (2 * i));
      sin_term = -((sin_term * square) >>> 31) / longint'((2 * i) * (2 * i + 1));
      cos_sum = cos_sum + cos_term;
      sin_sum = sin_sum + sin_term;
    end
    cos_value = (64'sd2048 * cos_sum + (64'sd1 <<< 30)) >>> 31;
    sin_value = (64'sd2048 * sin_sum + (64'sd1 <<< 30)) >>> 31;
    return {cos_value[11:0], sin_value[10:0]};
  endfunction

  logic [22:0] rom [512];

  for (genvar k = 0; k < 512; k++) begin : g_rom
    localparam logic [22:0] ENTRY = eighth_entry(k);
    assign rom[k] = ENTRY;
  end

  // odd octants read the table backwards from 512
  logic [2:0]  octant;
  logic [8:0]  index;
  logic        diagonal;
  logic [22:0] entry;
  logic [11:0] cos_mag;
  logic [11:0] sin_mag;
  logic        swap;

  assign octant = phase[11:9];
  assign index = octant[0] ? -phase[8:0] : phase[8:0];
  assign diagonal = octant[0] && (phase[8:0] == 9'd0);
  assign entry = rom[index];
  assign cos_mag = diagonal ? DIAGONAL : entry[22:11];
  assign sin_mag = diagonal ? DIAGONAL : {1'b0, entry[10:0]};
  assign swap = octant[0] ^ octant[1];

  logic [11:0] first;
  logic [11:0] second;
  logic        first_negative;
  logic        second_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= '0;
      second <= '0;
      first_negative <= 1'b0;
      second_negative <= 1'b0;
    end else begin
      first <= swap ? sin_mag : cos_mag;
      second <= swap ? cos_mag : sin_mag;
      first_negative <= octant[2] ^ octant[1];
      second_negative <= octant[2];
    end
  end

  // Radix-4 Booth digits of the magnitude, 3 bits each ({negative, double, single}) for
  // digits 0 to 6. The octant sign flips every digit, which also holds for a zero digit
  // because the multiplier adds the complement and the carry of a negative digit.
  function automatic logic [20:0] booth(input logic [11:0] magnitude, input logic negative);
    logic [14:0] bits;
    logic [20:0] digits;
    bits = {2'b00, magnitude, 1'b0};
    for (int j = 0; j < 7; j++) begin
      logic [2:0] triple;
      triple = bits[2 * j +: 3];
      digits[3 * j] = triple[1] ^ triple[0];
      digits[3 * j + 1] = (triple == 3'b100) || (triple == 3'b011);
      digits[3 * j + 2] = triple[2] ^ negative;
    end
    return digits;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_digits <= '0;
      sin_digits <= '0;
    end else begin
      cos_digits <= booth(first, first_negative);
      sin_digits <= booth(second, second_negative);
    end
  end

endmodule
