--- a/rtl/top/trigger_router.sv
+++ b/rtl/top/trigger_router.sv
@@ -195,7 +195,7 @@
   end
 
   // Pick the sweep starts sent on the trigger output
-  assign out_event = trig_out_any ? |channel_event : channel_event[trig_out_channel];
+  assign out_event = trig_out_any ? |channel_event[CHANNELS-2:0] : channel_event[trig_out_channel];
 
   // Raise the trigger output for the selected channel
   always_ff @(posedge apb_clk or negedge apb_rst_n) begin
