--- a/tb/acq_model_pkg.sv
+++ b/tb/acq_model_pkg.sv
@@ -92,6 +92,44 @@
     return total;
   endfunction
 
+  // TRIG_OUT: 0 enable, 2:1 source channel, 3 any channel
+  localparam logic [31:0] TRIG_OUT_FIELDS = 32'hF;
+
+  function automatic bit trig_out_sends(logic [31:0] value, int channel);
+    return value[0] && (value[3] || int'(value[2:1]) == channel);
+  endfunction
+
+  // TRIG_OUT in force over time. A write takes effect as it completes, and a system reset clears it.
+  class trig_out_model;
+    realtime     changed_at[$];
+    logic [31:0] value[$];
+
+    function new();
+      changed_at.push_back(0.0);
+      value.push_back(32'd0);
+    endfunction
+
+    function void note(realtime when, logic [31:0] new_value);
+      changed_at.push_back(when);
+      value.push_back(new_value & TRIG_OUT_FIELDS);
+    endfunction
+
+    // 1 if every value in force between two times sends the channel's starts, 0 if none does, -1 if they differ
+    function int sends(int channel, realtime from, realtime to);
+      bit some;
+      bit every;
+      some = 0;
+      every = 1;
+      foreach (changed_at[i]) begin
+        if (changed_at[i] > to) break;
+        if (i + 1 < changed_at.size() && changed_at[i + 1] <= from) continue;
+        if (trig_out_sends(value[i], channel)) some = 1;
+        else every = 0;
+      end
+      return every ? 1 : some ? -1 : 0;
+    endfunction
+  endclass
+
   // Every cycle presented to one channel
   class channel_log;
     bit          valid[$];
--- a/tb/acq_tb.sv
+++ b/tb/acq_tb.sv
@@ -421,6 +421,7 @@
   logic [31:0] reg_tile       [4];
   logic [31:0] reg_mask_addr  [4];
   logic [31:0] reg_trig_out;
+  trig_out_model trig_out_history = new();
   config_t     committed      [4];
   int          bridge_expect  [4];
   int          swap_expect    [4];
@@ -643,7 +644,10 @@
             end
           end
           default: begin
-            if (write) reg_trig_out = strobe_merge(reg_trig_out, wdata, strobe, 32'h7);
+            if (write) begin
+              reg_trig_out = strobe_merge(reg_trig_out, wdata, strobe, TRIG_OUT_FIELDS);
+              trig_out_history.note($realtime, reg_trig_out);
+            end
             expected = reg_trig_out;
           end
         endcase
@@ -774,10 +778,10 @@
     bridge_expect[k] = BRIDGE_OPEN;
   endtask
 
-  task automatic stop_channel(int k);
+  task automatic stop_channel(int k, logic [31:0] run_value = 32'h0);
     bridge_expect[k] = BRIDGE_EITHER;
     boards[k].allow_cut($realtime + 100000.0);
-    reg_write(channel_address(k, OFFSET_RUN), 32'h0);
+    reg_write(channel_address(k, OFFSET_RUN), run_value);
     wait_status(k, 8'h03, 8'h02, "stopped");
     bridge_expect[k] = BRIDGE_CLOSED;
   endtask
@@ -842,32 +846,47 @@
   // The run's first reset falls at time 0, possibly before the models exist
   always @(negedge apb_rst_n) begin
     for (int k = 0; k < 4; k++) if (armed_models[k] != null) armed_models[k].note_system_reset();
+    trig_out_history.note($realtime, 32'd0);
   end
 
   // ------------------------------------------------------------------
   // Trigger handshakes
 
   realtime trig_out_rises [$];
+  realtime trig_out_done [longint];
   int      trig_out_delay_ns;
+  bit      trig_out_ack_late;
+  bit      trig_out_ack_held;
 
   initial begin
     trig_in_req = 1'b0;
     trig_out_ack = 1'b0;
     trig_out_delay_ns = 60;
+    trig_out_ack_late = 0;
+    trig_out_ack_held = 0;
   end
 
+  // Answer one request. A test can hold the acknowledge back, or hold it high after the request falls.
+  // A request that an apb reset has already taken down gets no acknowledge.
+  task automatic answer_trig_out(realtime rise);
+    #(trig_out_delay_ns);
+    wait (!trig_out_ack_late);
+    if (trig_out_req === 1'b1) begin
+      trig_out_ack = 1'b1;
+      wait (trig_out_req !== 1'b1);
+      #(trig_out_delay_ns);
+      wait (!trig_out_ack_held);
+      trig_out_ack = 1'b0;
+    end
+    trig_out_done[longint'(rise * 1000.0)] = $realtime;
+  endtask
+
   always @(posedge trig_out_req) begin
     if (apb_armed && apb_rst_n === 1'b1) begin
       if (trig_out_ack !== 1'b0) fail("trig_out_req rose while trig_out_ack was high");
       trig_out_rises.push_back($realtime);
       fork
-        begin
-          #(trig_out_delay_ns);
-          trig_out_ack = 1'b1;
-          wait (trig_out_req !== 1'b1);
-          #(trig_out_delay_ns);
-          trig_out_ack = 1'b0;
-        end
+        answer_trig_out($realtime);
       join_none
     end
   end
@@ -908,26 +927,57 @@
     if (trig_in_ack !== 1'b0) fail("trig_in_ack never fell");
   endtask
 
-  // Every rise of trig_out_req follows a sweep start of the source channel
-  task automatic check_trig_out(int source, realtime start_time, realtime end_time);
+  // A failure of a named trigger output case, or of the bench's own checks when the name is empty
+  function automatic void trig_fail(string name, string message);
+    if (name == "") begin
+      fail(message);
+    end else begin
+      error_count++;
+      $display("[%0t] BENCH FAIL %s: %s", $time, name, message);
+    end
+  endfunction
+
+  // End of the handshake that a rise began, or never while it is still open
+  function automatic realtime trig_out_end(realtime rise);
+    longint key;
+    key = longint'(rise * 1000.0);
+    return trig_out_done.exists(key) ? trig_out_done[key] : NEVER_NS;
+  endfunction
+
+  // Every rise of trig_out_req follows a sweep start that TRIG_OUT sends, and every such start raises
+  // trig_out_req unless it meets the handshake of an earlier one. TRIG_OUT is taken over the time
+  // the start may take to reach the apb domain, and a start with a change in that time is not judged.
+  task automatic check_trig_out(string name, realtime start_time, realtime end_time);
     int matched;
+    int rises;
+    int judged;
     realtime start;
+    rises = 0;
+    judged = 0;
     foreach (trig_out_rises[i]) begin
       if (trig_out_rises[i] < start_time || trig_out_rises[i] > end_time) continue;
+      rises++;
       matched = 0;
-      foreach (boards[source].all_starts[s]) begin
-        start = logs[source].stamp[boards[source].all_starts[s].start];
-        if (start <= trig_out_rises[i] && start + 1500.0 >= trig_out_rises[i]) matched = 1;
+      for (int k = 0; k < 4; k++) begin
+        foreach (boards[k].all_starts[s]) begin
+          start = logs[k].stamp[boards[k].all_starts[s].start];
+          if (start <= trig_out_rises[i] && start + 1500.0 >= trig_out_rises[i] && trig_out_history.sends(k, start - 200.0, start + 1500.0) != 0) matched = 1;
+        end
       end
-      if (!matched) fail($sformatf("trig_out_req rose at %0t with no sweep start of ch%0d before it", trig_out_rises[i], source));
+      if (!matched) trig_fail(name, $sformatf("trig_out_req rose at %0t with no sweep start that TRIG_OUT sends before it", trig_out_rises[i]));
     end
-    foreach (boards[source].all_starts[s]) begin
-      start = logs[source].stamp[boards[source].all_starts[s].start];
-      if (start < start_time + 1000.0 || start > end_time - 2000.0) continue;
-      matched = 0;
-      foreach (trig_out_rises[i]) if (start <= trig_out_rises[i] && start + 1500.0 >= trig_out_rises[i]) matched = 1;
-      if (!matched) fail($sformatf("sweep start of ch%0d at %0t raised no trig_out_req", source, start));
+    for (int k = 0; k < 4; k++) begin
+      foreach (boards[k].all_starts[s]) begin
+        start = logs[k].stamp[boards[k].all_starts[s].start];
+        if (start < start_time + 1000.0 || start > end_time - 2000.0) continue;
+        if (trig_out_history.sends(k, start - 200.0, start + 1500.0) != 1) continue;
+        judged++;
+        matched = 0;
+        foreach (trig_out_rises[i]) if (start + 1500.0 >= trig_out_rises[i] && start <= trig_out_end(trig_out_rises[i]) + 100.0) matched = 1;
+        if (!matched) trig_fail(name, $sformatf("sweep start of ch%0d at %0t raised no trig_out_req", k, start));
+      end
     end
+    $display("[%0t] trig_out: %0d rises and %0d sweep starts that TRIG_OUT sends, from %0t to %0t", $time, rises, judged, start_time, end_time);
   endtask
 
   // Routed sweeps of a channel follow a sweep start of their source
@@ -1007,7 +1057,8 @@
     reg_check(ADDR_ID);
     reg_read(ADDR_STATUS, data);
     if (data !== 32'h0202_0202) fail($sformatf("STATUS after reset is %h", data));
-    reg_check(ADDR_TRIG_OUT);
+    reg_read(ADDR_TRIG_OUT, data);
+    if (data !== 32'h0) trig_fail("trig_any_register", $sformatf("TRIG_OUT after reset is %h", data));
     for (int k = 0; k < 4; k++) begin
       reg_check(channel_address(k, OFFSET_RUN));
       reg_check(channel_address(k, OFFSET_TRIGGER));
@@ -1801,7 +1852,7 @@
     // Wait for the packet of the last sweep, since a rise just before the disable is matched only
     // once its sweep has reached the stream
     #6000;
-    check_trig_out(leader, enabled_at, disabled_at);
+    check_trig_out("", enabled_at, disabled_at);
     for (int k = 0; k < 4; k++) begin
       if (followers[k]) check_channel_routed(k, leader);
       if ((listeners[k] || followers[k] || k == leader) && boards[k].sweeps_checked < part_sweeps[k] + 2) fail($sformatf("ch%0d swept fewer than twice with ch%0d leading", k, leader));
@@ -1858,7 +1909,7 @@
     // Wait for the packet of the last sweep, since a rise just before the disable is matched only
     // once its sweep has reached the stream
     #6000;
-    check_trig_out(0, enabled_at, disabled_at);
+    check_trig_out("", enabled_at, disabled_at);
     check_channel_routed(3, 0);
     if (boards[3].sweeps_checked < 2) fail("ch3 followed ch0 fewer than twice");
     if (boards[1].sweeps_checked == 0 || boards[2].sweeps_checked == 0 || boards[3].sweeps_checked == 0) fail("a routed channel never swept");
@@ -1872,6 +1923,330 @@
     // Own trigger on ch2, which ch0 and ch3 follow; ch1 external
     trigger_part(2, 4'b0010, 4'b1001);
     $display("[%0t] triggers: sweeps ch0 %0d ch1 %0d ch2 %0d ch3 %0d", $time, boards[0].sweeps_checked, boards[1].sweeps_checked, boards[2].sweeps_checked, boards[3].sweeps_checked);
+    test_trig_any();
+  endtask
+
+  // ------------------------------------------------------------------
+  // Trigger output from every channel (TRIG_OUT bit 3)
+
+  localparam int QUIET_PERIOD = 1000000;
+
+  // Read TRIG_OUT against the register model
+  task automatic expect_trig_out(string name, string what);
+    logic [31:0] data;
+    reg_read(ADDR_TRIG_OUT, data);
+    if (data !== reg_trig_out) trig_fail(name, $sformatf("TRIG_OUT reads %h %s, expected %h", data, what, reg_trig_out));
+  endtask
+
+  // Poll STATUS until every listed channel shows armed
+  task automatic wait_armed(string name, bit [3:0] channels);
+    logic [31:0] data;
+    bit armed;
+    for (int i = 0; i < 400; i++) begin
+      reg_read(ADDR_STATUS, data);
+      armed = 1;
+      for (int k = 0; k < 4; k++) if (channels[k] && data[8*k + 5] !== 1'b1) armed = 0;
+      if (armed) return;
+    end
+    trig_fail(name, $sformatf("channels %b never armed together, STATUS %h", channels, data));
+  endtask
+
+  // Wait on apb_clk for trig_out_req to reach a level
+  task automatic wait_trig_out_req(string name, bit level, realtime limit_ns);
+    realtime limit;
+    limit = $realtime + limit_ns;
+    while (trig_out_req !== level && $realtime < limit) @(negedge apb_clk);
+    if (trig_out_req !== level) trig_fail(name, $sformatf("trig_out_req did not reach %b within %0.0f ns", level, limit_ns));
+  endtask
+
+  // Plan one own-trigger event on each listed channel, firing on the same edge count ahead on each.
+  // Taken just after a ch_clk0 falling edge, so that in-phase clocks see the same edge.
+  task automatic plan_starts(bit [3:0] channels);
+    int cycle;
+    @(negedge ch_clk[0]);
+    #1;
+    for (int k = 0; k < 4; k++) begin
+      if (!channels[k]) continue;
+      cycle = logs[k].size() + 8;
+      gen_period[k] = QUIET_PERIOD;
+      gen_offset[k] = QUIET_PERIOD - cycle % QUIET_PERIOD;
+      gen_events[k] = 1;
+    end
+  endtask
+
+  function automatic int starts_between(int k, realtime from, realtime to);
+    int count;
+    realtime start;
+    count = 0;
+    foreach (boards[k].all_starts[s]) begin
+      start = logs[k].stamp[boards[k].all_starts[s].start];
+      if (start >= from && start <= to) count++;
+    end
+    return count;
+  endfunction
+
+  function automatic realtime first_start_between(realtime from, realtime to);
+    realtime first;
+    realtime start;
+    first = NEVER_NS;
+    for (int k = 0; k < 4; k++) begin
+      foreach (boards[k].all_starts[s]) begin
+        start = logs[k].stamp[boards[k].all_starts[s].start];
+        if (start >= from && start <= to && start < first) first = start;
+      end
+    end
+    return first;
+  endfunction
+
+  function automatic int rises_between(realtime from, realtime to);
+    int count;
+    count = 0;
+    foreach (trig_out_rises[i]) if (trig_out_rises[i] >= from && trig_out_rises[i] <= to) count++;
+    return count;
+  endfunction
+
+  // Wait for the sweep packets of the listed channels' starts since a time, then check that exactly
+  // those channels started
+  task automatic wait_started(string name, bit [3:0] channels, realtime since);
+    realtime limit;
+    bit started;
+    limit = $realtime + 8000.0;
+    do begin
+      #200;
+      started = 1;
+      for (int k = 0; k < 4; k++) if (channels[k] && starts_between(k, since, $realtime) == 0) started = 0;
+    end while (!started && $realtime < limit);
+    for (int k = 0; k < 4; k++) begin
+      if (starts_between(k, since, $realtime) != int'(channels[k])) trig_fail(name, $sformatf("ch%0d made %0d sweep starts where %0d was planned", k, starts_between(k, since, $realtime), channels[k]));
+    end
+  endtask
+
+  // Starts planned on the listed channels with the output idle; count the rises of trig_out_req
+  task automatic trig_step(string name, bit [3:0] channels, int expected);
+    realtime mark;
+    realtime first;
+    realtime limit;
+    int rises;
+    wait_armed(name, channels);
+    limit = $realtime + 5000.0;
+    while ((trig_out_req !== 1'b0 || trig_out_ack !== 1'b0) && $realtime < limit) @(negedge apb_clk);
+    if (trig_out_req !== 1'b0 || trig_out_ack !== 1'b0) trig_fail(name, "the last handshake on trig_out_req never ended");
+    #200;
+    mark = $realtime;
+    plan_starts(channels);
+    wait_started(name, channels, mark);
+    #500;
+    rises = rises_between(mark, $realtime);
+    first = first_start_between(mark, $realtime);
+    if (rises != expected) begin
+      trig_fail(name, $sformatf("starts of channels %b with TRIG_OUT %h gave %0d rises of trig_out_req, expected %0d", channels, reg_trig_out, rises, expected));
+    end else if (rises > 0) begin
+      foreach (trig_out_rises[i]) begin
+        if (trig_out_rises[i] < mark) continue;
+        if (trig_out_rises[i] < first || trig_out_rises[i] > first + 1500.0) trig_fail(name, $sformatf("trig_out_req rose at %0t, %0.0f ns from the first start", trig_out_rises[i], trig_out_rises[i] - first));
+        else $display("[%0t] trig_any: %s, channels %b, TRIG_OUT %h: trig_out_req %0.1f ns after the start", $time, name, channels, reg_trig_out, trig_out_rises[i] - first);
+      end
+    end else begin
+      $display("[%0t] trig_any: %s, channels %b, TRIG_OUT %h: no request", $time, name, channels, reg_trig_out);
+    end
+  endtask
+
+  // Stretch one low phase of each channel clock so that its rising edges meet those of ch_clk0
+  task automatic align_channel_clocks();
+    realtime shift;
+    for (int k = 1; k < 4; k++) begin
+      @(posedge ch_clk[k]);
+      #1;
+      shift = logs[0].stamp[logs[0].size() - 1] - logs[k].stamp[logs[k].size() - 1];
+      while (shift < 0.0) shift += ch_period;
+      while (shift >= ch_period - 0.0005) shift -= ch_period;
+      if (shift < 0.0) shift = 0.0;
+      ch_slow_half[k] = ch_period / 2.0 + shift;
+      @(negedge ch_clk[k]);
+      #1;
+      ch_slow_half[k] = 0.0;
+    end
+    repeat (2) @(negedge ch_clk[0]);
+    for (int k = 1; k < 4; k++) begin
+      if (logs[k].stamp[logs[k].size() - 1] - logs[0].stamp[logs[0].size() - 1] > 0.0005 || logs[0].stamp[logs[0].size() - 1] - logs[k].stamp[logs[k].size() - 1] > 0.0005) begin
+        trig_fail("trig_any_together", $sformatf("ch_clk%0d rose at %0t and ch_clk0 at %0t after the alignment", k, logs[k].stamp[logs[k].size() - 1], logs[0].stamp[logs[0].size() - 1]));
+      end
+    end
+    $display("[%0t] trig_any: channel clocks in phase", $time);
+  endtask
+
+  task automatic test_trig_any();
+    config_t cfg;
+    logic [31:0] write_data [6];
+    logic [3:0] write_strobe [6];
+    logic [31:0] rdata;
+    bit error;
+    int waits;
+    int low [4];
+    int high [4];
+    realtime mark;
+    realtime from;
+    realtime to;
+    $display("[%0t] trig_any: trigger output from every channel", $time);
+    for (int k = 0; k < 4; k++) gen_events[k] = 0;
+    #3000;
+
+    // Read back every TRIG_OUT field
+    write_data = '{32'h0000_000F, 32'h0000_0008, 32'hFFFF_FFF7, 32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0006};
+    foreach (write_data[i]) begin
+      reg_write(ADDR_TRIG_OUT, write_data[i]);
+      expect_trig_out("trig_any_register", $sformatf("after a write of %h", write_data[i]));
+    end
+
+    // Bit 3 under apb_pstrb[0] alone
+    write_data = '{32'hFFFF_FFFF, 32'h0000_000E, 32'h0000_0000, 32'hFFFF_FFF7, 32'h0000_0006, 32'hFFFF_FFFF};
+    write_strobe = '{4'b0010, 4'b0001, 4'b1110, 4'b0010, 4'b0001, 4'b1100};
+    foreach (write_data[i]) begin
+      reg_write(ADDR_TRIG_OUT, write_data[i], write_strobe[i]);
+      expect_trig_out("trig_any_strobe", $sformatf("after a write of %h with strobes %b", write_data[i], write_strobe[i]));
+    end
+
+    // Stop ch0 with a RUN write whose bit 3 is set
+    stop_channel(0, 32'h0000_0008);
+    expect_trig_out("trig_any_strobe", "after a write of 00000008 to ch0 RUN");
+
+    // Every channel on its own trigger, quiet until a start is planned
+    cfg = make_config(64, 192, 0, SOURCE_OWN, 0, 1, 255, 0, 0);
+    for (int k = 0; k < 4; k++) begin
+      gen_low[k] = 64;
+      gen_high[k] = 192;
+      gen_falling[k] = 0;
+      body_mode[k] = BODY_NORMAL;
+      gen_period[k] = QUIET_PERIOD;
+      if (k == 0) start_channel(0);
+      commit_config(k, cfg);
+    end
+    align_channel_clocks();
+
+    // Each channel alone, bits 2:1 naming the next one
+    for (int k = 0; k < 4; k++) begin
+      reg_write(ADDR_TRIG_OUT, 32'(9 + 2 * ((k + 1) % 4)));
+      trig_step("trig_any_alone", 4'(1 << k), 1);
+    end
+
+    // Starts on the same edge of in-phase clocks
+    reg_write(ADDR_TRIG_OUT, 32'h0000_000B);
+    trig_step("trig_any_together", 4'b1111, 1);
+    trig_step("trig_any_together", 4'b0110, 1);
+
+    // Bit 3 set with the output disabled
+    reg_write(ADDR_TRIG_OUT, 32'h0000_0008);
+    trig_step("trig_any_disabled", 4'b1111, 0);
+    reg_write(ADDR_TRIG_OUT, 32'h0000_000E);
+    trig_step("trig_any_disabled", 4'b1001, 0);
+
+    // Starts while the request is high, then while the acknowledge is still high
+    reg_write(ADDR_TRIG_OUT, 32'h0000_0009);
+    wait_armed("trig_any_in_flight", 4'b1111);
+    mark = $realtime;
+    trig_out_ack_late = 1;
+    plan_starts(4'b0001);
+    wait_trig_out_req("trig_any_in_flight", 1, 3000.0);
+    plan_starts(4'b0110);
+    wait_started("trig_any_in_flight", 4'b0111, mark);
+    trig_out_ack_late = 0;
+    #3000;
+    if (rises_between(mark, $realtime) != 1) trig_fail("trig_any_in_flight", $sformatf("%0d rises of trig_out_req for starts while it was high", rises_between(mark, $realtime)));
+    wait_armed("trig_any_in_flight", 4'b1111);
+    mark = $realtime;
+    trig_out_ack_held = 1;
+    plan_starts(4'b1000);
+    wait_trig_out_req("trig_any_in_flight", 1, 3000.0);
+    wait_trig_out_req("trig_any_in_flight", 0, 3000.0);
+    #200;
+    plan_starts(4'b0011);
+    wait_started("trig_any_in_flight", 4'b1011, mark);
+    trig_out_ack_held = 0;
+    #3000;
+    if (rises_between(mark, $realtime) != 1) trig_fail("trig_any_in_flight", $sformatf("%0d rises of trig_out_req for starts while trig_out_ack was high", rises_between(mark, $realtime)));
+    trig_step("trig_any_in_flight", 4'b0100, 1);
+
+    // A channel stopped and restarted, the others still sent
+    reg_write(ADDR_TRIG_OUT, 32'h0000_000B);
+    stop_channel(1);
+    trig_step("trig_any_restart", 4'b0100, 1);
+    trig_step("trig_any_restart", 4'b1001, 1);
+    mark = $realtime;
+    start_channel(1);
+    wait_armed("trig_any_restart", 4'b0010);
+    #1000;
+    if (rises_between(mark, $realtime) != 0) trig_fail("trig_any_restart", $sformatf("the restart of ch1 raised trig_out_req %0d times", rises_between(mark, $realtime)));
+    trig_step("trig_any_restart", 4'b0010, 1);
+
+    // Traffic on every channel, then bit 3 cleared with a request in flight
+    reg_write(ADDR_TRIG_OUT, 32'h0000_000D);
+    for (int k = 0; k < 4; k++) begin
+      gen_period[k] = 353 + 44 * k;
+      gen_events[k] = 1;
+    end
+    from = $realtime;
+    #20000;
+    trig_out_ack_late = 1;
+    wait_trig_out_req("trig_any_clear", 1, 10000.0);
+    reg_write(ADDR_TRIG_OUT, 32'h0000_0005);
+    if (trig_out_req !== 1'b1) trig_fail("trig_any_clear", "trig_out_req fell when bit 3 was cleared, before trig_out_ack rose");
+    trig_out_ack_late = 0;
+    #25000;
+    to = $realtime;
+    for (int k = 0; k < 4; k++) gen_events[k] = 0;
+    #4000;
+    check_trig_out("trig_any_clear", from, to);
+    trig_step("trig_any_clear", 4'b1011, 0);
+    trig_step("trig_any_clear", 4'b0100, 1);
+
+    // System reset in traffic with a request held high, then a read in the first cycle after it
+    reg_write(ADDR_TRIG_OUT, 32'h0000_0009);
+    for (int k = 0; k < 4; k++) begin
+      gen_period[k] = 353 + 44 * k;
+      gen_events[k] = 1;
+    end
+    #8000;
+    trig_out_ack_late = 1;
+    wait_trig_out_req("trig_any_reset", 1, 10000.0);
+    #2000;
+    for (int k = 0; k < 4; k++) begin
+      boards[k].allow_cut($realtime + 100000.0);
+      boards[k].allow_zero_cut($realtime + 100000.0);
+    end
+    reg_drain();
+    #1.7;
+    apb_rst_n = 1'b0;
+    #1;
+    if (trig_out_req !== 1'b0) trig_fail("trig_any_reset", $sformatf("trig_out_req is %b 1 ns after apb_rst_n fell", trig_out_req));
+    trig_out_ack_late = 0;
+    for (int k = 0; k < 4; k++) gen_events[k] = 0;
+    #60;
+    @(negedge apb_clk);
+    apb_rst_n = 1'b1;
+    apb_released_at = $realtime;
+    reset_register_model();
+    apb_access(0, ADDR_TRIG_OUT, 0, 0, rdata, error, waits, low, high);
+    if (rdata !== 32'h0 || error) trig_fail("trig_any_reset", $sformatf("read of TRIG_OUT in the first cycle after the apb reset gave %h, error %0b", rdata, error));
+    check_registers_after_reset();
+
+    // A write in the first cycle after a second reset
+    reg_write(ADDR_TRIG_OUT, 32'h0000_000F);
+    reg_drain();
+    @(negedge apb_clk);
+    #3;
+    apb_rst_n = 1'b0;
+    #60;
+    @(negedge apb_clk);
+    apb_rst_n = 1'b1;
+    apb_released_at = $realtime;
+    reset_register_model();
+    apb_access(1, ADDR_TRIG_OUT, 32'h0000_00FA, 4'b0001, rdata, error, waits, low, high);
+    reg_trig_out = 32'h0000_000A;
+    trig_out_history.note($realtime, reg_trig_out);
+    if (error) trig_fail("trig_any_reset", "write of TRIG_OUT in the first cycle after the apb reset completed with PSLVERR");
+    expect_trig_out("trig_any_reset", "after a write in the first cycle after the apb reset");
+    reg_write(ADDR_TRIG_OUT, 32'h0);
+    $display("[%0t] trig_any: %0d rises of trig_out_req in all", $time, trig_out_rises.size());
   endtask
 
   task automatic test_commit();
