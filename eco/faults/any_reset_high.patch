--- a/rtl/top/apb_regs.sv
+++ b/rtl/top/apb_regs.sv
@@ -257,7 +257,7 @@
     if (!rst_n) begin
       trig_out_enable  <= 1'b0;
       trig_out_channel <= 2'd0;
-      trig_out_any     <= 1'b0;
+      trig_out_any     <= 1'b1;
     end else if (local_write && global_page && global_index == TRIG_OUT_INDEX) begin
       trig_out_enable  <= written[0];
       trig_out_channel <= written[2:1];
