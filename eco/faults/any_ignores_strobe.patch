--- a/rtl/top/apb_regs.sv
+++ b/rtl/top/apb_regs.sv
@@ -261,7 +261,7 @@
     end else if (local_write && global_page && global_index == TRIG_OUT_INDEX) begin
       trig_out_enable  <= written[0];
       trig_out_channel <= written[2:1];
-      trig_out_any     <= written[3];
+      trig_out_any     <= pwdata[3];
     end
   end
 
