--- a/rtl/top/trigger_router.sv
+++ b/rtl/top/trigger_router.sv
@@ -198,7 +198,7 @@
   assign out_event = trig_out_any ? |channel_event : channel_event[trig_out_channel];
 
   // Raise the trigger output for the selected channel
-  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
+  always_ff @(posedge apb_clk) begin
     if (!apb_rst_n) begin
       trig_out_req <= 1'b0;
     end else if (out_ack_sync) begin
