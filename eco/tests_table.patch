--- a/tb/mazzano_tb.sv
+++ b/tb/mazzano_tb.sv
@@ -275,9 +275,12 @@
   logic [63:0] expected_meta[$];
   logic [63:0] case_actions[$];
 
+  // the folder of the case files; the table case of this copy has its own
+  string case_dir = "tests/cases/bench/";
+
   task automatic load_case(string name);
     int position, packets, events, actions, payloads;
-    string path = {"tests/cases/bench/", name, ".hex"};
+    string path = {case_dir, name, ".hex"};
     for (int k = 0; k < 4096; k++)
       case_words[k] = '0;
     $readmemh(path, case_words);
@@ -1117,6 +1120,17 @@
     finish_case("deferred", 40);
   endtask
 
+  // table: two packets on channel 0 at SF7 whose CANDIDATE means lie one and two below a step of
+  // the mean, so that a sine or cosine value of the engine's table one LSB off moves a mean
+  task automatic test_table();
+    watchdog_us = longint'($realtime / 1us) + 1500;
+    case_dir = "tests/cases/table/";
+    start_case("table");
+    case_dir = "tests/cases/bench/";
+    run_case();
+    finish_case("table", 40);
+  endtask
+
   // slow frame periods: an SF9 window ends 256 frames before the next SF12 window of its channel,
   // and the last four frame periods before it take 2,068 smp_clk cycles (6,462 clk cycles), more
   // than the frame period counter holds. The window fits in the estimate and must start at once in
@@ -2207,6 +2221,11 @@
     end
     if (test == "mbist") begin
       test_mbist();
+      test_table();
+      finish_run();
+    end
+    if (test == "table") begin
+      test_table();
       finish_run();
     end
     if (test == "timeout") begin
@@ -2247,7 +2266,7 @@
   initial begin
     #2ns;
     if (!(test inside {"regs", "idle", "workload", "detect_low", "detect_high", "overflow", "result", "resets",
-                       "mbist", "timeout", "deferred", "slow_period", "wake", "err_irq", "err_resets",
+                       "mbist", "table", "timeout", "deferred", "slow_period", "wake", "err_irq", "err_resets",
                        "err_saturate"})) begin
       fail({"unknown test ", test});
       finish_run();
