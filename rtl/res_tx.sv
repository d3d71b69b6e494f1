module res_tx (
  input  logic        clk,
  input  logic        clk_res,
  input  logic        rst_res_n,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        res_en,
  input  logic        res_avail,
  input  logic [63:0] res_event,
  output logic        res_take,
  output logic        res_valid,
  output logic [15:0] res_data
);

  typedef enum logic [2:0] {
    IDLE,
    WORD1,
    WORD2,
    WORD3,
    GAP
  } state_t;

  state_t state;
  logic   take_toggle;
  logic   take_seen;

  // the sequencer's clock gate. In IDLE the sequencer holds res_valid and
  // res_data at 0, since every way into IDLE clears them, and keeps every
  // register until an event is available; so the gate is open only while a
  // word is sent or an event is available, and at the first edge after
  // rst_res_n, where res_en is still 0, so that the registers take known
  // values also where a simulator saw no edge on the reset
  logic seq_clk;
  logic seq_reset_open;

  always_ff @(posedge clk_res or negedge rst_res_n) begin
    if (!rst_res_n) begin
      seq_reset_open <= 1'b1;
    end else begin
      seq_reset_open <= 1'b0;
    end
  end

  clk_gate u_seq_gate (
    .clk        (clk_res),
    .enable     ((state != IDLE) | res_avail | seq_reset_open),
    .test_enable(test_mode),
    .gclk       (seq_clk)
  );

  // word sequencer on the divided clock
  always_ff @(posedge seq_clk or negedge rst_res_n) begin
    if (!rst_res_n) begin
      state       <= IDLE;
      res_valid   <= 1'b0;
      res_data    <= '0;
      take_toggle <= 1'b0;
    end else if (!res_en) begin
      state     <= IDLE;
      res_valid <= 1'b0;
      res_data  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (res_avail) begin
            state     <= WORD1;
            res_valid <= 1'b1;
            res_data  <= res_event[15:0];
          end
        end
        WORD1: begin
          state    <= WORD2;
          res_data <= res_event[31:16];
        end
        WORD2: begin
          state    <= WORD3;
          res_data <= res_event[47:32];
        end
        WORD3: begin
          state       <= GAP;
          res_data    <= res_event[63:48];
          take_toggle <= ~take_toggle;
        end
        default: begin
          // the queue pointer moves two core cycles after the toggle, so
          // res_avail is only looked at again one result cycle later
          state     <= IDLE;
          res_valid <= 1'b0;
          res_data  <= '0;
        end
      endcase
    end
  end

  // take pulse back in the core domain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_seen <= 1'b0;
      res_take  <= 1'b0;
    end else begin
      take_seen <= take_toggle;
      res_take  <= take_toggle ^ take_seen;
    end
  end

endmodule
