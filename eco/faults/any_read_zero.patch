--- a/rtl/top/apb_regs.sv
+++ b/rtl/top/apb_regs.sv
@@ -209,7 +209,7 @@
       case (global_index)
         ID_INDEX:       read_value = ID_VALUE;
         STATUS_INDEX:   read_value = status;
-        TRIG_OUT_INDEX: read_value = {28'd0, trig_out_any, trig_out_channel, trig_out_enable};
+        TRIG_OUT_INDEX: read_value = {29'd0, trig_out_channel, trig_out_enable};
         default:        read_value = 32'd0;
       endcase
     end else if (channel_page) begin
