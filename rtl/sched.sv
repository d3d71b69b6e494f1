module sched #(parameter int CHANNELS = 4) (
  input  logic                   clk, rst_n, test_mode,
  input  logic                   core_srst,
  input  logic                   restart,
  input  logic [15:0]            frame_count,
  input  logic                   frame_tick,
  input  logic [CHANNELS-1:0]    chan_en,
  input  logic                   sf12_en,
  input  logic [CHANNELS*6-1:0]  win_ready,
  input  logic [CHANNELS*16-1:0] win_end_frame,
  input  logic [CHANNELS*6-1:0]  det_down,
  input  logic [CHANNELS*6-1:0]  acc_valid,
  output logic                   eng_start,
  output logic [2:0]             eng_chan,
  output logic [2:0]             eng_sf,
  output logic [9:0]             eng_ring_word,
  output logic                   eng_odd,
  output logic                   eng_conj,
  output logic                   eng_accumulate,
  output logic                   eng_acc_valid,
  output logic [15:0]            eng_start_frame,
  input  logic                   eng_busy,
  output logic                   missed_pulse,
  output logic                   done_pulse,
  output logic                   active
);

  localparam int SLOTS = CHANNELS * 6;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam logic [2:0] SF12 = 3'd5;

  logic [7:0] enabled;
  logic       flush;

  assign enabled = 8'(chan_en);
  assign flush   = core_srst | restart;

  // engine handshake, always clocked
  logic       busy_q;
  logic [3:0] quiet;
  logic       engine_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q     <= 1'b0;
      quiet      <= '0;
      done_pulse <= 1'b0;
    end else begin
      busy_q     <= eng_busy;
      done_pulse <= busy_q & ~eng_busy & ~core_srst;
      if (eng_busy || eng_start) begin
        quiet <= '0;
      end else if (quiet != 4'd15) begin
        quiet <= quiet + 4'd1;
      end
    end
  end

  // the detector settles within five cycles of its report, so a window waits
  // eight quiet cycles to see the new det_down and acc_valid
  assign engine_free = quiet[3];

  // pending window end frames, one clock gate per slot. A pending end frame
  // lies within 1,024 frames of the frame count, so 12 bits of it are kept.
  logic [11:0] slot_frame [SLOTS];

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

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic        slot_clk;
    logic [11:0] frame;

    clk_gate u_gate (
      .clk        (clk),
      .enable     (win_ready[k] | reset_open),
      .test_enable(test_mode),
      .gclk       (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        frame <= '0;
      end else begin
        frame <= win_end_frame[(k / 6) * 16 +: 12];
      end
    end

    assign slot_frame[k] = frame;
  end

  // scheduler state clock
  logic [SLOTS-1:0] slot_valid;
  logic             state_active;
  logic             state_active_q;
  logic             state_clk;
  logic             pipe_busy;
  logic [4:0]       miss_count;

  assign state_active = (|slot_valid) | (|win_ready) | flush | pipe_busy | (miss_count != 0) | eng_start
                      | missed_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_active_q <= 1'b0;
    end else begin
      state_active_q <= state_active;
    end
  end

  clk_gate u_state_gate (
    .clk        (clk),
    .enable     (state_active | state_active_q | reset_open),
    .test_enable(test_mode),
    .gclk       (state_clk)
  );

  // scan order: SF12 first, then SF7 to SF11, channels ascending within an SF
  typedef enum logic [1:0] {
    SCAN,
    FINISH,
    CHECK
  } phase_t;

  phase_t         phase;
  logic           round_dirty;
  logic [2:0]     scan_rank;
  logic [2:0]     scan_chan;
  logic           scan_last;
  logic [2:0]     scan_sf;
  logic [2:0]     pick_sf;
  logic [2:0]     pick_chan;
  logic           scanning;
  logic           issue;
  logic           issue_check;
  logic [2:0]     issue_sf;
  logic [2:0]     issue_chan;
  logic           round_first;

  assign scan_sf     = (scan_rank == 3'd0) ? SF12 : scan_rank - 3'd1;
  assign scan_last   = (scan_rank == 3'd5) && (scan_chan == 3'(CHANNELS - 1));
  assign scanning    = (phase == SCAN) & (|slot_valid);
  assign round_first = scanning & (scan_rank == 3'd0) & (scan_chan == 3'd0);
  assign issue       = scanning | (phase == CHECK);
  assign issue_check = (phase == CHECK);
  assign issue_sf    = issue_check ? pick_sf : scan_sf;
  assign issue_chan  = issue_check ? pick_chan : scan_chan;

  // stage 1: read the slot
  logic                 read_valid;
  logic                 read_check;
  logic                 read_last;
  logic                 read_pending;
  logic [2:0]           read_sf;
  logic [2:0]           read_chan;
  logic [11:0]          read_frame;
  logic [SLOT_BITS-1:0] issue_slot;
  logic                 issue_pending;
  logic [11:0]          issue_frame;

  assign issue_slot = SLOT_BITS'(issue_chan * 6 + issue_sf);

  always_comb begin
    issue_pending = 1'b0;
    issue_frame   = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (issue_slot == SLOT_BITS'(k)) begin
        issue_pending = slot_valid[k];
        issue_frame   = slot_frame[k];
      end
    end
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_check   <= 1'b0;
      read_last    <= 1'b0;
      read_pending <= 1'b0;
      read_sf      <= '0;
      read_chan    <= '0;
      read_frame   <= '0;
    end else begin
      read_valid   <= issue & ~flush;
      read_check   <= issue_check;
      read_last    <= issue & ~issue_check & scan_last;
      read_pending <= issue_pending;
      read_sf      <= issue_sf;
      read_chan    <= issue_chan;
      read_frame   <= issue_frame;
    end
  end

  // stage 2: slack, deadline, reservation and the descriptor
  logic [11:0] deadline_offset;
  logic [15:0] window_size;
  logic [15:0] window_cost;
  logic [15:0] sf12_cycles;
  logic [11:0] ahead;
  logic [11:0] slack;
  logic [11:0] deadline;
  logic [15:0] end_frame;
  logic [15:0] start_frame;
  logic [3:0]  grid_high;
  logic        odd;

  always_comb begin
    case (read_sf)
      3'd0: begin deadline_offset = 12'd63;   window_size = 16'd128;  window_cost = 16'd960;   end
      3'd1: begin deadline_offset = 12'd127;  window_size = 16'd256;  window_cost = 16'd1600;  end
      3'd2: begin deadline_offset = 12'd255;  window_size = 16'd512;  window_cost = 16'd3392;  end
      3'd3: begin deadline_offset = 12'd511;  window_size = 16'd1024; window_cost = 16'd6464;  end
      3'd4: begin deadline_offset = 12'd1023; window_size = 16'd2048; window_cost = 16'd14656; end
      default: begin deadline_offset = 12'd3; window_size = 16'd4096; window_cost = 16'd0;     end
    endcase
  end

  // a round compares deadline frames, not slack, and takes each SF's
  // eligibility at its first read, because the frame count and the SF12
  // estimate move during a round when frames come fast, and a later slot
  // would then win a tie. The check and the miss test use present values.
  logic [4:0]  round_eligible;
  logic [7:0]  eligible_by_sf;
  logic [15:0] estimate;
  logic        sf12_waiting;

  always_comb begin
    sf12_waiting = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      sf12_waiting = sf12_waiting | slot_valid[c * 6 + 5];
    end
  end

  assign estimate = sf12_waiting ? 16'd0 : sf12_cycles;

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_eligible <= '0;
    end else if (round_first) begin
      round_eligible[0] <= estimate > 16'd960;
      round_eligible[1] <= estimate > 16'd1600;
      round_eligible[2] <= estimate > 16'd3392;
      round_eligible[3] <= estimate > 16'd6464;
      round_eligible[4] <= estimate > 16'd14656;
    end
  end

  // SF12 and the unused codes read 0 here, and SF12 passes by its own term
  assign eligible_by_sf = {3'd0, round_eligible};

  // a window is missed once the frame count reaches F + D - 1. The count is
  // read two cycles before eng_start, and a channel may overwrite the first
  // word in the cycle after the count reaches F + D, so D alone would race.
  assign ahead       = read_frame - frame_count[11:0];
  assign slack       = ahead + deadline_offset;
  assign deadline    = read_frame + deadline_offset;
  assign end_frame   = frame_count + {{4{ahead[11]}}, ahead};
  assign start_frame = end_frame - window_size;
  assign grid_high   = read_frame[11:8] - {1'b0, read_chan};

  always_comb begin
    case (read_sf)
      3'd0: odd = read_frame[6];
      3'd1: odd = read_frame[7];
      3'd2: odd = grid_high[0];
      3'd3: odd = grid_high[1];
      3'd4: odd = grid_high[2];
      default: odd = grid_high[3];
    endcase
  end

  logic                 cand_valid;
  logic                 cand_check;
  logic                 cand_last;
  logic                 cand_missed;
  logic                 cand_eligible;
  logic [11:0]          cand_deadline;
  logic [2:0]           cand_sf;
  logic [2:0]           cand_chan;
  logic [15:0]          cand_start;
  logic                 cand_odd;
  logic [SLOT_BITS-1:0] cand_slot;

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid    <= 1'b0;
      cand_check    <= 1'b0;
      cand_last     <= 1'b0;
      cand_missed   <= 1'b0;
      cand_eligible <= 1'b0;
      cand_deadline <= '0;
      cand_sf       <= '0;
      cand_chan     <= '0;
      cand_start    <= '0;
      cand_odd      <= 1'b0;
      cand_slot     <= '0;
    end else begin
      cand_valid    <= read_valid & read_pending & ~flush;
      cand_check    <= read_check;
      cand_last     <= read_last & ~flush;
      cand_missed   <= slack[11] | (slack == 12'd0);
      cand_eligible <= (read_sf == SF12) | (read_check ? (window_cost < estimate) : eligible_by_sf[read_sf]);
      cand_deadline <= deadline;
      cand_sf       <= read_sf;
      cand_chan     <= read_chan;
      cand_start    <= start_frame;
      cand_odd      <= odd;
      cand_slot     <= SLOT_BITS'(read_chan * 6 + read_sf);
    end
  end

  // stage 3: drop, miss, keep the best, or start the checked pick
  logic             recent_ready_1;
  logic             recent_ready_2;
  logic             stale;
  logic             best_valid;
  logic [11:0]      best_deadline;
  logic [11:0]      deadline_step;
  logic             cand_drop;
  logic             act_drop;
  logic             act_miss;
  logic             act_start;
  logic             better;
  logic [SLOTS-1:0] slot_clear;

  // a slot read up to two cycles ago may have been refilled since, so no
  // action is taken on it this round. Pending deadlines lie within 1,100
  // frames of each other, so the sign of their 12-bit difference orders them.
  assign stale         = (|win_ready) | recent_ready_1 | recent_ready_2;
  assign deadline_step = cand_deadline - best_deadline;
  assign cand_drop = ~enabled[cand_chan];
  assign act_drop  = cand_valid & ~stale & cand_drop;
  assign act_miss  = cand_valid & ~stale & ~cand_drop & cand_missed;
  assign act_start = cand_valid & ~stale & ~cand_drop & ~cand_missed & cand_eligible & cand_check
                   & engine_free & ~flush;
  assign better    = cand_valid & ~stale & ~cand_drop & ~cand_missed & cand_eligible & ~cand_check
                   & (~best_valid | deadline_step[11]);

  always_comb begin
    slot_clear = '0;
    if (act_drop || act_miss || act_start) begin
      slot_clear[cand_slot] = 1'b1;
    end
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_ready_1 <= 1'b0;
      recent_ready_2 <= 1'b0;
    end else begin
      recent_ready_1 <= |win_ready;
      recent_ready_2 <= recent_ready_1;
    end
  end

  // slot flags
  logic [SLOTS-1:0] refill_miss;
  logic [SLOTS-1:0] slot_enabled;

  // windows of a disabled or restarted channel leave without a count
  for (genvar k = 0; k < SLOTS; k++) begin : g_enabled
    assign slot_enabled[k] = chan_en[k / 6];
  end

  assign refill_miss = win_ready & slot_valid & ~slot_clear & slot_enabled;

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (flush) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~slot_clear & slot_enabled) | win_ready;
    end
  end

  // missed windows leave one pulse at a time
  logic [4:0] miss_new;

  always_comb begin
    miss_new = {4'b0, act_miss};
    for (int k = 0; k < SLOTS; k++) begin
      miss_new = miss_new + {4'b0, refill_miss[k]};
    end
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_count   <= '0;
      missed_pulse <= 1'b0;
    end else begin
      missed_pulse <= (miss_count != 0);
      miss_count   <= miss_count + miss_new - {4'b0, miss_count != 0};
    end
  end

  // round control
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= SCAN;
      scan_rank  <= '0;
      scan_chan  <= '0;
      best_valid <= 1'b0;
      best_deadline <= '0;
      pick_sf    <= '0;
      pick_chan  <= '0;
      round_dirty <= 1'b0;
    end else if (flush) begin
      phase      <= SCAN;
      scan_rank  <= '0;
      scan_chan  <= '0;
      best_valid <= 1'b0;
      round_dirty <= 1'b0;
    end else begin
      // a window that became ready before the first read is already in the
      // slots, so only later ones spoil the round
      if ((phase == SCAN) && (scan_rank == 3'd0) && (scan_chan == 3'd0)) begin
        round_dirty <= round_first & (|win_ready);
      end else if (|win_ready) begin
        round_dirty <= 1'b1;
      end
      if (better) begin
        best_valid <= 1'b1;
        best_deadline <= cand_deadline;
        pick_sf    <= cand_sf;
        pick_chan  <= cand_chan;
      end
      case (phase)
        SCAN: begin
          if (!scanning) begin
            scan_rank  <= '0;
            scan_chan  <= '0;
            best_valid <= 1'b0;
          end else if (scan_last) begin
            phase     <= FINISH;
            scan_rank <= '0;
            scan_chan <= '0;
          end else if (scan_chan == 3'(CHANNELS - 1)) begin
            scan_rank <= scan_rank + 3'd1;
            scan_chan <= '0;
          end else begin
            scan_chan <= scan_chan + 3'd1;
          end
        end
        // after a check the next round waits for its outcome, because its first
        // reads would otherwise see the picked slot still pending and count a
        // miss twice
        FINISH: begin
          if (cand_check) begin
            phase      <= SCAN;
            best_valid <= 1'b0;
          end else if (cand_last) begin
            if ((best_valid || better) && engine_free && !round_dirty && !(|win_ready)) begin
              phase <= CHECK;
            end else begin
              phase      <= SCAN;
              best_valid <= 1'b0;
            end
          end
        end
        default: begin
          phase <= FINISH;
        end
      endcase
    end
  end

  assign pipe_busy = read_valid | cand_valid | (phase != SCAN);

  // descriptor to the engine
  logic [31:0] down_flags;
  logic [31:0] valid_flags;

  assign down_flags  = 32'(det_down);
  assign valid_flags = 32'(acc_valid);

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_start       <= 1'b0;
      eng_chan        <= '0;
      eng_sf          <= '0;
      eng_ring_word   <= '0;
      eng_odd         <= 1'b0;
      eng_conj        <= 1'b0;
      eng_accumulate  <= 1'b0;
      eng_acc_valid   <= 1'b0;
      eng_start_frame <= '0;
    end else begin
      eng_start <= act_start;
      if (act_start) begin
        eng_chan        <= cand_chan;
        eng_sf          <= cand_sf;
        eng_ring_word   <= cand_start[11:2];
        eng_odd         <= cand_odd;
        eng_conj        <= down_flags[cand_slot];
        eng_accumulate  <= ~down_flags[cand_slot];
        eng_acc_valid   <= valid_flags[cand_slot];
        eng_start_frame <= cand_start;
      end
    end
  end

  // frame period, counted between frame ticks; a gap of 4,096 cycles or more
  // is not a period and leaves the last one in place
  logic [11:0] period_count;
  logic        period_full;
  logic [11:0] period;
  logic        period_clk;

  assign period_full = (period_count == 12'hfff);

  clk_gate u_period_gate (
    .clk        (clk),
    .enable     (frame_tick | ~period_full | reset_open),
    .test_enable(test_mode),
    .gclk       (period_clk)
  );

  always_ff @(posedge period_clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= '0;
      period       <= '0;
    end else if (frame_tick) begin
      period_count <= '0;
      if (!period_full) begin
        period <= period_count + 12'd1;
      end
    end else begin
      period_count <= period_count + 12'd1;
    end
  end

  // frames until the next SF12 window that can open, which ends at a frame
  // count of 256 c modulo 2,048. The window of the present frame counts as
  // 2,048 frames away, because it is ready and waiting in its slot before
  // this estimate lands, and a waiting SF12 window holds back every other.
  logic [10:0] frames_back;
  logic [3:0]  nearest;
  logic        any_reserved;

  assign frames_back = 11'd0 - frame_count[10:0];

  always_comb begin
    nearest      = 4'd8;
    any_reserved = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      logic [2:0] high;
      logic [3:0] distance;
      high     = frames_back[10:8] + 3'(c);
      distance = ((high == 3'd0) && (frames_back[7:0] == 8'd0)) ? 4'd8 : {1'b0, high};
      if (chan_en[c] && sf12_en) begin
        any_reserved = 1'b1;
        if (distance < nearest) begin
          nearest = distance;
        end
      end
    end
  end

  // the estimate leaves out the current frame and the one in which the word
  // lands, so it stays short of the real time until the next tick
  logic [11:0] frames_left;
  logic [11:0] frames_raw;

  assign frames_raw  = {nearest, frames_back[7:0]};
  assign frames_left = (frames_raw < 12'd2) ? 12'd0 : frames_raw - 12'd2;

  // multiply two bits a step, started the cycle after each frame tick. A
  // tick restarts it, so it must end within the shortest frame (about nine
  // cycles with three channels). It ends eight cycles after the tick.
  logic        tick_q;
  logic [2:0]  mult_step;
  logic        mult_busy;
  logic [11:0] mult_a;
  logic [23:0] mult_acc;
  logic [23:0] mult_b;
  logic [23:0] mult_add;
  logic [23:0] mult_sum;
  logic        mult_free;
  logic        mult_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_q <= 1'b0;
    end else begin
      tick_q <= frame_tick;
    end
  end

  clk_gate u_mult_gate (
    .clk        (clk),
    .enable     (tick_q | mult_busy | reset_open),
    .test_enable(test_mode),
    .gclk       (mult_clk)
  );

  assign mult_add = (mult_a[0] ? mult_b : 24'd0) + (mult_a[1] ? {mult_b[22:0], 1'b0} : 24'd0);
  assign mult_sum = mult_acc + mult_add;

  always_ff @(posedge mult_clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_busy   <= 1'b0;
      mult_step   <= '0;
      mult_a      <= '0;
      mult_b      <= '0;
      mult_acc    <= '0;
      mult_free   <= 1'b0;
      sf12_cycles <= '0;
    end else if (tick_q) begin
      mult_busy <= 1'b1;
      mult_step <= '0;
      mult_a    <= frames_left;
      mult_b    <= {12'b0, period};
      mult_acc  <= '0;
      mult_free <= ~any_reserved;
    end else if (mult_busy) begin
      mult_acc  <= mult_sum;
      mult_a    <= mult_a >> 2;
      mult_b    <= mult_b << 2;
      mult_step <= mult_step + 3'd1;
      if (mult_step == 3'd5) begin
        mult_busy   <= 1'b0;
        sf12_cycles <= (mult_free || mult_sum[23:16] != 8'd0) ? 16'hffff : mult_sum[15:0];
      end
    end
  end

  // work left, for the core gate. The quiet and period counters count idle
  // cycles, so they keep the core clock until they stop.
  assign active = state_active | state_active_q
                | frame_tick | ~period_full | tick_q | mult_busy
                | eng_busy | busy_q | done_pulse | (quiet != 4'd15);

endmodule
