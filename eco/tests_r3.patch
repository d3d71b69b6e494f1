diff -ruN a/tb/mazzano_tb.sv b/tb/mazzano_tb.sv
--- a/tb/mazzano_tb.sv
+++ b/tb/mazzano_tb.sv
@@ -1117,6 +1117,107 @@
     finish_case("deferred", 40);
   endtask
 
+  // slow frame periods: an SF9 window ends 256 frames before the next SF12 window of its channel,
+  // and the last four frame periods before it take 2,068 smp_clk cycles (6,462 clk cycles), more
+  // than the frame period counter holds. The window fits in the estimate and must start at once in
+  // the idle engine.
+  localparam int PACE_SLOW = 8 * 2068;
+  localparam int SLOW_FRAMES = 4;
+
+  // the event comes after the window's passes (3,072 cycles) and within its cost with the overhead
+  // budget (3,392 cycles) plus 208 cycles for the start, the detector and the result port, the
+  // margin that wake allows an SF12 window
+  localparam int SF9_PASS_CYCLES = 3072;
+  localparam int SF9_EVENT_CYCLES = 3392 + 208;
+
+  // the source is stopped at the chip's frame count, and DONE and the event lists are clear
+  task automatic slow_window(string name, int channel, longint ready_frame, logic [15:0] late_sf_en = '0);
+    logic [63:0] seen;
+    logic [7:0] head;
+    realtime ready_time;
+    longint cycles;
+    watchdog_us = longint'($realtime / 1us) + 1500;
+    source.period_frame.delete();
+    source.period_value.delete();
+    source.cut_frame.delete();
+    source.hold_frame.delete();
+    source.schedule_period(ready_frame - SLOW_FRAMES - 1, PACE_SLOW);
+    source.stop_at = ready_frame;
+    source.start(PACE_FAST);
+    if (late_sf_en != '0) begin
+      source.wait_frame(ready_frame - SLOW_FRAMES);
+      reg_write(REG_SF_EN, late_sf_en);
+    end
+    source.wait_frame(ready_frame);
+    ready_time = $realtime;
+
+    // bounded wait, so that a window held back fails here and not at the watchdog
+    while (result.events.size() == 0 && $realtime < ready_time + SF9_EVENT_CYCLES * clk_period)
+      @(posedge clk);
+    cycles = longint'(($realtime - ready_time) / clk_period);
+    checks++;
+    if (result.events.size() == 0)
+      fail($sformatf("%s: no event within %0d cycles of frame %0d", name, SF9_EVENT_CYCLES, ready_frame));
+    else if (cycles < SF9_PASS_CYCLES)
+      fail($sformatf("%s: event %0d cycles after frame %0d, before the window's passes end", name, cycles,
+                     ready_frame));
+    else
+      $display("%s: event %h %0d cycles after frame %0d", name, result.events[0], cycles, ready_frame);
+
+    wait_cycles_after(ready_time, SF9_EVENT_CYCLES);
+    spi_drain();
+    reg_expect(REG_FRAME, 16'(ready_frame), {name, " frames"});
+    reg_expect(REG_MISSED, 16'h0000, {name, " missed windows"});
+    reg_expect(REG_DONE, 16'h0001, {name, " windows done"});
+    expect_equal({name, " result port events"}, 64'(result.events.size()), 64'd1);
+    compare_consumers();
+
+    // a CANDIDATE of the channel at SF9 with the window's start frame and odd bit, u below 512, and
+    // P at least M because T is 0
+    if (result.events.size() > 0) begin
+      seen = result.events[0];
+      head = {2'd1, 3'(channel), 3'd2};
+      expect_equal({name, " event type, channel and SF"}, 64'(seen[15:8]), 64'(head));
+      expect_equal({name, " unused bits of u"}, 64'(seen[31:25]), 64'h0);
+      expect_equal({name, " w_u"}, 64'(seen[47:32]), 64'(16'(ready_frame - 512)));
+      expect_equal({name, " odd_u and unused bits"}, 64'(seen[63:56]),
+                   64'(((ready_frame - 256 * channel) >> 8) & 1));
+      checks++;
+      if (seen[7:0] < seen[55:48])
+        fail($sformatf("%s: level %0d below mean %0d", name, seen[7:0], seen[55:48]));
+    end
+  endtask
+
+  // channel 1 restarts at frame 0, so its first SF9 window ends at 4,096 and its next SF12 window
+  // at 4,352
+  task automatic test_slow_period();
+    chip_reset();
+    result.flush();
+    spi_events.delete();
+    source.clear_scene();
+    source.set_noise(1, 40, 32'h2468_ACE2);
+    source.restart_stream();
+    reg_write(REG_SF_EN, 16'h0024);
+    reg_write(REG_DET_T, 16'd0);
+    reg_write(REG_DET_R, 16'd1);
+    reg_write(REG_DET_TIMEOUT, 16'd1);
+    reg_write(REG_CTRL, CTRL_RES_EN | CTRL_SPI_EV_EN);
+    reg_write(REG_CTRL, CTRL_RES_EN | CTRL_SPI_EV_EN | 16'h0002);
+    #1us;
+    slow_window("slow_period", 1, 4096);
+  endtask
+
+  // the same on channel 3 after the deferred checks, on the ring that is already full. SF10 is
+  // disabled, and SF9 is enabled only in the slow frames, so that its first window is the one
+  // that ends at 6,656, 256 frames before the SF12 window.
+  task automatic deferred_slow_period();
+    reg_write(REG_SF_EN, 16'h0020);
+    reg_write(REG_DONE, 16'h0000);
+    result.flush();
+    spi_events.delete();
+    slow_window("deferred slow_period", 3, 6656, 16'h0024);
+  endtask
+
   // wake: channel 1 enabled from idle with an access in the first frame the bus allows after the
   // write, then disabled while its first SF12 window runs
   task automatic test_wake();
@@ -2114,6 +2215,11 @@
     end
     if (test == "deferred") begin
       test_deferred();
+      deferred_slow_period();
+      finish_run();
+    end
+    if (test == "slow_period") begin
+      test_slow_period();
       finish_run();
     end
     if (test == "wake") begin
@@ -2141,7 +2247,7 @@
   initial begin
     #2ns;
     if (!(test inside {"regs", "idle", "workload", "detect_low", "detect_high", "overflow", "result", "resets",
-                       "mbist", "timeout", "deferred", "wake", "err_irq", "err_resets",
+                       "mbist", "timeout", "deferred", "slow_period", "wake", "err_irq", "err_resets",
                        "err_saturate"})) begin
       fail({"unknown test ", test});
       finish_run();
