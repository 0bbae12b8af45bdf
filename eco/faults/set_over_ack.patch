--- a/rtl/top/trigger_router.sv
+++ b/rtl/top/trigger_router.sv
@@ -201,10 +201,10 @@
   always_ff @(posedge apb_clk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
       trig_out_req <= 1'b0;
-    end else if (out_ack_sync) begin
-      trig_out_req <= 1'b0;
     end else if (trig_out_enable && out_event && !trig_out_req) begin
       trig_out_req <= 1'b1;
+    end else if (out_ack_sync) begin
+      trig_out_req <= 1'b0;
     end
   end
 
