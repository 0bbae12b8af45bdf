// Acquisition reference model

package acq_model_pkg;

  import acq_pkg::*;

  localparam int SOURCE_OWN      = 0;
  localparam int SOURCE_EXTERNAL = 1;
  localparam int SOURCE_CHANNEL  = 2;

  // Cycles by which the arm after a sweep may trail its last column
  localparam int ARM_SLACK = 12;

  // Valid cycles between a reset release and the first possible sweep start
  localparam int BASE_WINDOW = 1200;

  localparam int ROUTED_LANE = 15;

  typedef struct packed {
    logic [7:0]  level_low;
    logic [7:0]  level_high;
    logic        falling;
    logic [1:0]  source;
    logic [1:0]  source_channel;
    logic [15:0] decimation;
    logic [15:0] sweeps;
    logic        mask_enable;
    logic        mask_half;
  } config_t;

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic [1:0]  user;
  } beat_t;

  // Shared error count
  int error_count = 0;
  int error_limit = 40;
  bit verbose = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit) begin
      $display("[%0t] MISMATCH %s", $time, message);
    end
  endfunction

  function automatic config_t default_config();
    config_t cfg;
    cfg = '0;
    cfg.level_low  = 8'h40;
    cfg.level_high = 8'hC0;
    cfg.decimation = 16'd1;
    return cfg;
  endfunction

  function automatic config_t config_from_registers(logic [31:0] trigger, logic [31:0] timebase, logic [31:0] tile);
    config_t cfg;
    cfg.level_low      = trigger[7:0];
    cfg.level_high     = trigger[15:8];
    cfg.falling        = trigger[16];
    cfg.source         = trigger[18:17];
    cfg.source_channel = trigger[20:19];
    cfg.decimation     = timebase[15:0];
    cfg.sweeps         = tile[15:0];
    cfg.mask_enable    = tile[16];
    cfg.mask_half      = tile[17];
    return cfg;
  endfunction

  function automatic int cycles_per_column(config_t cfg);
    return (cfg.decimation == 16'd0) ? 2 : int'(cfg.decimation) + 1;
  endfunction

  function automatic bit is_routed(config_t cfg);
    return cfg.source != 2'd0;
  endfunction

  function automatic bit is_prime(config_t cfg, int value);
    return cfg.falling ? (value > int'(cfg.level_high)) : (value < int'(cfg.level_low));
  endfunction

  function automatic bit is_fire(config_t cfg, int value);
    return cfg.falling ? (value < int'(cfg.level_low)) : (value > int'(cfg.level_high));
  endfunction

  function automatic int popcount32(logic [31:0] value);
    int total;
    total = 0;
    for (int i = 0; i < 32; i++) total += int'(value[i]);
    return total;
  endfunction

  // Every cycle presented to one channel
  class channel_log;
    bit          valid[$];
    logic [63:0] data[$];
    int          vcount[$];
    realtime     stamp[$];
    int          valid_total;

    function new();
      valid_total = 0;
    endfunction

    function void add(bit cycle_valid, logic [63:0] cycle_data, realtime now);
      valid.push_back(cycle_valid);
      data.push_back(cycle_data);
      vcount.push_back(valid_total);
      stamp.push_back(now);
      if (cycle_valid) valid_total++;
    endfunction

    function int size();
      return valid.size();
    endfunction

    function int sample(int cycle, int lane);
      logic [63:0] word;
      word = data[cycle];
      return int'(word[8*lane +: 8]);
    endfunction

    // First cycle presented at or after a time
    function int cycle_at(realtime when);
      int low;
      int high;
      int middle;
      low = 0;
      high = stamp.size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (stamp[middle] < when) low = middle + 1;
        else high = middle;
      end
      return low;
    endfunction

    // Valid cycle whose valid count equals a value, or -1
    function int valid_cycle_with_count(int count);
      int low;
      int high;
      int middle;
      low = 0;
      high = vcount.size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (vcount[middle] < count) low = middle + 1;
        else high = middle;
      end
      while (low < vcount.size() && !valid[low]) low++;
      if (low >= vcount.size() || vcount[low] != count) return -1;
      return low;
    endfunction
  endclass

  // Whether an arm in [arm_low, arm_high] makes (cycle, lane) the first fire
  function automatic bit fire_possible(channel_log log, config_t cfg, int cycle, int lane, int arm_low, int arm_high);
    int c;
    int l;
    int first_prime;
    int high_cycle;
    int high_lane;
    int lower;
    int upper;
    int value;
    if (cycle < 0 || cycle >= log.size() || lane >= LANES) return 0;
    if (!log.valid[cycle]) return 0;
    if (!is_fire(cfg, log.sample(cycle, lane))) return 0;
    if (arm_low < 0) arm_low = 0;

    // Find the nearest earlier fire level and the primes after it
    first_prime = -1;
    high_cycle = -1;
    high_lane = 0;
    c = cycle;
    l = lane - 1;
    while (c >= arm_low) begin
      if (l < 0) begin
        c--;
        l = LANES - 1;
      end else begin
        if (log.valid[c]) begin
          value = log.sample(c, l);
          if (is_fire(cfg, value)) begin
            high_cycle = c;
            high_lane = l;
            break;
          end
          if (is_prime(cfg, value)) first_prime = c;
        end
        l--;
      end
    end
    if (first_prime < 0) return 0;
    upper = first_prime;
    if (arm_high < upper) upper = arm_high;
    lower = arm_low;

    // Arm after the last prime before that fire level
    if (high_cycle >= 0) begin
      c = high_cycle;
      l = high_lane - 1;
      while (c >= arm_low) begin
        if (l < 0) begin
          c--;
          l = LANES - 1;
        end else begin
          if (log.valid[c] && is_prime(cfg, log.sample(c, l))) begin
            if (c + 1 > lower) lower = c + 1;
            break;
          end
          l--;
        end
      end
    end
    return lower <= upper;
  endfunction

  // First fire after an arm at a cycle, as cycle * 16 + lane, or -1
  function automatic longint first_fire(channel_log log, config_t cfg, int arm, int limit);
    bit primed;
    int value;
    primed = 0;
    if (arm < 0) arm = 0;
    for (int c = arm; c < log.size() && c <= limit; c++) begin
      if (log.valid[c]) begin
        for (int l = 0; l < LANES; l++) begin
          value = log.sample(c, l);
          if (primed && is_fire(cfg, value)) return longint'(c) * 16 + l;
          if (is_prime(cfg, value)) primed = 1;
        end
      end
    end
    return -1;
  endfunction

  // One sweep as located in the log
  class sweep_record;
    int      start;
    int      lane;
    int      number;
    int      epoch;
    int      last_cycle;
    bit      complete;
    bit      inferred;
    bit      cut;
    bit      ambiguous;
    int      tile_role;
    realtime tile_sent_at;
    config_t cfg;
    int      cycles[$];

    // Role in its tile: -1 not known, 0 followed by another sweep, 1 last before the read-out
    function new();
      tile_role = -1;
    endfunction
  endclass

  // Valid cycles of a sweep, as far as the log reaches
  function automatic void collect_sweep(channel_log log, sweep_record sweep);
    int need;
    int c;
    need = COLUMNS * cycles_per_column(sweep.cfg);
    sweep.cycles.delete();
    c = sweep.start;
    while (c < log.size() && sweep.cycles.size() < need) begin
      if (log.valid[c]) sweep.cycles.push_back(c);
      c++;
    end
    sweep.complete = sweep.cycles.size() == need;
    sweep.last_cycle = (sweep.cycles.size() > 0) ? sweep.cycles[sweep.cycles.size() - 1] : sweep.start;
  endfunction

  // Min/max data beat of a sweep, or -1 in bit 64 when not reached
  function automatic logic [64:0] record_beat(channel_log log, sweep_record sweep, int beat);
    int d;
    int minimum;
    int maximum;
    int value;
    int index;
    logic [63:0] word;
    d = cycles_per_column(sweep.cfg);
    word = '0;
    for (int j = 0; j < 4; j++) begin
      minimum = 255;
      maximum = 0;
      for (int k = 0; k < d; k++) begin
        index = (4 * beat + j) * d + k;
        if (index >= sweep.cycles.size()) return {1'b1, 64'd0};
        for (int l = 0; l < LANES; l++) begin
          value = log.sample(sweep.cycles[index], l);
          if (value < minimum) minimum = value;
          if (value > maximum) maximum = value;
        end
      end
      word[16*j +: 16] = {8'(maximum), 8'(minimum)};
    end
    return {1'b0, word};
  endfunction

  // Mask fails of a sweep up to a column, or -1 where the mask is unknown
  function automatic longint sweep_fails(channel_log log, sweep_record sweep, int mask[COLUMNS], int columns);
    int d;
    int value;
    int index;
    longint total;
    d = cycles_per_column(sweep.cfg);
    total = 0;
    if (!sweep.cfg.mask_enable) return 0;
    for (int column = 0; column < columns; column++) begin
      for (int k = 0; k < d; k++) begin
        index = column * d + k;
        if (index >= sweep.cycles.size()) return total;
        if (mask[column] < 0) return -1;
        for (int l = 0; l < LANES; l++) begin
          value = log.sample(sweep.cycles[index], l);
          if (value < (mask[column] & 255) || value > (mask[column] >> 8)) total++;
        end
      end
    end
    return total;
  endfunction

  // Density tile of a list of sweeps, with the bank queues cycle by cycle
  class tile_model;
    int     counts[COLUMNS*ROWS];
    longint dropped;
    int     queue_length[BANKS];
    int     last_cycle;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (counts[i]) counts[i] = 0;
      dropped = 0;
      foreach (queue_length[b]) queue_length[b] = 0;
      last_cycle = -1;
    endfunction

    function void drain(int cycles);
      foreach (queue_length[b]) begin
        queue_length[b] -= cycles;
        if (queue_length[b] < 0) queue_length[b] = 0;
      end
    endfunction

    function void add_sweep(channel_log log, sweep_record sweep);
      int d;
      int position;
      int column;
      int hits[ROWS];
      int word_hits;
      bit direct;
      int row;
      if (last_cycle >= 0 && sweep.start > last_cycle + 1) drain(sweep.start - last_cycle - 1);
      d = cycles_per_column(sweep.cfg);
      position = 0;
      for (int c = sweep.start; c <= sweep.last_cycle; c++) begin
        if (!log.valid[c]) begin
          drain(1);
          continue;
        end
        column = position / d;
        position++;
        foreach (hits[r]) hits[r] = 0;
        for (int l = 0; l < LANES; l++) hits[log.sample(c, l) >> 2]++;

        // Merge per bank, lowest word direct. A bank queues only in a cycle with a
        // direct update and drains only in one without, so the two never meet.
        for (int b = 0; b < BANKS; b++) begin
          direct = 0;
          for (int w = 0; w < 4; w++) begin
            word_hits = 0;
            for (int j = 0; j < 4; j++) word_hits += hits[16 * w + 4 * b + j];
            if (word_hits == 0) continue;
            if (!direct) begin
              direct = 1;
            end else if (queue_length[b] < QUEUE_DEPTH) begin
              queue_length[b]++;
            end else begin
              dropped += word_hits;
              continue;
            end
            for (int j = 0; j < 4; j++) begin
              row = 16 * w + 4 * b + j;
              counts[column * ROWS + row] += hits[row];
            end
          end
          if (!direct && queue_length[b] > 0) queue_length[b]--;
        end
      end
      last_cycle = sweep.last_cycle;
    endfunction

    function logic [63:0] beat(int index);
      logic [63:0] word;
      int column;
      int group;
      int value;
      column = index / 8;
      group = index % 8;
      for (int j = 0; j < 8; j++) begin
        value = counts[column * ROWS + 8 * group + j];
        if (value > 255) value = 255;
        word[8*j +: 8] = 8'(value);
      end
      return word;
    endfunction

    function longint total_samples();
      longint total;
      total = 0;
      foreach (counts[i]) total += (counts[i] > 255) ? 255 : counts[i];
      return total;
    endfunction
  endclass

  // Configuration taken by the channel between two cycles
  class config_entry;
    int      low;
    int      high;
    int      epoch;
    bit      restart;
    bit      reset;
    realtime noted_at;
    config_t cfg;
  endclass

  class mask_write_entry;
    int cycle;
    int half;
    int column;
    int value;
  endclass

  // Stream checker and model of one channel
  class channel_scoreboard;
    int              channel;
    string           name;
    channel_log      log;
    config_entry     configs[$];
    mask_write_entry mask_writes[$];
    sweep_record     tile_sweeps[$];
    sweep_record     all_starts[$];
    sweep_record     chosen;
    int              epoch;
    int              arm_low[int];
    int              epoch_low;
    bit              base_known;
    int              base_count;
    bit              have_sweep_number;
    int              last_sweep_number;
    bit              have_tile_number;
    int              last_tile_number;
    bit              tile_unreliable;
    bit              expect_no_loss;
    bit              number_resync;
    bit              tile_resync;
    sweep_record     unfinished[$];
    realtime         routed_events[$];
    realtime         routed_window_ns;
    realtime         cut_ok_until;
    realtime         zero_cut_ok_until;

    // Counts
    int              sweeps_checked;
    int              sweeps_cut;
    int              tiles_checked;
    int              tiles_mismatched;
    int              tiles_unchecked;
    int              tiles_cut;
    int              packets_reset;
    int              lost_seen;
    longint          drops_model;
    longint          tile_samples;
    longint          fails_seen;
    int              saturated_bins;
    longint          tile_sweep_cycles;
    int              beats_lost;

    function new(int index, channel_log channel_cycles);
      channel = index;
      name = $sformatf("ch%0d", index);
      log = channel_cycles;
      epoch = 0;
      epoch_low = 0;
      base_known = 0;
      base_count = 0;
      have_sweep_number = 0;
      last_sweep_number = 0;
      have_tile_number = 0;
      last_tile_number = 0;
      tile_unreliable = 0;
      expect_no_loss = 1;
      number_resync = 0;
      tile_resync = 0;
      routed_window_ns = 1500.0;
      cut_ok_until = 0;
      zero_cut_ok_until = 0;
      sweeps_checked = 0;
      sweeps_cut = 0;
      tiles_checked = 0;
      tiles_mismatched = 0;
      tiles_unchecked = 0;
      tiles_cut = 0;
      packets_reset = 0;
      lost_seen = 0;
      drops_model = 0;
      tile_samples = 0;
      fails_seen = 0;
      saturated_bins = 0;
      tile_sweep_cycles = 0;
      beats_lost = 0;
    endfunction

    function config_t current_config();
      return configs[configs.size() - 1].cfg;
    endfunction

    // Reset release ahead: index, sweep and tile numbers restart
    function void note_restart(int cycle, config_t cfg);
      config_entry entry;
      epoch++;
      entry = new();
      entry.low = cycle;
      entry.high = cycle;
      entry.epoch = epoch;
      entry.restart = 1;
      entry.reset = 1;
      entry.noted_at = $realtime;
      entry.cfg = cfg;
      configs.push_back(entry);
      arm_low[epoch] = cycle;
      epoch_low = cycle;
      base_known = 0;
      have_sweep_number = 0;
      have_tile_number = 0;
      number_resync = 0;
      tile_resync = 0;
      unfinished.delete();
      tile_sweeps.delete();
      tile_unreliable = 0;
      drops_model = 0;
      lost_seen = 0;
    endfunction

    // Commit completed between two channel cycles
    function void note_commit(int low, int high, config_t cfg);
      config_entry entry;
      config_t previous;
      config_t previous_rest;
      config_t cfg_rest;
      previous = current_config();
      if (previous == cfg) return;
      previous_rest = previous;
      cfg_rest = cfg;
      previous_rest.mask_half = 1'b0;
      cfg_rest.mask_half = 1'b0;
      entry = new();
      entry.low = low;
      entry.high = high;
      entry.restart = previous_rest != cfg_rest;
      entry.noted_at = $realtime;
      entry.cfg = cfg;
      if (entry.restart) begin
        epoch++;
        arm_low[epoch] = low;
      end
      entry.epoch = epoch;
      configs.push_back(entry);
    endfunction

    function void note_mask_write(int cycle, int half, int column, int value);
      mask_write_entry entry;
      entry = new();
      entry.cycle = cycle;
      entry.half = half;
      entry.column = column;
      entry.value = value;
      mask_writes.push_back(entry);
    endfunction

    // A stop, commit or reset may cut the open packet
    function void allow_cut(realtime end_time);
      if (end_time > cut_ok_until) cut_ok_until = end_time;
    endfunction

    // A channel reset closes an open packet with an all-zero beat
    function void allow_zero_cut(realtime end_time);
      if (end_time > zero_cut_ok_until) zero_cut_ok_until = end_time;
    endfunction

    // Disp reset: the packet on the stream ends with the beats taken so far, and
    // packets queued behind it may be lost whole, so numbers may jump once
    function void note_disp_reset(beat_t beats[$]);
      if (beats.size() > 0) begin
        for (int i = 0; i < beats.size(); i++) begin
          if (beats[i].user[0] != beats[0].user[0]) fail($sformatf("%s packet mixes tuser types at beat %0d", name, i));
          if (beats[i].user[1]) fail($sformatf("%s cut mark on beat %0d of a packet still open", name, i));
        end
        packets_reset++;
        if (beats[0].user[0]) void'(tile_packet(beats, 1));
        else sweep_packet(beats, 1);
      end
      number_resync = 1;
      tile_resync = 1;
    endfunction

    // Sweeps taken from a packet that a disp reset ended are collected again once the log holds them
    function void finish_sweeps();
      for (int i = unfinished.size() - 1; i >= 0; i--) begin
        collect_sweep(log, unfinished[i]);
        if (unfinished[i].complete) begin
          if (!arm_low.exists(unfinished[i].epoch) || arm_low[unfinished[i].epoch] <= unfinished[i].last_cycle) arm_low[unfinished[i].epoch] = unfinished[i].last_cycle + 1;
          unfinished.delete(i);
        end
      end
    endfunction

    function void note_routed_event(realtime when);
      routed_events.push_back(when);
    endfunction

    // Mask half contents at a cycle
    function void mask_at(int half, int cycle, output int mask[COLUMNS]);
      foreach (mask[c]) mask[c] = -1;
      foreach (mask_writes[i]) begin
        if (mask_writes[i].cycle <= cycle && mask_writes[i].half == half) mask[mask_writes[i].column] = mask_writes[i].value;
      end
    endfunction

    // Mask halves that the arm ahead of a sweep may have applied
    function void halves_for(int sweep_epoch, int arm, int start, output int halves[$]);
      int settled;
      settled = -1;
      halves.delete();
      foreach (configs[i]) begin
        if (configs[i].epoch != sweep_epoch || configs[i].low > start) continue;
        if (configs[i].restart || configs[i].high < arm) settled = i;
      end
      halves.push_back(int'(configs[settled].cfg.mask_half));
      foreach (configs[i]) begin
        if (i <= settled || configs[i].epoch != sweep_epoch || configs[i].low > start) continue;
        if (int'(configs[i].cfg.mask_half) != halves[0]) halves.push_back(int'(configs[i].cfg.mask_half));
      end
    endfunction

    function config_entry epoch_entry(int wanted);
      foreach (configs[i]) if (configs[i].epoch == wanted && configs[i].restart) return configs[i];
      foreach (configs[i]) if (configs[i].epoch == wanted) return configs[i];
      return null;
    endfunction

    // Last cycle at which a sweep of an epoch may start
    function int epoch_end(int wanted);
      foreach (configs[i]) if (configs[i].epoch > wanted) return configs[i].high;
      return log.size();
    endfunction

    // Valid cycles from the reset release to a sweep start, or -1. A routed start
    // has no firing lane, and its index counts lane 0 of the start cycle.
    function int index_cycles(longint index, int lane);
      if (lane == ROUTED_LANE) return (index % LANES == 0) ? int'(index / LANES) : -1;
      if (lane >= LANES || index < lane || (index - lane) % LANES != 0) return -1;
      return int'((index - lane) / LANES);
    endfunction

    // Candidate starts of a sweep header
    function void candidates(int lane, longint index, output int found[$]);
      int count;
      int c;
      int first;
      int limit;
      found.delete();
      count = index_cycles(index, lane);
      if (count < 0) return;
      if (base_known) begin
        c = log.valid_cycle_with_count(base_count + count);
        if (c >= 0) found.push_back(c);
        return;
      end

      // Release unknown: a window after the restart
      first = log.valid_cycle_with_count(log.vcount[epoch_low] + count);
      if (first < 0) return;
      limit = log.valid_cycle_with_count(log.vcount[epoch_low] + count + BASE_WINDOW);
      if (limit < 0) limit = log.size() - 1;
      for (c = first; c <= limit; c++) begin
        if (log.valid[c]) found.push_back(c);
      end
    endfunction

    function bit routed_event_before(int cycle);
      realtime when;
      when = log.stamp[cycle];
      foreach (routed_events[i]) begin
        if (routed_events[i] <= when && routed_events[i] + routed_window_ns >= when) return 1;
      end
      return 0;
    endfunction

    // Records and fails of a candidate: matching beats, plus one for the fails
    function int sweep_score(sweep_record sweep, beat_t beats[$], int beat_index[$], bit cut, bit zero_cut, longint fails, int arm);
      int score;
      int halves[$];
      int mask[COLUMNS];
      logic [64:0] expected;
      longint model_fails;
      longint lower_fails;
      bit fails_ok;
      score = 0;
      foreach (beat_index[i]) begin
        expected = record_beat(log, sweep, beat_index[i]);
        if (!expected[64] && expected[63:0] == beats[i + 1].data) score++;
      end
      halves_for(sweep.epoch, arm, sweep.start, halves);
      fails_ok = 0;
      foreach (halves[h]) begin
        mask_at(halves[h], sweep.start, mask);
        model_fails = sweep_fails(log, sweep, mask, COLUMNS);
        if (model_fails < 0) continue;
        if (zero_cut) begin
          fails_ok = 1;
        end else if (!cut) begin
          if (model_fails == fails) fails_ok = 1;
        end else begin
          lower_fails = 0;
          if (beat_index.size() > 0) lower_fails = sweep_fails(log, sweep, mask, 4 * beat_index[beat_index.size() - 1] + 4);
          if (fails >= lower_fails && fails <= model_fails) fails_ok = 1;
        end
      end
      if (fails_ok) score++;
      return score;
    endfunction

    // Whole min/max packet: header, data beats, closing beat; or the beats before a disp reset
    function void sweep_packet(beat_t beats[$], bit partial = 0);
      logic [63:0] header;
      logic [63:0] closing;
      longint index;
      int lane;
      int number;
      bit cut;
      bit zero_cut;
      logic [31:0] lost_map;
      longint fails;
      int beat_index[$];
      int starts[$];
      config_entry entry;
      sweep_record best;
      sweep_record sweep;
      int best_score;
      int score;
      int received;
      int match_count;
      int arm;
      int finish;
      bit open_end;
      logic [64:0] expected;
      string detail;

      finish_sweeps();
      if (beats.size() < (partial ? 1 : 2)) begin
        fail($sformatf("%s sweep packet of %0d beat", name, beats.size()));
        return;
      end
      header = beats[0].data;
      closing = partial ? 64'd0 : beats[beats.size() - 1].data;
      index = longint'(header[47:0]);
      lane = int'(header[51:48]);
      number = int'(header[63:52]);
      cut = !partial && beats[beats.size() - 1].user[1];
      zero_cut = cut && closing == 64'd0;
      open_end = partial || zero_cut;
      lost_map = closing[31:0];
      fails = longint'(closing[58:32]);
      received = beats.size() - (partial ? 1 : 2);
      if (zero_cut && $realtime > zero_cut_ok_until) fail($sformatf("%s sweep %0d cut with an all-zero beat and no channel reset before it", name, number));

      // Closing beat and lost map
      if (!open_end) begin
        if (closing[62:59] != 4'd0) fail($sformatf("%s closing beat %h has reserved bits set", name, closing));
        if (closing[63] != cut) fail($sformatf("%s closing beat %h has bit 63 %0b, tuser cut %0b", name, closing, closing[63], cut));
        for (int b = 0; b < 32; b++) if (!lost_map[b]) beat_index.push_back(b);
        if (beat_index.size() != received) begin
          fail($sformatf("%s sweep %0d: %0d data beats, lost map %h leaves %0d", name, number, received, lost_map, beat_index.size()));
          return;
        end
        if (expect_no_loss && !cut && lost_map != 0) fail($sformatf("%s sweep %0d: lost map %h with a free stream", name, number, lost_map));
        if (!cut) beats_lost += popcount32(lost_map);
      end else begin
        if (received > 32) begin
          fail($sformatf("%s cut sweep packet with %0d data beats", name, received));
          return;
        end
        for (int b = 0; b < received; b++) beat_index.push_back(b);
      end

      // Locate the start in this configuration or an earlier one, and match its records
      best = null;
      best_score = -1;
      match_count = 0;
      chosen = null;
      for (int back = 0; back < 64; back++) begin
        entry = epoch_entry(epoch - back);
        if (entry == null) break;
        if (!arm_low.exists(epoch - back)) continue;
        arm = arm_low[epoch - back];
        finish = epoch_end(epoch - back);
        candidates(lane, index, starts);
        foreach (starts[s]) begin
          int c;
          c = starts[s];
          if (c < arm || c > finish) continue;
          if (!is_routed(entry.cfg)) begin
            if (lane == ROUTED_LANE) continue;
            if (!fire_possible(log, entry.cfg, c, lane, arm, c)) continue;
          end else begin
            if (lane != ROUTED_LANE) continue;
            if (entry.cfg.source == 2'(SOURCE_EXTERNAL) && !routed_event_before(c)) continue;
          end
          sweep = new();
          sweep.start = c;
          sweep.lane = lane;
          sweep.number = number;
          sweep.epoch = entry.epoch;
          sweep.cfg = entry.cfg;
          collect_sweep(log, sweep);
          if (!cut && !partial && !sweep.complete) continue;
          score = sweep_score(sweep, beats, beat_index, cut || partial, open_end, fails, arm);
          if (score > best_score) begin
            best_score = score;
            best = sweep;
          end
          if (score == beat_index.size() + 1) begin
            match_count++;
            if (chosen == null) chosen = sweep;
          end
        end
        if (match_count > 0 || entry.reset) break;
      end

      if (match_count == 0) begin
        if (best == null) begin
          fail($sformatf("%s sweep header %h (index %0d lane %0d number %0d): no start in the log fits it", name, header, index, lane, number));
        end else begin
          detail = "";
          foreach (beat_index[i]) begin
            expected = record_beat(log, best, beat_index[i]);
            if (expected[63:0] != beats[i + 1].data && detail.len() < 400) begin
              detail = {detail, $sformatf(" beat %0d exp %h got %h;", beat_index[i], expected[63:0], beats[i + 1].data)};
            end
          end
          fail($sformatf("%s sweep %0d at cycle %0d: %0d of %0d records and fails match (closing %h):%s", name, number, best.start, best_score, beat_index.size() + 1, closing, detail));
        end
        tile_unreliable = 1;
        return;
      end
      if (match_count > 1) $display("[%0t] note: %s sweep %0d fits %0d starts, the first is taken", $time, name, number, match_count);
      sweep = chosen;
      sweep.cut = cut;
      sweep.ambiguous = match_count > 1;

      // Sample index base
      if (!base_known) begin
        base_known = 1;
        base_count = log.vcount[sweep.start] - index_cycles(index, lane);
        $display("[%0t] %s: sample index 0 at cycle %0d, restart noted at cycle %0d", $time, name, log.valid_cycle_with_count(base_count), epoch_low);
      end

      // Sweep numbers, with lost packets filled in
      account_number(sweep);
      if (cut) sweeps_cut++;
      else if (!partial) sweeps_checked++;
      if (!open_end) fails_seen += fails;
      all_starts.push_back(sweep);
      arm_low[sweep.epoch] = sweep.last_cycle + 1;
      if (!sweep.complete && !cut) unfinished.push_back(sweep);

      // Collect the sweep into its tile
      if (cut) begin
        tile_sweeps.delete();
        tile_unreliable = 0;
      end else begin
        if (tile_sweeps.size() > 0 && tile_sweeps[0].epoch != sweep.epoch) begin
          tile_sweeps.delete();
          tile_unreliable = 0;
        end
        tile_sweeps.push_back(sweep);
      end
    endfunction

    // Packets lost to a disp reset leave a gap that LOST_PACKETS does not count
    function void account_number(sweep_record sweep);
      int gap;
      bit resync;
      resync = number_resync;
      number_resync = 0;
      if (have_sweep_number) gap = (sweep.number - last_sweep_number - 1) & 4095;
      else gap = sweep.number;
      if (gap != 0) begin
        if (!resync) begin
          lost_seen += gap;
          if (expect_no_loss && $realtime > cut_ok_until) fail($sformatf("%s sweep number %0d follows %0d", name, sweep.number, have_sweep_number ? last_sweep_number : -1));
        end
        infer_lost(gap, sweep);
      end
      have_sweep_number = 1;
      last_sweep_number = sweep.number;
    endfunction

    // Fill in sweeps lost ahead of a received one, from the arm after the last known one
    function void infer_lost(int gap, sweep_record sweep);
      sweep_record previous;
      sweep_record inferred;
      longint fire;
      longint fire_late;
      if (tile_sweeps.size() == 0 || tile_sweeps[0].epoch != sweep.epoch) begin
        tile_unreliable = 1;
        return;
      end
      previous = tile_sweeps[tile_sweeps.size() - 1];
      for (int i = 0; i < gap; i++) begin
        // A lost sweep after a full tile started after that tile's readout, at no known arm
        if (is_routed(previous.cfg) || tile_sweeps.size() % (int'(previous.cfg.sweeps) + 1) == 0) begin
          tile_unreliable = 1;
          return;
        end
        fire = first_fire(log, previous.cfg, previous.last_cycle + 1, sweep.start);
        fire_late = first_fire(log, previous.cfg, previous.last_cycle + ARM_SLACK, sweep.start);
        if (fire < 0 || fire != fire_late || fire / 16 >= sweep.start) begin
          tile_unreliable = 1;
          return;
        end
        inferred = new();
        inferred.start = int'(fire / 16);
        inferred.lane = int'(fire % 16);
        inferred.number = (sweep.number - gap + i) & 4095;
        inferred.epoch = previous.epoch;
        inferred.cfg = previous.cfg;
        inferred.inferred = 1;
        collect_sweep(log, inferred);
        tile_sweeps.push_back(inferred);
        all_starts.push_back(inferred);
        previous = inferred;
      end
    endfunction

    // Whole tile packet, or the beats before a disp reset; returns the samples counted in it, or -1
    function longint tile_packet(beat_t beats[$], bit partial = 0);
      logic [63:0] header;
      int dropped_field;
      int sweeps_field;
      int number_field;
      bit cut;
      int data_beats;
      int need;
      int mismatches;
      int expected_number;
      int skipped;
      tile_model model;
      config_t cfg;
      sweep_record previous;
      sweep_record inferred;
      longint fire;
      longint fire_late;
      longint samples;
      string detail;

      finish_sweeps();
      samples = -1;
      if (beats.size() < (partial ? 1 : 2)) begin
        fail($sformatf("%s tile packet of %0d beat", name, beats.size()));
        return samples;
      end
      header = beats[0].data;
      dropped_field = int'(header[31:0]);
      sweeps_field = int'(header[47:32]);
      number_field = int'(header[63:48]);
      cut = !partial && beats[beats.size() - 1].user[1];
      data_beats = cut ? beats.size() - 2 : beats.size() - 1;
      if (cut) begin
        tiles_cut++;
        if (beats[beats.size() - 1].data != 64'd0) fail($sformatf("%s cut tile ends with %h", name, beats[beats.size() - 1].data));
        if (data_beats > 1024) fail($sformatf("%s cut tile has %0d data beats", name, data_beats));
      end else if (partial ? data_beats > 1024 : data_beats != 1024) begin
        fail($sformatf("%s tile %0d has %0d data beats", name, number_field, data_beats));
      end

      // Tile number; after a disp reset whole tiles may be missing, and their sweeps go with them
      expected_number = have_tile_number ? (last_tile_number + 1) & 16'hFFFF : 0;
      if (tile_resync) begin
        skipped = (number_field - expected_number) & 16'hFFFF;
        if (skipped != 0 && tile_sweeps.size() > 0) begin
          need = int'(tile_sweeps[0].cfg.sweeps) + 1;
          if (tile_sweeps.size() >= skipped * need) begin
            repeat (skipped * need) void'(tile_sweeps.pop_front());
          end else begin
            tile_unreliable = 1;
          end
        end
        if (skipped != 0) $display("[%0t] note: %s tile %0d follows %0d, %0d tiles lost to the disp reset", $time, name, number_field, have_tile_number ? last_tile_number : -1, skipped);
      end else if (number_field != expected_number && !tile_unreliable) begin
        if (have_tile_number) fail($sformatf("%s tile number %0d follows %0d", name, number_field, last_tile_number));
        else fail($sformatf("%s first tile after a restart has number %0d", name, number_field));
      end
      tile_resync = 0;
      have_tile_number = 1;
      last_tile_number = number_field;

      if (tile_sweeps.size() == 0 || tile_unreliable) begin
        if (!partial) tiles_unchecked++;
        $display("[%0t] note: %s tile %0d not checked, its sweeps were not all seen", $time, name, number_field);
        tile_sweeps.delete();
        tile_unreliable = 0;
        return -1;
      end
      cfg = tile_sweeps[0].cfg;
      need = int'(cfg.sweeps) + 1;

      // A commit that restarts the channel drops the tile or cuts it while it is sent
      if (!cut && !partial && tile_sweeps[0].epoch < epoch) begin
        config_entry next;
        next = epoch_entry(tile_sweeps[0].epoch + 1);
        if (next != null && !next.reset && $realtime > next.noted_at + 2000.0) fail($sformatf("%s tile %0d from before a commit was delivered whole", name, number_field));
      end
      if (sweeps_field != need) fail($sformatf("%s tile %0d reports %0d sweeps, configured %0d", name, number_field, sweeps_field, need));

      // Trailing sweeps whose packets were lost
      while (tile_sweeps.size() < need && !is_routed(cfg)) begin
        previous = tile_sweeps[tile_sweeps.size() - 1];
        fire = first_fire(log, cfg, previous.last_cycle + 1, log.size() - 1);
        fire_late = first_fire(log, cfg, previous.last_cycle + ARM_SLACK, log.size() - 1);
        if (fire < 0 || fire != fire_late) break;
        if (expect_no_loss) fail($sformatf("%s tile %0d: the packet of the sweep at cycle %0d is missing", name, number_field, fire / 16));
        inferred = new();
        inferred.start = int'(fire / 16);
        inferred.lane = int'(fire % 16);
        inferred.number = (previous.number + 1) & 4095;
        inferred.epoch = previous.epoch;
        inferred.cfg = cfg;
        inferred.inferred = 1;
        collect_sweep(log, inferred);
        tile_sweeps.push_back(inferred);
        all_starts.push_back(inferred);
        lost_seen++;
        last_sweep_number = inferred.number;
        arm_low[inferred.epoch] = inferred.last_cycle + 1;
      end
      if (tile_sweeps.size() != need) begin
        fail($sformatf("%s tile %0d: %0d sweeps seen since the last tile, %0d expected", name, number_field, tile_sweeps.size(), need));
        tiles_mismatched++;
        tile_sweeps.delete();
        return -1;
      end

      // Build and compare
      model = new();
      foreach (tile_sweeps[i]) model.add_sweep(log, tile_sweeps[i]);
      mismatches = 0;
      detail = "";
      if (!cut && dropped_field != int'(model.dropped)) begin
        mismatches++;
        detail = $sformatf(" dropped exp %0d got %0d;", model.dropped, dropped_field);
      end
      for (int b = 0; b < data_beats && b < 1024; b++) begin
        if (beats[b + 1].data != model.beat(b)) begin
          mismatches++;
          if (detail.len() < 500) detail = {detail, $sformatf(" beat %0d (column %0d rows %0d-%0d) exp %h got %h;", b, b / 8, 8 * (b % 8), 8 * (b % 8) + 7, model.beat(b), beats[b + 1].data)};
        end
      end
      if (mismatches != 0) begin
        tiles_mismatched++;
        fail($sformatf("%s tile %0d (first sweep at cycle %0d): %0d mismatches:%s", name, number_field, tile_sweeps[0].start, mismatches, detail));
      end else if (!cut && !partial) begin
        if (verbose) $display("[%0t] %s tile %0d checked: %0d sweeps from cycle %0d, %0d hits dropped", $time, name, number_field, need, tile_sweeps[0].start, model.dropped);
        tiles_checked++;
        foreach (tile_sweeps[i]) tile_sweeps[i].tile_role = (i == tile_sweeps.size() - 1) ? 1 : 0;
        tile_sweeps[tile_sweeps.size() - 1].tile_sent_at = $realtime;
        foreach (model.counts[i]) if (model.counts[i] >= 255) saturated_bins++;
        drops_model += model.dropped;
        samples = model.total_samples();
        tile_samples += samples;
        tile_sweep_cycles += longint'(need) * COLUMNS * cycles_per_column(cfg);
      end
      tile_sweeps.delete();
      return samples;
    endfunction

    // One packet from the stream
    function void packet(beat_t beats[$]);
      longint samples;
      for (int i = 0; i < beats.size(); i++) begin
        if (beats[i].user[0] != beats[0].user[0]) fail($sformatf("%s packet mixes tuser types at beat %0d", name, i));
        if (i < beats.size() - 1 && beats[i].user[1]) fail($sformatf("%s cut mark on beat %0d of %0d", name, i, beats.size()));
      end
      if (beats[beats.size() - 1].user[1] && $realtime > cut_ok_until) fail($sformatf("%s packet cut with no stop, commit or reset before it", name));
      if (beats[0].user[0]) samples = tile_packet(beats);
      else sweep_packet(beats);
    endfunction

    // Hits dropped by the sweeps of the tile still being collected
    function longint pending_drops();
      tile_model model;
      if (tile_sweeps.size() == 0) return 0;
      finish_sweeps();
      model = new();
      foreach (tile_sweeps[i]) model.add_sweep(log, tile_sweeps[i]);
      return model.dropped;
    endfunction

    function void report();
      $display("%s: %0d sweeps checked, %0d cut, %0d tiles checked, %0d mismatched, %0d not checked, %0d cut, %0d lost packets, %0d lost beats, %0d packets ended by a disp reset",
               name, sweeps_checked, sweeps_cut, tiles_checked, tiles_mismatched, tiles_unchecked, tiles_cut, lost_seen, beats_lost, packets_reset);
    endfunction
  endclass

  // Cycles from a restart edge to the first armed cycle: an 8-cycle hold, the release and a 512-word bank clear.
  // A flush clears the banks the same way from the cycle it lands in.
  localparam int CLEAR_MIN_CYCLES = 515;
  localparam int CLEAR_MAX_CYCLES = 530;
  localparam int FLUSH_CYCLES     = 512;

  // A tile read-out ends only once all but the few buffered of its 1,025 beats have left on the
  // stream, at most one per disp_clk cycle
  localparam real READOUT_MIN_NS = 9000.0;

  // STATUS trails the channel by the armed flop, two synchronizer stages and the read
  localparam real STATUS_LAG_NS   = 300.0;
  localparam real ARMED_MARGIN_NS = 1000.0;

  localparam real NEVER_NS = 1.0e15;

  // Armed state of one channel, against bit 5 of its STATUS byte
  class armed_model;
    channel_scoreboard board;
    channel_log        log;
    real               read_at[$];
    logic [7:0]        read_value[$];
    real               halts[$];
    real               system_resets[$];
    real               restarts[$];
    real               cuts[$];
    sweep_record       sweep_list[$];
    real               sweep_start[$];
    real               sweep_end[$];
    int                sweep_generation[$];
    real               span_from[$];
    real               span_to[$];
    bit                span_value[$];
    int                compared_armed;
    int                compared_idle;
    int                stopped_reads;

    function new(channel_scoreboard channel_board);
      board = channel_board;
      log = channel_board.log;
      compared_armed = 0;
      compared_idle = 0;
      stopped_reads = 0;

      // Every channel starts stopped
      halts.push_back(0.0);
    endfunction

    // One STATUS read: bits 7:6 are 0, and bit 5 is 0 while bit 1 shows the channel stopped
    function void note_read(logic [7:0] value);
      read_at.push_back($realtime);
      read_value.push_back(value);
      if (value[7:6] !== 2'b00) fail($sformatf("%s STATUS byte %h has bits 7:6 set", board.name, value));
      if (value[1] === 1'b1) begin
        stopped_reads++;
        if (value[5] !== 1'b0) fail($sformatf("%s STATUS byte %h shows armed while stopped", board.name, value));
      end
    endfunction

    // RUN written to 0 or an ADC stop request: the armed state may end from here on
    function void note_halt();
      halts.push_back($realtime);
    endfunction

    // System reset: the armed flop clears at once
    function void note_system_reset();
      halts.push_back($realtime);
      system_resets.push_back($realtime);
    endfunction

    function real cycle_time(int cycle);
      if (cycle >= log.size()) return NEVER_NS;
      return log.stamp[cycle];
    endfunction

    function real cycles_after(real when, int cycles);
      if (when >= NEVER_NS) return NEVER_NS;
      return cycle_time(log.cycle_at(when) + cycles);
    endfunction

    // First halt, or edge of a flush window, at or after a time
    function real next_cut(real when);
      real found;
      found = NEVER_NS;
      foreach (cuts[i]) if (cuts[i] >= when && cuts[i] < found) found = cuts[i];
      return found;
    endfunction

    // Halted and not yet restarted at a time
    function bit halted_at(real when);
      real last_halt;
      last_halt = -1.0;
      foreach (halts[i]) if (halts[i] <= when && halts[i] > last_halt) last_halt = halts[i];
      if (last_halt < 0.0) return 0;
      foreach (restarts[i]) if (restarts[i] > last_halt && restarts[i] <= when) return 0;
      return 1;
    endfunction

    // Restart epoch of an epoch, from which sweep numbers count from 0
    function int generation(int epoch);
      int found;
      found = -1;
      foreach (board.configs[i]) begin
        if (board.configs[i].reset && board.configs[i].epoch <= epoch && board.configs[i].epoch > found) found = board.configs[i].epoch;
      end
      return found;
    endfunction

    // Restart edge, between the last read still showing the channel stopped and the first that does not
    function void restart_edge(real noted, output real earliest, output real latest);
      earliest = noted;
      latest = NEVER_NS;
      foreach (read_at[i]) begin
        if (read_at[i] < noted) continue;
        if (read_value[i][1] !== 1'b1) begin
          latest = read_at[i];
          return;
        end
        if (read_at[i] - STATUS_LAG_NS > earliest) earliest = read_at[i] - STATUS_LAG_NS;
      end
    endfunction

    // Start of the stop that a restart ends: the first of the reads just before it that show the
    // channel stopped, or a system reset after the last read that did not
    function real stop_start(real noted);
      real from;
      real running_seen;
      from = noted;
      running_seen = -1.0;
      for (int i = read_at.size() - 1; i >= 0; i--) begin
        if (read_at[i] >= noted) continue;
        if (read_value[i][1] !== 1'b1) begin
          running_seen = read_at[i];
          break;
        end
        from = read_at[i];
      end
      foreach (system_resets[i]) if (system_resets[i] > running_seen && system_resets[i] < from) from = system_resets[i];
      return from;
    endfunction

    function void add_span(real from, real to, bit value);
      if (to <= from) return;
      span_from.push_back(from);
      span_to.push_back(to);
      span_value.push_back(value);
    endfunction

    // Armed from an arm between two times until the next sweep. Claimed only when nothing may have
    // stopped or flushed the channel since the event and the next known sweep carries the next
    // number, so that no sweep whose packet was lost can hide in between.
    function void arm_after(real event_at, real earliest, real latest, int epoch_generation);
      int  previous_number;
      int  next;
      real armed_until;
      if (latest >= NEVER_NS || halted_at(event_at) || next_cut(event_at) <= latest) return;
      previous_number = -1;
      next = -1;
      foreach (sweep_list[i]) begin
        if (sweep_generation[i] != epoch_generation) continue;
        if (sweep_start[i] < earliest) previous_number = sweep_list[i].number;
        else if (next < 0) next = i;
      end
      if (next < 0 || sweep_list[next].number != ((previous_number + 1) & 4095)) return;
      armed_until = sweep_start[next];
      if (next_cut(event_at) < armed_until) armed_until = next_cut(event_at);
      add_span(latest, armed_until, 1);
    endfunction

    // Spans of certain state, and the reads well inside them
    function void check(real margin);
      real earliest;
      real latest;
      real low_time;
      real readout_end;
      int  expected;
      bit  conflict;

      // Collect stop ends and cut points
      restarts.delete();
      cuts = halts;
      foreach (board.configs[i]) begin
        if (board.configs[i].reset) begin
          restarts.push_back(board.configs[i].noted_at);
        end else if (board.configs[i].restart) begin
          cuts.push_back(cycle_time(board.configs[i].low));
          cuts.push_back(cycle_time(board.configs[i].high + 4));
        end
      end

      // Sort the known sweeps by start
      sweep_list = board.all_starts;
      sweep_list.sort(sweep) with (sweep.start);
      sweep_start.delete();
      sweep_end.delete();
      sweep_generation.delete();
      foreach (sweep_list[i]) begin
        sweep_start.push_back(cycle_time(sweep_list[i].start));
        sweep_end.push_back(sweep_list[i].complete ? cycle_time(sweep_list[i].last_cycle) : NEVER_NS);
        if (sweep_list[i].cut || !sweep_list[i].complete) begin
          if (next_cut(sweep_start[i]) < sweep_end[i]) sweep_end[i] = next_cut(sweep_start[i]);
        end
        sweep_generation.push_back(generation(sweep_list[i].epoch));
      end

      // Add each stop and the bank clear after its restart
      foreach (board.configs[i]) begin
        if (!board.configs[i].reset) continue;
        restart_edge(board.configs[i].noted_at, earliest, latest);
        add_span(stop_start(board.configs[i].noted_at), cycles_after(earliest, CLEAR_MIN_CYCLES), 0);
        arm_after(board.configs[i].noted_at, cycles_after(earliest, CLEAR_MIN_CYCLES), cycles_after(latest, CLEAR_MAX_CYCLES), board.configs[i].epoch);
      end

      // Add the bank clear after each flush
      foreach (board.configs[i]) begin
        if (board.configs[i].reset || !board.configs[i].restart) continue;
        low_time = cycle_time(board.configs[i].low);
        add_span(cycle_time(board.configs[i].high + 4), cycles_after(low_time, FLUSH_CYCLES), 0);
        arm_after(low_time, cycles_after(low_time, FLUSH_CYCLES), cycle_time(board.configs[i].high + CLEAR_MAX_CYCLES), generation(board.configs[i].epoch));
      end

      // Add the sweeps and tile read-outs. A start taken from several that fit its packet may be
      // early, so that sweep claims no span.
      foreach (sweep_list[i]) begin
        if (!sweep_list[i].ambiguous) add_span(sweep_start[i], sweep_end[i], 0);
        if (!sweep_list[i].complete || sweep_list[i].cut) continue;
        if (sweep_list[i].tile_role == 0) begin
          arm_after(sweep_end[i], sweep_end[i], cycle_time(sweep_list[i].last_cycle + ARM_SLACK), sweep_generation[i]);
        end else if (sweep_list[i].tile_role == 1) begin
          readout_end = sweep_end[i] + READOUT_MIN_NS;
          if (sweep_list[i].tile_sent_at < readout_end) readout_end = sweep_list[i].tile_sent_at;
          if (next_cut(sweep_end[i]) < readout_end) readout_end = next_cut(sweep_end[i]);
          add_span(sweep_end[i], readout_end, 0);
          arm_after(sweep_end[i], sweep_end[i] + READOUT_MIN_NS, sweep_list[i].tile_sent_at, sweep_generation[i]);
        end
      end

      // Compare the reads of a running channel
      foreach (read_at[i]) begin
        if (read_value[i][1] === 1'b1) continue;
        expected = -1;
        conflict = 0;
        foreach (span_from[s]) begin
          if (span_from[s] > read_at[i] - margin || span_to[s] < read_at[i] + margin) continue;
          if (expected < 0) expected = int'(span_value[s]);
          else if (expected != int'(span_value[s])) conflict = 1;
        end
        if (conflict) begin
          fail($sformatf("%s armed model holds both states at %0.1f ns", board.name, read_at[i]));
        end else if (expected >= 0) begin
          if (read_value[i][5] !== expected[0]) fail($sformatf("%s STATUS byte %h read at %0.1f ns: armed bit %b, model %0d", board.name, read_value[i], read_at[i], read_value[i][5], expected));
          if (expected == 1) compared_armed++;
          else compared_idle++;
        end
      end
    endfunction

    function void report();
      $display("%s: %0d STATUS reads compared with the armed model, %0d armed and %0d not armed; %0d reads while stopped",
               board.name, compared_armed + compared_idle, compared_armed, compared_idle, stopped_reads);
    endfunction
  endclass

endpackage
