module tb_smp_rx_gating;

  logic        clk = 1'b0;
  logic        smp_clk_free = 1'b0;
  logic        smp_run = 1'b1;
  logic        smp_clk;
  logic        rst_n = 1'b1;
  logic        rst_smp_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        smp_srst = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_first = 1'b0;
  logic [7:0]  smp_i = '0;
  logic [7:0]  smp_q = '0;

  int          cycle = 0;
  bit          checking = 1'b0;
  int unsigned seed = 1;

  always #5 clk = ~clk;

  // the sample clock's edges never meet a clk edge, as with an unrelated source
  initial begin
    #1.3;
    forever #15.625 smp_clk_free = ~smp_clk_free;
  end

  assign smp_clk = test_mode ? clk : (smp_clk_free & smp_run);

  smp_rx_r11 #(.CHANNELS(4)) old_unit (
    .smp_clk    (smp_clk),
    .rst_smp_n  (rst_smp_n),
    .smp_valid  (smp_valid),
    .smp_first  (smp_first),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .smp_srst   (smp_srst),
    .smp_busy   (),
    .word_valid (),
    .word_chan  (),
    .word_data  (),
    .frame_count(),
    .frame_tick (),
    .restart_all()
  );

  smp_rx #(.CHANNELS(4)) new_unit (
    .smp_clk    (smp_clk),
    .rst_smp_n  (rst_smp_n),
    .smp_valid  (smp_valid),
    .smp_first  (smp_first),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .smp_srst   (smp_srst),
    .smp_busy   (),
    .word_valid (),
    .word_chan  (),
    .word_data  (),
    .frame_count(),
    .frame_tick (),
    .restart_all()
  );

  // lockstep comparison, on the values each edge samples
  function automatic void compare(string name, logic [63:0] released, logic [63:0] gated);
    if (released !== gated) begin
      $error("mismatch in cycle %0d (%0t): %s is %0h in release 1.1 and %0h gated", cycle, $time, name, released,
             gated);
      $finish;
    end
  endfunction

  function automatic void compare_all();
    compare("smp_busy", old_unit.smp_busy, new_unit.smp_busy);
    compare("word_valid", old_unit.word_valid, new_unit.word_valid);
    compare("word_chan", old_unit.word_chan, new_unit.word_chan);
    compare("word_data", old_unit.word_data, new_unit.word_data);
    compare("frame_count", old_unit.frame_count, new_unit.frame_count);
    compare("frame_tick", old_unit.frame_tick, new_unit.frame_tick);
    compare("restart_all", old_unit.restart_all, new_unit.restart_all);
    compare("wr_gray_seen", old_unit.wr_gray_seen, new_unit.wr_gray_seen);
    compare("clear_req", old_unit.clear_req, new_unit.clear_req);
    compare("releasing", old_unit.releasing, new_unit.releasing);
    compare("rd_bin", old_unit.rd_bin, new_unit.rd_bin);
    compare("rd_gray", old_unit.rd_gray, new_unit.rd_gray);
    compare("reset_open", old_unit.reset_open, new_unit.reset_open);
    compare("wr_gray_r", old_unit.wr_gray_r, new_unit.wr_gray_r);
    compare("ack_r", old_unit.ack_r, new_unit.ack_r);
    compare("req_r", old_unit.req_r, new_unit.req_r);
    compare("in_valid", old_unit.in_valid, new_unit.in_valid);
    compare("in_first", old_unit.in_first, new_unit.in_first);
    compare("in_data", old_unit.in_data, new_unit.in_data);
    compare("wr_req", old_unit.wr_req, new_unit.wr_req);
    compare("wr_ack", old_unit.wr_ack, new_unit.wr_ack);
    compare("clear_w", old_unit.clear_w, new_unit.clear_w);
    compare("next_chan", old_unit.next_chan, new_unit.next_chan);
    compare("in_frame", old_unit.in_frame, new_unit.in_frame);
    compare("wr_bin", old_unit.wr_bin, new_unit.wr_bin);
    compare("wr_gray", old_unit.wr_gray, new_unit.wr_gray);
    compare("rd_gray_w", old_unit.rd_gray_w, new_unit.rd_gray_w);
    compare("clear sync", old_unit.u_clear_sync.meta, new_unit.u_clear_sync.meta);
    compare("ack sync", old_unit.u_ack_sync.meta, new_unit.u_ack_sync.meta);
    compare("req sync", old_unit.u_req_sync.meta, new_unit.u_req_sync.meta);
    compare("wr_gray sync", {old_unit.g_wr_sync[3].u_sync.meta, old_unit.g_wr_sync[2].u_sync.meta,
                             old_unit.g_wr_sync[1].u_sync.meta, old_unit.g_wr_sync[0].u_sync.meta},
            {new_unit.g_wr_sync[3].u_sync.meta, new_unit.g_wr_sync[2].u_sync.meta,
             new_unit.g_wr_sync[1].u_sync.meta, new_unit.g_wr_sync[0].u_sync.meta});
    compare("rd_gray sync", {old_unit.g_rd_sync[3].u_sync.meta, old_unit.g_rd_sync[2].u_sync.meta,
                             old_unit.g_rd_sync[1].u_sync.meta, old_unit.g_rd_sync[0].u_sync.meta},
            {new_unit.g_rd_sync[3].u_sync.meta, new_unit.g_rd_sync[2].u_sync.meta,
             new_unit.g_rd_sync[1].u_sync.meta, new_unit.g_rd_sync[0].u_sync.meta});
    for (int entry = 0; entry < 8; entry++) begin
      compare($sformatf("fifo entry %0d", entry), old_unit.mem[entry], new_unit.mem[entry]);
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      compare_all();
    end
  end

  always @(posedge smp_clk) begin
    if (checking) begin
      compare_all();
    end
  end

  // every gate passes every edge in test mode
  int test_edges_closed = 0;

  always @(clk) begin
    #1;
    if (checking && test_mode === 1'b1) begin
      if (new_unit.side_clk !== clk || new_unit.word_clk !== clk || new_unit.frame_clk !== clk) begin
        $error("gate blocks a clock edge in test mode in cycle %0d: side %b, word %b, frame %b, clk %b", cycle,
               new_unit.side_clk, new_unit.word_clk, new_unit.frame_clk, clk);
        $finish;
      end
    end
  end

  always @(posedge clk) begin
    if (checking && test_mode === 1'b1 && new_unit.side_enable === 1'b0) begin
      test_edges_closed++;
    end
  end

  // directed cases reached
  int   word_at_closed_gate = 0;
  int   srst_at_idle = 0;
  int   srst_in_traffic = 0;
  int   core_reset_in_traffic = 0;
  int   sample_reset_in_traffic = 0;
  int   sample_reset_at_idle = 0;
  int   restarts [3] = '{0, 0, 0};
  int   last_reset = 0;
  logic side_enable_before = 1'b1;

  always @(posedge clk) begin
    if (checking && rst_n) begin
      if (!side_enable_before && new_unit.wr_gray_r != new_unit.wr_gray_seen && new_unit.in_frame) begin
        word_at_closed_gate++;
      end
      if (new_unit.restart_all) begin
        restarts[last_reset]++;
      end
      side_enable_before = new_unit.side_enable;
    end
  end

  // stimulus
  int unsigned frame_number = 0;

  task automatic sample_word(bit valid, bit first, logic [7:0] i, logic [7:0] q);
    @(negedge smp_clk);
    smp_valid = valid;
    smp_first = first;
    smp_i = i;
    smp_q = q;
  endtask

  task automatic sample_idle(int count);
    repeat (count) begin
      sample_word(0, $urandom_range(1), $urandom(), $urandom());
    end
  endtask

  // channel number in the low nibble of I, frame number above it
  task automatic send_frame(int word_gap, int frame_gap);
    for (int channel = 0; channel < 4; channel++) begin
      sample_word(1, channel == 0, {frame_number[3:0], 4'(channel)}, frame_number[11:4]);
      sample_idle(word_gap);
    end
    sample_idle(frame_gap);
    frame_number++;
  endtask

  task automatic random_samples(int count, int valid_pct, int first_pct);
    repeat (count) begin
      sample_word($urandom_range(99) < valid_pct, $urandom_range(99) < first_pct, $urandom(), $urandom());
    end
  endtask

  function automatic bit in_traffic();
    return new_unit.in_frame || new_unit.wr_gray != new_unit.rd_gray;
  endfunction

  task automatic soft_reset(int length);
    @(negedge clk);
    if (new_unit.side_enable === 1'b0 && !in_traffic()) begin
      srst_at_idle++;
    end
    if (in_traffic()) begin
      srst_in_traffic++;
    end
    last_reset = 0;
    smp_srst = 1'b1;
    repeat (length) @(negedge clk);
    smp_srst = 1'b0;
  endtask

  // asserted between edges, released at a falling edge of the own clock
  task automatic core_reset(int length);
    @(posedge clk);
    #($urandom_range(1, 8));
    if (in_traffic()) begin
      core_reset_in_traffic++;
    end
    last_reset = 1;
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic sample_reset(int length);
    @(posedge smp_clk);
    #($urandom_range(1, 14));
    if (in_traffic()) begin
      sample_reset_in_traffic++;
    end
    if (new_unit.side_enable === 1'b0 && !in_traffic() && new_unit.wr_gray == 4'd0) begin
      sample_reset_at_idle++;
    end
    last_reset = 2;
    rst_smp_n = 1'b0;
    repeat (length) @(negedge smp_clk);
    rst_smp_n = 1'b1;
  endtask

  task automatic require(int count, string name);
    $display("%s: %0d", name, count);
    if (count == 0) begin
      $error("directed case not reached: %s", name);
      $finish;
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 10);

    #1;
    rst_n = 1'b0;
    rst_smp_n = 1'b0;
    last_reset = 1;
    checking = 1'b1;
    repeat (3) @(negedge smp_clk);
    rst_smp_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // whole frames, then frames whose words come far apart
    repeat (20) send_frame(0, $urandom_range(4));
    for (int gap = 1; gap < 8; gap++) begin
      repeat (3) send_frame(gap, gap);
    end

    // soft reset at idle, in mid-frame and with words queued
    repeat (60) @(negedge clk);
    soft_reset(1);
    repeat (60) @(negedge clk);
    soft_reset(5);
    repeat (60) @(negedge clk);
    for (int round = 0; round < 8; round++) begin
      fork
        repeat (4) send_frame(round % 3, 1);
        begin
          repeat (20 + 7 * round) @(negedge clk);
          soft_reset(1 + round % 4);
        end
      join
    end

    // sample-side reset at idle, with the write pointer at 0, which leaves
    // req_r as the only sign of it on the core side
    repeat (60) @(negedge clk);
    sample_reset(2);
    repeat (80) @(negedge clk);
    sample_reset(1);
    repeat (80) @(negedge clk);
    repeat (4) send_frame(0, 0);
    repeat (80) @(negedge clk);
    sample_reset(3);
    repeat (80) @(negedge clk);

    // sample clock stopped in mid-frame, then a wake-up soft reset
    repeat (2) send_frame(0, 0);
    sample_word(1, 1, 8'h00, 8'h00);
    sample_word(1, 0, 8'h01, 8'h00);
    sample_word(0, 0, 8'h00, 8'h00);
    smp_run = 1'b0;
    repeat (300) @(negedge clk);
    do @(negedge clk); while (smp_clk_free != 1'b0);
    smp_run = 1'b1;
    soft_reset(1);
    repeat (6) send_frame(0, 1);

    // each reset alone in mid-traffic, a frame right after it
    for (int round = 0; round < 8; round++) begin
      fork
        repeat (6) send_frame(round % 2, 0);
        begin
          repeat (30 + 11 * round) @(negedge clk);
          if (round % 2 == 0) begin
            core_reset(1 + round % 3);
          end else begin
            sample_reset(1 + round % 3);
          end
        end
      join
      repeat (4) send_frame(0, 1);
    end

    // constrained random, with soft resets and resets among the samples
    for (int round = 0; round < 12; round++) begin
      fork
        begin
          random_samples(150, $urandom_range(100), $urandom_range(30));
          repeat (10) send_frame($urandom_range(3), $urandom_range(3));
        end
        begin
          repeat ($urandom_range(50, 600)) @(negedge clk);
          case (round % 3)
            0: soft_reset($urandom_range(1, 6));
            1: core_reset($urandom_range(1, 4));
            default: sample_reset($urandom_range(1, 4));
          endcase
        end
      join
    end

    // test mode, switched while both clocks are low
    sample_idle(20);
    do @(negedge clk); while (smp_clk_free != 1'b0);
    test_mode = 1'b1;
    repeat (10) send_frame($urandom_range(2), 2);
    sample_idle(40);
    soft_reset(2);
    repeat (10) send_frame(0, 0);
    core_reset(2);
    repeat (10) send_frame(1, 0);
    sample_idle(20);
    do @(negedge clk); while (smp_clk_free != 1'b0);
    test_mode = 1'b0;
    repeat (20) send_frame(1, 1);
    repeat (40) @(negedge clk);

    $display("smp_rx lockstep: %0d cycles compared", cycle);
    require(word_at_closed_gate, "word at a closed gate in a frame");
    require(srst_at_idle, "smp_srst at idle");
    require(srst_in_traffic, "smp_srst in traffic");
    require(core_reset_in_traffic, "rst_n in traffic");
    require(sample_reset_in_traffic, "rst_smp_n in traffic");
    require(sample_reset_at_idle, "rst_smp_n at idle");
    require(restarts[0], "handshake after smp_srst");
    require(restarts[1], "handshake after rst_n");
    require(restarts[2], "handshake after rst_smp_n");
    require(test_edges_closed, "test mode, enable low");
    $display("PASS tb_smp_rx_gating");
    $finish;
  end

endmodule
