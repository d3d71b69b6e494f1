`timescale 1ns/1ps

module chan_tb;

  parameter int CH = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic core_srst = 1'b0;
  logic chan_en = 1'b0;
  logic [5:0] sf_en = 6'h3f;
  logic restart_all = 1'b0;
  logic word_valid = 1'b0;
  logic [15:0] word_data = '0;
  logic [15:0] frame_count = '0;
  logic [5:0] win_ready;
  logic [15:0] win_end_frame;
  logic [5:0] det_down;
  logic [5:0] acc_valid;
  logic ring_rd = 1'b0;
  logic [9:0] ring_addr = '0;
  logic [63:0] ring_q;
  logic acc_req = 1'b0;
  logic acc_we = 1'b0;
  logic [9:0] acc_addr = '0;
  logic [63:0] acc_wdata = '0;
  logic [63:0] acc_q;
  logic det_valid = 1'b0;
  logic [2:0] det_sf = '0;
  logic [11:0] det_bin = '0;
  logic [7:0] det_level = '0;
  logic [7:0] det_mean = '0;
  logic det_odd = 1'b0;
  logic det_conj = 1'b0;
  logic [15:0] det_start_frame = '0;
  logic [3:0] cfg_r = 4'd4;
  logic [7:0] cfg_t = 8'd24;
  logic [4:0] cfg_td = 5'd6;
  logic [7:0] cfg_timeout = 8'd40;
  logic ev_valid;
  logic active;
  logic [63:0] ev_data;
  logic bist_en = 1'b0;
  logic bist_men = 1'b0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  logic [9:0] bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '1;

  always #5 clk = ~clk;

  chan #(.CH(CH)) dut (.*);

  int unsigned errors = 0;
  int unsigned cycle = 0;

  always @(posedge clk) cycle++;

  task automatic fail(string message);
    $display("ERROR %0d: %s", cycle, message);
    errors++;
  endtask

  // ring model: words the channel must have written, and when
  logic [63:0] ring_model [1024];
  int          ring_written [1024];
  logic [15:0] lanes [4];
  logic        armed = 1'b0;
  logic        held = 1'b0;
  int          held_word = 0;
  int          first_frame = 0;
  int unsigned ready_windows = 0;
  int unsigned cut_frames = 0;
  logic        word_gaps = 1'b0;

  typedef struct {
    logic [5:0]  mask;
    logic [15:0] frame;
    int          earliest;
    int          due;
  } ready_t;

  ready_t ready_queue [$];

  function automatic logic [5:0] ready_mask(int frame);
    logic [5:0] mask = '0;
    for (int s = 0; s < 6; s++) begin
      int half = 1 << (s + 6);
      mask[s] = (((frame - 256 * CH) % half + half) % half) == 0;
    end
    return mask & sf_en;
  endfunction

  // frame count step, writing the held word once its frame is complete
  task automatic step_to(int frame);
    if (frame_count != 16'(frame) && held && frame_count[1:0] == 2'd3) begin
      automatic logic [5:0] mask = '0;
      ring_model[held_word] = {lanes[3], lanes[2], lanes[1], lanes[0]};
      ring_written[held_word] = cycle + 5;
      if (frame - first_frame >= 4096) begin
        mask = ready_mask(frame);
      end
      if (mask != 0) begin
        ready_queue.push_back('{mask, 16'(frame), cycle + 2, cycle + 6});
      end
      held = 1'b0;
    end
    frame_count = 16'(frame);
  endtask

  // one word of this channel, as smp_rx hands it over. The frame count may
  // step a few cycles ahead of it, while other channels' words go by.
  task automatic send_word(int frame, int attempt = 0);
    logic [15:0] data = 16'(frame * 40503 + CH + attempt * 977);
    @(negedge clk);
    step_to(frame);
    if (word_gaps && $urandom_range(0, 3) == 0) begin
      repeat ($urandom_range(1, 3)) @(negedge clk);
    end
    word_valid = 1'b1;
    word_data = data;
    if (chan_en && !core_srst && !restart_all) begin
      if (!armed && frame % 4 == 0) begin
        armed = 1'b1;
        first_frame = frame;
      end
      if (armed) begin
        lanes[frame % 4] = data;
        if (frame % 4 == 3) begin
          held = 1'b1;
          held_word = (frame >> 2) % 1024;
        end
      end
    end
    @(negedge clk);
    word_valid = 1'b0;
  endtask

  // a frame cut short after this channel's word is sent again under the same
  // count, and a lane 3 word before a window end is always cut once
  task automatic send_frame(int frame);
    send_word(frame);
    if ((frame % 4 == 3 && $urandom_range(0, 15) == 0) || (frame + 1) % 1024 == 0) begin
      repeat ($urandom_range(0, 3)) @(negedge clk);
      send_word(frame, 1);
      cut_frames++;
    end
  endtask

  // ring writes only after the frame count has left the word's last frame,
  // from the second cycle after the step on
  logic [15:0] count_before = '0;

  always @(posedge clk) begin
    if (dut.do_write && dut.wr_addr != 10'(count_before[11:2] - 10'd1)) begin
      fail($sformatf("ring word %0d written at frame count %0d, %0d the cycle before", dut.wr_addr, frame_count,
                     count_before));
    end
    count_before = frame_count;
  end

  // restart, soft reset or enable cycle, with a word in the first cycle after
  // and a word still waiting for the ring dropped by the reset
  task automatic channel_reset(int kind, int frame);
    @(negedge clk);
    case (kind)
      0: restart_all = 1'b1;
      1: core_srst = 1'b1;
      default: chan_en = 1'b0;
    endcase
    armed = 1'b0;
    held = 1'b0;
    repeat (kind == 0 ? 1 : 5) @(negedge clk);
    restart_all = 1'b0;
    core_srst = 1'b0;
    chan_en = 1'b1;
    frame_count = 16'(frame);
    word_valid = 1'b1;
    word_data = 16'hdead;
    if (frame % 4 == 0) begin
      armed = 1'b1;
      first_frame = frame;
      lanes[0] = 16'hdead;
    end
    @(negedge clk);
    word_valid = 1'b0;
  endtask

  always @(posedge clk) begin
    if (win_ready != 0) begin
      if (ready_queue.size() == 0) begin
        fail($sformatf("unexpected ready %b at frame %0d", win_ready, win_end_frame));
      end else begin
        automatic ready_t want = ready_queue.pop_front();
        if (cycle < want.earliest) begin
          fail($sformatf("ready for frame %0d too early", want.frame));
        end
        if (win_ready != want.mask || win_end_frame != want.frame) begin
          fail($sformatf("ready %b end %0d, expected %b end %0d", win_ready, win_end_frame, want.mask,
                         want.frame));
        end
        ready_windows += $countones(win_ready);
      end
    end
    if (ready_queue.size() != 0 && cycle > ready_queue[0].due) begin
      fail($sformatf("no ready for frame %0d", ready_queue[0].frame));
      void'(ready_queue.pop_front());
    end
  end

  // engine side: ring loads at most every 4 cycles, often right after a
  // completed word so that the write has to wait
  logic        run_engine = 1'b0;
  int unsigned ring_reads = 0;
  int unsigned acc_reads = 0;
  logic [63:0] acc_model [1024];
  logic        acc_known [1024];

  initial begin
    int gap = 0;
    forever begin
      @(negedge clk);
      ring_rd = 1'b0;
      gap++;
      if (run_engine && gap >= 4 && ($urandom_range(0, 2) == 0 || word_valid)) begin
        automatic int word = $urandom_range(0, 1023);
        if (ring_written[word] != 0 && ring_written[word] < cycle) begin
          automatic logic [63:0] want = ring_model[word];
          ring_rd = 1'b1;
          ring_addr = 10'(word);
          gap = 0;
          ring_reads++;
          fork
            begin
              @(posedge clk);
              @(posedge clk);
              #1;
              if (ring_q !== want) begin
                fail($sformatf("ring word %0d read %h, expected %h", word, ring_q, want));
              end
            end
          join_none
        end
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      acc_req = 1'b0;
      acc_we = 1'b0;
      if (run_engine && $urandom_range(0, 3) == 0) begin
        automatic int word = $urandom_range(0, 63);
        acc_req = 1'b1;
        acc_addr = 10'(word);
        if (!acc_known[word] || $urandom_range(0, 1) == 0) begin
          acc_we = 1'b1;
          acc_wdata = {$urandom, $urandom};
          acc_model[word] = acc_wdata;
          acc_known[word] = 1'b1;
        end else begin
          automatic logic [63:0] want = acc_model[word];
          acc_reads++;
          fork
            begin
              @(posedge clk);
              @(posedge clk);
              #1;
              if (acc_q !== want) begin
                fail($sformatf("accumulator word %0d read %h, expected %h", word, acc_q, want));
              end
            end
          join_none
        end
      end
    end
  end

  // detector against the reference model vectors
  logic [255:0] vectors [8192];
  int unsigned  events_seen = 0;
  logic         event_flag = 1'b0;
  logic [63:0]  event_word;

  always @(posedge clk) begin
    if (ev_valid) begin
      if (event_flag) begin
        fail("two events for one report");
      end
      event_flag <= 1'b1;
      event_word <= ev_data;
      events_seen++;
    end
  end

  int vector_frame = 0;

  task automatic run_vectors();
    int line = 0;
    int checked = 0;
    forever begin
      automatic logic [127:0] command = vectors[line][255:128];
      automatic logic [127:0] expected = vectors[line][127:0];
      automatic int op = command[127:124];
      if (op == 15) begin
        break;
      end
      @(negedge clk);
      event_flag = 1'b0;
      case (op)
        0: begin
          det_valid = 1'b1;
          det_sf = command[123:121];
          det_odd = command[120];
          det_conj = command[119];
          det_bin = command[118:107];
          det_level = command[106:99];
          det_mean = command[98:91];
          det_start_frame = command[90:75];
          @(negedge clk);
          det_valid = 1'b0;
        end
        1: begin
          channel_reset($urandom_range(0, 2), 1);
          vector_frame = 2;
        end
        3: begin
          sf_en = command[123:118];
        end
        4: begin
          automatic int seen = ready_windows;
          while (ready_windows == seen && vector_frame < 20000) begin
            send_word(vector_frame++);
          end
          if (ready_windows == seen) begin
            fail($sformatf("line %0d: no window opened", line));
          end
        end
        default: begin
          cfg_r = command[123:120];
          cfg_t = command[119:112];
          cfg_td = command[111:107];
          cfg_timeout = command[106:99];
        end
      endcase
      repeat (8) @(negedge clk);
      if (event_flag != expected[127] || (event_flag && event_word != expected[63:0])) begin
        fail($sformatf("line %0d: event %0b %h, expected %0b %h", line, event_flag, event_word, expected[127],
                       expected[63:0]));
      end
      if (det_down != expected[117:112] || acc_valid != expected[109:104]) begin
        fail($sformatf("line %0d: down %b valid %b, expected %b %b", line, det_down, acc_valid,
                       expected[117:112], expected[109:104]));
      end
      line++;
      checked++;
    end
    $display("chan_tb: %0d detector commands checked, %0d events", checked, events_seen);
  endtask

  // clocks that must stay still when the channel has nothing to do
  int unsigned ring_edges = 0;
  int unsigned acc_edges = 0;

  always @(posedge dut.ring_clk) ring_edges++;
  always @(posedge dut.acc_clk) acc_edges++;

  task automatic expect_quiet(string what);
    int ring_before;
    int acc_before;
    repeat (3) @(negedge clk);
    ring_before = ring_edges;
    acc_before = acc_edges;
    repeat (200) @(negedge clk);
    if (ring_edges != ring_before || acc_edges != acc_before) begin
      fail($sformatf("%s: %0d ring and %0d accumulator clock edges", what, ring_edges - ring_before,
                     acc_edges - acc_before));
    end
  endtask

  // sram access through the test pins
  task automatic bist_check();
    logic [63:0] pattern = 64'h0123_4567_89ab_cdef;
    @(negedge clk);
    core_srst = 1'b1;
    repeat (2) @(negedge clk);
    bist_en = 1'b1;
    repeat (2) @(negedge clk);
    bist_men = 1'b1;
    bist_wen = 1'b1;
    bist_addr = 10'd777;
    bist_din = pattern;
    @(negedge clk);
    bist_wen = 1'b0;
    bist_ren = 1'b1;
    @(negedge clk);
    bist_men = 1'b0;
    bist_ren = 1'b0;
    @(negedge clk);
    if (ring_q !== pattern || acc_q !== pattern) begin
      fail($sformatf("test port read ring %h accumulator %h, expected %h", ring_q, acc_q, pattern));
    end
    repeat (2) @(negedge clk);
    bist_en = 1'b0;
    repeat (2) @(negedge clk);
    core_srst = 1'b0;
  endtask

  initial begin
    string path;
    int frame = 0;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/units_a/chan_det_1.hex";
    end
    $readmemh(path, vectors);

    #23;
    rst_n = 1'b1;
    expect_quiet("after reset");

    // steady traffic, then each kind of channel reset in mid-word
    @(negedge clk);
    chan_en = 1'b1;
    run_engine = 1'b1;
    word_gaps = 1'b1;
    repeat (9000) begin
      send_frame(frame++);
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end
    for (int kind = 0; kind < 3; kind++) begin
      frame += 3;
      channel_reset(kind, frame++);
      repeat (4400) begin
        send_frame(frame++);
        repeat ($urandom_range(0, 2)) @(negedge clk);
        if ($urandom_range(0, 700) == 0) begin
          sf_en = 6'($urandom);
        end
      end
      sf_en = 6'h3f;
    end
    run_engine = 1'b0;
    repeat (10) @(negedge clk);
    if (ready_queue.size() != 0) begin
      fail($sformatf("%0d ready pulses missing", ready_queue.size()));
    end
    word_gaps = 1'b0;
    $display("chan_tb: %0d frames, %0d cut, %0d windows ready, %0d ring reads, %0d accumulator reads checked",
             frame, cut_frames, ready_windows, ring_reads, acc_reads);
    if (ready_windows < 100) begin
      fail("too few windows became ready");
    end
    expect_quiet("enabled, no traffic");

    run_vectors();

    @(negedge clk);
    chan_en = 1'b0;
    repeat (3) @(negedge clk);
    expect_quiet("disabled");
    bist_check();
    expect_quiet("after the test port");

    if (errors != 0) begin
      $error("chan_tb FAILED with %0d errors", errors);
    end else begin
      $display("PASS chan_tb");
    end
    $finish;
  end

endmodule
