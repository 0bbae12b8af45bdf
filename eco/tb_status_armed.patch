--- tb/acq_tb.sv
+++ tb/acq_tb.sv
@@ -166,6 +166,7 @@
 
   channel_log        logs [4];
   channel_scoreboard boards [4];
+  armed_model        armed_models [4];
 
   int body_mode   [4];
   int gen_low     [4];
@@ -181,6 +182,7 @@
     for (int k = 0; k < 4; k++) begin
       logs[k] = new();
       boards[k] = new(k, logs[k]);
+      armed_models[k] = new(boards[k]);
       body_mode[k] = BODY_NORMAL;
       gen_low[k] = 64;
       gen_high[k] = 192;
@@ -614,6 +616,7 @@
       return;
     end
     if (write && kind == 2 && offset == OFFSET_COMMIT && restarts(config_from_registers(reg_trigger[k], reg_timebase[k], reg_tile[k]), committed[k])) boards[k].allow_cut($realtime + 100000.0);
+    if (write && kind == 0 && offset == OFFSET_RUN && strobe[0] && !wdata[0]) armed_models[k].note_halt();
     apb_access(write, address, wdata, strobe, rdata, error, waits, low, high);
     if (verbose) $display("[%0t] apb %s 0x%03h data %h %s after %0d wait states", $time, access_name(write), address, write ? wdata : rdata, error ? "PSLVERR" : "OKAY", waits);
     if (!apb_armed) return;
@@ -633,7 +636,10 @@
       if (k < 0) begin
         case (address)
           ADDR_ID: expected = 32'hAC51_0408;
-          ADDR_STATUS: check_value = 0;
+          ADDR_STATUS: begin
+            check_value = 0;
+            for (int channel = 0; channel < 4; channel++) armed_models[channel].note_read(rdata[8*channel +: 8]);
+          end
           default: begin
             if (write) reg_trig_out = strobe_merge(reg_trig_out, wdata, strobe, 32'h7);
             expected = reg_trig_out;
@@ -731,6 +737,16 @@
     fail($sformatf("ch%0d STATUS never showed %s (last %h)", k, what, status));
   endtask
 
+  // Read STATUS and compare the armed bit of the listed channels with the state the test set up
+  task automatic expect_armed(bit [3:0] channels, bit armed, string what);
+    logic [31:0] data;
+    reg_read(ADDR_STATUS, data);
+    for (int k = 0; k < 4; k++) begin
+      if (channels[k] && data[8*k + 5] !== armed) fail($sformatf("ch%0d STATUS byte %h %s: armed bit %b, expected %b", k, data[8*k +: 8], what, data[8*k + 5], armed));
+    end
+    $display("[%0t] armed: STATUS %h %s", $time, data, what);
+  endtask
+
   // ------------------------------------------------------------------
   // Channel control
 
@@ -813,6 +829,16 @@
     end
   end
 
+  // ADC stop requests and system resets end the armed state
+  for (genvar k = 0; k < 4; k++) begin : g_armed_halt
+    always @(posedge adc_stop_req[k]) armed_models[k].note_halt();
+  end
+
+  // The run's first reset falls at time 0, possibly before the models exist
+  always @(negedge apb_rst_n) begin
+    for (int k = 0; k < 4; k++) if (armed_models[k] != null) armed_models[k].note_system_reset();
+  end
+
   // ------------------------------------------------------------------
   // Trigger handshakes
 
@@ -1281,6 +1307,10 @@
     longint beats_before;
     int tiles_before;
     int number_before;
+    int tiles_target [4];
+    realtime released_at;
+    logic [7:0] status;
+    int polls;
     $display("[%0t] resets: channel restart, disp reset, apb reset in mid-traffic", $time);
     for (int k = 0; k < 4; k++) bring_up_channel(k, make_config(64, 192, 0, SOURCE_OWN, 0, 1, 0, 0, 0), BODY_NORMAL, 300 + 13 * k);
     wait_tiles(0, 1, 200000);
@@ -1288,17 +1318,43 @@
     // Channel restart alone, with RUN read back from every channel while only ch1 is stopped
     stop_channel(1);
     for (int k = 0; k < 4; k++) reg_check(channel_address(k, OFFSET_RUN));
+
+    // Restart ch1 with its generator quiet: not armed through the bank clear, then armed with no event pending
+    gen_events[1] = 0;
     start_channel(1);
+    expect_armed(4'b0010, 0, "while ch1 clears its banks after its restart");
+    #(700 * ch_period);
+    expect_armed(4'b0010, 1, "while ch1 waits for a trigger");
+    #1000;
+    gen_events[1] = 1;
     $display("[%0t] resets: ch1 restarted", $time);
     wait_tiles(1, 2, 200000);
 
-    // Disp reset with ch3 stopped and its clock off, ch0 sending a tile
+    // Disp reset with ch3 stopped and its clock off, ch0 sending a tile with its generator quiet
     adc_stop(3, 1, cycles);
     while (!(tile_open[0] && tile_beats_seen[0] > 100)) @(posedge disp_clk);
+    gen_events[0] = 0;
     #3.3;
     disp_reset(47.0, 1);
+    released_at = $realtime;
     $display("[%0t] resets: disp reset released", $time);
-    #20000;
+
+    // Check ch0 not armed while it discards the rest of its tile
+    expect_armed(4'b0001, 0, "in the first access after the disp reset, while ch0 reads out its tile");
+
+    // Poll until ch0 waits for a trigger. The read-out goes on at a beat per cycle after the reset,
+    // so it ends within 1,200 cycles. The generator resumes as soon as ch0 shows armed, before its
+    // next event, so that the rest of the run sees the same sweeps.
+    limit = released_at + 1200 * ch_period;
+    polls = 0;
+    do begin
+      read_status_byte(0, status);
+      polls++;
+    end while (status[5] !== 1'b1 && $realtime < limit);
+    gen_events[0] = 1;
+    if (status[5] !== 1'b1) fail($sformatf("ch0 STATUS %h not armed 1,200 cycles after the disp reset, its generator quiet", status));
+    $display("[%0t] armed: ch0 armed %0.0f ns after the disp reset, %0d reads", $time, $realtime - released_at, polls);
+    #(released_at + 20000.0 - $realtime);
     adc_release(3);
     wait_tiles(3, 1, 200000);
     wait_tiles(0, 3, 200000);
@@ -1360,8 +1416,24 @@
     $display("[%0t] resets: first access after the apb reset took %0d wait states", $time, waits);
     check_registers_after_reset();
     #5000;
-    for (int k = 0; k < 4; k++) bring_up_channel(k, make_config(64, 192, 0, SOURCE_OWN, 0, 1, 0, 0, 0), BODY_NORMAL, 300 + 13 * k);
-    for (int k = 0; k < 4; k++) wait_tiles(k, boards[k].tiles_checked + boards[k].tiles_unchecked + boards[k].tiles_mismatched + 1, 300000);
+
+    // Restart every channel with its generator quiet, then commit and let the events run
+    for (int k = 0; k < 4; k++) begin
+      gen_events[k] = 0;
+      start_channel(k);
+      expect_armed(4'(1 << k), 0, $sformatf("while ch%0d clears its banks after the apb reset", k));
+    end
+    #(700 * ch_period);
+    expect_armed(4'hF, 1, "while every channel waits for a trigger after the apb reset");
+    #1000;
+    for (int k = 0; k < 4; k++) begin
+      commit_config(k, make_config(64, 192, 0, SOURCE_OWN, 0, 1, 0, 0, 0));
+      gen_events[k] = 1;
+    end
+
+    // Take every channel's target before waiting, so that a tile delivered meanwhile is not waited for twice
+    for (int k = 0; k < 4; k++) tiles_target[k] = boards[k].tiles_checked + boards[k].tiles_unchecked + boards[k].tiles_mismatched + 1;
+    for (int k = 0; k < 4; k++) wait_tiles(k, tiles_target[k], 300000);
   endtask
 
   task automatic test_backpressure();
@@ -1785,22 +1857,140 @@
     commit_config(0, cfg);
     cut_before = boards[0].sweeps_cut;
     #((512 + 1000 + 17500) * ch_period);
+    expect_armed(4'b0001, 0, "while ch0 sweeps in columns of 4,201 cycles");
     stop_channel(0);
     #2000;
     if (boards[0].sweeps_cut != cut_before + 1) fail($sformatf("ch0 closed %0d cut sweeps after a stop in a long column", boards[0].sweeps_cut - cut_before));
     if (last_packet_beats[0] < 3) fail($sformatf("ch0 cut its sweep after four columns of 4,201 cycles with %0d beats, without their data beat", last_packet_beats[0]));
   endtask
 
+  // Stop an armed channel while its sweep packet waits behind a stalled stream, so that the
+  // drain lasts until the stream moves again. Every STATUS read from 300 ns after the stop
+  // request or the RUN write until the channel shows stopped must show it not armed. Called
+  // just after the channel starts at two sweeps per tile, so that its next sweep is the first.
+  task automatic stop_held_drain(int k, bit by_adc);
+    logic [7:0] status;
+    realtime    limit;
+    realtime    stop_at;
+    realtime    issued_at;
+    bit         stream_free;
+    int         drain_reads;
+    int         held_reads;
+
+    // Stall the stream at the sweep header, no event after it
+    gen_events[k] = 1;
+    limit = $realtime + 20000.0;
+    while (!(open_beats[k].size() == 1 && open_beats[k][0].user == 2'b00) && $realtime < limit) @(posedge disp_clk);
+    if (open_beats[k].size() != 1) fail($sformatf("ch%0d sent no sweep header before its held drain", k));
+    @(negedge disp_clk);
+    ready_mode = 3;
+    axis_tready = 1'b0;
+    gen_events[k] = 0;
+
+    // Wait out the sweep and check the arm behind the stall
+    repeat (COLUMNS * cycles_per_column(committed[k]) + 40) @(posedge ch_clk[k]);
+    expect_armed(4'(1 << k), 1, $sformatf("with ch%0d's sweep packet held on the stream", k));
+    if (axis_tvalid !== 1'b1 || axis_tid !== 2'(k)) fail($sformatf("no word of ch%0d waits on the stalled stream", k));
+    $display("[%0t] restart: ch%0d armed with its sweep packet held, stopping by %s", $time, k, by_adc ? "ADC" : "APB");
+
+    // Stop by ADC or APB
+    boards[k].allow_cut($realtime + 100000.0);
+    bridge_expect[k] = BRIDGE_EITHER;
+    if (by_adc) adc_stop_req[k] = 1'b1;
+    else reg_write(channel_address(k, OFFSET_RUN), 32'h0);
+    stop_at = $realtime;
+
+    // Read STATUS until stopped, freeing the stream after 1 us
+    stream_free = 0;
+    drain_reads = 0;
+    held_reads = 0;
+    limit = $realtime + 20000.0;
+    forever begin
+      if (!stream_free && $realtime >= stop_at + 1000.0) begin
+        @(negedge disp_clk);
+        ready_mode = 0;
+        stream_free = 1;
+      end
+      issued_at = $realtime;
+      read_status_byte(k, status);
+      if (status[1] === 1'b1) begin
+        if (!stream_free) fail($sformatf("ch%0d STATUS %h shows stopped with its words held on the stream", k, status));
+        break;
+      end
+      if (issued_at >= stop_at + 300.0) begin
+        drain_reads++;
+        if (!stream_free) held_reads++;
+        if (status[5] !== 1'b0) fail($sformatf("ch%0d STATUS %h read %0.0f ns after the %s stop shows armed while draining", k, status, issued_at - stop_at, by_adc ? "ADC" : "APB"));
+      end
+      if ($realtime > limit) begin
+        fail($sformatf("ch%0d never showed stopped after its held drain", k));
+        break;
+      end
+    end
+    if (drain_reads < 3) fail($sformatf("ch%0d STATUS compared only %0d times during its held drain", k, drain_reads));
+    $display("[%0t] restart: ch%0d stopped by %s, %0d STATUS reads compared during the drain, %0d of them with the stream held", $time, k, by_adc ? "ADC" : "APB", drain_reads, held_reads);
+
+    // Restart after an ADC stop only
+    if (by_adc) begin
+      limit = $realtime + 400 * ch_period;
+      while (adc_stop_ack[k] !== 1'b1 && $realtime < limit) @(posedge ch_clk[k]);
+      if (adc_stop_ack[k] !== 1'b1) fail($sformatf("ch%0d adc_stop_ack never rose after its held drain", k));
+      adc_release(k);
+      wait_status(k, 8'h03, 8'h01, "running");
+      bridge_expect[k] = BRIDGE_OPEN;
+    end else begin
+      bridge_expect[k] = BRIDGE_CLOSED;
+    end
+  endtask
+
   task automatic test_restart();
     int remaining [4];
     int total;
+    int ack_cycles;
+    realtime limit;
     $display("[%0t] restart: ten stops and restarts per channel", $time);
+
+    // Stop ch0 while its drain is held, by ADC and then by APB. The other channels start
+    // afterwards, so that the stalled stream costs them no packets.
+    bring_up_channel(0, make_config(64, 192, 0, SOURCE_OWN, 0, 1, 1, 0, 0), BODY_NORMAL, 300);
+    stop_held_drain(0, 1);
+    stop_held_drain(0, 0);
+
     for (int k = 0; k < 4; k++) begin
       bring_up_channel(k, make_config(64, 192, 0, SOURCE_OWN, 0, 1, 0, 0, 0), BODY_NORMAL, 300 + 19 * k);
       remaining[k] = 10;
     end
     for (int k = 0; k < 4; k++) wait_tiles(k, 1, 200000);
 
+    // Follow ch0's armed bit through an APB stop and a quiet restart
+    gen_events[0] = 0;
+    stop_channel(0);
+    expect_armed(4'b0001, 0, "after ch0 stops by APB");
+    start_channel(0);
+    expect_armed(4'b0001, 0, "while ch0 clears its banks after its restart");
+    #(700 * ch_period);
+    expect_armed(4'b0001, 1, "while ch0 waits for a trigger");
+    #1000;
+
+    // Sweep in columns of 9 cycles: 1,152 cycles, still running a microsecond after the header
+    commit_config(0, make_config(64, 192, 0, SOURCE_OWN, 0, 8, 0, 0, 0));
+    gen_events[0] = 1;
+    limit = $realtime + 20000.0;
+    while (!(open_beats[0].size() == 1 && open_beats[0][0].user == 2'b00) && $realtime < limit) @(posedge disp_clk);
+    if (open_beats[0].size() != 1) fail("ch0 sent no sweep header at a decimation of 8");
+    #1000;
+    expect_armed(4'b0001, 0, "while ch0 sweeps at a decimation of 8");
+    adc_stop(0, 0, ack_cycles);
+    wait_status(0, 8'h07, 8'h06, "stopped by the ADC");
+    expect_armed(4'b0001, 0, "after ch0 stops by ADC");
+
+    // Restart by ADC and restore a decimation of 1
+    adc_release(0);
+    wait_status(0, 8'h03, 8'h01, "running");
+    bridge_expect[0] = BRIDGE_OPEN;
+    commit_config(0, make_config(64, 192, 0, SOURCE_OWN, 0, 1, 0, 0, 0));
+    $display("[%0t] restart: ch0 armed bit checked through both stops", $time);
+
     // Stage other values without a commit; every restart must keep the committed ones
     for (int k = 0; k < 4; k++) begin
       reg_write(channel_address(k, OFFSET_TRIGGER), 32'h0012_A030);
@@ -1928,7 +2118,20 @@
   end
 
   task automatic finish_run();
-    for (int k = 0; k < 4; k++) boards[k].report();
+    int compared;
+
+    // Compare every STATUS read that the armed model is sure of
+    compared = 0;
+    for (int k = 0; k < 4; k++) begin
+      boards[k].finish_sweeps();
+      armed_models[k].check(ARMED_MARGIN_NS);
+      compared += armed_models[k].compared_armed + armed_models[k].compared_idle;
+    end
+    if (compared == 0) fail("no STATUS read was compared with the armed model");
+    for (int k = 0; k < 4; k++) begin
+      boards[k].report();
+      armed_models[k].report();
+    end
     $display("beats on the stream: %0d, bridge accesses %0d OKAY and %0d refused", beats_total, okay_count, error_count_apb);
     if (error_count == 0) begin
       $display("BENCH PASS");
--- tb/acq_model_pkg.sv
+++ tb/acq_model_pkg.sv
@@ -245,8 +245,17 @@
     int      last_cycle;
     bit      complete;
     bit      inferred;
+    bit      cut;
+    bit      ambiguous;
+    int      tile_role;
+    realtime tile_sent_at;
     config_t cfg;
     int      cycles[$];
+
+    // Role in its tile: -1 not known, 0 followed by another sweep, 1 last before the read-out
+    function new();
+      tile_role = -1;
+    endfunction
   endclass
 
   // Valid cycles of a sweep, as far as the log reaches
@@ -522,6 +531,7 @@
       entry.epoch = epoch;
       entry.restart = 1;
       entry.reset = 1;
+      entry.noted_at = $realtime;
       entry.cfg = cfg;
       configs.push_back(entry);
       arm_low[epoch] = cycle;
@@ -852,6 +862,8 @@
       end
       if (match_count > 1) $display("[%0t] note: %s sweep %0d fits %0d starts, the first is taken", $time, name, number, match_count);
       sweep = chosen;
+      sweep.cut = cut;
+      sweep.ambiguous = match_count > 1;
 
       // Sample index base
       if (!base_known) begin
@@ -1067,6 +1079,8 @@
       end else if (!cut && !partial) begin
         if (verbose) $display("[%0t] %s tile %0d checked: %0d sweeps from cycle %0d, %0d hits dropped", $time, name, number_field, need, tile_sweeps[0].start, model.dropped);
         tiles_checked++;
+        foreach (tile_sweeps[i]) tile_sweeps[i].tile_role = (i == tile_sweeps.size() - 1) ? 1 : 0;
+        tile_sweeps[tile_sweeps.size() - 1].tile_sent_at = $realtime;
         foreach (model.counts[i]) if (model.counts[i] >= 255) saturated_bins++;
         drops_model += model.dropped;
         samples = model.total_samples();
@@ -1105,4 +1119,267 @@
     endfunction
   endclass
 
+  // Cycles from a restart edge to the first armed cycle: an 8-cycle hold, the release and a 512-word bank clear.
+  // A flush clears the banks the same way from the cycle it lands in.
+  localparam int CLEAR_MIN_CYCLES = 515;
+  localparam int CLEAR_MAX_CYCLES = 530;
+  localparam int FLUSH_CYCLES     = 512;
+
+  // A tile read-out ends only once all but the few buffered of its 1,025 beats have left on the
+  // stream, at most one per disp_clk cycle
+  localparam real READOUT_MIN_NS = 9000.0;
+
+  // STATUS trails the channel by the armed flop, two synchronizer stages and the read
+  localparam real STATUS_LAG_NS   = 300.0;
+  localparam real ARMED_MARGIN_NS = 1000.0;
+
+  localparam real NEVER_NS = 1.0e15;
+
+  // Armed state of one channel, against bit 5 of its STATUS byte
+  class armed_model;
+    channel_scoreboard board;
+    channel_log        log;
+    real               read_at[$];
+    logic [7:0]        read_value[$];
+    real               halts[$];
+    real               system_resets[$];
+    real               restarts[$];
+    real               cuts[$];
+    sweep_record       sweep_list[$];
+    real               sweep_start[$];
+    real               sweep_end[$];
+    int                sweep_generation[$];
+    real               span_from[$];
+    real               span_to[$];
+    bit                span_value[$];
+    int                compared_armed;
+    int                compared_idle;
+    int                stopped_reads;
+
+    function new(channel_scoreboard channel_board);
+      board = channel_board;
+      log = channel_board.log;
+      compared_armed = 0;
+      compared_idle = 0;
+      stopped_reads = 0;
+
+      // Every channel starts stopped
+      halts.push_back(0.0);
+    endfunction
+
+    // One STATUS read: bits 7:6 are 0, and bit 5 is 0 while bit 1 shows the channel stopped
+    function void note_read(logic [7:0] value);
+      read_at.push_back($realtime);
+      read_value.push_back(value);
+      if (value[7:6] !== 2'b00) fail($sformatf("%s STATUS byte %h has bits 7:6 set", board.name, value));
+      if (value[1] === 1'b1) begin
+        stopped_reads++;
+        if (value[5] !== 1'b0) fail($sformatf("%s STATUS byte %h shows armed while stopped", board.name, value));
+      end
+    endfunction
+
+    // RUN written to 0 or an ADC stop request: the armed state may end from here on
+    function void note_halt();
+      halts.push_back($realtime);
+    endfunction
+
+    // System reset: the armed flop clears at once
+    function void note_system_reset();
+      halts.push_back($realtime);
+      system_resets.push_back($realtime);
+    endfunction
+
+    function real cycle_time(int cycle);
+      if (cycle >= log.size()) return NEVER_NS;
+      return log.stamp[cycle];
+    endfunction
+
+    function real cycles_after(real when, int cycles);
+      if (when >= NEVER_NS) return NEVER_NS;
+      return cycle_time(log.cycle_at(when) + cycles);
+    endfunction
+
+    // First halt, or edge of a flush window, at or after a time
+    function real next_cut(real when);
+      real found;
+      found = NEVER_NS;
+      foreach (cuts[i]) if (cuts[i] >= when && cuts[i] < found) found = cuts[i];
+      return found;
+    endfunction
+
+    // Halted and not yet restarted at a time
+    function bit halted_at(real when);
+      real last_halt;
+      last_halt = -1.0;
+      foreach (halts[i]) if (halts[i] <= when && halts[i] > last_halt) last_halt = halts[i];
+      if (last_halt < 0.0) return 0;
+      foreach (restarts[i]) if (restarts[i] > last_halt && restarts[i] <= when) return 0;
+      return 1;
+    endfunction
+
+    // Restart epoch of an epoch, from which sweep numbers count from 0
+    function int generation(int epoch);
+      int found;
+      found = -1;
+      foreach (board.configs[i]) begin
+        if (board.configs[i].reset && board.configs[i].epoch <= epoch && board.configs[i].epoch > found) found = board.configs[i].epoch;
+      end
+      return found;
+    endfunction
+
+    // Restart edge, between the last read still showing the channel stopped and the first that does not
+    function void restart_edge(real noted, output real earliest, output real latest);
+      earliest = noted;
+      latest = NEVER_NS;
+      foreach (read_at[i]) begin
+        if (read_at[i] < noted) continue;
+        if (read_value[i][1] !== 1'b1) begin
+          latest = read_at[i];
+          return;
+        end
+        if (read_at[i] - STATUS_LAG_NS > earliest) earliest = read_at[i] - STATUS_LAG_NS;
+      end
+    endfunction
+
+    // Start of the stop that a restart ends: the first of the reads just before it that show the
+    // channel stopped, or a system reset after the last read that did not
+    function real stop_start(real noted);
+      real from;
+      real running_seen;
+      from = noted;
+      running_seen = -1.0;
+      for (int i = read_at.size() - 1; i >= 0; i--) begin
+        if (read_at[i] >= noted) continue;
+        if (read_value[i][1] !== 1'b1) begin
+          running_seen = read_at[i];
+          break;
+        end
+        from = read_at[i];
+      end
+      foreach (system_resets[i]) if (system_resets[i] > running_seen && system_resets[i] < from) from = system_resets[i];
+      return from;
+    endfunction
+
+    function void add_span(real from, real to, bit value);
+      if (to <= from) return;
+      span_from.push_back(from);
+      span_to.push_back(to);
+      span_value.push_back(value);
+    endfunction
+
+    // Armed from an arm between two times until the next sweep. Claimed only when nothing may have
+    // stopped or flushed the channel since the event and the next known sweep carries the next
+    // number, so that no sweep whose packet was lost can hide in between.
+    function void arm_after(real event_at, real earliest, real latest, int epoch_generation);
+      int  previous_number;
+      int  next;
+      real armed_until;
+      if (latest >= NEVER_NS || halted_at(event_at) || next_cut(event_at) <= latest) return;
+      previous_number = -1;
+      next = -1;
+      foreach (sweep_list[i]) begin
+        if (sweep_generation[i] != epoch_generation) continue;
+        if (sweep_start[i] < earliest) previous_number = sweep_list[i].number;
+        else if (next < 0) next = i;
+      end
+      if (next < 0 || sweep_list[next].number != ((previous_number + 1) & 4095)) return;
+      armed_until = sweep_start[next];
+      if (next_cut(event_at) < armed_until) armed_until = next_cut(event_at);
+      add_span(latest, armed_until, 1);
+    endfunction
+
+    // Spans of certain state, and the reads well inside them
+    function void check(real margin);
+      real earliest;
+      real latest;
+      real low_time;
+      real readout_end;
+      int  expected;
+      bit  conflict;
+
+      // Collect stop ends and cut points
+      restarts.delete();
+      cuts = halts;
+      foreach (board.configs[i]) begin
+        if (board.configs[i].reset) begin
+          restarts.push_back(board.configs[i].noted_at);
+        end else if (board.configs[i].restart) begin
+          cuts.push_back(cycle_time(board.configs[i].low));
+          cuts.push_back(cycle_time(board.configs[i].high + 4));
+        end
+      end
+
+      // Sort the known sweeps by start
+      sweep_list = board.all_starts;
+      sweep_list.sort(sweep) with (sweep.start);
+      sweep_start.delete();
+      sweep_end.delete();
+      sweep_generation.delete();
+      foreach (sweep_list[i]) begin
+        sweep_start.push_back(cycle_time(sweep_list[i].start));
+        sweep_end.push_back(sweep_list[i].complete ? cycle_time(sweep_list[i].last_cycle) : NEVER_NS);
+        if (sweep_list[i].cut || !sweep_list[i].complete) begin
+          if (next_cut(sweep_start[i]) < sweep_end[i]) sweep_end[i] = next_cut(sweep_start[i]);
+        end
+        sweep_generation.push_back(generation(sweep_list[i].epoch));
+      end
+
+      // Add each stop and the bank clear after its restart
+      foreach (board.configs[i]) begin
+        if (!board.configs[i].reset) continue;
+        restart_edge(board.configs[i].noted_at, earliest, latest);
+        add_span(stop_start(board.configs[i].noted_at), cycles_after(earliest, CLEAR_MIN_CYCLES), 0);
+        arm_after(board.configs[i].noted_at, cycles_after(earliest, CLEAR_MIN_CYCLES), cycles_after(latest, CLEAR_MAX_CYCLES), board.configs[i].epoch);
+      end
+
+      // Add the bank clear after each flush
+      foreach (board.configs[i]) begin
+        if (board.configs[i].reset || !board.configs[i].restart) continue;
+        low_time = cycle_time(board.configs[i].low);
+        add_span(cycle_time(board.configs[i].high + 4), cycles_after(low_time, FLUSH_CYCLES), 0);
+        arm_after(low_time, cycles_after(low_time, FLUSH_CYCLES), cycle_time(board.configs[i].high + CLEAR_MAX_CYCLES), generation(board.configs[i].epoch));
+      end
+
+      // Add the sweeps and tile read-outs. A start taken from several that fit its packet may be
+      // early, so that sweep claims no span.
+      foreach (sweep_list[i]) begin
+        if (!sweep_list[i].ambiguous) add_span(sweep_start[i], sweep_end[i], 0);
+        if (!sweep_list[i].complete || sweep_list[i].cut) continue;
+        if (sweep_list[i].tile_role == 0) begin
+          arm_after(sweep_end[i], sweep_end[i], cycle_time(sweep_list[i].last_cycle + ARM_SLACK), sweep_generation[i]);
+        end else if (sweep_list[i].tile_role == 1) begin
+          readout_end = sweep_end[i] + READOUT_MIN_NS;
+          if (sweep_list[i].tile_sent_at < readout_end) readout_end = sweep_list[i].tile_sent_at;
+          if (next_cut(sweep_end[i]) < readout_end) readout_end = next_cut(sweep_end[i]);
+          add_span(sweep_end[i], readout_end, 0);
+          arm_after(sweep_end[i], sweep_end[i] + READOUT_MIN_NS, sweep_list[i].tile_sent_at, sweep_generation[i]);
+        end
+      end
+
+      // Compare the reads of a running channel
+      foreach (read_at[i]) begin
+        if (read_value[i][1] === 1'b1) continue;
+        expected = -1;
+        conflict = 0;
+        foreach (span_from[s]) begin
+          if (span_from[s] > read_at[i] - margin || span_to[s] < read_at[i] + margin) continue;
+          if (expected < 0) expected = int'(span_value[s]);
+          else if (expected != int'(span_value[s])) conflict = 1;
+        end
+        if (conflict) begin
+          fail($sformatf("%s armed model holds both states at %0.1f ns", board.name, read_at[i]));
+        end else if (expected >= 0) begin
+          if (read_value[i][5] !== expected[0]) fail($sformatf("%s STATUS byte %h read at %0.1f ns: armed bit %b, model %0d", board.name, read_value[i], read_at[i], read_value[i][5], expected));
+          if (expected == 1) compared_armed++;
+          else compared_idle++;
+        end
+      end
+    endfunction
+
+    function void report();
+      $display("%s: %0d STATUS reads compared with the armed model, %0d armed and %0d not armed; %0d reads while stopped",
+               board.name, compared_armed + compared_idle, compared_armed, compared_idle, stopped_reads);
+    endfunction
+  endclass
+
 endpackage
