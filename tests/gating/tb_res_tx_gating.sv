module tb_res_tx_gating;

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] WORD1 = 3'd1;
  localparam logic [2:0] GAP   = 3'd4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        rst_res_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        res_en = 1'b0;
  logic        res_avail = 1'b0;
  logic [63:0] res_event = '0;
  logic        res_div_q;
  logic        clk_res;

  int          cycle = 0;
  bit          checking = 1'b0;
  int unsigned seed = 1;

  always #5 clk = ~clk;

  // result clock as the clock block makes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_div_q <= 1'b0;
    end else begin
      res_div_q <= ~res_div_q;
    end
  end

  assign clk_res = test_mode ? clk : res_div_q;

  res_tx_r11 old_unit (
    .clk      (clk),
    .clk_res  (clk_res),
    .rst_res_n(rst_res_n),
    .rst_n    (rst_n),
    .res_en   (res_en),
    .res_avail(res_avail),
    .res_event(res_event),
    .res_take (),
    .res_valid(),
    .res_data ()
  );

  res_tx new_unit (
    .clk      (clk),
    .clk_res  (clk_res),
    .rst_res_n(rst_res_n),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .res_en   (res_en),
    .res_avail(res_avail),
    .res_event(res_event),
    .res_take (),
    .res_valid(),
    .res_data ()
  );

  // lockstep comparison, on the values each edge samples
  function automatic void compare(string name, logic [63:0] released, logic [63:0] gated);
    if (released !== gated) begin
      $error("mismatch in cycle %0d (%0t): %s is %0h in release 1.1 and %0h gated", cycle, $time, name, released,
             gated);
      $finish;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      compare("res_take", old_unit.res_take, new_unit.res_take);
      compare("res_valid", old_unit.res_valid, new_unit.res_valid);
      compare("res_data", old_unit.res_data, new_unit.res_data);
      compare("state", old_unit.state, new_unit.state);
      compare("take_toggle", old_unit.take_toggle, new_unit.take_toggle);
      compare("take_seen", old_unit.take_seen, new_unit.take_seen);
    end
  end

  // every gate passes every edge in test mode
  int test_edges_closed = 0;

  always @(clk) begin
    #1;
    if (checking && test_mode === 1'b1 && (clk_res !== clk || new_unit.seq_clk !== clk)) begin
      $error("sequencer gate blocks a clock edge in test mode in cycle %0d", cycle);
      $finish;
    end
  end

  always @(posedge clk) begin
    if (checking && test_mode === 1'b1 && new_unit.u_seq_gate.enable === 1'b0) begin
      test_edges_closed++;
    end
  end

  // directed cases reached
  logic gate_closed = 1'b0;
  int   avail_closed [2] = '{0, 0};
  int   cleared_in [5] = '{0, 0, 0, 0, 0};
  int   reset_mid_word = 0;
  int   core_reset_in_traffic = 0;

  always @(posedge clk_res) begin
    gate_closed = (new_unit.u_seq_gate.enable === 1'b0);
  end

  // inputs change 1 ns after the clk edge, because on the edge itself they
  // would race clk_res, which a register makes on that edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic raise_avail();
    if (!res_avail && res_en && gate_closed && new_unit.state == IDLE) begin
      avail_closed[clk_res]++;
    end
    res_avail = 1'b1;
    res_event = {$urandom(), $urandom()};
  endtask

  // a queue of pending events that drops res_avail on each take
  int pending = 0;

  task automatic serve_queue(int count, int arrival_pct);
    repeat (count) begin
      step();
      if (new_unit.res_take) begin
        pending--;
        res_avail = 1'b0;
      end
      if ($urandom_range(99) < arrival_pct) begin
        pending++;
      end
      if (pending != 0 && res_en && !res_avail && !new_unit.res_take) begin
        raise_avail();
      end
    end
  endtask

  task automatic random_inputs(int count, int avail_pct, int enable_pct);
    repeat (count) begin
      step();
      res_avail = ($urandom_range(99) < avail_pct);
      res_event = {$urandom(), $urandom()};
      res_en = ($urandom_range(99) < enable_pct);
    end
  endtask

  task automatic wait_state(logic [2:0] state);
    int limit = 200;
    while (new_unit.state != state && limit != 0) begin
      step();
      limit--;
    end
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
    rst_res_n = 1'b0;
    checking = 1'b1;
    repeat (4) step();
    rst_n = 1'b1;
    repeat (3) step();
    rst_res_n = 1'b1;
    repeat (4) step();

    // an event arriving at a closed gate, in both phases of clk_res
    res_en = 1'b1;
    for (int round = 0; round < 16; round++) begin
      repeat (4 + round % 2) step();
      raise_avail();
      wait_state(GAP);
      step();
      res_avail = 1'b0;
      wait_state(IDLE);
    end

    // res_en cleared in every state, in both phases
    for (int state = 0; state < 5; state++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int length = 1; length < 4; length++) begin
          step();
          if (state == 0) begin
            res_avail = (length == 2);
          end else begin
            raise_avail();
            wait_state(3'(state));
          end
          if (clk_res != phase) begin
            step();
          end
          if (new_unit.state == 3'(state)) begin
            cleared_in[state]++;
          end
          res_en = 1'b0;
          repeat (length) step();
          res_en = 1'b1;
          res_avail = 1'b0;
          repeat (4) step();
        end
      end
    end

    // a queue served at random rates
    res_en = 1'b1;
    serve_queue(600, 10);
    serve_queue(600, 60);
    res_en = 1'b0;
    pending = 0;
    res_avail = 1'b0;
    serve_queue(20, 50);
    res_en = 1'b1;

    // the sequencer's reset in mid-word, released in either phase
    for (int round = 0; round < 12; round++) begin
      step();
      raise_avail();
      wait_state(3'(WORD1 + round % 3));
      repeat (round % 2) step();
      #($urandom_range(0, 3));
      if (new_unit.res_valid) begin
        reset_mid_word++;
      end
      rst_res_n = 1'b0;
      repeat (1 + round % 4) step();
      rst_res_n = 1'b1;
      res_avail = (round % 3 != 0);
      repeat (10) step();
      res_avail = 1'b0;
      repeat (6) step();
    end

    // the core reset alone and together with the sequencer's
    for (int round = 0; round < 8; round++) begin
      pending = 3;
      serve_queue(30 + round, 40);
      #($urandom_range(0, 3));
      if (new_unit.state != IDLE || new_unit.res_take) begin
        core_reset_in_traffic++;
      end
      rst_n = 1'b0;
      if (round % 2 == 1) begin
        rst_res_n = 1'b0;
      end
      repeat (2 + round % 3) step();
      rst_n = 1'b1;
      repeat (round % 4) step();
      rst_res_n = 1'b1;
      res_avail = 1'b0;
      pending = 0;
      serve_queue(40, 30);
    end

    // constrained random
    for (int round = 0; round < 20; round++) begin
      random_inputs(100, $urandom_range(100), 80 + $urandom_range(20));
    end
    res_avail = 1'b0;
    res_en = 1'b1;

    // test mode, switched while both clocks are low
    do @(negedge clk); while (res_div_q != 1'b0);
    test_mode = 1'b1;
    pending = 0;
    serve_queue(300, 30);
    res_avail = 1'b0;
    repeat (40) step();
    random_inputs(200, 50, 90);
    rst_res_n = 1'b0;
    repeat (2) step();
    rst_res_n = 1'b1;
    random_inputs(100, 50, 90);
    res_avail = 1'b0;
    repeat (10) step();
    do @(negedge clk); while (res_div_q != 1'b0);
    test_mode = 1'b0;
    serve_queue(200, 30);

    $display("res_tx lockstep: %0d cycles compared", cycle);
    require(avail_closed[0], "event at a closed gate, clk_res low");
    require(avail_closed[1], "event at a closed gate, clk_res high");
    require(cleared_in[0], "res_en cleared in IDLE");
    require(cleared_in[1], "res_en cleared in WORD1");
    require(cleared_in[2], "res_en cleared in WORD2");
    require(cleared_in[3], "res_en cleared in WORD3");
    require(cleared_in[4], "res_en cleared in GAP");
    require(reset_mid_word, "rst_res_n within a word");
    require(core_reset_in_traffic, "rst_n in traffic");
    require(test_edges_closed, "test mode, enable low");
    $display("PASS tb_res_tx_gating");
    $finish;
  end

endmodule
