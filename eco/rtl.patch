--- a/rtl/top/acq_top.sv
+++ b/rtl/top/acq_top.sv
@@ -112,6 +112,7 @@
   logic [CHANNELS-1:0]       trig_out;
   logic                      trig_out_enable;
   logic [1:0]                trig_out_channel;
+  logic                      trig_out_any;
 
   // Readout
   logic [CHANNELS-1:0]       rd_valid;
@@ -485,7 +486,8 @@
     .swap_pending(swap_pending),
     .half_sync(half_sync),
     .trig_out_enable(trig_out_enable),
-    .trig_out_channel(trig_out_channel)
+    .trig_out_channel(trig_out_channel),
+    .trig_out_any(trig_out_any)
   );
 
   // Triggers
@@ -498,6 +500,7 @@
     .trig_out_ack(trig_out_ack),
     .trig_out_enable(trig_out_enable),
     .trig_out_channel(trig_out_channel),
+    .trig_out_any(trig_out_any),
     .source(cfg_source),
     .source_channel(cfg_source_channel),
     .link_closed(bridge_closing),
--- a/rtl/top/apb_regs.sv
+++ b/rtl/top/apb_regs.sv
@@ -47,7 +47,8 @@
 
   // Trigger output selection
   output logic                      trig_out_enable,
-  output logic [1:0]                trig_out_channel
+  output logic [1:0]                trig_out_channel,
+  output logic                      trig_out_any
 );
 
   localparam logic [31:0] ID_VALUE = {16'hAC51, 8'(CHANNELS), 8'(LANES)};
@@ -208,7 +209,7 @@
       case (global_index)
         ID_INDEX:       read_value = ID_VALUE;
         STATUS_INDEX:   read_value = status;
-        TRIG_OUT_INDEX: read_value = {29'd0, trig_out_channel, trig_out_enable};
+        TRIG_OUT_INDEX: read_value = {28'd0, trig_out_any, trig_out_channel, trig_out_enable};
         default:        read_value = 32'd0;
       endcase
     end else if (channel_page) begin
@@ -256,9 +257,11 @@
     if (!rst_n) begin
       trig_out_enable  <= 1'b0;
       trig_out_channel <= 2'd0;
+      trig_out_any     <= 1'b0;
     end else if (local_write && global_page && global_index == TRIG_OUT_INDEX) begin
       trig_out_enable  <= written[0];
       trig_out_channel <= written[2:1];
+      trig_out_any     <= written[3];
     end
   end
 
--- a/rtl/top/trigger_router.sv
+++ b/rtl/top/trigger_router.sv
@@ -12,6 +12,7 @@
   input  logic                      trig_out_ack,
   input  logic                      trig_out_enable,
   input  logic [1:0]                trig_out_channel,
+  input  logic                      trig_out_any,
   input  logic [CHANNELS-1:0][1:0]  source,
   input  logic [CHANNELS-1:0][1:0]  source_channel,
   input  logic [CHANNELS-1:0]       link_closed,
@@ -36,6 +37,7 @@
   logic [CHANNELS-1:0] start_sync;
   logic [CHANNELS-1:0] start_seen;
   logic [CHANNELS-1:0] channel_event;
+  logic                out_event;
 
   logic [CHANNELS-1:0] pending;
   logic [CHANNELS-1:0] request;
@@ -192,13 +194,16 @@
     end
   end
 
+  // Pick the sweep starts sent on the trigger output
+  assign out_event = trig_out_any ? |channel_event : channel_event[trig_out_channel];
+
   // Raise the trigger output for the selected channel
   always_ff @(posedge apb_clk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
       trig_out_req <= 1'b0;
     end else if (out_ack_sync) begin
       trig_out_req <= 1'b0;
-    end else if (trig_out_enable && channel_event[trig_out_channel] && !trig_out_req) begin
+    end else if (trig_out_enable && out_event && !trig_out_req) begin
       trig_out_req <= 1'b1;
     end
   end
