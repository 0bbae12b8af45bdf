--- rtl/top/acq_top.sv
+++ rtl/top/acq_top.sv
@@ -82,6 +82,8 @@
   logic [CHANNELS-1:0][7:0]  mask_addr;
   logic [CHANNELS-1:0][15:0] mask_data;
   logic [CHANNELS-1:0]       stat_half;
+  logic [CHANNELS-1:0]       stat_armed;
+  logic [CHANNELS-1:0]       armed;
   logic [CHANNELS-1:0][31:0] stat_drops;
   logic [CHANNELS-1:0][15:0] stat_lost_packets;
 
@@ -189,6 +191,15 @@
       .writer_reset(writer_reset[k])
     );
 
+    // Register the armed decode before it crosses to apb_clk
+    always_ff @(posedge ch_clk[k] or negedge channel_rst_n[k]) begin
+      if (!channel_rst_n[k]) begin
+        armed[k] <= 1'b0;
+      end else begin
+        armed[k] <= stat_armed[k];
+      end
+    end
+
     // Pass register accesses to the channel
     channel_bridge u_bridge (
       .apb_clk(apb_clk),
@@ -233,7 +244,7 @@
     .mask_addr(mask_addr[0]),
     .mask_data(mask_data[0]),
     .stat_half(stat_half[0]),
-    .stat_armed(),
+    .stat_armed(stat_armed[0]),
     .stat_drops(stat_drops[0]),
     .stat_lost_packets(stat_lost_packets[0]),
     .trig_in(trig_in[0]),
@@ -273,7 +284,7 @@
     .mask_addr(mask_addr[1]),
     .mask_data(mask_data[1]),
     .stat_half(stat_half[1]),
-    .stat_armed(),
+    .stat_armed(stat_armed[1]),
     .stat_drops(stat_drops[1]),
     .stat_lost_packets(stat_lost_packets[1]),
     .trig_in(trig_in[1]),
@@ -313,7 +324,7 @@
     .mask_addr(mask_addr[2]),
     .mask_data(mask_data[2]),
     .stat_half(stat_half[2]),
-    .stat_armed(),
+    .stat_armed(stat_armed[2]),
     .stat_drops(stat_drops[2]),
     .stat_lost_packets(stat_lost_packets[2]),
     .trig_in(trig_in[2]),
@@ -353,7 +364,7 @@
     .mask_addr(mask_addr[3]),
     .mask_data(mask_data[3]),
     .stat_half(stat_half[3]),
-    .stat_armed(),
+    .stat_armed(stat_armed[3]),
     .stat_drops(stat_drops[3]),
     .stat_lost_packets(stat_lost_packets[3]),
     .trig_in(trig_in[3]),
@@ -407,6 +418,7 @@
     .pslverr(apb_pslverr),
     .adc_stop_req(adc_stop_req),
     .stopped(stopped),
+    .armed(armed),
     .half_in_use(stat_half),
     .bridge_start(bridge_start),
     .bridge_operation(bridge_operation),
--- rtl/top/apb_regs.sv
+++ rtl/top/apb_regs.sv
@@ -20,6 +20,7 @@
   // Channel state
   input  logic [CHANNELS-1:0]       adc_stop_req,
   input  logic [CHANNELS-1:0]       stopped,
+  input  logic [CHANNELS-1:0]       armed,
   input  logic [CHANNELS-1:0]       half_in_use,
 
   // Bridges
@@ -86,6 +87,7 @@
   logic [CHANNELS-1:0]       stopped_sync;
   logic [CHANNELS-1:0]       adc_sync;
   logic [CHANNELS-1:0]       half_sync;
+  logic [CHANNELS-1:0]       armed_sync;
   logic [31:0]               status;
 
   logic                      accepted;
@@ -142,6 +144,15 @@
     .q(half_sync)
   );
 
+  sync_2ff #(
+    .WIDTH(CHANNELS)
+  ) u_armed_sync (
+    .clk(clk),
+    .rst_n(rst_n),
+    .d(armed),
+    .q(armed_sync)
+  );
+
   // Take each transfer once, in its setup phase, or in the first cycle after
   // reset when its setup phase fell inside the reset
   assign decide   = psel && !accepted;
@@ -202,7 +213,7 @@
   // Gather STATUS
   always_comb begin
     for (int k = 0; k < CHANNELS; k++) begin
-      status[8*k +: 8] = {3'd0, swap_pending[k], half_sync[k], adc_sync[k], stopped_sync[k], !bridge_closed[k]};
+      status[8*k +: 8] = {2'd0, armed_sync[k] && !stopped_sync[k], swap_pending[k], half_sync[k], adc_sync[k], stopped_sync[k], !bridge_closed[k]};
     end
   end
 
