module chan_det #(parameter int CH = 0) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        enable,
  input  logic        opened,
  input  logic [5:0]  sf_en,
  input  logic        det_valid,
  input  logic [2:0]  det_sf,
  input  logic [11:0] det_bin,
  input  logic [7:0]  det_level,
  input  logic [7:0]  det_mean,
  input  logic        det_odd,
  input  logic        det_conj,
  input  logic [15:0] det_start_frame,
  input  logic [3:0]  cfg_r,
  input  logic [7:0]  cfg_t,
  input  logic [4:0]  cfg_td,
  input  logic [7:0]  cfg_timeout,
  output logic        busy,
  output logic [5:0]  det_down,
  output logic [5:0]  acc_valid,
  output logic        ev_valid,
  output logic [63:0] ev_data
);

  localparam logic [2:0] CHAN = 3'(CH);

  typedef struct packed {
    logic        mode;
    logic        acc_valid;
    logic        down_hit;
    logic [7:0]  count;
    logic [11:0] bin;
    logic [11:0] u;
    logic        odd_u;
    logic [15:0] w_u;
  } state_t;

  typedef enum logic [2:0] {
    IDLE,
    COMPARE,
    DECIDE,
    OFFSET,
    RESULT
  } step_t;

  step_t       step;
  logic        take;
  logic [2:0]  sf;
  logic [11:0] bin;
  logic [7:0]  level;
  logic [7:0]  mean;
  logic        odd;
  logic        conj;
  logic [15:0] start_frame;

  state_t      entry [6];
  state_t      cur;
  state_t      next;

  logic        hit;
  logic        same;
  logic        matched;

  logic [15:0] word0;
  logic [15:0] word1;
  logic [15:0] word2;
  logic [15:0] word3;

  logic [7:0] sf_on;
  logic [5:0] idle_sf;

  // a result that arrives before the channel has opened a window since its
  // restart belongs to a window started before it, and is dropped
  assign sf_on = {2'b0, sf_en};
  assign take  = det_valid & enable & ~clear & opened & sf_on[det_sf];
  assign busy  = det_valid | (step != IDLE) | (idle_sf != '0);

  always_comb begin
    case (sf)
      3'd0: cur = entry[0];
      3'd1: cur = entry[1];
      3'd2: cur = entry[2];
      3'd3: cur = entry[3];
      3'd4: cur = entry[4];
      default: cur = entry[5];
    endcase
  end

  // window report
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sf          <= '0;
      bin         <= '0;
      level       <= '0;
      mean        <= '0;
      odd         <= 1'b0;
      conj        <= 1'b0;
      start_frame <= '0;
    end else if (take && step == IDLE) begin
      sf          <= det_sf;
      bin         <= det_bin;
      level       <= det_level;
      mean        <= det_mean;
      odd         <= det_odd;
      conj        <= det_conj;
      start_frame <= det_start_frame;
    end
  end

  // threshold and bin compare
  logic [8:0] threshold;

  assign threshold = {1'b0, mean} + (cur.mode ? {4'b0, cfg_td} : {1'b0, cfg_t});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit     <= 1'b0;
      same    <= 1'b0;
      matched <= 1'b0;
    end else if (step == COMPARE) begin
      hit     <= {1'b0, level} >= threshold;
      same    <= bin == cur.bin;
      matched <= (conj == cur.mode) & sf_on[sf];
    end
  end

  // bin masks of the window size
  logic [11:0] size_mask;
  logic [11:0] half_bit;

  always_comb begin
    size_mask = '0;
    half_bit  = '0;
    case (sf)
      3'd0: begin size_mask = 12'h07f; half_bit = 12'h040; end
      3'd1: begin size_mask = 12'h0ff; half_bit = 12'h080; end
      3'd2: begin size_mask = 12'h1ff; half_bit = 12'h100; end
      3'd3: begin size_mask = 12'h3ff; half_bit = 12'h200; end
      3'd4: begin size_mask = 12'h7ff; half_bit = 12'h400; end
      default: begin size_mask = 12'hfff; half_bit = 12'h800; end
    endcase
  end

  // next state and event
  logic [3:0]  count_up;
  logic [3:0]  count_next;
  logic [7:0]  windows_next;
  logic        candidate;
  logic        result;
  logic        lost;
  logic [11:0] u_raw;
  logic [11:0] d_raw;
  logic [11:0] offset_sum;
  logic [11:0] frame_diff;
  logic [15:0] timing_base;

  assign count_up     = (cur.count[3:0] == 4'd15) ? 4'd15 : cur.count[3:0] + 4'd1;
  assign count_next   = (hit && same) ? count_up : {3'b0, hit};
  assign windows_next = (cur.count == 8'd255) ? 8'd255 : cur.count + 8'd1;
  assign candidate    = ~cur.mode & hit & (count_next >= cfg_r);
  assign result       = cur.mode & hit & cur.down_hit & same;
  assign lost         = cur.mode & ~result & (windows_next >= cfg_timeout);

  // a result takes three steps, with u_raw and w_u parked in word1 and word2
  // until the offset is formed
  assign u_raw       = (cur.u ^ (cur.odd_u ? half_bit : 12'd0)) & size_mask;
  assign d_raw       = (bin ^ (odd ? half_bit : 12'd0)) & size_mask;
  assign frame_diff  = start_frame[11:0] - word2[11:0];
  assign offset_sum  = word1[11:0] + d_raw + frame_diff;
  assign timing_base = {word2[14:0] - word1[14:0], 1'b0};

  // two_f is the sum modulo N taken as a signed number
  logic        two_f_negative;
  logic [15:0] two_f;

  assign two_f_negative = (word1[11:0] & half_bit) != 12'd0;
  assign two_f          = {4'b0, word1[11:0] & size_mask} | (two_f_negative ? {4'hf, ~size_mask} : 16'd0);

  always_comb begin
    next = cur;
    if (!cur.mode) begin
      next.acc_valid = 1'b1;
      next.count     = {4'b0, count_next};
      next.bin       = bin;
      if (candidate) begin
        next.mode     = 1'b1;
        next.count    = '0;
        next.u        = bin;
        next.w_u      = start_frame;
        next.odd_u    = odd;
        next.down_hit = 1'b0;
      end
    end else if (result || lost) begin
      next = '0;
    end else begin
      next.down_hit = hit;
      next.bin      = bin;
      next.count    = windows_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step     <= IDLE;
      ev_valid <= 1'b0;
      word0    <= '0;
      word1    <= '0;
      word2    <= '0;
      word3    <= '0;
    end else if (clear) begin
      step     <= IDLE;
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= 1'b0;
      case (step)
        IDLE: begin
          if (take) begin
            step <= COMPARE;
          end
        end
        COMPARE: begin
          step <= DECIDE;
        end
        DECIDE: begin
          step <= IDLE;
          if (matched && candidate) begin
            ev_valid <= 1'b1;
            word0    <= {2'd1, CHAN, sf, level};
            word1    <= {4'b0, bin};
            word2    <= start_frame;
            word3    <= {7'b0, odd, mean};
          end else if (matched && lost) begin
            ev_valid <= 1'b1;
            word0    <= {2'd3, CHAN, sf, 8'd0};
            word1    <= {4'b0, cur.u};
            word2    <= cur.w_u;
            word3    <= {8'b0, windows_next};
          end else if (matched && result) begin
            step  <= OFFSET;
            word0 <= {2'd2, CHAN, sf, level};
            word1 <= {4'b0, u_raw};
            word2 <= cur.w_u;
            word3 <= {3'b0, odd, bin};
          end
        end
        OFFSET: begin
          step  <= RESULT;
          word1 <= {4'b0, offset_sum};
          word2 <= timing_base;
        end
        RESULT: begin
          step     <= IDLE;
          ev_valid <= 1'b1;
          word1    <= two_f;
          word2    <= word2 + two_f;
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  assign ev_data = {word3, word2, word1, word0};

  // detector state, one clock gate per spreading factor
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

  for (genvar s = 0; s < 6; s++) begin : g_entry
    logic   entry_clk;
    logic   write;
    logic   reset_entry;
    state_t value;

    // a disabled SF keeps the acc clock running until its entry is cleared
    assign idle_sf[s]  = ~sf_en[s] & (value.mode | value.acc_valid);
    assign reset_entry = clear | ~sf_en[s];
    assign write       = clear | idle_sf[s] | (step == DECIDE && matched && sf == 3'(s));

    clk_gate u_gate (
      .clk        (clk),
      .enable     (write | reset_open),
      .test_enable(test_mode),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= reset_entry ? '0 : next;
      end
    end

    assign entry[s]     = value;
    assign det_down[s]  = value.mode;
    assign acc_valid[s] = value.acc_valid;
  end

endmodule
