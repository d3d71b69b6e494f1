--- a/tb/mazzano_tb.sv
+++ b/tb/mazzano_tb.sv
@@ -32,8 +32,12 @@
   localparam logic [15:0] CTRL_RES_EN    = 16'h1000;
   localparam logic [15:0] CTRL_SPI_EV_EN = 16'h2000;
   localparam logic [15:0] CTRL_IRQ_EN    = 16'h4000;
+  localparam logic [15:0] CTRL_ERR_IRQ_EN = 16'h8000;
 
-  localparam logic [31:0] IDCODE = 32'h14D4_3001;
+  localparam logic [15:0] STATUS_FULL  = 16'h0040;
+  localparam logic [15:0] STATUS_ERROR = 16'h0080;
+
+  localparam logic [31:0] IDCODE = 32'h24D4_3001;
 
   localparam logic [15:0] ALL_CHANNELS = 16'((1 << CHANNELS) - 1);
 
@@ -577,7 +581,7 @@
 
     // read and write
     ctrl_mask = ALL_CHANNELS | CTRL_CORE_SRST | CTRL_SMP_SRST | CTRL_RES_SRST | CTRL_RES_EN | CTRL_SPI_EV_EN
-              | CTRL_IRQ_EN;
+              | CTRL_IRQ_EN | CTRL_ERR_IRQ_EN;
     check_rw(REG_CTRL, ctrl_mask, 16'h0000);
     check_rw(REG_SF_EN, 16'h003F, 16'h003F);
     check_rw(REG_DET_L, 16'h0007, 16'd3);
@@ -895,7 +899,7 @@
     logic [63:0] rx;
     logic [63:0] wanted[$];
     logic [63:0] first[$];
-    logic [15:0] status;
+    logic [15:0] status, error_bit;
     longint ends[3];
     int received;
     watchdog_us = 3000;
@@ -908,7 +912,8 @@
     #80us;
     select_events(0, ends[0], wanted);
     reg_expect(REG_EV_COUNT, 16'd16, "SPI only, full queue");
-    reg_expect(REG_STATUS, ALL_CHANNELS | 16'h0060, "SPI only, full queue");
+    error_bit = wanted.size() > 16 ? STATUS_ERROR : 16'h0000;
+    reg_expect(REG_STATUS, ALL_CHANNELS | 16'h0060 | error_bit, "SPI only, full queue");
     reg_expect(REG_DROPPED, 16'(wanted.size() - 16), "SPI only");
     expect_equal("irq with events waiting", 64'(irq), 64'h1);
     irq_follows(case_chan_en | CTRL_SPI_EV_EN, 1'b0);
@@ -927,7 +932,7 @@
     compare_in_order("SPI only after the cut read", spi_events, first[1:15]);
     reg_expect(REG_EV_COUNT, 16'd0, "SPI only, drained");
     expect_equal("irq with no event waiting", 64'(irq), 64'h0);
-    reg_expect(REG_STATUS, ALL_CHANNELS, "SPI only, drained");
+    reg_expect(REG_STATUS, ALL_CHANNELS | error_bit, "SPI only, drained");
     reg_write(REG_DROPPED, 16'h0000);
     reg_expect(REG_DROPPED, 16'd0, "after clearing");
     expect_equal("result port events while disabled", 64'(result.events.size()), 64'h0);
@@ -956,7 +961,8 @@
     compare_in_order("result port with SPI full", result.events, first);
     spi_drain();
     compare_in_order("SPI with the result port", spi_events, first);
-    reg_expect(REG_STATUS, ALL_CHANNELS, "both consumers, drained");
+    error_bit = wanted.size() > 16 ? STATUS_ERROR : 16'h0000;
+    reg_expect(REG_STATUS, ALL_CHANNELS | error_bit, "both consumers, drained");
     reg_expect(REG_MISSED, 16'h0000, "overflow missed windows");
   endtask
 
@@ -1234,6 +1240,811 @@
     tap_reset();
   endtask
 
+  // error interrupt
+  // clk edge k rises at (k + 0.5) clk periods, so irq, the result port and the timed SPI frames are
+  // placed on edges by time alone, without a probe inside the chip
+  function automatic longint edge_index(realtime at);
+    return longint'($floor(at / clk_period - 0.5 + 1.0e-6));
+  endfunction
+
+  function automatic realtime edge_time(longint clk_edge);
+    return (real'(clk_edge) + 0.5) * clk_period;
+  endfunction
+
+  task automatic wait_edge(longint clk_edge);
+    realtime at = edge_time(clk_edge) + clk_period / 4;
+    if (at > $realtime)
+      #(at - $realtime);
+  endtask
+
+  bit      irq_watch = 1'b0;
+  longint  irq_edges[$];
+  logic    irq_levels[$];
+  longint  valid_edges[$];
+  real     irq_position;
+  longint  irq_edge;
+  event    irq_logged;
+  int      sclk_rises = 0;
+  realtime sclk_eighth;
+
+  // irq log, with changes between clk edges failed unless rst_n fell
+  always @(irq) begin
+    if (irq_watch) begin
+      irq_position = $realtime / clk_period - 0.5;
+      irq_edge = longint'($floor(irq_position + 1.0e-6));
+      if (rst_n === 1'b1 && irq_position - real'(irq_edge) > 1.0e-3)
+        fail($sformatf("irq changed to %b between clk edges", irq));
+      irq_edges.push_back(irq_edge);
+      irq_levels.push_back(irq);
+      ->irq_logged;
+    end
+  end
+
+  always @(posedge res_valid)
+    if (irq_watch)
+      valid_edges.push_back(edge_index($realtime));
+
+  always @(negedge spi_cs_n)
+    sclk_rises = 0;
+
+  always @(posedge spi_sclk) begin
+    sclk_rises++;
+    if (sclk_rises == 8)
+      sclk_eighth = $realtime;
+  end
+
+  // irq changes since a mark, as level@edge from a base edge
+  function automatic string irq_trace(int mark, longint base);
+    string text = "";
+    for (int k = mark; k < irq_edges.size(); k++)
+      text = {text, text == "" ? "" : " ", $sformatf("%b@%0d", irq_levels[k], irq_edges[k] - base)};
+    return text == "" ? "none" : text;
+  endfunction
+
+  function automatic void expect_text(string what, string seen, string expected);
+    checks++;
+    if (seen != expected)
+      fail($sformatf("%s: seen %s, expected %s", what, seen, expected));
+  endfunction
+
+  function automatic void expect_irq_held(string what, int mark);
+    expect_text({what, ", irq changes"}, irq_trace(mark, 0), "none");
+    expect_equal({what, ", irq"}, 64'(irq), 64'h1);
+  endfunction
+
+  function automatic longint valid_within(longint first, longint last);
+    foreach (valid_edges[k])
+      if (valid_edges[k] >= first && valid_edges[k] <= last)
+        return valid_edges[k];
+    return -1;
+  endfunction
+
+  task automatic rise_after(string what, int mark, longint limit, output longint clk_edge);
+    longint last = edge_index($realtime) + limit;
+    clk_edge = -1;
+    fork
+      begin
+        fork
+          while (clk_edge < 0) begin
+            for (int k = mark; k < irq_edges.size(); k++)
+              if (irq_levels[k] === 1'b1 && clk_edge < 0)
+                clk_edge = irq_edges[k];
+            if (clk_edge < 0)
+              @(irq_logged);
+          end
+          wait_edge(last);
+        join_any
+        disable fork;
+      end
+    join
+    checks++;
+    if (clk_edge < 0) begin
+      fail($sformatf("%s: irq did not rise within %0d clk edges", what, limit));
+      clk_edge = last;
+    end
+  endtask
+
+  // timed frames: spi_cs_n moves this long after a clk edge, so the chip acts on each such frame
+  // the same number of edges later
+  localparam realtime SPI_PHASE = 3ns;
+
+  // edges from the one before spi_cs_n rises to the change of irq that a write causes, taken from
+  // the first timed write of CTRL.irq_en, so a write lands write_delay - 1 edges after that edge
+  longint write_delay = 0;
+
+  // edges from the one before spi_cs_n falls to the cycle of a timed read, found from TIME
+  longint read_offset = 0;
+
+  task automatic open_write(logic [6:0] address, logic [15:0] data);
+    logic [63:0] rx;
+    int ticket = spi.issued;
+    fork
+      spi.frame(32, {32'h0, 1'b0, address, 8'h00, data}, rx, 1'b1);
+    join_none
+    while (spi.served <= ticket)
+      @(spi.answered);
+  endtask
+
+  task automatic close_at(longint clk_edge);
+    realtime at = edge_time(clk_edge) + SPI_PHASE;
+    checks++;
+    if ($realtime > at)
+      fail($sformatf("write frame shifted only after clk edge %0d", clk_edge));
+    else
+      #(at - $realtime);
+    spi.end_frame();
+  endtask
+
+  task automatic read_at(logic [6:0] address, longint clk_edge, output logic [15:0] data);
+    realtime at = edge_time(clk_edge) + SPI_PHASE;
+    checks++;
+    if ($realtime > at || spi.issued != spi.served)
+      fail($sformatf("read frame not free to start after clk edge %0d", clk_edge));
+    else
+      #(at - $realtime);
+    reg_read(address, data);
+  endtask
+
+  // landing -1 lands as soon as the frame is shifted, and an empty trace leaves irq to the caller
+  task automatic write_landing(string what, logic [6:0] address, logic [15:0] data, inout longint landing,
+                               input string expected);
+    int mark;
+    open_write(address, data);
+    mark = irq_edges.size();
+    if (landing < 0)
+      landing = edge_index($realtime) + write_delay + 2;
+    close_at(landing - write_delay + 1);
+    wait_edge(landing + 20);
+    if (expected != "")
+      expect_text({what, ", irq from the edge at which the write lands"}, irq_trace(mark, landing), expected);
+  endtask
+
+  task automatic write_now(string what, logic [6:0] address, logic [15:0] data, string expected);
+    longint landing = -1;
+    write_landing(what, address, data, landing, expected);
+  endtask
+
+  // the interface allows 6 edges to the write and one more to irq
+  task automatic measure_write(string what, logic [6:0] address, logic [15:0] data, logic level);
+    int mark;
+    longint base, delay;
+    open_write(address, data);
+    mark = irq_edges.size();
+    base = edge_index($realtime) + 3;
+    close_at(base);
+    wait_edge(base + 20);
+    checks++;
+    if (irq_edges.size() != mark + 1 || irq_levels[mark] !== level) begin
+      fail($sformatf("%s: irq %s from the edge before spi_cs_n rose, expected one change to %b", what,
+                     irq_trace(mark, base), level));
+    end else begin
+      delay = irq_edges[mark] - base;
+      $display("%s: irq changed %0d edges after the edge before spi_cs_n rose", what, delay);
+      if (write_delay == 0) begin
+        write_delay = delay;
+        if (delay < 2 || delay > 7)
+          fail($sformatf("%s: irq changed %0d edges after spi_cs_n rose", what, delay));
+      end else begin
+        expect_equal({what, ": edges from spi_cs_n to irq, against a write of CTRL.irq_en"}, 64'(delay),
+                     64'(write_delay));
+      end
+    end
+  endtask
+
+  // TIME read by a timed frame, within 5 cycles of rising edge 8 of spi_sclk
+  task automatic check_time(string what, longint cleared, output logic [15:0] value);
+    longint start = edge_index($realtime) + 4;
+    longint after_eighth;
+    read_at(REG_TIME_LO, start, value);
+    after_eighth = cleared + longint'(value) - edge_index(sclk_eighth);
+    checks++;
+    if (after_eighth < 0 || after_eighth > 5)
+      fail($sformatf("%s: TIME_LO %0d, read %0d edges after rising edge 8", what, value, after_eighth));
+    if (read_offset == 0)
+      read_offset = cleared + longint'(value) - start;
+    else
+      expect_equal({what, ": TIME_LO against an earlier timed read"}, 64'(value),
+                   64'(start + read_offset - cleared));
+  endtask
+
+  // irq through both enables and back in one state of EV_COUNT, DROPPED and MISSED
+  task automatic check_enables(string state, logic [15:0] ctrl, logic event_term, logic error_term,
+                               logic [15:0] status);
+    logic [15:0] enables[5] = '{16'h0000, CTRL_IRQ_EN, CTRL_ERR_IRQ_EN, CTRL_IRQ_EN | CTRL_ERR_IRQ_EN, 16'h0000};
+    logic level, next;
+    string setting;
+    reg_expect(REG_STATUS, status, state);
+    level = irq;
+    foreach (enables[k]) begin
+      next = (enables[k][14] & event_term) | (enables[k][15] & error_term);
+      setting = $sformatf("%s, irq_en %b err_irq_en %b", state, enables[k][14], enables[k][15]);
+      write_now(setting, REG_CTRL, ctrl | enables[k], next == level ? "none" : $sformatf("%b@1", next));
+      expect_equal({setting, ", irq"}, 64'(irq), 64'(next));
+      level = next;
+    end
+  endtask
+
+  task automatic wait_status(logic [15:0] mask, string what, int limit_us);
+    logic [15:0] status;
+    realtime started = $realtime;
+    do begin
+      #5us;
+      reg_read(REG_STATUS, status);
+    end while ((status & mask) != mask && $realtime - started < limit_us * 1us);
+    checks++;
+    if ((status & mask) != mask)
+      fail($sformatf("%s: STATUS %h after %0d us", what, status, limit_us));
+  endtask
+
+  task automatic check_idcode_version();
+    logic [63:0] out;
+    logic [3:0] captured;
+    jtag.pulse_trst();
+    jtag.shift_dr(32, 64'h0, out);
+    expect_equal("IDCODE version after trst_n", 64'(out[31:28]), 64'd2);
+    expect_equal("IDCODE after trst_n", out[31:0], 64'(IDCODE));
+    jtag.shift_ir(4'b0001, captured);
+    jtag.shift_dr(32, 64'h0, out);
+    expect_equal("IDCODE version through IR", 64'(out[31:28]), 64'd2);
+    jtag.reset_by_tms();
+    jtag.shift_dr(32, 64'h0, out);
+    expect_equal("IDCODE after Test-Logic-Reset by TMS", out[31:0], 64'(IDCODE));
+  endtask
+
+  task automatic start_channels(logic [15:0] channels, logic [15:0] ctrl, logic [15:0] sf_en);
+    source.clear_scene();
+    for (int c = 0; c < CHANNELS; c++)
+      if (channels[c])
+        source.set_noise(c, 40, 32'h2468_ACE1 + 32'(c));
+    source.restart_stream();
+    reg_write(REG_SF_EN, sf_en);
+    reg_write(REG_DET_R, 16'd1);
+    reg_write(REG_DET_T, 16'd0);
+    reg_write(REG_DET_TD, 16'd31);
+    reg_write(REG_DET_TIMEOUT, 16'd1);
+    reg_write(REG_CTRL, ctrl);
+    #1us;
+    source.start(PACE_FAST);
+  endtask
+
+  // At the fastest frame rate the sample clock comes back to the phase of clk every 2 frames, so
+  // events, drops and misses of one kind repeat on exact edges. With T = 0, R = 1, TD = 31 and a
+  // timeout of 1 every window raises one event, CANDIDATE and LOST in turn.
+  localparam realtime FRAME_TIME = 4 * 31.25ns;
+
+  longint event_grid;
+  longint window_cycles;
+
+  // irq edge of the first event of channel 0 at SF7 from an edge on, as irq_en shows it
+  function automatic longint event_after(longint clk_edge);
+    longint windows = (clk_edge - event_grid + window_cycles - 1) / window_cycles;
+    return event_grid + windows * window_cycles;
+  endfunction
+
+  task automatic test_err_irq();
+    logic [15:0] data, ctrl, time_low, missed_before, busy_high, time_high, frame_count;
+    longint rise, valid, landing, target, clear, read_start, frame_edge, grid, double_miss, single_miss;
+    longint after_eighth;
+    realtime disabled, started;
+    int mark, sent;
+    string outcome, case_name;
+    watchdog_us = longint'($realtime / 1us) + 4000;
+    irq_watch = 1'b1;
+    window_cycles = longint'(64 * FRAME_TIME / clk_period);
+    chip_reset();
+    check_idcode_version();
+
+    // CTRL bit 15 probe after rst_n
+    #5us;
+    reg_expect(REG_CTRL, 16'h0000, "CTRL reset");
+    reg_expect(REG_STATUS, 16'h0000, "STATUS reset");
+    reg_write(REG_CTRL, CTRL_ERR_IRQ_EN);
+    reg_read(REG_TIME_LO, time_low);
+    checks++;
+    if (time_low > 16'd120)
+      fail($sformatf("TIME_LO %0d in the frame after the CTRL bit 15 probe", time_low));
+    reg_expect(REG_CTRL, CTRL_ERR_IRQ_EN, "bit 15 read back after the probe");
+
+    // err_irq_en beside the other bits
+    check_rw(REG_CTRL, ALL_CHANNELS | CTRL_CORE_SRST | CTRL_SMP_SRST | CTRL_RES_SRST | CTRL_RES_EN | CTRL_SPI_EV_EN
+             | CTRL_IRQ_EN | CTRL_ERR_IRQ_EN, 16'h0000);
+    reg_write(REG_CTRL, CTRL_ERR_IRQ_EN | CTRL_IRQ_EN | CTRL_RES_EN);
+    reg_expect(REG_CTRL, CTRL_ERR_IRQ_EN | CTRL_IRQ_EN | CTRL_RES_EN, "err_irq_en with irq_en and res_en");
+    reg_expect(REG_STATUS, 16'h0000, "STATUS with err_irq_en and nothing dropped or missed");
+    expect_equal("irq with both enables and nothing waiting, dropped or missed", 64'(irq), 64'h0);
+    reg_write(REG_CTRL, 16'h0000);
+
+    // ring filled, timed writes calibrated
+    ctrl = 16'h0001 | CTRL_RES_EN | CTRL_SPI_EV_EN;
+    start_channels(16'h0001, ctrl, 16'h0001);
+    source.wait_frame(4096 + 64);
+    wait_status(16'h0020, "first event", 40);
+    measure_write("CTRL.irq_en set with events waiting", REG_CTRL, ctrl | CTRL_IRQ_EN, 1'b1);
+    measure_write("CTRL.irq_en cleared with events waiting", REG_CTRL, ctrl, 1'b0);
+
+    // TIME cleared at the edge of a carry from 0x1FF, where its gates are open anyway, then by
+    // CTRL and by CNT_CLR at 0x425, where only gates that open for the write clear bits 15:4
+    landing = -1;
+    write_landing("CNT_CLR", REG_CNT_CLR, 16'h0000, landing, "none");
+    clear = landing + 16'h200;
+    write_landing("CTRL write with TIME at 0x1FF", REG_CTRL, ctrl, clear, "none");
+    check_time("TIME after a CTRL write at 0x1FF", clear, time_low);
+    landing = -1;
+    write_landing("CNT_CLR", REG_CNT_CLR, 16'h0000, landing, "none");
+    clear = landing + 16'h426;
+    write_landing("CTRL write with TIME at 0x425", REG_CTRL, ctrl, clear, "none");
+    check_time("TIME after a CTRL write at 0x425", clear, time_low);
+    clear += 16'h426;
+    write_landing("CNT_CLR with TIME at 0x425", REG_CNT_CLR, 16'h0000, clear, "none");
+    check_time("TIME after CNT_CLR at 0x425", clear, time_low);
+    $display("timed reads are carried out in the cycle from edge %0d after the edge before spi_cs_n fell",
+             read_offset);
+
+    // An event raises irq one edge after its queue write, and the result port launches it at the
+    // first clk_res edge after that write, so irq rises at the launch edge or one before.
+    write_now("CTRL.irq_en set with events waiting", REG_CTRL, ctrl | CTRL_IRQ_EN, "1@1");
+    for (int k = 0; k < 4; k++) begin
+      write_now("CTRL.spi_ev_en cleared with events waiting", REG_CTRL, 16'h0001 | CTRL_RES_EN | CTRL_IRQ_EN, "0@1");
+      mark = irq_edges.size();
+      reg_write(REG_CTRL, ctrl | CTRL_IRQ_EN);
+      rise_after("event queued", mark, 2 * window_cycles, rise);
+      wait_edge(rise + 4);
+      valid = valid_within(rise - 1, rise + 2);
+      checks++;
+      if (valid != rise && valid != rise + 1)
+        fail($sformatf("irq rose at edge %0d for an event that the result port launched at %0d", rise, valid));
+      if (k == 0)
+        event_grid = rise;
+      else
+        expect_equal($sformatf("event %0d, irq edge against the window period", k), 64'(rise), 64'(event_after(rise)));
+    end
+    write_now("CTRL.spi_ev_en cleared with events waiting", REG_CTRL, 16'h0001 | CTRL_RES_EN | CTRL_IRQ_EN, "0@1");
+    reg_expect(REG_EV_COUNT, 16'd0, "with spi_ev_en cleared");
+    reg_write(REG_CTRL, ctrl);
+
+    // Result soft reset released around the queue write of an event. One written an edge before the
+    // release arrived in reset, one written an edge after it arrived in the first cycle after. The
+    // release at the edge of the write itself is only reported.
+    for (int k = 0; k < 3; k++) begin
+      landing = event_after(edge_index($realtime) + 360) + 100;
+      write_landing("result soft reset set between events", REG_CTRL, ctrl | CTRL_RES_SRST, landing, "none");
+      target = landing - 100 + window_cycles - 1;
+      landing = k == 0 ? target + 1 : k == 1 ? target - 1 : target;
+      write_landing("result soft reset released by an event", REG_CTRL, ctrl, landing, "none");
+      valid = valid_within(target - 4, target + 20);
+      checks++;
+      if (k == 0 && valid >= 0)
+        fail($sformatf("event written one edge before the result soft reset ended was sent from edge %0d", valid));
+      if (k == 1 && valid != target + 1 && valid != target + 2)
+        fail($sformatf("event written one edge after the result soft reset ended launched at edge %0d, not %0d or %0d",
+                       valid, target + 1, target + 2));
+      if (k == 2)
+        $display("event written at the edge at which the result soft reset ends: %s",
+                 valid < 0 ? "not sent" : $sformatf("sent from edge %0d", valid - target));
+      sent = result.events.size();
+      wait_edge(target + window_cycles + 20);
+      expect_equal("events on the result port after its soft reset", 64'(result.events.size()), 64'(sent + 1));
+    end
+
+    // drops against the queued events
+    reg_write(REG_CTRL, ctrl | CTRL_ERR_IRQ_EN);
+    expect_equal("irq with err_irq_en before any drop", 64'(irq), 64'h0);
+    mark = irq_edges.size();
+    wait_status(STATUS_FULL, "queue full", 200);
+    rise_after("first drop", mark, 2 * window_cycles, rise);
+    expect_equal("first drop, irq edge against the queued events", 64'(rise), 64'(event_after(rise)));
+    measure_write("DROPPED cleared", REG_DROPPED, 16'h0000, 1'b0);
+
+    // DROPPED cleared at the edge of a drop and one edge either side
+    for (int k = 0; k < 3; k++) begin
+      mark = irq_edges.size();
+      rise_after("drop before a timed clear", mark, 2 * window_cycles, rise);
+      expect_equal("drop before a timed clear, irq edge against the queued events", 64'(rise), 64'(event_after(rise)));
+      write_now("DROPPED cleared between drops", REG_DROPPED, 16'h0000, "0@1");
+      target = rise + window_cycles - 1;
+      landing = target + (k == 0 ? 0 : k == 1 ? 1 : -1);
+      outcome = k == 0 ? "none" : k == 1 ? "1@0 0@1" : "1@2";
+      case_name = $sformatf("DROPPED cleared %0d edges from a drop", landing - target);
+      write_landing(case_name, REG_DROPPED, 16'h0000, landing, outcome);
+      reg_expect(REG_DROPPED, k == 2 ? 16'd1 : 16'd0, case_name);
+    end
+    write_now("DROPPED cleared after the sweep", REG_DROPPED, 16'h0000, "0@1");
+
+    // events stopped: no search hit, and a down state lasts 255 windows
+    reg_write(REG_DET_T, 16'd255);
+    reg_write(REG_DET_TIMEOUT, 16'd255);
+    #20us;
+    reg_read(REG_DROPPED, data);
+    checks++;
+    if (data == 0)
+      fail("no drop after the sweep");
+    reg_expect(REG_EV_COUNT, 16'd16, "with the queue full");
+    check_enables("queue full, DROPPED not 0", ctrl, 1'b1, 1'b1, 16'h0001 | 16'h0060 | STATUS_ERROR);
+    reg_write(REG_CTRL, 16'h0001 | CTRL_RES_EN);
+    reg_write(REG_CTRL, ctrl);
+    check_enables("nothing waiting, DROPPED not 0", ctrl, 1'b0, 1'b1, 16'h0001 | STATUS_ERROR);
+
+    // every channel disabled, core gate closed
+    reg_write(REG_CTRL, CTRL_RES_EN | CTRL_SPI_EV_EN | CTRL_ERR_IRQ_EN);
+    disabled = $realtime;
+    mark = irq_edges.size();
+    wait_cycles_after(disabled, GATE_CLOSE_CYCLES + 700);
+    core_gate_closed = 1'b1;
+    reg_expect(REG_STATUS, STATUS_ERROR, "every channel disabled, DROPPED not 0");
+    expect_irq_held("every channel disabled", mark);
+    write_now("DROPPED cleared with every channel disabled", REG_DROPPED, 16'h0000, "0@1");
+    reg_expect(REG_DROPPED, 16'h0000, "cleared with every channel disabled");
+    check_enables("every channel disabled, nothing waiting, dropped or missed", CTRL_RES_EN | CTRL_SPI_EV_EN,
+                  1'b0, 1'b0, 16'h0000);
+    core_gate_closed = 1'b0;
+
+    // one event after the restart, then 255 down windows
+    reg_write(REG_DET_T, 16'd0);
+    reg_write(REG_CTRL, ctrl);
+    source.wait_frame(source.frame_index + 4096 + 64);
+    wait_status(16'h0020, "event after the restart", 40);
+    check_enables("one event waiting, nothing dropped or missed", ctrl, 1'b1, 1'b0, 16'h0001 | 16'h0020);
+
+    // word 3 of the last event read
+    write_now("CTRL.irq_en set for the last event", REG_CTRL, ctrl | CTRL_IRQ_EN, "1@1");
+    for (int w = 0; w < 3; w++)
+      reg_read(REG_EV_DATA, data);
+    mark = irq_edges.size();
+    read_start = edge_index($realtime) + 4;
+    read_at(REG_EV_DATA, read_start, data);
+    wait_edge(read_start + 400);
+    expect_text("word 3 of the last event read, irq from the edge before spi_cs_n fell",
+                irq_trace(mark, read_start), $sformatf("0@%0d", read_offset + 2));
+    after_eighth = irq_edges.size() > mark ? irq_edges[mark] - edge_index(sclk_eighth) : -1;
+    checks++;
+    if (after_eighth < 1 || after_eighth > 6)
+      fail($sformatf("irq fell %0d edges after rising edge 8 of the read of word 3", after_eighth));
+    reg_expect(REG_EV_COUNT, 16'd0, "after the last event");
+
+    // No window starts shortly before an SF12 window, which then holds the engine for about 2,300
+    // frames. Meanwhile the SF7 window ready at frame F is missed at F + 63, and at F + 127 together
+    // with the SF8 window ready at F, so single and double misses take turns every 64 frames.
+    ctrl = 16'h0001 | CTRL_RES_EN;
+    reg_write(REG_DET_T, 16'd255);
+    reg_write(REG_SF_EN, 16'h0023);
+    reg_write(REG_CTRL, ctrl | CTRL_ERR_IRQ_EN);
+    read_start = edge_index($realtime) + 4;
+    read_at(REG_FRAME, read_start, frame_count);
+    frame_edge = read_start + read_offset;
+    grid = (longint'(frame_count) / 2048 + 1) * 2048;
+    if (grid - longint'(frame_count) < 200)
+      grid += 2048;
+    target = frame_edge + longint'(real'(grid + 2 * 128 + 127 - longint'(frame_count)) * FRAME_TIME / clk_period);
+    wait_edge(target - 500);
+    reg_write(REG_MISSED, 16'h0000);
+    mark = irq_edges.size();
+    rise_after("double miss", mark, 2 * window_cycles, rise);
+    checks++;
+    if (rise < target - 30 || rise > target + 30)
+      fail($sformatf("double miss at edge %0d, expected near %0d", rise, target));
+    reg_expect(REG_MISSED, 16'd2, "after an SF7 and an SF8 window missed together");
+
+    // edges of a double and a single miss
+    wait_edge(rise + window_cycles - 300);
+    mark = irq_edges.size();
+    reg_write(REG_MISSED, 16'h0000);
+    rise_after("double miss", mark, 2 * window_cycles, double_miss);
+    double_miss -= 1;
+    wait_edge(double_miss + 20);
+    mark = irq_edges.size();
+    write_now("MISSED cleared after a double miss", REG_MISSED, 16'h0000, "0@1");
+    rise_after("single miss", mark, 2 * window_cycles, single_miss);
+    single_miss -= 1;
+    $display("double miss counted from edge %0d, single miss %0d edges later", double_miss, single_miss - double_miss);
+
+    // a clear at the first count of a double miss, and at a single miss and one edge either side
+    for (int k = 0; k < 4; k++) begin
+      target = k == 0 ? double_miss + 4 * window_cycles : single_miss + (2 * k + 4) * window_cycles;
+      landing = target + (k == 2 ? 1 : k == 3 ? -1 : 0);
+      outcome = k == 1 ? "none" : k == 2 ? "1@0 0@1" : "1@2";
+      wait_edge(target - window_cycles + 20);
+      write_now("MISSED cleared between misses", REG_MISSED, 16'h0000, "0@1");
+      mark = irq_edges.size();
+      case_name = $sformatf("MISSED cleared %0d edges from a %s miss", landing - target, k == 0 ? "double" : "single");
+      write_landing(case_name, REG_MISSED, 16'h0000, landing, k == 0 ? "" : outcome);
+      if (k == 0) begin
+        checks++;
+        if (irq_edges.size() != mark + 1 || irq_levels[mark] !== 1'b1 || irq_edges[mark] < landing + 2)
+          fail($sformatf("%s: irq %s from the edge of the write, expected one rise from edge 2 on", case_name,
+                         irq_trace(mark, landing)));
+      end
+      reg_expect(REG_MISSED, k == 1 || k == 2 ? 16'd0 : 16'd1, case_name);
+    end
+
+    // BUSY_HI and TIME_HI across a clear
+    started = $realtime;
+    do begin
+      #20us;
+      reg_read(REG_BUSY_LO, data);
+      reg_read(REG_BUSY_HI, busy_high);
+    end while (busy_high == 0 && $realtime - started < 1000us);
+    reg_read(REG_TIME_LO, data);
+    reg_read(REG_TIME_HI, time_high);
+    checks++;
+    if (busy_high == 0 || time_high == 0)
+      fail($sformatf("BUSY_HI %0d and TIME_HI %0d before the clear", busy_high, time_high));
+    write_now("CTRL write that clears BUSY and TIME", REG_CTRL, ctrl | CTRL_ERR_IRQ_EN, "none");
+    reg_expect(REG_BUSY_HI, busy_high, "after a CTRL write, as last captured");
+    reg_expect(REG_TIME_HI, time_high, "after a CTRL write, as last captured");
+    reg_read(REG_TIME_LO, data);
+    checks++;
+    if (data > 16'd1500)
+      fail($sformatf("TIME_LO %0d three frames after a CTRL write", data));
+    reg_expect(REG_TIME_HI, 16'h0000, "captured after a CTRL write");
+    reg_read(REG_BUSY_LO, data);
+    reg_expect(REG_BUSY_HI, 16'h0000, "captured after a CTRL write");
+
+    // MBIST with the error interrupt raised
+    mark = irq_edges.size();
+    mbist_shift(16'h0000, data);
+    mbist_shift(16'h0001, data);
+    started = $realtime;
+    reg_expect(REG_STATUS, 16'h0010 | STATUS_ERROR, "MBIST with MISSED not 0");
+    reg_read(REG_MISSED, missed_before);
+    do begin
+      #10us;
+      mbist_shift(16'h0001, data);
+    end while (!data[1] && $realtime - started < 400us);
+    expect_equal("MBIST status at the end of a test with the error interrupt raised", 64'(data), 64'h0002);
+    mbist_shift(16'h0000, data);
+    reg_expect(REG_STATUS, 16'h0001 | STATUS_ERROR, "after MBIST with MISSED not 0");
+    reg_expect(REG_MISSED, missed_before, "after MBIST");
+    expect_irq_held("MBIST", mark);
+
+    // MISSED alone, while the channel restarts
+    check_enables("MISSED not 0, nothing waiting or dropped", ctrl, 1'b0, 1'b1, 16'h0001 | STATUS_ERROR);
+    measure_write("CTRL.err_irq_en set with MISSED not 0", REG_CTRL, ctrl | CTRL_ERR_IRQ_EN, 1'b1);
+    measure_write("MISSED cleared after MBIST", REG_MISSED, 16'h0000, 1'b0);
+    reg_expect(REG_STATUS, 16'h0001, "after the last clear");
+    source.stop();
+  endtask
+
+  task automatic read_errors(string what, inout logic [15:0] dropped, inout logic [15:0] missed);
+    logic [15:0] data;
+    reg_read(REG_DROPPED, data);
+    checks++;
+    if (data == 0 || data < dropped)
+      fail($sformatf("%s: DROPPED %0d, was %0d", what, data, dropped));
+    dropped = data;
+    reg_read(REG_MISSED, data);
+    checks++;
+    if (data == 0 || data < missed)
+      fail($sformatf("%s: MISSED %0d, was %0d", what, data, missed));
+    missed = data;
+  endtask
+
+  // Four channels at SF7 and the fastest frame rate: the engine serves little more than one window
+  // in four, and each window served raises an event that the full queue drops.
+  task automatic test_err_resets();
+    logic [15:0] ctrl, data, dropped, missed, held_dropped, held_missed, frame_before, frame_after;
+    logic [63:0] rx;
+    int mark, sent;
+    realtime disabled, released_at;
+    longint frames;
+    watchdog_us = longint'($realtime / 1us) + 2000;
+    irq_watch = 1'b1;
+    chip_reset();
+    ctrl = ALL_CHANNELS | CTRL_RES_EN | CTRL_SPI_EV_EN;
+    start_channels(ALL_CHANNELS, ctrl, 16'h0001);
+    source.wait_frame(4096 + 64);
+    wait_status(16'h0020, "first event", 40);
+    measure_write("CTRL.irq_en set with events waiting", REG_CTRL, ctrl | CTRL_IRQ_EN, 1'b1);
+    measure_write("CTRL.irq_en cleared with events waiting", REG_CTRL, ctrl, 1'b0);
+    ctrl |= CTRL_ERR_IRQ_EN;
+    reg_write(REG_CTRL, ctrl);
+    wait_status(STATUS_FULL | STATUS_ERROR, "queue full", 200);
+    do begin
+      #5us;
+      reg_read(REG_DROPPED, data);
+    end while (data == 0);
+    dropped = 0;
+    missed = 0;
+    read_errors("error interrupt raised", dropped, missed);
+    expect_equal("irq with DROPPED and MISSED not 0", 64'(irq), 64'h1);
+
+    // result soft reset
+    mark = irq_edges.size();
+    result.allow_cut = 1'b1;
+    reg_write(REG_CTRL, ctrl | CTRL_RES_SRST);
+    sent = valid_edges.size();
+    reg_expect(REG_CTRL, ctrl | CTRL_RES_SRST, "in result soft reset");
+    reg_expect(REG_STATUS, ALL_CHANNELS | 16'h0060 | STATUS_ERROR, "in result soft reset");
+    #20us;
+    read_errors("in result soft reset", dropped, missed);
+    expect_equal("events launched in result soft reset", 64'(valid_edges.size()), 64'(sent));
+    reg_write(REG_CTRL, ctrl);
+    reg_expect(REG_STATUS, ALL_CHANNELS | 16'h0060 | STATUS_ERROR, "first frame after the result soft reset");
+    read_errors("after the result soft reset", dropped, missed);
+    result.allow_cut = 1'b0;
+
+    // a full queue drops events for both consumers, so one is read to let the next one through
+    for (int w = 0; w < 4; w++)
+      reg_read(REG_EV_DATA, data);
+    #30us;
+    checks++;
+    if (valid_edges.size() == sent)
+      fail("no event on the result port after its soft reset");
+    expect_irq_held("result soft reset", mark);
+
+    // SPI frame reset
+    mark = irq_edges.size();
+    spi.frame(20, {32'h0, 1'b0, REG_DROPPED, 8'h00, 16'h0000} >> 12, rx);
+    read_errors("after a clear of DROPPED cut by spi_cs_n", dropped, missed);
+    spi.frame(20, {32'h0, 1'b0, REG_CTRL, 8'h00, ALL_CHANNELS | CTRL_RES_EN | CTRL_SPI_EV_EN} >> 12, rx);
+    reg_expect(REG_CTRL, ctrl, "after a write clearing err_irq_en cut by spi_cs_n");
+    spi.frame(33, {31'h0, 1'b0, REG_MISSED, 8'h00, 16'h0000, 1'b0}, rx);
+    read_errors("after a 33-bit clear of MISSED", dropped, missed);
+    spi.frame(12, {32'h0, 1'b1, REG_STATUS, 8'h00, 16'h0000} >> 20, rx);
+    reg_expect(REG_STATUS, ALL_CHANNELS | 16'h0060 | STATUS_ERROR, "first frame after a read cut by spi_cs_n");
+    expect_irq_held("SPI frame reset", mark);
+
+    // TAP reset
+    mark = irq_edges.size();
+    tap_reset();
+    expect_irq_held("TAP reset", mark);
+
+    // channel 2 disabled
+    mark = irq_edges.size();
+    reg_write(REG_CTRL, ctrl & ~16'h0004);
+    reg_expect(REG_STATUS, (ALL_CHANNELS & ~16'h0004) | 16'h0060 | STATUS_ERROR, "channel 2 disabled");
+    reg_expect(REG_CTRL, ctrl & ~16'h0004, "channel 2 disabled");
+    #20us;
+    read_errors("channel 2 disabled", dropped, missed);
+    reg_write(REG_CTRL, ctrl);
+    reg_expect(REG_STATUS, ALL_CHANNELS | 16'h0060 | STATUS_ERROR, "first frame after channel 2 is enabled");
+    read_errors("channel 2 enabled again", dropped, missed);
+    expect_irq_held("channel disable", mark);
+
+    // core soft reset, with a word on the sample port in every smp_clk cycle across its end
+    mark = irq_edges.size();
+    reg_write(REG_CTRL, ctrl | CTRL_CORE_SRST);
+    reg_expect(REG_STATUS, 16'h0060 | STATUS_ERROR, "in core soft reset");
+    reg_expect(REG_CTRL, ctrl | CTRL_CORE_SRST, "in core soft reset");
+    read_errors("in core soft reset", dropped, missed);
+    held_dropped = dropped;
+    held_missed = missed;
+    #20us;
+    read_errors("in core soft reset", dropped, missed);
+    expect_equal("DROPPED held in core soft reset", 64'(dropped), 64'(held_dropped));
+    expect_equal("MISSED held in core soft reset", 64'(missed), 64'(held_missed));
+    reg_read(REG_FRAME, frame_before);
+    released_at = $realtime;
+    reg_write(REG_CTRL, ctrl);
+    reg_expect(REG_MISSED, held_missed, "first frame after the core soft reset");
+    reg_read(REG_FRAME, frame_after);
+    frames = longint'(($realtime - released_at) / FRAME_TIME);
+    checks++;
+    if (longint'(frame_after - frame_before) < frames - 2 || longint'(frame_after - frame_before) > frames + 2)
+      fail($sformatf("%0d frames counted across the end of the core soft reset in %0d frame periods",
+                     frame_after - frame_before, frames));
+    reg_expect(REG_STATUS, ALL_CHANNELS | 16'h0060 | STATUS_ERROR, "after the core soft reset");
+    reg_expect(REG_DROPPED, held_dropped, "after the core soft reset");
+    expect_irq_held("core soft reset", mark);
+
+    // sample soft reset
+    mark = irq_edges.size();
+    reg_write(REG_CTRL, ctrl | CTRL_SMP_SRST);
+    reg_read(REG_FRAME, frame_before);
+    reg_expect(REG_CTRL, ctrl | CTRL_SMP_SRST, "in sample soft reset");
+    reg_expect(REG_STATUS, ALL_CHANNELS | 16'h0060 | STATUS_ERROR, "in sample soft reset");
+    reg_expect(REG_FRAME, frame_before, "in sample soft reset");
+    reg_write(REG_CTRL, ctrl);
+    reg_expect(REG_DROPPED, held_dropped, "first frame after the sample soft reset");
+    reg_read(REG_FRAME, frame_after);
+    checks++;
+    if (frame_after == frame_before)
+      fail("no frame counted after the sample soft reset");
+    reg_expect(REG_MISSED, held_missed, "after the sample soft reset");
+    expect_irq_held("sample soft reset", mark);
+
+    // every channel disabled, then DROPPED alone
+    mark = irq_edges.size();
+    reg_write(REG_CTRL, CTRL_RES_EN | CTRL_SPI_EV_EN | CTRL_ERR_IRQ_EN);
+    disabled = $realtime;
+    wait_cycles_after(disabled, GATE_CLOSE_CYCLES + 700);
+    core_gate_closed = 1'b1;
+    reg_expect(REG_STATUS, 16'h0060 | STATUS_ERROR, "every channel disabled");
+    write_now("MISSED cleared with every channel disabled and DROPPED not 0", REG_MISSED, 16'h0000, "none");
+    reg_expect(REG_STATUS, 16'h0060 | STATUS_ERROR, "every channel disabled, DROPPED alone");
+    reg_expect(REG_DROPPED, held_dropped, "every channel disabled");
+    expect_irq_held("every channel disabled", mark);
+    core_gate_closed = 1'b0;
+
+    // rst_n in mid-traffic
+    wait_edge(edge_index($realtime) + 1);
+    #(SPI_PHASE - clk_period / 4);
+    rst_n = 1'b0;
+    #1ns;
+    expect_equal("irq 1 ns after rst_n fell", 64'(irq), 64'h0);
+    repeat (6) begin
+      @(negedge clk);
+      checks++;
+      if (irq !== 1'b0)
+        fail("irq not low while rst_n is asserted");
+    end
+    @(posedge clk);
+    rst_n = 1'b1;
+
+    // a frame from the first cycle after rst_n is received whole or ignored whole
+    mark = irq_edges.size();
+    @(posedge clk);
+    reg_write(REG_CTRL, CTRL_ERR_IRQ_EN | CTRL_RES_EN);
+    reg_read(REG_CTRL, data);
+    checks++;
+    if (data !== (CTRL_ERR_IRQ_EN | CTRL_RES_EN) && data !== 16'h0000)
+      fail($sformatf("CTRL %h after a write in the first cycle after rst_n", data));
+    reg_expect(REG_DROPPED, 16'h0000, "after rst_n");
+    reg_expect(REG_MISSED, 16'h0000, "after rst_n");
+    reg_expect(REG_STATUS, 16'h0000, "after rst_n");
+    expect_text("irq after rst_n, changes", irq_trace(mark, 0), "none");
+    expect_equal("irq after rst_n", 64'(irq), 64'h0);
+
+    // one from 40 ns on is received
+    @(posedge clk);
+    rst_n = 1'b0;
+    clocks(4);
+    rst_n = 1'b1;
+    #40ns;
+    reg_expect(REG_CTRL, 16'h0000, "CTRL reset by rst_n");
+    reg_write(REG_CTRL, CTRL_ERR_IRQ_EN);
+    reg_expect(REG_CTRL, CTRL_ERR_IRQ_EN, "bit 15 probe after rst_n");
+    expect_equal("irq with err_irq_en after rst_n", 64'(irq), 64'h0);
+    source.stop();
+  endtask
+
+  // Every SF on four channels at the fastest frame rate misses about a window a microsecond, so
+  // MISSED saturates after about 70 ms.
+  task automatic test_err_saturate();
+    logic [15:0] ctrl, data;
+    int mark;
+    realtime started;
+    watchdog_us = longint'($realtime / 1us) + 100_000;
+    irq_watch = 1'b1;
+    chip_reset();
+    ctrl = ALL_CHANNELS | CTRL_RES_EN;
+    start_channels(ALL_CHANNELS, ctrl, 16'h003F);
+    reg_write(REG_DET_T, 16'd255);
+    source.wait_frame(4096 + 64);
+    do begin
+      #5us;
+      reg_read(REG_MISSED, data);
+    end while (data == 0);
+    measure_write("CTRL.err_irq_en set with MISSED not 0", REG_CTRL, ctrl | CTRL_ERR_IRQ_EN, 1'b1);
+    measure_write("CTRL.err_irq_en cleared with MISSED not 0", REG_CTRL, ctrl, 1'b0);
+
+    started = $realtime;
+    do begin
+      #500us;
+      reg_read(REG_MISSED, data);
+    end while (data != 16'hFFFF && $realtime - started < 90ms);
+    $display("MISSED %h after %0d us", data, longint'(($realtime - started) / 1us));
+    expect_equal("MISSED saturated", 64'(data), 64'hFFFF);
+    #100us;
+    reg_expect(REG_MISSED, 16'hFFFF, "100 us after it saturated");
+    reg_expect(REG_STATUS, ALL_CHANNELS | STATUS_ERROR, "MISSED saturated, err_irq_en 0");
+    expect_equal("irq with MISSED saturated and err_irq_en 0", 64'(irq), 64'h0);
+
+    // err_irq_en set on the saturated counter
+    write_now("CTRL.err_irq_en set with MISSED saturated", REG_CTRL, ctrl | CTRL_ERR_IRQ_EN, "1@1");
+    mark = irq_edges.size();
+    #100us;
+    reg_expect(REG_MISSED, 16'hFFFF, "saturated with err_irq_en");
+    reg_expect(REG_STATUS, ALL_CHANNELS | STATUS_ERROR, "MISSED saturated, err_irq_en 1");
+    expect_irq_held("MISSED saturated", mark);
+
+    // cleared in core soft reset, where no window is missed
+    reg_write(REG_CTRL, ctrl | CTRL_ERR_IRQ_EN | CTRL_CORE_SRST);
+    write_now("MISSED cleared from 0xFFFF", REG_MISSED, 16'h0000, "0@1");
+    reg_expect(REG_MISSED, 16'h0000, "cleared from 0xFFFF");
+    reg_expect(REG_STATUS, 16'h0000, "cleared from 0xFFFF in core soft reset");
+    source.stop();
+  endtask
+
   string test = "regs";
 
   initial begin
@@ -1247,6 +2058,7 @@
     #1ns;
     if (test == "regs") begin
       test_regs();
+      test_err_irq();
       finish_run();
     end
     if (test == "idle") begin
@@ -1289,6 +2101,7 @@
     #1ns;
     if (test == "resets") begin
       test_resets();
+      test_err_resets();
       finish_run();
     end
     if (test == "mbist") begin
@@ -1310,9 +2123,26 @@
   end
 
   initial begin
+    #1ns;
+    if (test == "err_irq") begin
+      test_err_irq();
+      finish_run();
+    end
+    if (test == "err_resets") begin
+      test_err_resets();
+      finish_run();
+    end
+    if (test == "err_saturate") begin
+      test_err_saturate();
+      finish_run();
+    end
+  end
+
+  initial begin
     #2ns;
     if (!(test inside {"regs", "idle", "workload", "detect_low", "detect_high", "overflow", "result", "resets",
-                       "mbist", "timeout", "deferred", "wake"})) begin
+                       "mbist", "timeout", "deferred", "wake", "err_irq", "err_resets",
+                       "err_saturate"})) begin
       fail({"unknown test ", test});
       finish_run();
     end
--- a/tests/mbist_fault/tb_mbist_netlist.sv
+++ b/tests/mbist_fault/tb_mbist_netlist.sv
@@ -5,7 +5,7 @@
   localparam real CLK_PERIOD = 10.0;
   localparam int MEMORIES = 12;
   localparam int TEST_CYCLES_MAX = 10500;
-  localparam logic [31:0] IDCODE = 32'h14D4_3001;
+  localparam logic [31:0] IDCODE = 32'h24D4_3001;
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST = 4'b1000;
 
