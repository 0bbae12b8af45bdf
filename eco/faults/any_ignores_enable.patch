--- a/rtl/top/trigger_router.sv
+++ b/rtl/top/trigger_router.sv
@@ -203,7 +203,7 @@
       trig_out_req <= 1'b0;
     end else if (out_ack_sync) begin
       trig_out_req <= 1'b0;
-    end else if (trig_out_enable && out_event && !trig_out_req) begin
+    end else if ((trig_out_enable || trig_out_any) && out_event && !trig_out_req) begin
       trig_out_req <= 1'b1;
     end
   end
