module evq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        ev_valid,
  input  logic [63:0] ev_data,
  input  logic        spi_en,
  input  logic        res_en,
  input  logic        spi_pop,
  output logic [15:0] spi_word,
  output logic [4:0]  spi_count,
  input  logic        res_take,
  output logic        res_avail,
  output logic [63:0] res_event,
  output logic        full,
  output logic        dropped_pulse
);

  localparam int DEPTH = 16;

  logic [4:0]  write_ptr;
  logic [4:0]  spi_ptr;
  logic [1:0]  spi_word_index;
  logic [4:0]  res_ptr;
  logic [4:0]  spi_pending;
  logic [4:0]  res_count;
  logic        spi_full;
  logic        res_full;
  logic        write_event;
  logic [4:0]  write_ptr_next;
  logic        spi_advance;
  logic [63:0] slot_data [DEPTH];
  logic [63:0] spi_event;
  logic [DEPTH-1:0] slot_clk;

  // occupancy
  assign spi_pending = write_ptr - spi_ptr;
  assign spi_count   = spi_en ? spi_pending : 5'd0;
  assign res_count   = write_ptr - res_ptr;
  assign spi_full    = spi_count[4];
  assign res_full    = res_en & res_count[4];
  assign full        = spi_full | res_full;

  assign write_event    = ev_valid & ~full;
  assign dropped_pulse  = ev_valid & full;
  assign write_ptr_next = write_ptr + {4'd0, write_event};

  logic reset_open;

  // gates stay open while reset is applied, so that registers behind them take
  // their reset values also where a simulator sees no edge on the reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_open <= 1'b1;
    end else begin
      reset_open <= 1'b0;
    end
  end

  // pointers, one clock gate for the three. The gate is open in every cycle
  // in which a pointer or the word index can take a new value: an event
  // written, a word popped, an event taken, and, while a consumer is
  // disabled, its pointer differing from the write pointer it follows
  logic ptr_clk;
  logic ptr_enable;

  assign ptr_enable = write_event
                    | spi_advance
                    | (res_take & res_avail)
                    | (~spi_en & ((spi_ptr != write_ptr) | (spi_word_index != 2'd0)))
                    | (~res_en & (res_ptr != write_ptr))
                    | reset_open;

  clk_gate u_ptr_gate (
    .clk        (clk),
    .enable     (ptr_enable),
    .test_enable(test_mode),
    .gclk       (ptr_clk)
  );

  // event slots, one clock gate each, below the pointer gate, which is open
  // whenever an event is written
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic [63:0] data;

    clk_gate u_slot_gate (
      .clk        (ptr_clk),
      .enable     ((write_event && write_ptr[3:0] == slot) || reset_open),
      .test_enable(test_mode),
      .gclk       (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot] or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= ev_data;
      end
    end

    assign slot_data[slot] = data;
  end

  always_ff @(posedge ptr_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else begin
      write_ptr <= write_ptr_next;
    end
  end

  // spi consumer, one word at a time
  assign spi_event   = slot_data[spi_ptr[3:0]];
  assign spi_word    = (spi_count == 5'd0) ? 16'd0 : spi_event[spi_word_index*16 +: 16];
  assign spi_advance = spi_pop & (spi_count != 5'd0);

  always_ff @(posedge ptr_clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_ptr        <= '0;
      spi_word_index <= '0;
    end else if (!spi_en) begin
      spi_ptr        <= write_ptr_next;
      spi_word_index <= '0;
    end else if (spi_advance) begin
      spi_word_index <= spi_word_index + 2'd1;
      if (spi_word_index == 2'd3) begin
        spi_ptr <= spi_ptr + 5'd1;
      end
    end
  end

  // result consumer, one event at a time
  assign res_avail = res_en & (res_count != 5'd0);
  assign res_event = slot_data[res_ptr[3:0]];

  always_ff @(posedge ptr_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_ptr <= '0;
    end else if (!res_en) begin
      res_ptr <= write_ptr_next;
    end else if (res_take && res_avail) begin
      res_ptr <= res_ptr + 5'd1;
    end
  end

endmodule
