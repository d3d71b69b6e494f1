module tb_regs_gating;

  localparam logic [6:0] ADDR_CTRL    = 7'h01;
  localparam logic [6:0] ADDR_BUSY_LO = 7'h10;
  localparam logic [6:0] ADDR_TIME_LO = 7'h12;
  localparam logic [6:0] ADDR_TIME_HI = 7'h13;
  localparam logic [6:0] ADDR_CNT_CLR = 7'h14;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        reg_wr = 1'b0;
  logic        reg_rd = 1'b0;
  logic [6:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic [15:0] spi_word = '0;
  logic [4:0]  spi_count = '0;
  logic        queue_full = 1'b0;
  logic        dropped_pulse = 1'b0;
  logic        missed_pulse = 1'b0;
  logic        done_pulse = 1'b0;
  logic        eng_busy = 1'b0;
  logic [15:0] sf12_cycles = '0;
  logic [15:0] frame_count = '0;
  logic        mbist_active = 1'b0;

  int          cycle = 0;
  bit          checking = 1'b0;
  int unsigned seed = 1;

  regs_r11 #(.CHANNELS(4)) old_unit (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .reg_wr       (reg_wr),
    .reg_rd       (reg_rd),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (),
    .chan_en      (),
    .core_srst    (),
    .smp_srst     (),
    .res_srst     (),
    .res_en       (),
    .spi_ev_en    (),
    .irq_en       (),
    .sf_en        (),
    .cfg_l        (),
    .cfg_r        (),
    .cfg_t        (),
    .cfg_td       (),
    .cfg_timeout  (),
    .spi_pop      (),
    .spi_word     (spi_word),
    .spi_count    (spi_count),
    .queue_full   (queue_full),
    .dropped_pulse(dropped_pulse),
    .missed_pulse (missed_pulse),
    .done_pulse   (done_pulse),
    .eng_busy     (eng_busy),
    .sf12_cycles  (sf12_cycles),
    .frame_count  (frame_count),
    .mbist_active (mbist_active),
    .irq          ()
  );

  regs #(.CHANNELS(4)) new_unit (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .reg_wr       (reg_wr),
    .reg_rd       (reg_rd),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (),
    .chan_en      (),
    .core_srst    (),
    .smp_srst     (),
    .res_srst     (),
    .res_en       (),
    .spi_ev_en    (),
    .irq_en       (),
    .sf_en        (),
    .cfg_l        (),
    .cfg_r        (),
    .cfg_t        (),
    .cfg_td       (),
    .cfg_timeout  (),
    .spi_pop      (),
    .spi_word     (spi_word),
    .spi_count    (spi_count),
    .queue_full   (queue_full),
    .dropped_pulse(dropped_pulse),
    .missed_pulse (missed_pulse),
    .done_pulse   (done_pulse),
    .eng_busy     (eng_busy),
    .sf12_cycles  (sf12_cycles),
    .frame_count  (frame_count),
    .mbist_active (mbist_active),
    .irq          ()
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
      compare("reg_rdata", old_unit.reg_rdata, new_unit.reg_rdata);
      compare("chan_en", old_unit.chan_en, new_unit.chan_en);
      compare("core_srst", old_unit.core_srst, new_unit.core_srst);
      compare("smp_srst", old_unit.smp_srst, new_unit.smp_srst);
      compare("res_srst", old_unit.res_srst, new_unit.res_srst);
      compare("res_en", old_unit.res_en, new_unit.res_en);
      compare("spi_ev_en", old_unit.spi_ev_en, new_unit.spi_ev_en);
      compare("irq_en", old_unit.irq_en, new_unit.irq_en);
      compare("sf_en", old_unit.sf_en, new_unit.sf_en);
      compare("cfg_l", old_unit.cfg_l, new_unit.cfg_l);
      compare("cfg_r", old_unit.cfg_r, new_unit.cfg_r);
      compare("cfg_t", old_unit.cfg_t, new_unit.cfg_t);
      compare("cfg_td", old_unit.cfg_td, new_unit.cfg_td);
      compare("cfg_timeout", old_unit.cfg_timeout, new_unit.cfg_timeout);
      compare("spi_pop", old_unit.spi_pop, new_unit.spi_pop);
      compare("irq", old_unit.irq, new_unit.irq);
      compare("dropped_count", old_unit.dropped_count, new_unit.dropped_count);
      compare("missed_count", old_unit.missed_count, new_unit.missed_count);
      compare("done_count", old_unit.done_count, new_unit.done_count);
      compare("busy_low", old_unit.busy_low, new_unit.busy_low);
      compare("busy_top", old_unit.busy_top, new_unit.busy_top);
      compare("busy_carry", old_unit.busy_carry, new_unit.busy_carry);
      compare("busy_full", old_unit.busy_full, new_unit.busy_full);
      compare("busy_high", old_unit.busy_high, new_unit.busy_high);
      compare("time_low", old_unit.time_low,
              {new_unit.time_low_2, new_unit.time_low_1, new_unit.time_low_0});
      compare("time_top", old_unit.time_top, new_unit.time_top);
      compare("time_carry", old_unit.time_carry, new_unit.time_carry);
      compare("time_full", old_unit.time_full, new_unit.time_full);
      compare("time_high", old_unit.time_high, new_unit.time_high);
      compare("reset_open", old_unit.reset_open, new_unit.reset_open);
    end
  end

  // every gate passes every edge in test mode
  int test_edges_closed = 0;

  always @(clk) begin
    #1;
    if (checking && test_mode === 1'b1) begin
      if (new_unit.time_clk !== clk || new_unit.time_mid_clk !== clk || new_unit.time_high_clk !== clk) begin
        $error("gate blocks a clock edge in test mode in cycle %0d: time %b, mid %b, high %b, clk %b", cycle,
               new_unit.time_clk, new_unit.time_mid_clk, new_unit.time_high_clk, clk);
        $finish;
      end
    end
  end

  always @(posedge clk) begin
    if (checking && test_mode === 1'b1 && (new_unit.u_time_mid_gate.enable === 1'b0 ||
                                           new_unit.u_time_high_gate.enable === 1'b0)) begin
      test_edges_closed++;
    end
  end

  // directed cases reached
  int clear_at_carry = 0;
  int ctrl_at_carry = 0;
  int clear_at_mid_carry = 0;
  int clear_at_high_carry = 0;
  int read_at_carry = 0;
  int saturated = 0;
  int clear_saturated = 0;
  int reset_counting = 0;

  always @(posedge clk) begin
    if (checking && rst_n) begin
      if (reg_wr && reg_addr == ADDR_CNT_CLR && new_unit.time_carry) begin
        clear_at_carry++;
      end
      if (reg_wr && reg_addr == ADDR_CTRL && new_unit.time_carry) begin
        ctrl_at_carry++;
      end
      if (new_unit.clear_counters && new_unit.time_low[3:0] == 4'hF && !new_unit.time_full) begin
        clear_at_mid_carry++;
      end
      if (new_unit.clear_counters && new_unit.time_low[7:0] == 8'hFF && !new_unit.time_full) begin
        clear_at_high_carry++;
      end
      if (new_unit.snapshot_time && new_unit.time_carry) begin
        read_at_carry++;
      end
      if (new_unit.time_full && !new_unit.clear_counters) begin
        saturated++;
      end
      if (new_unit.time_full && new_unit.clear_counters) begin
        clear_saturated++;
      end
    end
  end

  // stimulus
  int access_pct = 20;
  int pulse_pct = 10;
  int busy_pct = 50;

  task automatic idle(int count);
    repeat (count) begin
      @(negedge clk);
      reg_wr = 1'b0;
      reg_rd = 1'b0;
    end
  endtask

  task automatic write(logic [6:0] addr, logic [15:0] data);
    @(negedge clk);
    reg_wr = 1'b1;
    reg_rd = 1'b0;
    reg_addr = addr;
    reg_wdata = data;
  endtask

  task automatic read(logic [6:0] addr);
    @(negedge clk);
    reg_wr = 1'b0;
    reg_rd = 1'b1;
    reg_addr = addr;
    reg_wdata = $urandom();
  endtask

  // both counters start from one value, set between edges
  logic [15:0] start_top;
  logic [15:0] start_low;

  task automatic set_time(logic [15:0] top, logic [15:0] low);
    @(negedge clk);
    reg_wr = 1'b0;
    reg_rd = 1'b0;
    start_top = top;
    start_low = low;
    force old_unit.time_low = start_low;
    force old_unit.time_top = start_top;
    force old_unit.time_carry = 1'b0;
    force old_unit.time_full = 1'b0;
    force new_unit.time_low_0 = start_low[3:0];
    force new_unit.time_low_1 = start_low[7:4];
    force new_unit.time_low_2 = start_low[15:8];
    force new_unit.time_top = start_top;
    force new_unit.time_carry = 1'b0;
    force new_unit.time_full = 1'b0;
    #1;
    release old_unit.time_low;
    release old_unit.time_top;
    release old_unit.time_carry;
    release old_unit.time_full;
    release new_unit.time_low_0;
    release new_unit.time_low_1;
    release new_unit.time_low_2;
    release new_unit.time_top;
    release new_unit.time_carry;
    release new_unit.time_full;
  endtask

  task automatic random_cycles(int count);
    repeat (count) begin
      @(negedge clk);
      reg_wr = ($urandom_range(99) < access_pct / 2);
      reg_rd = !reg_wr && ($urandom_range(99) < access_pct);
      reg_addr = ($urandom_range(9) == 0) ? 7'($urandom()) : 7'($urandom_range(ADDR_CNT_CLR));
      reg_wdata = $urandom();
      if (reg_wr && reg_addr == ADDR_CTRL && $urandom_range(3) != 0) begin
        reg_wdata[10:8] = '0;
      end
      spi_word = $urandom();
      spi_count = $urandom_range(16);
      queue_full = ($urandom_range(9) == 0);
      dropped_pulse = ($urandom_range(99) < pulse_pct);
      missed_pulse = ($urandom_range(99) < pulse_pct);
      done_pulse = ($urandom_range(99) < pulse_pct);
      eng_busy = ($urandom_range(99) < busy_pct);
      sf12_cycles = $urandom();
      frame_count = $urandom();
      mbist_active = ($urandom_range(19) == 0);
    end
  endtask

  // an action a given number of cycles after the counter is set
  task automatic near_boundary(logic [15:0] top, logic [15:0] low, int delay, int action);
    set_time(top, low);
    idle(delay);
    case (action)
      0: write(ADDR_CNT_CLR, $urandom());
      1: write(ADDR_CTRL, {$urandom()} & 16'hF8FF);
      2: begin
        read(ADDR_TIME_LO);
        read(ADDR_TIME_HI);
      end
      default: random_cycles(1);
    endcase
    idle(3);
    read(ADDR_TIME_LO);
    read(ADDR_TIME_HI);
    idle(2);
  endtask

  task automatic reset_pulse(int length);
    @(posedge clk);
    #($urandom_range(1, 4));
    if (!new_unit.time_full) begin
      reset_counting++;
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
    logic [15:0] starts [5];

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

    // counting from reset past the first carries into bits 7:4 and 15:8
    random_cycles(600);

    // each carry with a clear, a control write or a read around it
    starts = '{16'h000D, 16'h00FD, 16'h0FFD, 16'hFFFD, 16'h7FFD};
    foreach (starts[index]) begin
      for (int action = 0; action < 4; action++) begin
        for (int delay = 0; delay < 6; delay++) begin
          near_boundary(16'($urandom()), starts[index], delay, action);
        end
      end
    end

    // saturation, and a clear or read at and after it
    for (int action = 0; action < 4; action++) begin
      for (int delay = 0; delay < 6; delay++) begin
        near_boundary(16'hFFFF, 16'hFFFC, delay, action);
      end
    end
    for (int delay = 0; delay < 4; delay++) begin
      set_time(16'hFFFF, 16'hFFFE);
      idle(8 + delay);
      read(ADDR_TIME_LO);
      read(ADDR_TIME_HI);
      idle(4);
      write(ADDR_CNT_CLR, 16'h0000);
      idle(4);
    end
    set_time(16'hFFFF, 16'hFFFD);
    random_cycles(200);

    // the busy counter's snapshot beside it
    busy_pct = 100;
    for (int delay = 0; delay < 4; delay++) begin
      set_time(16'h0001, 16'hFFFE);
      random_cycles(delay);
      read(ADDR_BUSY_LO);
      read(ADDR_TIME_LO);
      read(ADDR_TIME_HI);
      idle(2);
    end

    // constrained random, with the counter set near a carry now and then
    for (int round = 0; round < 40; round++) begin
      access_pct = $urandom_range(60);
      pulse_pct = $urandom_range(50);
      busy_pct = $urandom_range(100);
      if (round % 2 == 0) begin
        set_time(16'($urandom()), {$urandom_range(255), 8'hF0 | 8'($urandom_range(15))});
      end
      random_cycles(150);
    end

    // reset in mid-traffic, an access in the first cycle after it
    for (int round = 0; round < 6; round++) begin
      set_time(16'($urandom()), 16'hFFF0 + 16'(round));
      fork
        random_cycles(40);
        begin
          idle(5 + round * 2);
          reset_pulse(1 + round % 3);
        end
      join
      read(ADDR_TIME_LO);
      write(ADDR_CNT_CLR, 16'h0000);
      random_cycles(40);
    end

    // test mode, counting and saturated
    @(negedge clk);
    test_mode = 1'b1;
    random_cycles(300);
    near_boundary(16'h1234, 16'hFFFD, 2, 2);
    near_boundary(16'hFFFF, 16'hFFFC, 3, 3);
    idle(20);
    reset_pulse(2);
    random_cycles(100);
    @(negedge clk);
    test_mode = 1'b0;
    random_cycles(200);

    $display("regs lockstep: %0d cycles compared", cycle);
    require(clear_at_carry, "CNT_CLR in a carry cycle");
    require(ctrl_at_carry, "CTRL write in a carry cycle");
    require(clear_at_mid_carry, "clear at bits 3:0 = 15");
    require(clear_at_high_carry, "clear at bits 7:0 = 255");
    require(read_at_carry, "TIME_LO read in a carry cycle");
    require(saturated, "saturated");
    require(clear_saturated, "clear when saturated");
    require(reset_counting, "reset while counting");
    require(test_edges_closed, "test mode, enable low");
    $display("PASS tb_regs_gating");
    $finish;
  end

endmodule
