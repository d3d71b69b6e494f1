module tb_evq_gating;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        ev_valid = 1'b0;
  logic [63:0] ev_data = '0;
  logic        spi_en = 1'b0;
  logic        res_en = 1'b0;
  logic        spi_pop = 1'b0;
  logic        res_take = 1'b0;

  int          cycle = 0;
  bit          checking = 1'b0;
  int unsigned seed = 1;

  evq_r11 old_unit (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .ev_valid     (ev_valid),
    .ev_data      (ev_data),
    .spi_en       (spi_en),
    .res_en       (res_en),
    .spi_pop      (spi_pop),
    .spi_word     (),
    .spi_count    (),
    .res_take     (res_take),
    .res_avail    (),
    .res_event    (),
    .full         (),
    .dropped_pulse()
  );

  evq new_unit (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .ev_valid     (ev_valid),
    .ev_data      (ev_data),
    .spi_en       (spi_en),
    .res_en       (res_en),
    .spi_pop      (spi_pop),
    .spi_word     (),
    .spi_count    (),
    .res_take     (res_take),
    .res_avail    (),
    .res_event    (),
    .full         (),
    .dropped_pulse()
  );

  always #5 clk = ~clk;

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
      compare("spi_word", old_unit.spi_word, new_unit.spi_word);
      compare("spi_count", old_unit.spi_count, new_unit.spi_count);
      compare("res_avail", old_unit.res_avail, new_unit.res_avail);
      compare("res_event", old_unit.res_event, new_unit.res_event);
      compare("full", old_unit.full, new_unit.full);
      compare("dropped_pulse", old_unit.dropped_pulse, new_unit.dropped_pulse);
      compare("write_ptr", old_unit.write_ptr, new_unit.write_ptr);
      compare("spi_ptr", old_unit.spi_ptr, new_unit.spi_ptr);
      compare("spi_word_index", old_unit.spi_word_index, new_unit.spi_word_index);
      compare("res_ptr", old_unit.res_ptr, new_unit.res_ptr);
      compare("reset_open", old_unit.reset_open, new_unit.reset_open);
      for (int slot = 0; slot < 16; slot++) begin
        compare($sformatf("slot %0d", slot), old_unit.slot_data[slot], new_unit.slot_data[slot]);
      end
    end
  end

  // every gate passes every edge in test mode
  int test_edges_closed = 0;

  always @(clk) begin
    #1;
    if (checking && test_mode === 1'b1) begin
      if (new_unit.ptr_clk !== clk || new_unit.slot_clk !== {16{clk}}) begin
        $error("gate blocks a clock edge in test mode in cycle %0d: ptr_clk %b, slot_clk %h, clk %b", cycle,
               new_unit.ptr_clk, new_unit.slot_clk, clk);
        $finish;
      end
    end
  end

  always @(posedge clk) begin
    if (checking && test_mode === 1'b1 && new_unit.ptr_enable === 1'b0) begin
      test_edges_closed++;
    end
  end

  // directed cases reached
  int         pop_after_close = 0;
  int         take_after_close = 0;
  int         spi_off_pending = 0;
  int         spi_off_mid_event = 0;
  int         res_off_pending = 0;
  int         enable_with_write = 0;
  int         push_full = 0;
  int         push_full_with_pop = 0;
  int         write_pop_take = 0;
  int         reset_in_traffic = 0;
  logic [1:0] enable_history = '0;
  logic       spi_en_before = 1'b0;
  logic       res_en_before = 1'b0;

  always @(posedge clk) begin
    if (checking && rst_n) begin
      if (enable_history == 2'b10 && new_unit.spi_advance && !new_unit.write_event) begin
        pop_after_close++;
      end
      if (enable_history == 2'b10 && res_take && new_unit.res_avail && !new_unit.write_event) begin
        take_after_close++;
      end
      if (spi_en_before && !spi_en && new_unit.spi_ptr != new_unit.write_ptr) begin
        spi_off_pending++;
      end
      if (spi_en_before && !spi_en && new_unit.spi_word_index != 2'd0) begin
        spi_off_mid_event++;
      end
      if (res_en_before && !res_en && new_unit.res_ptr != new_unit.write_ptr) begin
        res_off_pending++;
      end
      if ((spi_en != spi_en_before || res_en != res_en_before) && new_unit.write_event) begin
        enable_with_write++;
      end
      if (new_unit.dropped_pulse) begin
        push_full++;
      end
      if (new_unit.dropped_pulse && (new_unit.spi_advance || (res_take && new_unit.res_avail))) begin
        push_full_with_pop++;
      end
      if (new_unit.write_event && new_unit.spi_advance && res_take && new_unit.res_avail) begin
        write_pop_take++;
      end
      enable_history = {enable_history[0], new_unit.ptr_enable};
      spi_en_before = spi_en;
      res_en_before = res_en;
    end
  end

  // stimulus
  int event_pct = 30;
  int pop_pct = 50;
  int take_pct = 30;
  int toggle_pct = 0;

  task automatic step(bit write, bit pop, bit take);
    @(negedge clk);
    ev_valid = write;
    ev_data  = {$urandom(), $urandom()};
    spi_pop  = pop;
    res_take = take;
  endtask

  task automatic idle(int count);
    repeat (count) step(0, 0, 0);
  endtask

  task automatic random_cycles(int count);
    repeat (count) begin
      step($urandom_range(99) < event_pct, $urandom_range(99) < pop_pct, $urandom_range(99) < take_pct);
      if ($urandom_range(99) < toggle_pct) begin
        spi_en = ~spi_en;
      end
      if ($urandom_range(99) < toggle_pct) begin
        res_en = ~res_en;
      end
    end
  endtask

  // asserted between edges, released at a falling edge
  task automatic reset_pulse(int length);
    @(posedge clk);
    #($urandom_range(1, 4));
    if (spi_en && new_unit.spi_ptr != new_unit.write_ptr) begin
      reset_in_traffic++;
    end
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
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
    checking = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // write, a closed gate, then a pop or take
    spi_en = 1'b1;
    res_en = 1'b1;
    repeat (3) step(1, 0, 0);
    for (int gap = 0; gap < 4; gap++) begin
      step(1, 0, 0);
      idle(gap);
      step(0, 1, 0);
      step(1, 0, 0);
      idle(gap);
      step(0, 0, 1);
      step(0, 1, 1);
      idle(2);
    end

    // consumers switched off and on with events pending
    repeat (6) step(1, 0, 0);
    repeat (6) step(0, 1, 0);
    idle(2);
    for (int length = 1; length < 4; length++) begin
      @(negedge clk);
      spi_en = 1'b0;
      idle(length);
      @(negedge clk);
      spi_en = 1'b1;
      repeat (3) step(1, 1, 0);
      @(negedge clk);
      res_en = 1'b0;
      idle(length);
      @(negedge clk);
      res_en = 1'b1;
      repeat (3) step(1, 0, 0);
      step(1, 0, 0);
      spi_en = 1'b0;
      res_en = 1'b0;
      step(1, 0, 0);
      spi_en = 1'b1;
      step(1, 1, 1);
      res_en = 1'b1;
      repeat (5) step(0, 1, 0);
      step(0, 1, 1);
      spi_en = 1'b0;
      repeat (length) step(1, 1, 1);
      spi_en = 1'b1;
    end

    // pushed while full, alone and beside a pop or take
    spi_en = 1'b1;
    res_en = 1'b1;
    repeat (20) step(1, 0, 0);
    repeat (4) step(1, 1, 0);
    repeat (4) step(1, 0, 1);
    repeat (4) step(1, 1, 1);
    res_en = 1'b0;
    repeat (18) step(1, 0, 0);
    repeat (6) step(1, 1, 0);
    res_en = 1'b1;
    spi_en = 1'b0;
    repeat (18) step(1, 0, 0);
    repeat (3) step(1, 0, 1);
    spi_en = 1'b1;

    // write, pop and take in one cycle
    repeat (40) step(1, 1, 1);
    repeat (10) step(1, 1, 0);
    repeat (10) step(1, 0, 1);

    // constrained random
    for (int round = 0; round < 30; round++) begin
      event_pct = $urandom_range(90);
      pop_pct = $urandom_range(100);
      take_pct = $urandom_range(60);
      toggle_pct = (round % 3 == 0) ? $urandom_range(8) : 0;
      random_cycles(200);
    end

    // reset in mid-traffic, then traffic in the first cycle after it
    spi_en = 1'b1;
    res_en = 1'b1;
    event_pct = 50;
    pop_pct = 40;
    take_pct = 20;
    toggle_pct = 0;
    for (int round = 0; round < 6; round++) begin
      random_cycles(60);
      fork
        reset_pulse(1 + round % 3);
        random_cycles(4);
      join
      step(1, 1, 1);
      random_cycles(40);
    end

    // test mode, busy and idle
    @(negedge clk);
    test_mode = 1'b1;
    random_cycles(300);
    idle(50);
    reset_pulse(2);
    random_cycles(100);
    @(negedge clk);
    test_mode = 1'b0;
    random_cycles(200);

    $display("evq lockstep: %0d cycles compared", cycle);
    require(pop_after_close, "pop after the gate closed");
    require(take_after_close, "take after the gate closed");
    require(spi_off_pending, "spi_en off, events pending");
    require(spi_off_mid_event, "spi_en off within an event");
    require(res_off_pending, "res_en off, events pending");
    require(enable_with_write, "enable toggled on a write");
    require(push_full, "pushed while full");
    require(push_full_with_pop, "pushed while full, popped");
    require(write_pop_take, "write, pop and take");
    require(reset_in_traffic, "reset in traffic");
    require(test_edges_closed, "test mode, enable low");
    $display("PASS tb_evq_gating");
    $finish;
  end

endmodule
