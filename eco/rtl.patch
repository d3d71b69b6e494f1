--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -62,6 +62,7 @@
   logic        config_write;
   logic [15:0] ctrl_value;
   logic [CHANNELS-1:0] running;
+  logic        err_irq_en;
 
   logic        clear_dropped;
   logic        clear_missed;
@@ -71,6 +72,7 @@
   logic [15:0] dropped_count;
   logic [15:0] missed_count;
   logic [15:0] done_count;
+  logic        error_pending;
 
   logic        busy_clk;
   logic        time_clk;
@@ -128,6 +130,7 @@
       res_en      <= 1'b0;
       spi_ev_en   <= 1'b0;
       irq_en      <= 1'b0;
+      err_irq_en  <= 1'b0;
       sf_en       <= 6'h3F;
       cfg_l       <= 3'd3;
       cfg_r       <= 4'd4;
@@ -144,6 +147,7 @@
           res_en    <= reg_wdata[12];
           spi_ev_en <= reg_wdata[13];
           irq_en    <= reg_wdata[14];
+          err_irq_en <= reg_wdata[15];
         end
         ADDR_SF_EN: begin
           sf_en <= reg_wdata[5:0];
@@ -178,6 +182,7 @@
     ctrl_value[12]             = res_en;
     ctrl_value[13]             = spi_ev_en;
     ctrl_value[14]             = irq_en;
+    ctrl_value[15]             = err_irq_en;
   end
 
   assign running = (core_srst || mbist_active) ? '0 : chan_en;
@@ -219,6 +224,8 @@
     end
   end
 
+  assign error_pending = (dropped_count != 16'd0) | (missed_count != 16'd0);
+
   // engine busy cycles, counted in two halves: the carry into the upper half
   // is registered, so no 32-bit carry chain has to settle in one cycle
   assign busy_step = eng_busy & ~busy_full;
@@ -347,7 +354,7 @@
       ADDR_DET_T:       read_value = {8'd0, cfg_t};
       ADDR_DET_TD:      read_value = {11'd0, cfg_td};
       ADDR_DET_TIMEOUT: read_value = {8'd0, cfg_timeout};
-      ADDR_STATUS:      read_value = {9'd0, queue_full, (spi_count != 5'd0), mbist_active, 4'(running)};
+      ADDR_STATUS:      read_value = {8'd0, error_pending, queue_full, (spi_count != 5'd0), mbist_active, 4'(running)};
       ADDR_EV_COUNT:    read_value = {11'd0, spi_count};
       ADDR_EV_DATA:     read_value = spi_word;
       ADDR_DROPPED:     read_value = dropped_count;
@@ -391,7 +398,7 @@
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= irq_en & (spi_count != 5'd0);
+      irq <= (irq_en & (spi_count != 5'd0)) | (err_irq_en & error_pending);
     end
   end
 
--- a/rtl/tap.sv
+++ b/rtl/tap.sv
@@ -11,7 +11,7 @@
 
   localparam logic [3:0]  IR_IDCODE = 4'b0001;
   localparam logic [3:0]  IR_MBIST  = 4'b1000;
-  localparam logic [31:0] IDCODE    = 32'h14D4_3001;
+  localparam logic [31:0] IDCODE    = 32'h24D4_3001;
 
   typedef enum logic [3:0] {
     TEST_LOGIC_RESET,
