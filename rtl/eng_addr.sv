module eng_addr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        go,
  input  logic [11:0] last_count,
  input  logic [3:0]  position,
  input  logic        radix2,
  input  logic        bank_read,
  output logic        slot_valid,
  output logic        slot_last,
  output logic [11:0] slot_point,
  output logic [1:0]  slot_digit,
  output logic [1:0]  slot_sum,
  output logic [11:0] slot_base,
  output logic [3:0]  rd_men,
  output logic [39:0] rd_addr
);

  logic [11:0] base;
  logic [1:0]  digit;
  logic [11:0] count;
  logic [11:0] digit_mask;
  logic [11:0] next_base;
  logic        butterfly_done;

  // slot counter
  assign slot_last = slot_valid && (count == last_count);
  assign butterfly_done = radix2 ? digit[0] : (digit == 2'd3);

  // the stepped digit is set before the increment so that the carry skips it
  assign digit_mask = (radix2 ? 12'd1 : 12'd3) << position;
  assign next_base = ((base | digit_mask) + 12'd1) & ~digit_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      base <= '0;
      digit <= '0;
      count <= '0;
    end else if (clear) begin
      slot_valid <= 1'b0;
    end else if (go) begin
      slot_valid <= 1'b1;
      base <= '0;
      digit <= '0;
      count <= '0;
    end else if (slot_valid) begin
      slot_valid <= !slot_last;
      count <= count + 12'd1;
      if (butterfly_done) begin
        digit <= '0;
        base <= next_base;
      end else begin
        digit <= digit + 2'd1;
      end
    end
  end

  // digit sum of the base, mod 4
  assign slot_base = base;
  assign slot_digit = digit;
  assign slot_point = base | ({10'd0, digit} << position);
  assign slot_sum = base[1:0] + base[3:2] + base[5:4] + base[7:6] + base[9:8] + base[11:10];

  // butterfly operands, one bank each
  logic [3:0]  rd_men_next;
  logic [39:0] rd_addr_next;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0]  operand;
      logic [11:0] point;
      operand = 2'(bank) - slot_sum;
      point = base | ({10'd0, operand} << position);
      rd_men_next[bank] = slot_valid && bank_read && !clear && (digit == 2'd0) && !(radix2 && operand[1]);
      rd_addr_next[10 * bank +: 10] = point[11:2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_men <= '0;
      rd_addr <= '0;
    end else begin
      rd_men <= rd_men_next;
      rd_addr <= rd_addr_next;
    end
  end

endmodule
