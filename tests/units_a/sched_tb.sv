`timescale 1ns/1ps

module sched_tb;

  parameter int CHANNELS = 4;

  localparam int SLOTS = CHANNELS * 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic core_srst = 1'b0;
  logic restart = 1'b0;
  logic [15:0] frame_count = '0;
  logic frame_tick = 1'b0;
  logic [CHANNELS-1:0] chan_en = '0;
  logic [5:0] sf_en = '1;
  logic sf12_en;
  logic [SLOTS-1:0] win_ready = '0;
  logic [CHANNELS*16-1:0] win_end_frame = '0;
  logic [SLOTS-1:0] det_down = '0;
  logic [SLOTS-1:0] acc_valid = '0;
  logic eng_start;
  logic [2:0] eng_chan;
  logic [2:0] eng_sf;
  logic [9:0] eng_ring_word;
  logic eng_odd;
  logic eng_conj;
  logic eng_accumulate;
  logic eng_acc_valid;
  logic [15:0] eng_start_frame;
  logic eng_busy = 1'b0;
  logic missed_pulse;
  logic done_pulse;
  logic active;

  always #5 clk = ~clk;

  assign sf12_en = sf_en[5];

  sched #(.CHANNELS(CHANNELS)) dut (.*);

  int unsigned errors = 0;
  longint      cycle = 0;

  always @(posedge clk) cycle++;

  task automatic fail(string message);
    $display("ERROR %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic int size_of(int s);
    return 1 << (s + 7);
  endfunction

  function automatic int cost_of(int s);
    return (1 + (s + 8) / 2) * size_of(s) + 320;
  endfunction

  function automatic int deadline_of(int s);
    return (s == 5) ? 4 : size_of(s) / 2;
  endfunction

  // frames at a fixed period, with channel c's word 10 + 5 c cycles into the
  // frame (2 cycles when frames are short), and every channel's ready flags
  // two cycles after the frame count step that completes a ring word
  int      period = 800;
  longint  frame_base = 0;
  int      frame = 0;
  logic    frames_on = 1'b0;
  int      pending_frame [SLOTS];
  logic    pending [SLOTS];
  int      pending_since [SLOTS];
  int      ready_count = 0;
  int      start_count = 0;
  int      drop_count = 0;
  int      miss_count = 0;
  int      done_count = 0;
  int      missed_sf12 = 0;

  function automatic int tick_offset();
    return (period > 40) ? 10 + 5 * (CHANNELS - 1) : 2;
  endfunction

  function automatic longint ready_cycle(int c, int end_frame);
    return frame_base + longint'(end_frame - 1) * period + tick_offset() + 3;
  endfunction

  // the first SF12 window of an enabled channel that becomes ready after now
  function automatic longint next_sf12(longint now);
    longint best = 64'h7fffffffffffffff;
    for (int c = 0; c < CHANNELS; c++) begin
      if (chan_en[c] && sf_en[5]) begin
        int end_frame = ((frame + 1) / 2048) * 2048 + 256 * c;
        while (ready_cycle(c, end_frame) <= now) begin
          end_frame += 2048;
        end
        if (ready_cycle(c, end_frame) < best) begin
          best = ready_cycle(c, end_frame);
        end
      end
    end
    return best;
  endfunction

  task automatic run_frames(int count);
    repeat (count) begin
      // expired windows, seen by the bench one frame late so that the two
      // sides never race
      for (int k = 0; k < SLOTS; k++) begin
        if (pending[k] && frame >= pending_frame[k] + deadline_of(k % 6)) begin
          pending[k] = 1'b0;
          miss_count++;
          missed_sf12 += (k % 6 == 5) ? 1 : 0;
        end
      end
      for (int offset = 0; offset < period; offset++) begin
        @(negedge clk);
        frame_tick = 1'b0;
        win_ready = '0;
        for (int c = 0; c < CHANNELS; c++) begin
          if (offset == tick_offset() + 3 && frame % 4 == 0 && chan_en[c]) begin
            automatic int end_frame = frame;
            win_end_frame[c*16 +: 16] = 16'(end_frame);
            for (int s = 0; s < 6; s++) begin
              automatic int half = size_of(s) / 2;
              if (sf_en[s] && ((end_frame - 256 * c) % half + half) % half == 0) begin
                automatic int k = c * 6 + s;
                win_ready[k] = 1'b1;
                ready_count++;
                if (pending[k]) begin
                  miss_count++;
                  missed_sf12 += (s == 5) ? 1 : 0;
                end
                pending[k] = 1'b1;
                pending_frame[k] = end_frame;
                pending_since[k] = int'(cycle);
              end
            end
          end
        end
        if (offset == tick_offset()) begin
          frame_tick = 1'b1;
        end
        if (offset == tick_offset() + 1) begin
          frame++;
          frame_count = 16'(frame);
        end
      end
    end
    @(negedge clk);
    win_ready = '0;
    frame_tick = 1'b0;
  endtask

  // engine model: busy for the window's cost less up to 100 cycles, then the
  // detector changes that slot's flags
  logic [15:0] frame_3;
  logic [15:0] frame_2;
  logic [15:0] frame_1;
  int          order [$];

  always @(posedge clk) begin
    frame_3 <= frame_2;
    frame_2 <= frame_1;
    frame_1 <= frame_count;
  end

  always @(posedge clk) begin
    if (eng_start) begin
      automatic int c = eng_chan;
      automatic int s = eng_sf;
      automatic int k = c * 6 + s;
      automatic int n = size_of(s);
      start_count++;
      order.push_back(k);
      if (eng_busy) begin
        fail("start while the engine is busy");
      end
      if (c >= CHANNELS || s > 5 || !chan_en[c]) begin
        fail($sformatf("start of channel %0d sf %0d", c, s + 7));
      end else if (!pending[k]) begin
        fail($sformatf("start of channel %0d sf %0d, which is not pending", c, s + 7));
      end else begin
        automatic int end_frame = pending_frame[k];
        automatic logic [15:0] start_frame = 16'(end_frame - n);
        automatic logic odd = 1'(((end_frame - 256 * c) >> (s + 6)) & 1);
        pending[k] = 1'b0;
        if (eng_start_frame != start_frame || eng_ring_word != start_frame[11:2] || eng_odd != odd) begin
          fail($sformatf("channel %0d sf %0d: start %0d word %0d odd %0b, expected %0d %0d %0b", c, s + 7,
                         eng_start_frame, eng_ring_word, eng_odd, start_frame, start_frame[11:2], odd));
        end
        if (eng_conj != det_down[k] || eng_accumulate != !det_down[k] || eng_acc_valid != acc_valid[k]) begin
          fail($sformatf("channel %0d sf %0d: flags %b%b%b", c, s + 7, eng_conj, eng_accumulate, eng_acc_valid));
        end
        if (int'(frame_3) >= (end_frame + deadline_of(s) - 1) % 65536) begin
          fail($sformatf("channel %0d sf %0d started at frame %0d, past its deadline", c, s + 7, frame_3));
        end
        if (s != 5 && cycle + cost_of(s) > next_sf12(cycle)) begin
          fail($sformatf("channel %0d sf %0d started %0d cycles before an SF12 window", c, s + 7,
                         next_sf12(cycle) - cycle));
        end
      end
      engine_slot = k;
      engine_go = 1'b1;
    end
    if (missed_pulse) begin
      dut_missed++;
    end
    if (done_pulse) begin
      done_count++;
    end
  end

  int dut_missed = 0;
  int aborted = 0;
  int engine_slot = 0;
  logic engine_go = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (engine_go) begin
        automatic int k = engine_slot;
        engine_go = 1'b0;
        eng_busy = 1'b1;
        repeat (cost_of(k % 6) - $urandom_range(1, 100)) begin
          @(negedge clk);
          if (core_srst) begin
            aborted++;
            break;
          end
        end
        eng_busy = 1'b0;
        det_down[k] = 1'($urandom);
        acc_valid[k] = 1'($urandom);
      end
    end
  end

  task automatic check_books(string what);
    int waiting = 0;
    repeat (40) @(negedge clk);
    for (int k = 0; k < SLOTS; k++) begin
      waiting += dut.slot_valid[k];
    end
    if (ready_count != start_count + dut_missed + waiting + drop_count) begin
      fail($sformatf("%s: %0d ready, %0d started, %0d missed, %0d waiting, %0d dropped", what, ready_count,
                     start_count, dut_missed, waiting, drop_count));
    end
    $display("sched_tb %s: %0d ready, %0d started, %0d missed (bench %0d, SF12 %0d), %0d done", what,
             ready_count, start_count, dut_missed, miss_count, missed_sf12, done_count);
  endtask

  task automatic quiesce();
    chan_en = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (pending[k]) drop_count++;
      pending[k] = 1'b0;
    end
    wait (!eng_busy);
    repeat (50) @(negedge clk);
  endtask

  task automatic jump_to(int next_frame);
    frame = next_frame;
    frame_count = 16'(frame);
    frame_base = cycle - longint'(frame) * period + 1;
  endtask

  // gated clocks that must stay still when idle
  int unsigned state_edges = 0;
  int unsigned period_edges = 0;
  int unsigned mult_edges = 0;

  always @(posedge dut.state_clk) state_edges++;
  always @(posedge dut.period_clk) period_edges++;
  always @(posedge dut.mult_clk) mult_edges++;

  initial begin
    int first;

    #23;
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    // one channel with every window ready at once at frame 2,048: the
    // order is SF12, SF7, SF8, SF9, SF10, SF11
    chan_en = 1;
    frame = 1900;
    frame_count = 16'(frame);
    frame_base = cycle - longint'(frame) * period + 1;
    run_frames(260);
    first = -1;
    for (int i = 0; i < order.size(); i++) begin
      if (order[i] == 5 && first < 0) first = i;
    end
    if (first < 0 || order.size() < first + 6) begin
      fail("no SF12 window started");
    end else begin
      for (int i = 0; i < 6; i++) begin
        if (order[first + i] != (i == 0 ? 5 : i - 1)) begin
          fail($sformatf("start %0d after SF12 was sf %0d", i, order[first + i] + 7));
        end
      end
    end
    check_books("one channel");

    // every channel at 125 kS/s for two SF12 periods: no window is missed
    chan_en = '1;
    run_frames(4200);
    check_books("all channels");
    if (dut_missed != 0 || miss_count != 0) begin
      fail("windows missed at the nominal rate");
    end

    // soft reset in mid-traffic drops the queue, and one channel is disabled for a while
    fork
      run_frames(600);
      begin
        repeat (100000) @(negedge clk);
        core_srst = 1'b1;
        for (int k = 0; k < SLOTS; k++) begin
          if (pending[k]) drop_count++;
          pending[k] = 1'b0;
        end
        repeat (7) @(negedge clk);
        core_srst = 1'b0;
        repeat (50000) @(negedge clk);
        chan_en[2] = 1'b0;
        for (int k = 12; k < 18; k++) begin
          if (pending[k]) drop_count++;
          pending[k] = 1'b0;
        end
        repeat (150000) @(negedge clk);
        chan_en[2] = 1'b1;
      end
    join
    check_books("resets");

    // overload: frames three times too fast, every window accounted for
    period = 260;
    frame_base = cycle - longint'(frame) * period + 1;
    run_frames(3000);
    check_books("overload");
    if (missed_sf12 != 0) begin
      $display("sched_tb overload: %0d SF12 windows missed", missed_sf12);
    end

    // SF7 only on every channel: the windows that end together at frame
    // 4,096 and the groups around it start in channel order
    quiesce();
    period = 800;
    sf_en = 6'b000001;
    chan_en = '1;
    jump_to(4000);
    order.delete();
    run_frames(110);
    if (order.size() != 2 * CHANNELS) begin
      fail($sformatf("%0d SF7 windows started around frame 4096, expected %0d", order.size(), 2 * CHANNELS));
    end
    foreach (order[i]) begin
      if (order[i] != (i % CHANNELS) * 6) begin
        fail($sformatf("start %0d of the SF7 groups was channel %0d sf %0d", i, order[i] / 6, order[i] % 6 + 7));
      end
    end
    check_books("equal deadlines");

    // with SF12 disabled, the stream stops on channel 1's SF12 frame and
    // the SF7 windows of that frame still run
    run_frames(4352 - frame);
    repeat (4 * CHANNELS * 1000) @(negedge clk);
    for (int k = 0; k < SLOTS; k++) begin
      if (pending[k]) begin
        fail($sformatf("channel %0d sf %0d of frame %0d still waits with SF12 disabled", k / 6, k % 6 + 7,
                       pending_frame[k]));
      end
    end
    check_books("stream stopped");

    // one channel with SF12 alone, five sample clocks a frame: every SF12
    // window starts in its deadline of four frames
    quiesce();
    period = 16;
    sf_en = 6'b100000;
    chan_en = 1;
    jump_to(4000);
    first = start_count;
    begin
      automatic int missed_before = dut_missed;
      run_frames(2200);
      check_books("fast SF12");
      if (start_count - first != 2 || dut_missed != missed_before) begin
        fail($sformatf("fast SF12: %0d started, %0d missed, expected 2 and 0", start_count - first,
                       dut_missed - missed_before));
      end
    end

    // the SF12 estimate follows frames of ten cycles
    jump_to(4200);
    period = 10;
    run_frames(20);
    begin
      automatic int estimate_before = dut.sf12_cycles;
      run_frames(10);
      if (estimate_before - int'(dut.sf12_cycles) != 10 * period) begin
        fail($sformatf("SF12 estimate went from %0d to %0d in 10 frames of %0d cycles", estimate_before,
                       dut.sf12_cycles, period));
      end
    end
    period = 800;
    jump_to(frame);
    sf_en = '1;

    // idle: every gated clock stops
    chan_en = '0;
    wait (!eng_busy);
    repeat (5000) @(negedge clk);
    begin
      automatic int state_before = state_edges;
      automatic int period_before = period_edges;
      automatic int mult_before = mult_edges;
      repeat (500) @(negedge clk);
      if (state_edges != state_before || period_edges != period_before || mult_edges != mult_before) begin
        fail("scheduler clocks run while idle");
      end
    end
    for (int k = 0; k < SLOTS; k++) begin
      if (dut.slot_valid[k]) fail("slot of a disabled channel left pending");
    end

    if (done_count + aborted != start_count) begin
      fail($sformatf("%0d done pulses and %0d aborted for %0d starts", done_count, aborted, start_count));
    end
    if (errors != 0) begin
      $error("sched_tb FAILED with %0d errors", errors);
    end else begin
      $display("PASS sched_tb");
    end
    $finish;
  end

endmodule
