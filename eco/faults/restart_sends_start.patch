--- a/rtl/top/trigger_router.sv
+++ b/rtl/top/trigger_router.sv
@@ -174,7 +174,7 @@
 
     always_ff @(posedge ch_clk[k] or negedge ch_rst_n[k]) begin
       if (!ch_rst_n[k]) begin
-        link_start_request <= 1'b0;
+        link_start_request <= 1'b1;
       end else if (start_ack_sync) begin
         link_start_request <= 1'b0;
       end else if (sweep_start[k]) begin
