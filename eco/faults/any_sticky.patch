--- a/rtl/top/trigger_router.sv
+++ b/rtl/top/trigger_router.sv
@@ -195,7 +195,17 @@
   end
 
   // Pick the sweep starts sent on the trigger output
-  assign out_event = trig_out_any ? |channel_event : channel_event[trig_out_channel];
+  logic any_seen;
+
+  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
+    if (!apb_rst_n) begin
+      any_seen <= 1'b0;
+    end else if (trig_out_any) begin
+      any_seen <= 1'b1;
+    end
+  end
+
+  assign out_event = any_seen ? |channel_event : channel_event[trig_out_channel];
 
   // Raise the trigger output for the selected channel
   always_ff @(posedge apb_clk or negedge apb_rst_n) begin
