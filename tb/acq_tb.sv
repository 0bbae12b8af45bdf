// Acquisition top testbench

`timescale 1ns/1ps

module acq_tb;

  import acq_pkg::*;
  import acq_model_pkg::*;

  // Register map
  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_STATUS   = 12'h004;
  localparam logic [11:0] ADDR_TRIG_OUT = 12'h008;
  localparam int OFFSET_RUN          = 'h00;
  localparam int OFFSET_TRIGGER      = 'h04;
  localparam int OFFSET_TIMEBASE     = 'h08;
  localparam int OFFSET_TILE         = 'h0C;
  localparam int OFFSET_COMMIT       = 'h10;
  localparam int OFFSET_MASK_ADDR    = 'h14;
  localparam int OFFSET_MASK_DATA    = 'h18;
  localparam int OFFSET_DROPS        = 'h1C;
  localparam int OFFSET_LOST_PACKETS = 'h20;

  // Sample bodies
  localparam int BODY_NORMAL   = 0;
  localparam int BODY_WIDE     = 1;
  localparam int BODY_FOURTEEN = 2;
  localparam int BODY_SCATTER  = 3;
  localparam int BODY_FULL     = 4;
  localparam int BODY_FLAT     = 5;
  localparam int BODY_MIXED    = 6;
  localparam int BODY_LOW      = 7;
  localparam int BODY_HIGH     = 8;
  localparam int BODY_BANK0    = 9;

  // Bridge outcome the bench expects
  localparam int BRIDGE_OPEN   = 0;
  localparam int BRIDGE_CLOSED = 1;
  localparam int BRIDGE_EITHER = 2;

  string   test_name;
  int      seed;
  real     ch_period;
  real     ch_slow_half [4];

  // Clocks and resets
  logic [3:0] ch_clk;
  bit   [3:0] ch_clock_on;
  logic       disp_clk;
  logic       apb_clk;
  logic       disp_rst_n = 1'b1;
  logic       apb_rst_n = 1'b1;

  // Ports
  logic [8*LANES-1:0] smp_data [4];
  logic [3:0]         smp_valid;
  logic [63:0]        axis_tdata;
  logic               axis_tvalid;
  logic               axis_tready;
  logic               axis_tlast;
  logic [1:0]         axis_tid;
  logic [1:0]         axis_tuser;
  logic [11:0]        apb_paddr;
  logic               apb_psel;
  logic               apb_penable;
  logic               apb_pwrite;
  logic [31:0]        apb_pwdata;
  logic [3:0]         apb_pstrb;
  logic [31:0]        apb_prdata;
  logic               apb_pready;
  logic               apb_pslverr;
  logic               trig_in_req;
  logic               trig_in_ack;
  logic               trig_out_req;
  logic               trig_out_ack;
  logic [3:0]         adc_stop_req;
  logic [3:0]         adc_stop_ack;
  logic [9:0]         scan_out;
  logic               test_mode = 1'b0;

  acq_top dut (
    .ch_clk0(ch_clk[0]),
    .smp0_data(smp_data[0]),
    .smp0_valid(smp_valid[0]),
    .ch_clk1(ch_clk[1]),
    .smp1_data(smp_data[1]),
    .smp1_valid(smp_valid[1]),
    .ch_clk2(ch_clk[2]),
    .smp2_data(smp_data[2]),
    .smp2_valid(smp_valid[2]),
    .ch_clk3(ch_clk[3]),
    .smp3_data(smp_data[3]),
    .smp3_valid(smp_valid[3]),
    .disp_clk(disp_clk),
    .disp_rst_n(disp_rst_n),
    .axis_tdata(axis_tdata),
    .axis_tvalid(axis_tvalid),
    .axis_tready(axis_tready),
    .axis_tlast(axis_tlast),
    .axis_tid(axis_tid),
    .axis_tuser(axis_tuser),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .trig_in_req(trig_in_req),
    .trig_in_ack(trig_in_ack),
    .trig_out_req(trig_out_req),
    .trig_out_ack(trig_out_ack),
    .adc_stop_req(adc_stop_req),
    .adc_stop_ack(adc_stop_ack),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  // ------------------------------------------------------------------
  // Clocks

  initial begin
    ch_period = 8.51;
    if (!$value$plusargs("period_ns=%f", ch_period)) ch_period = 8.51;
    for (int k = 0; k < 4; k++) ch_slow_half[k] = 0.0;
  end

  // Half period of channel K: the nominal one, or a slower one that a test sets
  function automatic real ch_half(int k);
    return (ch_slow_half[k] > 0.0) ? ch_slow_half[k] : ch_period / 2.0;
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_channel_clock
    initial begin
      ch_clk[k] = 1'b0;
      #(0.37 + 1.93 * k);
      forever begin
        #(ch_half(k));
        if (ch_clock_on[k]) ch_clk[k] = 1'b1;
        #(ch_half(k));
        ch_clk[k] = 1'b0;
      end
    end
  end

  initial begin
    disp_clk = 1'b0;
    #1.1;
    forever #5.0 disp_clk = ~disp_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #2.3;
    forever #10.0 apb_clk = ~apb_clk;
  end

  // ------------------------------------------------------------------
  // Samples

  channel_log        logs [4];
  channel_scoreboard boards [4];
  armed_model        armed_models [4];

  int body_mode   [4];
  int gen_low     [4];
  int gen_high    [4];
  bit gen_falling [4];
  int gen_period  [4];
  int gen_offset  [4];
  bit gen_events  [4];
  int valid_pct   [4];
  int flat_value  [4];

  initial begin
    for (int k = 0; k < 4; k++) begin
      logs[k] = new();
      boards[k] = new(k, logs[k]);
      armed_models[k] = new(boards[k]);
      body_mode[k] = BODY_NORMAL;
      gen_low[k] = 64;
      gen_high[k] = 192;
      gen_falling[k] = 0;
      gen_period[k] = 300 + 17 * k;
      gen_offset[k] = 41 * k;
      gen_events[k] = 0;
      valid_pct[k] = 100;
      flat_value[k] = 150;
    end
  end

  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c);
    int unsigned h;
    h = (a * 32'h9E3779B1) ^ ((b + 32'h7F4A7C15) * 32'h85EBCA77) ^ ((c + 32'h165667B1) * 32'hC2B2AE3D) ^ (seed * 32'h27D4EB2F);
    h ^= h >> 15;
    h *= 32'h2C1B3C6D;
    h ^= h >> 12;
    h *= 32'h297A2D39;
    h ^= h >> 15;
    return h;
  endfunction

  function automatic int pick(int unsigned hash, int low, int high);
    if (high <= low) return low;
    return low + int'(hash % (high - low + 1));
  endfunction

  // Rows of bank 0 with word 0 in most cycles, so that words 1 and 2 queue behind it in every
  // order, and bank 2 alone in the rest so that the queue drains. Rows from 48 up would fire.
  function automatic int bank0_row(int k, int cycle, int lane);
    int kind;
    int pick_word;
    kind = int'(mix(k, cycle, 6) % 10);
    if (kind >= 6) return 40 + int'(mix(k, cycle, 10 + lane) % 4);
    if (lane == 0) return int'(mix(k, cycle, 10) % 4);
    case (kind)
      0, 1, 2: pick_word = (lane == 1) ? 1 : int'(mix(k, cycle, 20 + lane) % 2);
      3, 4:    pick_word = (lane == 1) ? 2 : 2 * int'(mix(k, cycle, 20 + lane) % 2);
      default: pick_word = (lane < 3) ? lane : int'(mix(k, cycle, 20 + lane) % 3);
    endcase
    return 16 * pick_word + int'(mix(k, cycle, 30 + lane) % 4);
  endfunction

  // Samples of one cycle: dips and a rising edge at each event, a body in between
  function automatic void make_cycle(int k, int cycle, output bit valid, output logic [63:0] data);
    int low;
    int high;
    int top;
    int phase;
    int event_number;
    int fire_lane;
    bit same_cycle;
    int value;
    int row;
    int base;
    int rows[8];
    valid = int'(mix(k, cycle, 1) % 100) < valid_pct[k];
    data = {mix(k, cycle, 2), mix(k, cycle, 3)};
    if (!valid) return;
    low = gen_low[k];
    high = gen_high[k];
    top = gen_falling[k] ? ((low + high > 255) ? 255 : low + high) : 255;
    phase = (cycle + gen_offset[k]) % gen_period[k];
    event_number = (cycle + gen_offset[k]) / gen_period[k];
    fire_lane = int'(mix(k, event_number, 4) % LANES);

    // Some events prime only in a lane ahead of the firing lane, in the same cycle
    same_cycle = fire_lane > 0 && mix(k, event_number, 9) % 4 == 0;

    // Rows of the structured bodies
    row = 16 + int'(mix(k, cycle, 5) % 35);
    for (int l = 0; l < LANES; l++) begin
      case (body_mode[k])
        BODY_WIDE:     rows[l] = (l == 0) ? row : (l == 1) ? row + 12 : row + int'(mix(k, cycle, 10 + l) % 13);
        BODY_FOURTEEN: rows[l] = (l == 0) ? row : (l == 1) ? row + 13 : row + int'(mix(k, cycle, 10 + l) % 14);
        BODY_SCATTER:  rows[l] = 16 + int'(mix(k, cycle, 10 + l) % 48);
        BODY_FULL:     rows[l] = (mix(k, cycle, 6) % 4 == 0) ? 40 : (l < 3) ? 16 * (l + 1) : (l < 6) ? 16 * (l - 2) + 4 : 17 + 16 * (l - 6);
        BODY_MIXED:    rows[l] = (mix(k, cycle, 6) % 10 < 4) ? row : (mix(k, cycle, 6) % 10 < 7) ? row + int'(mix(k, cycle, 10 + l) % 13) : 16 + int'(mix(k, cycle, 10 + l) % 48);
        BODY_LOW:      rows[l] = (mix(k, cycle, 6) % 4 == 0) ? 40 : ((l < 3) ? 4 : (l < 6) ? 20 : 36) + int'(mix(k, cycle, 10 + l) % 4);
        BODY_HIGH:     rows[l] = (mix(k, cycle, 6) % 4 == 0) ? 40 : ((l < 2) ? ((mix(k, cycle, 6) % 2 == 0) ? 12 : 28) : (l < 4) ? 28 : (l < 6) ? 44 : 60) + int'(mix(k, cycle, 10 + l) % 4);
        BODY_BANK0:    rows[l] = bank0_row(k, cycle, l);
        default:       rows[l] = 0;
      endcase
    end

    base = pick(mix(k, cycle, 7), low, top - 48);
    for (int l = 0; l < LANES; l++) begin
      if (gen_events[k] && phase < 4 && !same_cycle) begin
        value = pick(mix(k, cycle, 20 + l), (low > 48) ? low - 48 : 0, low - 1);
      end else if (gen_events[k] && phase == 4) begin
        if (same_cycle && l == int'(mix(k, event_number, 10) % fire_lane)) value = pick(mix(k, cycle, 20 + l), (low > 48) ? low - 48 : 0, low - 1);
        else if (l < fire_lane) value = (mix(k, cycle, 30 + l) % 3 == 0) ? high : pick(mix(k, cycle, 40 + l), (high - 40 > low) ? high - 40 : low, high);
        else value = pick(mix(k, cycle, 50 + l), high + 1, (high + 8 > 255) ? 255 : high + 8);
      end else begin
        case (body_mode[k])
          BODY_NORMAL: value = (l == 3 && mix(k, cycle, 8) % 16 == 0) ? low : base + int'(mix(k, cycle, 60 + l) % 49);
          BODY_FLAT:   value = flat_value[k];
          default:     value = 4 * rows[l] + int'(mix(k, cycle, 70 + l) % 4);
        endcase
      end
      if (gen_falling[k]) value = low + high - value;
      if (value < 0) value = 0;
      if (value > 255) value = 255;
      data[8*l +: 8] = 8'(value);
    end
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_samples
    initial begin
      smp_valid[k] = 1'b0;
      smp_data[k] = '0;
    end

    // Log the cycle each edge takes
    always @(posedge ch_clk[k]) begin
      logs[k].add(smp_valid[k] === 1'b1, smp_data[k], $realtime);
    end

    // Present the next cycle
    always @(negedge ch_clk[k]) begin
      bit          valid;
      logic [63:0] data;
      make_cycle(k, logs[k].size(), valid, data);
      smp_valid[k] = valid;
      smp_data[k] = data;
    end
  end

  // ------------------------------------------------------------------
  // Stream

  int      ready_mode;
  realtime stall_low_ns;
  realtime stall_high_ns;
  bit      stream_armed;
  bit      stall_pending;
  logic [68:0] stall_payload;
  beat_t   open_beats [4][$];
  bit      tile_open [4];
  int      tile_beats_seen [4];
  longint  beats_total;
  longint  channel_beats [4];
  int      last_packet_beats [4];
  realtime disp_reset_at;

  initial begin
    ready_mode = 0;
    stall_low_ns = 2000;
    stall_high_ns = 1500;
    axis_tready = 1'b0;
    stream_armed = 0;
    stall_pending = 0;
    beats_total = 0;
    disp_reset_at = 0;
    for (int k = 0; k < 4; k++) begin
      tile_open[k] = 0;
      tile_beats_seen[k] = 0;
      channel_beats[k] = 0;
    end
  end

  // Drive axis_tready; in mode 3 a test drives it itself
  initial begin
    realtime phase_end;
    bit      stretch_low;
    phase_end = 0;
    stretch_low = 0;
    forever begin
      @(negedge disp_clk);
      case (ready_mode)
        0: axis_tready = 1'b1;
        1: axis_tready = (mix(7, int'($realtime), 11) % 100) < 60;
        3: ;
        default: begin
          if ($realtime >= phase_end) begin
            stretch_low = !stretch_low;
            phase_end = $realtime + (stretch_low ? stall_low_ns : stall_high_ns) * (0.5 + (mix(8, int'($realtime), 12) % 100) / 100.0);
          end
          axis_tready = !stretch_low && (mix(9, int'($realtime), 13) % 8 != 0);
        end
      endcase
    end
  end

  // Take beats, check the handshake and assemble packets
  always @(posedge disp_clk) begin
    int k;
    beat_t beat;
    if (disp_rst_n !== 1'b1) begin
      if (stream_armed && axis_tvalid !== 1'b0 && $realtime > disp_reset_at + 1.0) fail($sformatf("axis_tvalid is %b during the disp reset", axis_tvalid));
      stall_pending = 0;
    end else if (stream_armed) begin
      if ($isunknown({axis_tvalid, axis_tready})) fail("axis_tvalid is unknown");
      if (stall_pending) begin
        if (axis_tvalid !== 1'b1) fail("axis_tvalid fell while stalled");
        else if ({axis_tdata, axis_tlast, axis_tid, axis_tuser} !== stall_payload) fail($sformatf("payload changed while stalled: %h to %h", stall_payload, {axis_tdata, axis_tlast, axis_tid, axis_tuser}));
      end
      stall_pending = axis_tvalid === 1'b1 && axis_tready !== 1'b1;
      stall_payload = {axis_tdata, axis_tlast, axis_tid, axis_tuser};
      if (axis_tvalid === 1'b1 && axis_tready === 1'b1) begin
        if ($isunknown({axis_tdata, axis_tlast, axis_tid, axis_tuser})) fail("stream beat with unknown bits");
        k = int'(axis_tid);
        beat.data = axis_tdata;
        beat.last = axis_tlast;
        beat.user = axis_tuser;
        beats_total++;
        channel_beats[k]++;
        if (open_beats[k].size() == 0) begin
          tile_open[k] = axis_tuser[0] && !axis_tlast;
          tile_beats_seen[k] = 0;
        end
        open_beats[k].push_back(beat);
        tile_beats_seen[k]++;
        if (axis_tlast) begin
          tile_open[k] = 0;
          last_packet_beats[k] = open_beats[k].size();
          boards[k].packet(open_beats[k]);
          open_beats[k].delete();
        end else if (open_beats[k].size() > 1026) begin
          fail($sformatf("ch%0d packet runs past 1026 beats", k));
          open_beats[k].delete();
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // APB master and register model

  bit          apb_busy;
  bit          apb_armed;
  logic [31:0] reg_run        [4];
  logic [31:0] reg_trigger    [4];
  logic [31:0] reg_timebase   [4];
  logic [31:0] reg_tile       [4];
  logic [31:0] reg_mask_addr  [4];
  logic [31:0] reg_trig_out;
  config_t     committed      [4];
  int          bridge_expect  [4];
  int          swap_expect    [4];
  int          okay_count;
  int          error_count_apb;
  realtime     apb_released_at;

  function automatic void reset_register_model();
    for (int k = 0; k < 4; k++) begin
      reg_run[k] = 0;
      reg_trigger[k] = 32'h0000_C040;
      reg_timebase[k] = 32'd1;
      reg_tile[k] = 0;
      reg_mask_addr[k] = 0;
      committed[k] = default_config();
      bridge_expect[k] = BRIDGE_CLOSED;
      swap_expect[k] = BRIDGE_EITHER;
    end
    reg_trig_out = 0;
  endfunction

  initial begin
    apb_busy = 0;
    apb_armed = 0;
    okay_count = 0;
    error_count_apb = 0;
    apb_released_at = 0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    reset_register_model();
  end

  function automatic logic [11:0] channel_address(int k, int offset);
    return 12'(32'h100 + 32'h40 * k + offset);
  endfunction

  function automatic logic [31:0] strobe_merge(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobe, logic [31:0] field_mask);
    logic [31:0] byte_mask;
    for (int i = 0; i < 4; i++) byte_mask[8*i +: 8] = {8{strobe[i]}};
    return ((old_value & ~byte_mask) | (new_value & byte_mask)) & field_mask;
  endfunction

  // One APB transfer; cycle stamps of every channel at its start and end
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [3:0] strobe,
                            output logic [31:0] rdata, output bit error, output int waits, output int stamp_low [4], output int stamp_high [4]);
    while (apb_busy) @(negedge apb_clk);
    apb_busy = 1;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_pstrb = write ? strobe : 4'd0;
    for (int k = 0; k < 4; k++) stamp_low[k] = logs[k].size();
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) break;
      if (apb_pready !== 1'b0 && apb_armed) fail($sformatf("apb_pready is %b", apb_pready));
      waits++;
      if (waits > 500) begin
        fail($sformatf("PREADY hangs on %s of 0x%03h", access_name(write), address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr === 1'b1;
    if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) fail($sformatf("apb_pslverr is %b", apb_pslverr));
    for (int k = 0; k < 4; k++) stamp_high[k] = logs[k].size();
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 0;
  endtask

  // A commit restarts the acquisition when it changes more than the mask half
  function automatic bit restarts(config_t staged, config_t current);
    staged.mask_half = 1'b0;
    current.mask_half = 1'b0;
    return staged != current;
  endfunction

  function automatic string access_name(bit write);
    return write ? "write" : "read";
  endfunction

  // Outcome of an access by its address: 0 OKAY without wait states, 1 error, 2 bridge
  function automatic int address_kind(logic [11:0] address, bit write, output int k, output int offset);
    k = -1;
    offset = -1;
    if (address < 12'h100) begin
      if (address == ADDR_ID || address == ADDR_STATUS) return 0;
      if (address == ADDR_TRIG_OUT) return 0;
      return 1;
    end
    if (address >= 12'h200) return 1;
    k = int'((address - 12'h100) / 12'h40);
    offset = int'((address - 12'h100) % 12'h40);
    case (offset)
      OFFSET_RUN, OFFSET_TRIGGER, OFFSET_TIMEBASE, OFFSET_TILE, OFFSET_MASK_ADDR: return 0;
      OFFSET_COMMIT, OFFSET_MASK_DATA: return write ? 2 : 0;
      OFFSET_DROPS, OFFSET_LOST_PACKETS: return write ? 0 : 2;
      default: return 1;
    endcase
  endfunction

  // Serve every access from one process. Verilator inlines tasks at each call, and a
  // checked access inlined at every call site made the bench take minutes to compile.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [3:0]  strobe;
  } apb_request_t;

  apb_request_t apb_requests [$];
  logic [31:0]  apb_results [int];
  bit           apb_errors [int];
  int           apb_tickets_issued;
  int           apb_tickets_done;

  initial begin
    apb_request_t request;
    logic [31:0]  rdata;
    bit           error;
    apb_tickets_issued = 0;
    apb_tickets_done = 0;
    forever begin
      while (apb_requests.size() == 0) @(posedge apb_clk);
      request = apb_requests.pop_front();
      serve_access(request.write, request.address, request.wdata, request.strobe, rdata, error);
      apb_results[apb_tickets_done] = rdata;
      apb_errors[apb_tickets_done] = error;
      apb_tickets_done++;
    end
  end

  // Queue an access without waiting for it
  task automatic reg_post(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    apb_request_t request;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.strobe = 4'hF;
    apb_tickets_issued++;
    apb_requests.push_back(request);
  endtask

  task automatic reg_drain();
    while (apb_tickets_done < apb_tickets_issued) @(posedge apb_clk);
  endtask

  // Checked register access; error set on PSLVERR
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [3:0] strobe,
                            output logic [31:0] rdata, output bit error);
    apb_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.strobe = strobe;
    ticket = apb_tickets_issued;
    apb_tickets_issued++;
    apb_requests.push_back(request);
    while (apb_tickets_done <= ticket) @(posedge apb_clk);
    rdata = apb_results[ticket];
    error = apb_errors[ticket];
    apb_results.delete(ticket);
    apb_errors.delete(ticket);
  endtask

  task automatic serve_access(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [3:0] strobe,
                              output logic [31:0] rdata, output bit error);
    int kind;
    int k;
    int offset;
    int waits;
    int low [4];
    int high [4];
    logic [31:0] expected;
    bit check_value;
    int expect_bridge;
    kind = address_kind(address, write, k, offset);
    if (kind < 0) begin
      fail($sformatf("bench issued an access of undefined outcome to 0x%03h", address));
      return;
    end
    if (write && kind == 2 && offset == OFFSET_COMMIT && restarts(config_from_registers(reg_trigger[k], reg_timebase[k], reg_tile[k]), committed[k])) boards[k].allow_cut($realtime + 100000.0);
    if (write && kind == 0 && offset == OFFSET_RUN && strobe[0] && !wdata[0]) armed_models[k].note_halt();
    apb_access(write, address, wdata, strobe, rdata, error, waits, low, high);
    if (verbose) $display("[%0t] apb %s 0x%03h data %h %s after %0d wait states", $time, access_name(write), address, write ? wdata : rdata, error ? "PSLVERR" : "OKAY", waits);
    if (!apb_armed) return;

    // Unlisted addresses
    if (kind == 1) begin
      if (!error) fail($sformatf("access to unlisted 0x%03h completed with OKAY", address));
      return;
    end

    // Plain registers
    if (kind == 0) begin
      if (error) fail($sformatf("%s of 0x%03h completed with PSLVERR", access_name(write), address));
      if (waits != 0 && $realtime > apb_released_at + 100.0) fail($sformatf("%s of 0x%03h took %0d wait states", access_name(write), address, waits));
      check_value = !write;
      expected = 0;
      if (k < 0) begin
        case (address)
          ADDR_ID: expected = 32'hAC51_0408;
          ADDR_STATUS: begin
            check_value = 0;
            if (!write) begin
              for (int channel = 0; channel < 4; channel++) armed_models[channel].note_read(rdata[8*channel +: 8]);
            end
          end
          default: begin
            if (write) reg_trig_out = strobe_merge(reg_trig_out, wdata, strobe, 32'h7);
            expected = reg_trig_out;
          end
        endcase
      end else begin
        case (offset)
          OFFSET_RUN: begin
            if (write) reg_run[k] = strobe_merge(reg_run[k], wdata, strobe, 32'h1);
            expected = reg_run[k];
          end
          OFFSET_TRIGGER: begin
            if (write) reg_trigger[k] = strobe_merge(reg_trigger[k], wdata, strobe, 32'h1F_FFFF);
            expected = reg_trigger[k];
          end
          OFFSET_TIMEBASE: begin
            if (write) reg_timebase[k] = strobe_merge(reg_timebase[k], wdata, strobe, 32'hFFFF);
            expected = reg_timebase[k];
          end
          OFFSET_TILE: begin
            if (write) reg_tile[k] = strobe_merge(reg_tile[k], wdata, strobe, 32'h3_FFFF);
            expected = reg_tile[k];
          end

          // Reads of write-only and writes of read-only registers: no effect, no bridge access
          OFFSET_COMMIT, OFFSET_MASK_DATA, OFFSET_DROPS, OFFSET_LOST_PACKETS: expected = 0;
          default: begin
            if (write) reg_mask_addr[k] = strobe_merge(reg_mask_addr[k], wdata, strobe, 32'h7F);
            expected = reg_mask_addr[k];
          end
        endcase
      end
      if (check_value && rdata !== expected) fail($sformatf("read of 0x%03h gave %h, expected %h", address, rdata, expected));
      return;
    end

    // Bridge accesses
    expect_bridge = bridge_expect[k];
    if (write && offset == OFFSET_MASK_DATA && expect_bridge == BRIDGE_OPEN) expect_bridge = swap_expect[k];
    if (expect_bridge == BRIDGE_OPEN && error) fail($sformatf("ch%0d bridge access to 0x%03h completed with PSLVERR while open", k, address));
    if (expect_bridge == BRIDGE_CLOSED && !error) fail($sformatf("ch%0d bridge access to 0x%03h completed with OKAY while closed", k, address));
    if (error && waits != 0) fail($sformatf("ch%0d bridge access to 0x%03h answered PSLVERR after %0d wait states", k, address, waits));
    if (error) begin
      error_count_apb++;
      return;
    end
    okay_count++;
    if (!write) return;
    if (offset == OFFSET_COMMIT) begin
      config_t cfg;
      cfg = config_from_registers(reg_trigger[k], reg_timebase[k], reg_tile[k]);
      if (cfg.mask_half != committed[k].mask_half) swap_expect[k] = BRIDGE_CLOSED;
      committed[k] = cfg;
      boards[k].note_commit(low[k], high[k], cfg);
    end else begin
      boards[k].note_mask_write(high[k], 1 - int'(committed[k].mask_half), int'(reg_mask_addr[k]), int'(wdata[15:0]));
      reg_mask_addr[k] = (reg_mask_addr[k] + 1) & 32'h7F;
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [31:0] rdata;
    bit error;
    reg_access(1, address, data, strobe, rdata, error);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    reg_access(0, address, 0, 4'h0, data, error);
  endtask

  task automatic reg_check(logic [11:0] address);
    logic [31:0] data;
    reg_read(address, data);
  endtask

  // Read a bridge register; error set on PSLVERR
  task automatic bridge_read(int k, int offset, output logic [31:0] data, output bit error);
    reg_access(0, channel_address(k, offset), 0, 4'h0, data, error);
  endtask

  // ------------------------------------------------------------------
  // Status

  task automatic read_status_byte(int k, output logic [7:0] status);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    status = data[8*k +: 8];
  endtask

  // Poll STATUS until a byte matches under a mask
  task automatic wait_status(int k, logic [7:0] mask, logic [7:0] value, string what);
    logic [7:0] status;
    for (int i = 0; i < 2000; i++) begin
      read_status_byte(k, status);
      if ((status & mask) == value) return;
    end
    fail($sformatf("ch%0d STATUS never showed %s (last %h)", k, what, status));
  endtask

  // Read STATUS and compare the armed bit of the listed channels with the state the test set up
  task automatic expect_armed(bit [3:0] channels, bit armed, string what);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    for (int k = 0; k < 4; k++) begin
      if (channels[k] && data[8*k + 5] !== armed) fail($sformatf("ch%0d STATUS byte %h %s: armed bit %b, expected %b", k, data[8*k +: 8], what, data[8*k + 5], armed));
    end
    $display("[%0t] armed: STATUS %h %s", $time, data, what);
  endtask

  // ------------------------------------------------------------------
  // Channel control

  task automatic commit_config(int k, config_t cfg);
    bit error;
    logic [31:0] rdata;
    reg_write(channel_address(k, OFFSET_TRIGGER), {11'd0, cfg.source_channel, cfg.source, cfg.falling, cfg.level_high, cfg.level_low});
    reg_write(channel_address(k, OFFSET_TIMEBASE), {16'd0, cfg.decimation});
    reg_write(channel_address(k, OFFSET_TILE), {14'd0, cfg.mask_half, cfg.mask_enable, cfg.sweeps});
    reg_access(1, channel_address(k, OFFSET_COMMIT), 32'h1, 4'hF, rdata, error);
  endtask

  // RUN to 1 on a stopped channel, then wait for its bridge to open
  task automatic start_channel(int k);
    boards[k].note_restart(logs[k].size(), committed[k]);
    bridge_expect[k] = BRIDGE_EITHER;
    reg_write(channel_address(k, OFFSET_RUN), 32'h1);
    wait_status(k, 8'h03, 8'h01, "running");
    repeat (4) @(posedge apb_clk);
    bridge_expect[k] = BRIDGE_OPEN;
  endtask

  task automatic stop_channel(int k);
    bridge_expect[k] = BRIDGE_EITHER;
    boards[k].allow_cut($realtime + 100000.0);
    reg_write(channel_address(k, OFFSET_RUN), 32'h0);
    wait_status(k, 8'h03, 8'h02, "stopped");
    bridge_expect[k] = BRIDGE_CLOSED;
  endtask

  // ADC stop: request, acknowledge timed in ch_clk cycles from the first edge that samples it
  int worst_ack_cycles;

  task automatic adc_stop(int k, bit clock_off, output int cycles);
    int first_edge;
    realtime limit;
    bridge_expect[k] = BRIDGE_EITHER;
    boards[k].allow_cut($realtime + 100000.0);
    adc_stop_req[k] = 1'b1;
    first_edge = logs[k].size();
    limit = $realtime + 400 * ch_period;
    while (adc_stop_ack[k] !== 1'b1 && $realtime < limit) #0.1;
    cycles = logs[k].size() - 1 - first_edge;
    if (adc_stop_ack[k] !== 1'b1) begin
      fail($sformatf("ch%0d adc_stop_ack never rose", k));
      cycles = 999;
    end else if (cycles > 32) begin
      fail($sformatf("ch%0d adc_stop_ack rose %0d cycles after the first edge that sampled the request", k, cycles));
    end
    if (cycles > worst_ack_cycles && cycles < 999) worst_ack_cycles = cycles;
    if (clock_off) begin
      @(negedge ch_clk[k]);
      ch_clock_on[k] = 1'b0;
    end
  endtask

  // ADC release: clock first, then the request; the channel restarts when RUN is 1
  task automatic adc_release(int k);
    realtime limit;
    if (!ch_clock_on[k]) begin
      ch_clock_on[k] = 1'b1;
      repeat (3) @(posedge ch_clk[k]);
    end
    if (reg_run[k][0]) boards[k].note_restart(logs[k].size(), committed[k]);
    adc_stop_req[k] = 1'b0;
    limit = $realtime + 200 * ch_period;
    while (adc_stop_ack[k] !== 1'b0 && $realtime < limit) @(posedge ch_clk[k]);
    if (adc_stop_ack[k] !== 1'b0) fail($sformatf("ch%0d adc_stop_ack stayed high after the request fell", k));
    repeat (2) @(posedge ch_clk[k]);
  endtask

  // Acknowledge follows the ADC handshake alone
  for (genvar k = 0; k < 4; k++) begin : g_adc_check
    always @(adc_stop_ack[k]) begin
      if (apb_armed) begin
        if (adc_stop_ack[k] === 1'b1 && adc_stop_req[k] !== 1'b1) fail($sformatf("ch%0d adc_stop_ack rose without a request", k));
        if (adc_stop_ack[k] === 1'b0 && adc_stop_req[k] !== 1'b0) fail($sformatf("ch%0d adc_stop_ack fell under a high request", k));
        if (adc_stop_ack[k] !== 1'b0 && adc_stop_ack[k] !== 1'b1) fail($sformatf("ch%0d adc_stop_ack is %b", k, adc_stop_ack[k]));
      end
    end
  end

  // ADC stop requests and system resets end the armed state
  for (genvar k = 0; k < 4; k++) begin : g_armed_halt
    always @(posedge adc_stop_req[k]) armed_models[k].note_halt();
  end

  // The run's first reset falls at time 0, possibly before the models exist
  always @(negedge apb_rst_n) begin
    for (int k = 0; k < 4; k++) if (armed_models[k] != null) armed_models[k].note_system_reset();
  end

  // ------------------------------------------------------------------
  // Trigger handshakes

  realtime trig_out_rises [$];
  int      trig_out_delay_ns;

  initial begin
    trig_in_req = 1'b0;
    trig_out_ack = 1'b0;
    trig_out_delay_ns = 60;
  end

  always @(posedge trig_out_req) begin
    if (apb_armed && apb_rst_n === 1'b1) begin
      if (trig_out_ack !== 1'b0) fail("trig_out_req rose while trig_out_ack was high");
      trig_out_rises.push_back($realtime);
      fork
        begin
          #(trig_out_delay_ns);
          trig_out_ack = 1'b1;
          wait (trig_out_req !== 1'b1);
          #(trig_out_delay_ns);
          trig_out_ack = 1'b0;
        end
      join_none
    end
  end

  always @(negedge trig_out_req) begin
    if (apb_armed && apb_rst_n === 1'b1 && trig_out_ack !== 1'b1) fail("trig_out_req fell before trig_out_ack rose");
  end

  always @(trig_in_ack) begin
    if (apb_armed && apb_rst_n === 1'b1) begin
      if (trig_in_ack === 1'b1 && trig_in_req !== 1'b1) fail("trig_in_ack rose without trig_in_req");
      if (trig_in_ack === 1'b0 && trig_in_req !== 1'b0) fail("trig_in_ack fell before trig_in_req");
    end
  end

  // One external trigger event; routed to the listed channels, which are those with an
  // external source and an open link. trig_in_ack waits until each link's channel side has
  // seen the event through its two-stage synchronizer, so each listener's clock has risen
  // at least twice since trig_in_req rose.
  task automatic external_trigger(bit [3:0] listeners);
    realtime limit;
    int      edges [4];
    for (int k = 0; k < 4; k++) if (listeners[k]) boards[k].note_routed_event($realtime);
    for (int k = 0; k < 4; k++) edges[k] = logs[k].size();
    trig_in_req = 1'b1;
    limit = $realtime + 3000.0;
    while (trig_in_ack !== 1'b1 && $realtime < limit) #1;
    if (trig_in_ack !== 1'b1) fail("trig_in_ack never rose");
    else begin
      for (int k = 0; k < 4; k++) begin
        if (listeners[k] && logs[k].size() - edges[k] < 2) fail($sformatf("trig_in_ack rose after %0d rising edges of ch_clk%0d, before its link could take the event", logs[k].size() - edges[k], k));
      end
    end
    #37;
    trig_in_req = 1'b0;
    limit = $realtime + 3000.0;
    while (trig_in_ack !== 1'b0 && $realtime < limit) #1;
    if (trig_in_ack !== 1'b0) fail("trig_in_ack never fell");
  endtask

  // Every rise of trig_out_req follows a sweep start of the source channel
  task automatic check_trig_out(int source, realtime start_time, realtime end_time);
    int matched;
    realtime start;
    foreach (trig_out_rises[i]) begin
      if (trig_out_rises[i] < start_time || trig_out_rises[i] > end_time) continue;
      matched = 0;
      foreach (boards[source].all_starts[s]) begin
        start = logs[source].stamp[boards[source].all_starts[s].start];
        if (start <= trig_out_rises[i] && start + 1500.0 >= trig_out_rises[i]) matched = 1;
      end
      if (!matched) fail($sformatf("trig_out_req rose at %0t with no sweep start of ch%0d before it", trig_out_rises[i], source));
    end
    foreach (boards[source].all_starts[s]) begin
      start = logs[source].stamp[boards[source].all_starts[s].start];
      if (start < start_time + 1000.0 || start > end_time - 2000.0) continue;
      matched = 0;
      foreach (trig_out_rises[i]) if (start <= trig_out_rises[i] && start + 1500.0 >= trig_out_rises[i]) matched = 1;
      if (!matched) fail($sformatf("sweep start of ch%0d at %0t raised no trig_out_req", source, start));
    end
  endtask

  // Routed sweeps of a channel follow a sweep start of their source
  task automatic check_channel_routed(int k, int source);
    int matched;
    realtime start;
    realtime source_start;
    foreach (boards[k].all_starts[s]) begin
      if (boards[k].all_starts[s].lane != ROUTED_LANE || boards[k].all_starts[s].cfg.source != 2'(SOURCE_CHANNEL)) continue;
      if (int'(boards[k].all_starts[s].cfg.source_channel) != source) continue;
      start = logs[k].stamp[boards[k].all_starts[s].start];
      matched = 0;
      foreach (boards[source].all_starts[t]) begin
        source_start = logs[source].stamp[boards[source].all_starts[t].start];
        if (source_start <= start && source_start + 1500.0 >= start) matched = 1;
      end
      if (!matched) fail($sformatf("ch%0d routed sweep at %0t has no ch%0d start before it", k, start, source));
    end
  endtask

  // ------------------------------------------------------------------
  // Resets and outputs held in reset

  always @(posedge apb_clk) begin
    if (apb_rst_n === 1'b0 && apb_armed) begin
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready is %b during the apb reset", apb_pready));
      if (trig_in_ack !== 1'b0) fail($sformatf("trig_in_ack is %b during the apb reset", trig_in_ack));
      if (trig_out_req !== 1'b0) fail($sformatf("trig_out_req is %b during the apb reset", trig_out_req));
    end
  end

  task automatic power_on();
    // Pulse the resets twice, the first time ahead of the first clock edge.
    // A reset that a synchronizer flop drives falls with an edge only if
    // that flop was released in between, whatever the flops held at start.
    #0.2;
    apb_rst_n = 1'b0;
    disp_rst_n = 1'b0;
    #100;
    apb_rst_n = 1'b1;
    disp_rst_n = 1'b1;
    #200;
    apb_rst_n = 1'b0;
    disp_rst_n = 1'b0;
    adc_stop_req = 4'd0;
    ch_clock_on = 4'hF;
    worst_ack_cycles = 0;
    #400;
    apb_armed = 1;
    stream_armed = 1;
    @(negedge disp_clk);
    disp_rst_n = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_released_at = $realtime;
    $display("[%0t] resets released", $time);
  endtask

  // Pulse disp_rst_n; each packet open on the stream ends with the beats taken so far
  task automatic disp_reset(realtime width, bit at_negedge);
    disp_rst_n = 1'b0;
    disp_reset_at = $realtime;
    for (int k = 0; k < 4; k++) begin
      boards[k].note_disp_reset(open_beats[k]);
      open_beats[k].delete();
      tile_open[k] = 0;
    end
    #(width);
    if (at_negedge) @(negedge disp_clk);
    disp_rst_n = 1'b1;
  endtask

  // Reset values, unlisted addresses and closed bridges
  task automatic check_registers_after_reset();
    logic [31:0] data;
    bit error;
    reg_check(ADDR_ID);
    reg_read(ADDR_STATUS, data);
    if (data !== 32'h0202_0202) fail($sformatf("STATUS after reset is %h", data));
    reg_check(ADDR_TRIG_OUT);
    for (int k = 0; k < 4; k++) begin
      reg_check(channel_address(k, OFFSET_RUN));
      reg_check(channel_address(k, OFFSET_TRIGGER));
      reg_check(channel_address(k, OFFSET_TIMEBASE));
      reg_check(channel_address(k, OFFSET_TILE));
      reg_check(channel_address(k, OFFSET_MASK_ADDR));
      bridge_read(k, OFFSET_DROPS, data, error);
    end
    reg_check(12'h00C);
    reg_check(12'h0FC);
    reg_check(channel_address(1, 'h24));
    reg_check(channel_address(3, 'h3C));
    reg_check(12'h200);
    reg_check(12'hFFC);

    // Writes to unlisted addresses change nothing
    reg_write(12'h00C, 32'hFFFF_FFFF);
    reg_write(channel_address(0, 'h24), 32'hFFFF_FFFF);
    reg_write(channel_address(2, 'h3C), 32'hFFFF_FFFF);
    reg_write(12'h200, 32'hFFFF_FFFF);
    reg_write(12'h240, 32'hFFFF_FFFF);
    reg_check(ADDR_TRIG_OUT);
    for (int k = 0; k < 4; k++) begin
      reg_check(channel_address(k, OFFSET_RUN));
      reg_check(channel_address(k, OFFSET_TRIGGER));
      reg_check(channel_address(k, OFFSET_TIMEBASE));
      reg_check(channel_address(k, OFFSET_TILE));
      reg_check(channel_address(k, OFFSET_MASK_ADDR));
    end
    $display("[%0t] register reset values checked", $time);
  endtask

  // Read the write-only registers and write the read-only ones; each completes at once with OKAY
  task automatic exercise_unwritable(int k);
    logic [31:0] data;
    bit error;
    $display("[%0t] registers: write-only reads and read-only writes on ch%0d", $time, k);

    // Read COMMIT and MASK_DATA
    reg_check(channel_address(k, OFFSET_COMMIT));
    reg_check(channel_address(k, OFFSET_MASK_DATA));

    // Write DROPS, LOST_PACKETS, ID and STATUS
    reg_write(channel_address(k, OFFSET_DROPS), 32'hFFFF_FFFF);
    reg_write(channel_address(k, OFFSET_LOST_PACKETS), 32'hFFFF_FFFF, 4'b0011);
    reg_write(ADDR_ID, 32'h0000_0000);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);

    // Check that nothing moved
    reg_check(ADDR_ID);
    reg_check(ADDR_TRIG_OUT);
    reg_check(channel_address(k, OFFSET_RUN));
    reg_check(channel_address(k, OFFSET_TRIGGER));
    reg_check(channel_address(k, OFFSET_TIMEBASE));
    reg_check(channel_address(k, OFFSET_TILE));
    reg_check(channel_address(k, OFFSET_MASK_ADDR));

    // Read DROPS through the bridge, which the writes must have left alone
    bridge_read(k, OFFSET_DROPS, data, error);
  endtask

  // Register fields and strobes on one channel, restored afterwards
  task automatic exercise_fields(int k);
    logic [31:0] saved_trigger;
    logic [31:0] saved_timebase;
    logic [31:0] saved_tile;
    saved_trigger = reg_trigger[k];
    saved_timebase = reg_timebase[k];
    saved_tile = reg_tile[k];
    reg_write(channel_address(k, OFFSET_TRIGGER), 32'hFFFF_FFFF);
    reg_check(channel_address(k, OFFSET_TRIGGER));
    reg_write(channel_address(k, OFFSET_TRIGGER), 32'h0000_0000, 4'b0101);
    reg_check(channel_address(k, OFFSET_TRIGGER));
    reg_write(channel_address(k, OFFSET_TIMEBASE), 32'hFFFF_FFFF, 4'b0010);
    reg_check(channel_address(k, OFFSET_TIMEBASE));
    reg_write(channel_address(k, OFFSET_TILE), 32'hFFFF_FFFF, 4'b0100);
    reg_check(channel_address(k, OFFSET_TILE));
    reg_write(channel_address(k, OFFSET_TILE), 32'h5555_AAAA);
    reg_check(channel_address(k, OFFSET_TILE));
    reg_write(channel_address(k, OFFSET_TILE), 32'h0000_3300, 4'b0010);
    reg_check(channel_address(k, OFFSET_TILE));
    reg_write(channel_address(k, OFFSET_MASK_ADDR), 32'hFFFF_FF85, 4'b1110);
    reg_check(channel_address(k, OFFSET_MASK_ADDR));
    reg_write(channel_address(k, OFFSET_MASK_ADDR), 32'hFFFF_FFC5);
    reg_check(channel_address(k, OFFSET_MASK_ADDR));
    reg_write(channel_address(k, OFFSET_MASK_ADDR), 32'h0);
    reg_write(ADDR_TRIG_OUT, 32'hFFFF_FFFE);
    reg_check(ADDR_TRIG_OUT);
    reg_write(ADDR_TRIG_OUT, 32'h0);
    reg_write(channel_address(k, OFFSET_RUN), 32'hFFFF_FF00);
    reg_check(channel_address(k, OFFSET_RUN));
    reg_write(channel_address(k, OFFSET_TRIGGER), saved_trigger);
    reg_write(channel_address(k, OFFSET_TIMEBASE), saved_timebase);
    reg_write(channel_address(k, OFFSET_TILE), saved_tile);
    exercise_unwritable(k);
  endtask

  // ------------------------------------------------------------------
  // Common flows

  function automatic config_t make_config(int low, int high, bit falling, int source, int source_channel, int decimation, int sweeps, bit mask_enable, bit mask_half);
    config_t cfg;
    cfg.level_low = 8'(low);
    cfg.level_high = 8'(high);
    cfg.falling = falling;
    cfg.source = 2'(source);
    cfg.source_channel = 2'(source_channel);
    cfg.decimation = 16'(decimation);
    cfg.sweeps = 16'(sweeps);
    cfg.mask_enable = mask_enable;
    cfg.mask_half = mask_half;
    return cfg;
  endfunction

  // Start a channel and commit its configuration, generator to match
  task automatic bring_up_channel(int k, config_t cfg, int body, int period);
    gen_low[k] = int'(cfg.level_low);
    gen_high[k] = int'(cfg.level_high);
    gen_falling[k] = cfg.falling;
    gen_period[k] = period;
    body_mode[k] = body;
    gen_events[k] = 0;
    start_channel(k);
    commit_config(k, cfg);
    gen_events[k] = 1;
  endtask

  task automatic wait_tiles(int k, int count, realtime limit_ns);
    realtime limit;
    limit = $realtime + limit_ns;
    while (boards[k].tiles_checked + boards[k].tiles_mismatched + boards[k].tiles_unchecked < count && $realtime < limit) #500;
    if (boards[k].tiles_checked + boards[k].tiles_mismatched + boards[k].tiles_unchecked < count) fail($sformatf("ch%0d delivered %0d of %0d tiles in time", k, boards[k].tiles_checked, count));
  endtask

  // Wait until a channel is armed with no sweep or tile pending on the stream
  task automatic wait_quiet(int k);
    gen_events[k] = 0;
    #(200 * ch_period + 60000);
  endtask

  task automatic load_mask(int k, int pattern);
    int value;
    reg_write(channel_address(k, OFFSET_MASK_ADDR), 32'h0);
    for (int c = 0; c < COLUMNS; c++) begin
      case (pattern)
        0: value = 16'hFF00;
        1: value = (c == 0) ? 16'h00FF : {8'(pick(mix(k, c, 90), 150, 255)), 8'(pick(mix(k, c, 91), 0, 110))};
        2: value = (c == 0) ? 16'hFF00 : {8'(pick(mix(k, c, 92), 120, 255)), 8'(pick(mix(k, c, 93), 40, 140))};
        4: value = (c < 16) ? 16'h00FF : 16'hFF00;
        default: value = {8'(pick(mix(k, c, 94), 100, 255)), 8'(pick(mix(k, c, 95), 0, 100))};
      endcase
      reg_write(channel_address(k, OFFSET_MASK_DATA), value);
    end
  endtask

  // ------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    config_t cfg;
    real msps;
    $display("[%0t] workload: four channels at D = 2, three sweeps per tile", $time);
    for (int k = 0; k < 4; k++) begin
      cfg = make_config(64, 192, 0, SOURCE_OWN, 0, 1, 2, 0, 0);
      bring_up_channel(k, cfg, BODY_NORMAL, 290 + 7 * k);
    end
    for (int k = 0; k < 4; k++) wait_tiles(k, 4, 400000);
    msps = (boards[0].tile_sweep_cycles == 0) ? 0.0 : boards[0].tile_samples * 1000.0 / (boards[0].tile_sweep_cycles * ch_period);
    $display("FIGURE channel_msps %0.1f", msps);
    if (msps < 939.0 || msps > 941.0) fail($sformatf("channel 0 counted %0.1f MS/s into its tiles", msps));
  endtask

  task automatic test_window();
    config_t cfg;
    logic [31:0] drops;
    bit error;
    realtime limit;
    int cut_before;
    int cycles;
    $display("[%0t] window: 13-row window, queue drops and saturation", $time);
    cfg = make_config(64, 192, 0, SOURCE_OWN, 0, 1, 0, 0, 0);
    bring_up_channel(0, cfg, BODY_WIDE, 300);
    bring_up_channel(1, make_config(64, 192, 0, SOURCE_OWN, 0, 4, 1, 0, 0), BODY_FULL, 311);
    bring_up_channel(2, make_config(64, 192, 0, SOURCE_OWN, 0, 8, 0, 0, 0), BODY_FULL, 421);
    bring_up_channel(3, make_config(64, 192, 0, SOURCE_OWN, 0, 1, 0, 0, 0), BODY_MIXED, 333);

    // Thirteen rows: nothing queued beyond the window
    wait_tiles(0, 2, 200000);
    if (boards[0].drops_model != 0) fail("thirteen adjacent rows dropped hits in the model");
    $display("[%0t] window: 13 rows, %0d tiles", $time, boards[0].tiles_checked);

    // Fourteen rows, scattered rows and full queues
    body_mode[0] = BODY_FOURTEEN;
    wait_tiles(0, 4, 200000);
    body_mode[0] = BODY_FULL;
    wait_tiles(0, 6, 200000);
    body_mode[0] = BODY_SCATTER;
    valid_pct[0] = 85;
    wait_tiles(0, 8, 200000);

    // Banks 1 and 3 with their lowest word direct and the words above it queued;
    // the bank 3 body both primes and fires, so a body that does neither follows
    body_mode[0] = BODY_LOW;
    body_mode[1] = BODY_LOW;
    wait_tiles(0, 10, 200000);
    wait_tiles(1, boards[1].tiles_checked + 2, 200000);
    body_mode[0] = BODY_HIGH;
    wait_tiles(0, boards[0].tiles_checked + 2, 200000);

    // Bank 0 with word 0 direct and words 1 and 2 queued behind it through every queue slot
    body_mode[0] = BODY_BANK0;
    wait_tiles(0, boards[0].tiles_checked + 1, 200000);
    body_mode[0] = BODY_WIDE;
    $display("[%0t] window: %0d hits dropped on ch0 so far", $time, boards[0].drops_model);

    // Drop counters at rest, counting the sweeps of a tile not yet sent
    for (int k = 0; k < 4; k++) gen_events[k] = 0;
    #80000;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 3; i++) begin
        bridge_read(k, OFFSET_DROPS, drops, error);
        if (!error && drops !== 32'(boards[k].drops_model + boards[k].pending_drops())) fail($sformatf("ch%0d DROPS reads %0d, model %0d", k, drops, boards[k].drops_model + boards[k].pending_drops()));
        #(100 + 37 * i);
      end
      $display("[%0t] window: ch%0d DROPS %0d", $time, k, drops);
    end

    // Bins of 16 in byte 2 of bank 3's words, which the second sweep of each tile reads back
    valid_pct[0] = 100;
    body_mode[0] = BODY_FLAT;
    flat_value[0] = 120;
    commit_config(0, make_config(64, 192, 0, SOURCE_OWN, 0, 1, 1, 0, 0));
    gen_period[0] = 300;
    gen_events[0] = 1;
    wait_tiles(0, boards[0].tiles_checked + 2, 200000);
    gen_events[0] = 0;

    // Saturation: one flat column pattern over 34 cycles per column
    flat_value[0] = 150;
    cfg = make_config(64, 192, 0, SOURCE_OWN, 0, 33, 0, 0, 0);
    commit_config(0, cfg);
    gen_period[0] = 128 * 34 + 200;
    gen_events[0] = 1;
    wait_tiles(0, boards[0].tiles_checked + 1, 200000);
    $display("[%0t] window: %0d bins at 255 on ch0", $time, boards[0].saturated_bins);
    if (boards[0].saturated_bins == 0) fail("no bin reached 255");

    // Stop just after the header of a sweep that follows a tile: the cut closes a sweep
    limit = $realtime + 100000.0;
    while (!(open_beats[0].size() == 1 && open_beats[0][0].user == 2'b00) && $realtime < limit) @(posedge disp_clk);
    if (open_beats[0].size() != 1) fail("ch0 sent no sweep header after its tile");
    cut_before = boards[0].sweeps_cut;
    adc_stop(0, 0, cycles);
    #2000;
    if (boards[0].sweeps_cut != cut_before + 1) fail($sformatf("ch0 closed %0d cut sweeps after a stop behind a header", boards[0].sweeps_cut - cut_before));
    adc_release(0);
  endtask

  task automatic test_mask();
    config_t cfg;
    logic [31:0] rdata;
    bit error;
    logic [7:0] status;
    $display("[%0t] mask: loads, swaps and pending writes", $time);
    for (int k = 1; k < 4; k++) begin
      bring_up_channel(k, make_config(64, 192, 0, SOURCE_OWN, 0, 1 + k, 0, 0, 0), BODY_NORMAL, 300 + 11 * k);
      load_mask(k, 3);
      commit_config(k, make_config(64, 192, 0, SOURCE_OWN, 0, 1 + k, 0, 1, 1));
      wait_status(k, 8'h1B, 8'h09, "half 1 in use");
      swap_expect[k] = BRIDGE_OPEN;
    end

    // Load half 1 while half 0 is committed, then commit it with the test on
    cfg = make_config(64, 192, 0, SOURCE_OWN, 0, 1, 2, 0, 0);
    bring_up_channel(0, cfg, BODY_NORMAL, 128 * 2 + 6);
    gen_events[0] = 0;
    load_mask(0, 1);
    reg_check(channel_address(0, OFFSET_MASK_ADDR));

    // Rewrite columns 10 to 12 of half 1 with partial strobes. MASK_DATA takes bits 15:0 of
    // pwdata whatever the strobes, so the bytes left unstrobed here are still the new limits.
    reg_write(channel_address(0, OFFSET_MASK_ADDR), 32'd10);
    reg_write(channel_address(0, OFFSET_MASK_DATA), 32'h0000_FF00);
    reg_write(channel_address(0, OFFSET_MASK_DATA), 32'h0000_0080, 4'b0001);
    reg_write(channel_address(0, OFFSET_MASK_DATA), 32'h0000_C000, 4'b0010);
    reg_check(channel_address(0, OFFSET_MASK_ADDR));
    cfg.mask_enable = 1;
    cfg.mask_half = 1;
    commit_config(0, cfg);
    wait_status(0, 8'h1B, 8'h09, "half 1 in use");
    swap_expect[0] = BRIDGE_OPEN;

    // Load half 0 and acquire with half 1
    load_mask(0, 2);
    gen_events[0] = 1;
    wait_tiles(0, 2, 100000);

    // Swap while armed with no trigger: writes refused until the next arm
    gen_events[0] = 0;
    #20000;
    cfg.mask_half = 0;
    commit_config(0, cfg);
    read_status_byte(0, status);
    if (status[4] !== 1'b1) fail($sformatf("ch0 STATUS %h shows no pending swap", status));
    reg_write(channel_address(0, OFFSET_MASK_ADDR), 32'd5);
    for (int i = 0; i < 3; i++) reg_write(channel_address(0, OFFSET_MASK_DATA), 32'h1234);
    reg_check(channel_address(0, OFFSET_MASK_ADDR));

    // Triggers resume: the sweep after the next arm uses half 0 from column 0
    gen_events[0] = 1;
    wait_tiles(0, 4, 100000);
    wait_status(0, 8'h18, 8'h00, "half 0 in use");
    swap_expect[0] = BRIDGE_OPEN;
    load_mask(0, 3);

    // Restart keeps the committed half
    stop_channel(0);
    start_channel(0);
    wait_status(0, 8'h18, 8'h00, "half 0 after restart");
    wait_tiles(0, 6, 100000);

    // Restart ch3 with half 1 committed, reading STATUS from the RUN write on. The partition shows
    // half 0 while it is held in reset, for only a few apb_clk cycles, and that is no pending swap.
    stop_channel(3);
    boards[3].note_restart(logs[3].size(), committed[3]);
    bridge_expect[3] = BRIDGE_EITHER;
    reg_write(channel_address(3, OFFSET_RUN), 32'h1);
    for (int i = 0; i < 12; i++) begin
      read_status_byte(3, status);
      if (status[4] !== 1'b0) fail($sformatf("ch3 STATUS %h shows a pending swap during its restart", status));
    end

    // Check that the bridge opened and takes a mask write
    wait_status(3, 8'h03, 8'h01, "running");
    repeat (4) @(posedge apb_clk);
    bridge_expect[3] = BRIDGE_OPEN;
    reg_write(channel_address(3, OFFSET_MASK_DATA), 32'h0000_FF00);
    wait_status(3, 8'h18, 8'h08, "half 1 after restart");
    $display("[%0t] mask: ch3 restarted on half 1 with no swap pending", $time);

    // Repeat the unwritable accesses with every bridge open
    for (int k = 0; k < 4; k++) exercise_unwritable(k);

    // Fails only with the test enabled
    cfg.mask_enable = 0;
    commit_config(0, cfg);
    wait_tiles(0, 8, 100000);
    for (int k = 0; k < 4; k++) begin
      $display("[%0t] mask: %0d fails counted on ch%0d", $time, boards[k].fails_seen, k);
      if (boards[k].fails_seen == 0) fail($sformatf("the mask test never failed a sample on ch%0d", k));
    end
  endtask

  task automatic test_resets();
    config_t cfg;
    logic [31:0] rdata;
    bit error;
    int waits;
    int low [4];
    int high [4];
    int cycles;
    realtime limit;
    int unchecked_before [4];
    longint beats_before;
    int tiles_before;
    int number_before;
    int tiles_target [4];
    realtime released_at;
    logic [7:0] status;
    int polls;
    $display("[%0t] resets: channel restart, disp reset, apb reset in mid-traffic", $time);
    for (int k = 0; k < 4; k++) bring_up_channel(k, make_config(64, 192, 0, SOURCE_OWN, 0, 1, 0, 0, 0), BODY_NORMAL, 300 + 13 * k);
    wait_tiles(0, 1, 200000);

    // Channel restart alone, with RUN read back from every channel while only ch1 is stopped
    stop_channel(1);
    for (int k = 0; k < 4; k++) reg_check(channel_address(k, OFFSET_RUN));

    // Restart ch1 with its generator quiet: not armed through the bank clear, then armed with no event pending
    gen_events[1] = 0;
    start_channel(1);
    expect_armed(4'b0010, 0, "while ch1 clears its banks after its restart");
    #(700 * ch_period);
    expect_armed(4'b0010, 1, "while ch1 waits for a trigger");
    #1000;
    gen_events[1] = 1;
    $display("[%0t] resets: ch1 restarted", $time);
    wait_tiles(1, 2, 200000);

    // Disp reset with ch3 stopped and its clock off, ch0 sending a tile with its generator quiet
    adc_stop(3, 1, cycles);
    while (!(tile_open[0] && tile_beats_seen[0] > 100)) @(posedge disp_clk);
    gen_events[0] = 0;
    #3.3;
    disp_reset(47.0, 1);
    released_at = $realtime;
    $display("[%0t] resets: disp reset released", $time);

    // Check ch0 not armed while it discards the rest of its tile
    expect_armed(4'b0001, 0, "in the first access after the disp reset, while ch0 reads out its tile");

    // Poll until ch0 waits for a trigger. The read-out goes on at a beat per cycle after the reset,
    // so it ends within 1,200 cycles. The generator resumes as soon as ch0 shows armed, before its
    // next event, so that the rest of the run sees the same sweeps.
    limit = released_at + 1200 * ch_period;
    polls = 0;
    do begin
      read_status_byte(0, status);
      polls++;
    end while (status[5] !== 1'b1 && $realtime < limit);
    gen_events[0] = 1;
    if (status[5] !== 1'b1) fail($sformatf("ch0 STATUS %h not armed 1,200 cycles after the disp reset, its generator quiet", status));
    $display("[%0t] armed: ch0 armed %0.0f ns after the disp reset, %0d reads", $time, $realtime - released_at, polls);
    #(released_at + 20000.0 - $realtime);
    adc_release(3);
    wait_tiles(3, 1, 200000);
    wait_tiles(0, 3, 200000);

    // Disp reset between two disp_clk edges with every channel inside a packet, then ch0
    // restarted before it sends again. A packet lost to the reset gets no cut beat, neither
    // when the stream side comes out of reset nor when ch0's writer is reset.
    limit = $realtime + 100000.0;
    do @(negedge disp_clk);
    while (!(open_beats[0].size() > 0 && open_beats[1].size() > 0 && open_beats[2].size() > 0 && open_beats[3].size() > 0) && $realtime < limit);
    if (!(open_beats[0].size() > 0 && open_beats[1].size() > 0 && open_beats[2].size() > 0 && open_beats[3].size() > 0)) fail("the four channels were never inside packets together");
    $display("[%0t] resets: disp reset inside packets of %0d, %0d, %0d and %0d beats", $time, open_beats[0].size(), open_beats[1].size(), open_beats[2].size(), open_beats[3].size());
    for (int k = 0; k < 4; k++) unchecked_before[k] = boards[k].tiles_unchecked;
    beats_before = channel_beats[0];
    #1;
    disp_reset(3.0, 0);
    adc_stop(0, 0, cycles);
    adc_release(0);
    if (channel_beats[0] != beats_before) fail($sformatf("ch0 sent %0d beats between the disp reset and its restart", channel_beats[0] - beats_before));
    $display("[%0t] resets: ch0 restarted after the disp reset", $time);
    for (int k = 0; k < 4; k++) wait_tiles(k, boards[k].tiles_checked + boards[k].tiles_unchecked + boards[k].tiles_mismatched + 1, 300000);
    for (int k = 0; k < 4; k++) begin
      if (boards[k].tiles_unchecked != unchecked_before[k]) fail($sformatf("ch%0d left a tile unchecked after the disp reset", k));
    end

    // Disp reset held from a ch2 sweep header to past the end of that sweep: the tile read out
    // meanwhile waits for the stream and arrives whole
    limit = $realtime + 100000.0;
    do @(negedge disp_clk);
    while (!(open_beats[2].size() == 1 && open_beats[2][0].user == 2'b00) && $realtime < limit);
    if (open_beats[2].size() != 1) fail("ch2 sent no sweep header");
    tiles_before = boards[2].tiles_checked;
    number_before = boards[2].last_tile_number;
    #1.3;
    disp_reset((COLUMNS * 2 + 100) * ch_period, 1);
    $display("[%0t] resets: disp reset held over the end of a ch2 sweep", $time);
    wait_tiles(2, boards[2].tiles_checked + boards[2].tiles_unchecked + boards[2].tiles_mismatched + 1, 200000);
    if (boards[2].tiles_checked != tiles_before + 1 || boards[2].last_tile_number != ((number_before + 1) & 16'hFFFF)) fail("ch2 delivered no whole tile for the sweep under the disp reset");

    // System reset while ch3 is inside a sweep packet and ch2 inside a tile packet: every channel cut
    // and stopped. Each cut beat must carry its own packet's type, whichever beat the stream took before it.
    for (int i = 0; i < 40000 && !(open_beats[3].size() > 2 && !tile_open[3] && tile_open[2]); i++) @(posedge disp_clk);
    if (!(open_beats[3].size() > 2 && !tile_open[3] && tile_open[2])) fail("ch3 was never inside a sweep packet while ch2 sent a tile");
    for (int k = 0; k < 4; k++) begin
      boards[k].allow_cut($realtime + 100000.0);
      boards[k].allow_zero_cut($realtime + 100000.0);
    end
    #1.7;
    apb_rst_n = 1'b0;
    #60;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_released_at = $realtime;
    reset_register_model();

    // First cycle after the release
    apb_access(0, ADDR_ID, 0, 0, rdata, error, waits, low, high);
    if (rdata !== 32'hAC51_0408 || error) fail($sformatf("first read after the apb reset gave %h, error %0b", rdata, error));
    $display("[%0t] resets: first access after the apb reset took %0d wait states", $time, waits);
    check_registers_after_reset();
    #5000;

    // Restart every channel with its generator quiet, then commit and let the events run
    for (int k = 0; k < 4; k++) begin
      gen_events[k] = 0;
      start_channel(k);
      expect_armed(4'(1 << k), 0, $sformatf("while ch%0d clears its banks after the apb reset", k));
    end
    #(700 * ch_period);
    expect_armed(4'hF, 1, "while every channel waits for a trigger after the apb reset");
    #1000;
    for (int k = 0; k < 4; k++) begin
      commit_config(k, make_config(64, 192, 0, SOURCE_OWN, 0, 1, 0, 0, 0));
      gen_events[k] = 1;
    end

    // Take every channel's target before waiting, so that a tile delivered meanwhile is not waited for twice
    for (int k = 0; k < 4; k++) tiles_target[k] = boards[k].tiles_checked + boards[k].tiles_unchecked + boards[k].tiles_mismatched + 1;
    for (int k = 0; k < 4; k++) wait_tiles(k, tiles_target[k], 300000);
  endtask

  task automatic test_backpressure();
    logic [31:0] lost;
    bit error;
    $display("[%0t] backpressure: D = 2, long stalls", $time);
    for (int k = 0; k < 4; k++) begin
      boards[k].expect_no_loss = 0;
      bring_up_channel(k, make_config(64, 192, 0, SOURCE_OWN, 0, 1, 7, 0, 0), BODY_NORMAL, 300 + 9 * k);
    end
    ready_mode = 2;
    #250000;
    ready_mode = 0;
    #30000;
    for (int k = 0; k < 4; k++) gen_events[k] = 0;
    #80000;
    for (int k = 0; k < 4; k++) begin
      bridge_read(k, OFFSET_LOST_PACKETS, lost, error);
      $display("[%0t] backpressure: ch%0d LOST_PACKETS %0d, sweep numbers skipped %0d, lost beats %0d", $time, k, lost, boards[k].lost_seen, boards[k].beats_lost);
      if (!error && lost !== 32'(boards[k].lost_seen)) fail($sformatf("ch%0d LOST_PACKETS %0d, model %0d", k, lost, boards[k].lost_seen));
    end

    // Stops behind a full staging queue, with every sample of columns 0 to 15 failing the mask
    load_mask(0, 4);
    commit_config(0, make_config(64, 192, 0, SOURCE_OWN, 0, 1, 7, 1, 1));
    gen_period[0] = 300;
    gen_events[0] = 1;
    stage_cut(0, 1);
    stage_cut(0, 0);
    #5000;
  endtask

  // Stop a channel early in a sweep while its staging queue is full, holding the previous sweep's
  // closing beat behind a stalled stream. With aligned set the stall starts once the channel has
  // handed over a multiple of four beats, which leaves the queue's read pointer at 3 when the
  // tile FIFO has taken its three words. Otherwise a few beats pass late in the first sweep, so
  // that one data beat reaches the tile FIFO after a long wait.
  task automatic stage_cut(int k, bit aligned);
    int cycles;
    int cut_before;
    longint mark;
    longint handed;
    int first;
    int second;
    realtime limit;

    // Restart with an empty queue and a free stream
    ready_mode = 0;
    adc_stop(k, 0, cycles);
    adc_release(k);
    wait_status(k, 8'h03, 8'h01, "running");
    bridge_expect[k] = BRIDGE_OPEN;
    mark = channel_beats[k];
    cut_before = boards[k].sweeps_cut;

    // Stall the stream a few data beats into the first sweep
    @(negedge disp_clk);
    ready_mode = 3;
    axis_tready = 1'b1;
    limit = $realtime + 60000.0;
    forever begin
      @(negedge disp_clk);
      #0.5;
      handed = channel_beats[k] - mark + ((axis_tvalid === 1'b1 && axis_tid == 2'(k)) ? 1 : 0);
      if ((channel_beats[k] - mark >= 5 && (!aligned || handed % 4 == 0)) || $realtime > limit) break;
    end
    axis_tready = 1'b0;
    if (channel_beats[k] - mark < 5) fail($sformatf("ch%0d sent %0d beats after its restart", k, channel_beats[k] - mark));

    // Sweep starts from the generator's events
    first = logs[k].size();
    while ((first + gen_offset[k]) % gen_period[k] != 4) first--;
    second = first + gen_period[k];
    $display("[%0t] backpressure: ch%0d stalled after %0d beats, sweeps at cycles %0d and %0d", $time, k, handed, first, second);

    // Let a few beats through late in the first sweep
    if (!aligned) begin
      while (logs[k].size() < first + 200) @(posedge ch_clk[k]);
      repeat (8) @(negedge disp_clk);
      #0.5;
      axis_tready = 1'b1;
      repeat (8) @(negedge disp_clk);
      #0.5;
      axis_tready = 1'b0;
    end

    // Stop early in the second sweep, then free the stream
    while (logs[k].size() < second + 16) @(posedge ch_clk[k]);
    boards[k].allow_cut($realtime + 100000.0);
    bridge_expect[k] = BRIDGE_EITHER;
    adc_stop_req[k] = 1'b1;
    repeat (10) @(posedge ch_clk[k]);
    ready_mode = 0;
    limit = $realtime + 400 * ch_period;
    while (adc_stop_ack[k] !== 1'b1 && $realtime < limit) @(posedge ch_clk[k]);
    if (adc_stop_ack[k] !== 1'b1) fail($sformatf("ch%0d adc_stop_ack never rose after a stop behind a stalled stream", k));
    #2000;
    if (boards[k].sweeps_cut != cut_before + 1) fail($sformatf("ch%0d closed %0d cut sweeps after a stop behind a full staging queue", k, boards[k].sweeps_cut - cut_before));
    adc_release(k);
    wait_status(k, 8'h03, 8'h01, "running");
    bridge_expect[k] = BRIDGE_OPEN;
  endtask

  task automatic test_apb_stop();
    logic [31:0] rdata;
    bit error;
    int cycles;
    config_t cfg;
    $display("[%0t] apb_stop: bridge accesses around stops", $time);
    for (int k = 0; k < 4; k++) bring_up_channel(k, make_config(64, 192, 0, SOURCE_OWN, 0, 1, 0, 0, 0), BODY_NORMAL, 300 + 5 * k);
    for (int round = 0; round < 4; round++) begin
      int k;
      bit by_adc;
      k = round % 2;
      by_adc = round >= 2;
      $display("[%0t] apb_stop: round %0d on ch%0d by %s", $time, round, k, by_adc ? "ADC" : "APB");
      fork
        begin
          #(3000 + 700 * round);
          if (by_adc) begin
            adc_stop(k, round == 3, cycles);
          end else begin
            bridge_expect[k] = BRIDGE_EITHER;
            swap_expect[k] = BRIDGE_EITHER;
            boards[k].allow_cut($realtime + 100000.0);
            reg_write(channel_address(k, OFFSET_RUN), 32'h0);
          end
        end
        begin
          bridge_expect[k] = BRIDGE_EITHER;
          swap_expect[k] = BRIDGE_EITHER;
          for (int i = 0; i < 30; i++) begin
            reg_post(1, channel_address(k, OFFSET_TIMEBASE), 32'(1 + i % 3));
            reg_post(1, channel_address(k, OFFSET_COMMIT), 32'h0);
            reg_post(1, channel_address(k, OFFSET_MASK_DATA), 32'(16'hF000 + i));
            reg_post(0, channel_address(k, OFFSET_DROPS), 32'h0);
            reg_post(0, channel_address(k, OFFSET_LOST_PACKETS), 32'h0);
            reg_drain();
          end
        end
      join
      if (by_adc) begin
        bridge_expect[k] = BRIDGE_CLOSED;
        reg_check(channel_address(k, OFFSET_MASK_ADDR));
        reg_access(1, channel_address(k, OFFSET_COMMIT), 32'h0, 4'hF, rdata, error);
        adc_release(k);
        wait_status(k, 8'h03, 8'h01, "running");
        repeat (4) @(posedge apb_clk);
        bridge_expect[k] = BRIDGE_OPEN;
      end else begin
        wait_status(k, 8'h03, 8'h02, "stopped");
        bridge_expect[k] = BRIDGE_CLOSED;
        reg_check(channel_address(k, OFFSET_MASK_ADDR));
        reg_write(channel_address(k, OFFSET_TIMEBASE), 32'd7);
        reg_access(1, channel_address(k, OFFSET_COMMIT), 32'h0, 4'hF, rdata, error);
        start_channel(k);
      end
      swap_expect[k] = BRIDGE_OPEN;
      reg_check(channel_address(k, OFFSET_MASK_ADDR));
      wait_tiles(k, boards[k].tiles_checked + 2, 200000);
    end
  endtask

  task automatic test_overlap();
    int cycles;
    logic [7:0] status;
    $display("[%0t] overlap: APB and ADC stops in every order", $time);
    for (int k = 0; k < 4; k++) bring_up_channel(k, make_config(64, 192, 0, SOURCE_OWN, 0, 1, 0, 0, 0), BODY_NORMAL, 300 + 3 * k);
    wait_tiles(0, 1, 200000);

    // APB first, then the ADC; RUN back to 1 under the request
    $display("[%0t] overlap: APB stop, then ADC stop", $time);
    stop_channel(0);
    if (adc_stop_ack[0] !== 1'b0) fail("ch0 acknowledged an APB stop");
    adc_stop(0, 0, cycles);
    wait_status(0, 8'h07, 8'h06, "stopped under the ADC request");
    reg_write(channel_address(0, OFFSET_RUN), 32'h1);
    #3000;
    if (adc_stop_ack[0] !== 1'b1) fail("ch0 acknowledge fell when RUN rose under the request");
    read_status_byte(0, status);
    if (status[1:0] !== 2'b10) fail($sformatf("ch0 restarted under an ADC request, STATUS %h", status));
    adc_release(0);
    wait_status(0, 8'h03, 8'h01, "running");
    bridge_expect[0] = BRIDGE_OPEN;
    wait_tiles(0, boards[0].tiles_checked + 1, 200000);

    // ADC first, then APB; the request falls while RUN is 0
    $display("[%0t] overlap: ADC stop, then APB stop", $time);
    adc_stop(0, 1, cycles);
    reg_write(channel_address(0, OFFSET_RUN), 32'h0);
    #2000;
    ch_clock_on[0] = 1'b1;
    #200;
    adc_release(0);
    #3000;
    read_status_byte(0, status);
    if (status[1:0] !== 2'b10) fail($sformatf("ch0 restarted with RUN at 0, STATUS %h", status));
    start_channel(0);
    wait_tiles(0, boards[0].tiles_checked + 1, 200000);

    // Both together, and RUN toggled during the ADC stop
    $display("[%0t] overlap: both together, RUN toggled", $time);
    fork
      adc_stop(1, 0, cycles);
      begin
        boards[1].allow_cut($realtime + 100000.0);
        bridge_expect[1] = BRIDGE_EITHER;
        reg_write(channel_address(1, OFFSET_RUN), 32'h0);
      end
    join
    for (int i = 0; i < 6; i++) begin
      reg_write(channel_address(1, OFFSET_RUN), 32'(i % 2 == 0));
      #700;
      if (adc_stop_ack[1] !== 1'b1) fail("ch1 acknowledge fell while RUN toggled under the request");
    end
    reg_write(channel_address(1, OFFSET_RUN), 32'h1);
    adc_release(1);
    wait_status(1, 8'h03, 8'h01, "running");
    bridge_expect[1] = BRIDGE_OPEN;

    // ADC request while the APB stop is still draining
    fork
      begin
        boards[2].allow_cut($realtime + 100000.0);
        bridge_expect[2] = BRIDGE_EITHER;
        reg_write(channel_address(2, OFFSET_RUN), 32'h0);
      end
      begin
        #25;
        adc_stop(2, 1, cycles);
      end
    join
    #1500;
    adc_release(2);
    #2000;
    read_status_byte(2, status);
    if (status[1:0] !== 2'b10) fail($sformatf("ch2 restarted with RUN at 0, STATUS %h", status));
    start_channel(2);
    for (int k = 0; k < 3; k++) wait_tiles(k, boards[k].tiles_checked + 1, 200000);
  endtask

  task automatic test_stop_all();
    int cycles [4];
    realtime limit;
    $display("[%0t] stop_all: four channels stop while reading out tiles", $time);
    for (int k = 0; k < 4; k++) bring_up_channel(k, make_config(64, 192, 0, SOURCE_OWN, 0, 1, 0, 0, 0), BODY_NORMAL, 300 + 2 * k);
    for (int round = 0; round < 2; round++) begin
      limit = $realtime + 300000;
      while (!(tile_open[0] && tile_open[1] && tile_open[2] && tile_open[3]) && $realtime < limit) @(posedge disp_clk);
      if (!(tile_open[0] && tile_open[1] && tile_open[2] && tile_open[3])) fail("the four channels never sent tiles together");
      #(1.3 * round);
      fork
        adc_stop(0, round == 1, cycles[0]);
        adc_stop(1, 0, cycles[1]);
        adc_stop(2, round == 1, cycles[2]);
        adc_stop(3, 0, cycles[3]);
      join
      $display("[%0t] stop_all: acknowledges after %0d %0d %0d %0d cycles", $time, cycles[0], cycles[1], cycles[2], cycles[3]);
      #2000;
      for (int k = 0; k < 4; k++) begin
        adc_release(k);
        bridge_expect[k] = BRIDGE_EITHER;
      end
      for (int k = 0; k < 4; k++) begin
        wait_status(k, 8'h03, 8'h01, "running");
        bridge_expect[k] = BRIDGE_OPEN;
      end
    end
    $display("FIGURE stop_ack_cycles %0d", worst_ack_cycles);
    $display("[%0t] stop_all: worst acknowledge %0d cycles", $time, worst_ack_cycles);
  endtask

  // One leader on its own trigger, with external listeners and followers
  task automatic trigger_part(int leader, bit [3:0] listeners, bit [3:0] followers);
    int part_sweeps [4];
    realtime enabled_at;
    realtime disabled_at;
    $display("[%0t] triggers: ch%0d leads, external %b, followers %b", $time, leader, listeners, followers);
    trig_out_rises.delete();
    for (int k = 0; k < 4; k++) part_sweeps[k] = boards[k].sweeps_checked;
    gen_events[leader] = 1;
    gen_period[leader] = 307 + 2 * leader;
    commit_config(leader, make_config(gen_low[leader], gen_high[leader], gen_falling[leader], SOURCE_OWN, 0, 1, 0, 0, 0));
    for (int k = 0; k < 4; k++) begin
      if (listeners[k]) commit_config(k, make_config(gen_low[k], gen_high[k], gen_falling[k], SOURCE_EXTERNAL, 3 - k, 1, 3, 0, 0));
      if (followers[k]) commit_config(k, make_config(gen_low[k], gen_high[k], gen_falling[k], SOURCE_CHANNEL, leader, 1, 0, 0, 0));
    end
    reg_write(ADDR_TRIG_OUT, 32'(1 + 2 * leader));
    enabled_at = $realtime;
    for (int i = 0; i < 8; i++) begin
      #5000;
      external_trigger(listeners);
    end
    wait_tiles(leader, boards[leader].tiles_checked + 2, 200000);
    reg_write(ADDR_TRIG_OUT, 32'h0);
    disabled_at = $realtime;

    // Wait for the packet of the last sweep, since a rise just before the disable is matched only
    // once its sweep has reached the stream
    #6000;
    check_trig_out(leader, enabled_at, disabled_at);
    for (int k = 0; k < 4; k++) begin
      if (followers[k]) check_channel_routed(k, leader);
      if ((listeners[k] || followers[k] || k == leader) && boards[k].sweeps_checked < part_sweeps[k] + 2) fail($sformatf("ch%0d swept fewer than twice with ch%0d leading", k, leader));
    end
  endtask

  task automatic test_triggers();
    int cycles;
    realtime enabled_at;
    realtime disabled_at;
    $display("[%0t] triggers: external, channel and trigger output", $time);
    bring_up_channel(0, make_config(70, 110, 1, SOURCE_OWN, 0, 1, 0, 0, 0), BODY_NORMAL, 300);
    bring_up_channel(1, make_config(64, 192, 0, SOURCE_EXTERNAL, 0, 1, 0, 0, 0), BODY_NORMAL, 1000000);
    bring_up_channel(2, make_config(64, 192, 0, SOURCE_EXTERNAL, 3, 1, 0, 0, 0), BODY_NORMAL, 1000000);
    bring_up_channel(3, make_config(64, 192, 0, SOURCE_CHANNEL, 0, 1, 0, 0, 0), BODY_NORMAL, 1000000);
    for (int k = 1; k < 4; k++) gen_events[k] = 0;
    reg_write(ADDR_TRIG_OUT, 32'h1);
    enabled_at = $realtime;

    // External events while ch2 runs, then with ch2 stopped and its clock off
    for (int i = 0; i < 8; i++) begin
      #(4000 + 1000 * (i % 3));
      external_trigger(4'b0110);
    end
    $display("[%0t] triggers: ch2 stops with its clock off", $time);
    adc_stop(2, 1, cycles);
    for (int i = 0; i < 6; i++) begin
      #(4000 + 1000 * (i % 3));
      external_trigger(4'b0010);
    end
    adc_release(2);
    wait_status(2, 8'h03, 8'h01, "running");
    bridge_expect[2] = BRIDGE_OPEN;
    #10000;
    for (int i = 0; i < 6; i++) begin
      #(4000 + 1000 * (i % 3));
      external_trigger(4'b0110);
    end

    // A listener on a slow clock: trig_in_ack waits for its channel side
    $display("[%0t] triggers: ch1 clocked at 5 MHz for three external events", $time);
    @(negedge ch_clk[1]);
    ch_slow_half[1] = 100.0;
    for (int i = 0; i < 3; i++) begin
      #4000;
      external_trigger(4'b0110);
    end
    @(negedge ch_clk[1]);
    ch_slow_half[1] = 0.0;
    wait_tiles(0, 6, 200000);
    reg_write(ADDR_TRIG_OUT, 32'h0);
    disabled_at = $realtime;

    // Wait for the packet of the last sweep, since a rise just before the disable is matched only
    // once its sweep has reached the stream
    #6000;
    check_trig_out(0, enabled_at, disabled_at);
    check_channel_routed(3, 0);
    if (boards[3].sweeps_checked < 2) fail("ch3 followed ch0 fewer than twice");
    if (boards[1].sweeps_checked == 0 || boards[2].sweeps_checked == 0 || boards[3].sweeps_checked == 0) fail("a routed channel never swept");

    // Own trigger on ch1, which ch2 follows; ch0 and ch3 external
    trigger_part(1, 4'b1001, 4'b0100);

    // Own trigger on ch3, which the others follow
    trigger_part(3, 4'b0000, 4'b0111);

    // Own trigger on ch2, which ch0 and ch3 follow; ch1 external
    trigger_part(2, 4'b0010, 4'b1001);
    $display("[%0t] triggers: sweeps ch0 %0d ch1 %0d ch2 %0d ch3 %0d", $time, boards[0].sweeps_checked, boards[1].sweeps_checked, boards[2].sweeps_checked, boards[3].sweeps_checked);
  endtask

  task automatic test_commit();
    config_t cfg;
    int cut_before;
    $display("[%0t] commit: timebase change mid-tile, empty commit, half-only commit", $time);
    for (int k = 1; k < 4; k++) bring_up_channel(k, make_config(64, 192, 0, SOURCE_OWN, 0, 1, 2, 0, 0), BODY_NORMAL, 300 + 23 * k);
    cfg = make_config(64, 192, 0, SOURCE_OWN, 0, 1, 1, 0, 0);
    bring_up_channel(0, cfg, BODY_NORMAL, 300);
    wait_tiles(0, 1, 200000);

    // New timebase in the middle of a tile's sweeps
    #1500;
    cfg.decimation = 2;
    commit_config(0, cfg);
    gen_period[0] = 128 * 3 + 50;
    wait_tiles(0, 3, 200000);

    // New timebase while a tile is being sent
    while (!(tile_open[0] && tile_beats_seen[0] > 50)) @(posedge disp_clk);
    cfg.decimation = 1;
    commit_config(0, cfg);
    gen_period[0] = 300;
    wait_tiles(0, 5, 200000);

    // A commit that changes nothing, then one that changes only the half
    commit_config(0, cfg);
    wait_tiles(0, 6, 200000);
    load_mask(0, 0);
    cfg.mask_half = 1;
    commit_config(0, cfg);
    wait_tiles(0, 8, 200000);
    if (boards[0].tiles_cut == 0) fail("no tile packet was cut by the commit");

    // Between sweeps of a tile, one field at a time on every channel
    wait_status(0, 8'h18, 8'h08, "half 1 in use");
    swap_expect[0] = BRIDGE_OPEN;
    for (int k = 0; k < 4; k++) load_mask(k, 0);
    for (int step = 0; step < 4; step++) begin
      for (int k = 0; k < 4; k++) wait_tiles(k, boards[k].tiles_checked + 1, 200000);
      #4000;
      for (int k = 0; k < 4; k++) begin
        cfg = committed[k];
        case (step)
          0: cfg.mask_half = !cfg.mask_half;
          1: cfg.level_low = cfg.level_low - 4;
          2: cfg.level_high = cfg.level_high - 8;
          default: cfg.sweeps = (cfg.sweeps == 16'd2) ? 16'd1 : 16'd2;
        endcase
        commit_config(k, cfg);
      end
      $display("[%0t] commit: field step %0d committed on every channel", $time, step);
    end
    for (int k = 0; k < 4; k++) wait_tiles(k, boards[k].tiles_checked + 1, 200000);

    // Columns of 4,201 cycles: a stop in the fifth column cuts a sweep with one data beat of four columns
    cfg = committed[0];
    cfg.decimation = 4200;
    gen_period[0] = 1000;
    commit_config(0, cfg);
    cut_before = boards[0].sweeps_cut;
    #((512 + 1000 + 17500) * ch_period);
    expect_armed(4'b0001, 0, "while ch0 sweeps in columns of 4,201 cycles");
    stop_channel(0);
    #2000;
    if (boards[0].sweeps_cut != cut_before + 1) fail($sformatf("ch0 closed %0d cut sweeps after a stop in a long column", boards[0].sweeps_cut - cut_before));
    if (last_packet_beats[0] < 3) fail($sformatf("ch0 cut its sweep after four columns of 4,201 cycles with %0d beats, without their data beat", last_packet_beats[0]));
  endtask

  // Stop an armed channel while its sweep packet waits behind a stalled stream, so that the
  // drain lasts until the stream moves again. Every STATUS read from 300 ns after the stop
  // request or the RUN write until the channel shows stopped must show it not armed. Called
  // just after the channel starts at two sweeps per tile, so that its next sweep is the first.
  task automatic stop_held_drain(int k, bit by_adc);
    logic [7:0] status;
    realtime    limit;
    realtime    stop_at;
    realtime    issued_at;
    bit         stream_free;
    int         drain_reads;
    int         held_reads;

    // Stall the stream at the sweep header, no event after it
    gen_events[k] = 1;
    limit = $realtime + 20000.0;
    while (!(open_beats[k].size() == 1 && open_beats[k][0].user == 2'b00) && $realtime < limit) @(posedge disp_clk);
    if (open_beats[k].size() != 1) fail($sformatf("ch%0d sent no sweep header before its held drain", k));
    @(negedge disp_clk);
    ready_mode = 3;
    axis_tready = 1'b0;
    gen_events[k] = 0;

    // Wait out the sweep and check the arm behind the stall
    repeat (COLUMNS * cycles_per_column(committed[k]) + 40) @(posedge ch_clk[k]);
    expect_armed(4'(1 << k), 1, $sformatf("with ch%0d's sweep packet held on the stream", k));
    if (axis_tvalid !== 1'b1 || axis_tid !== 2'(k)) fail($sformatf("no word of ch%0d waits on the stalled stream", k));
    $display("[%0t] restart: ch%0d armed with its sweep packet held, stopping by %s", $time, k, by_adc ? "ADC" : "APB");

    // Stop by ADC or APB
    boards[k].allow_cut($realtime + 100000.0);
    bridge_expect[k] = BRIDGE_EITHER;
    if (by_adc) adc_stop_req[k] = 1'b1;
    else reg_write(channel_address(k, OFFSET_RUN), 32'h0);
    stop_at = $realtime;

    // Read STATUS until stopped, freeing the stream after 1 us
    stream_free = 0;
    drain_reads = 0;
    held_reads = 0;
    limit = $realtime + 20000.0;
    forever begin
      if (!stream_free && $realtime >= stop_at + 1000.0) begin
        @(negedge disp_clk);
        ready_mode = 0;
        stream_free = 1;
      end
      issued_at = $realtime;
      read_status_byte(k, status);
      if (status[1] === 1'b1) begin
        if (!stream_free) fail($sformatf("ch%0d STATUS %h shows stopped with its words held on the stream", k, status));
        break;
      end
      if (issued_at >= stop_at + 300.0) begin
        drain_reads++;
        if (!stream_free) held_reads++;
        if (status[5] !== 1'b0) fail($sformatf("ch%0d STATUS %h read %0.0f ns after the %s stop shows armed while draining", k, status, issued_at - stop_at, by_adc ? "ADC" : "APB"));
      end
      if ($realtime > limit) begin
        fail($sformatf("ch%0d never showed stopped after its held drain", k));
        break;
      end
    end
    if (drain_reads < 3) fail($sformatf("ch%0d STATUS compared only %0d times during its held drain", k, drain_reads));
    $display("[%0t] restart: ch%0d stopped by %s, %0d STATUS reads compared during the drain, %0d of them with the stream held", $time, k, by_adc ? "ADC" : "APB", drain_reads, held_reads);

    // Restart after an ADC stop only
    if (by_adc) begin
      limit = $realtime + 400 * ch_period;
      while (adc_stop_ack[k] !== 1'b1 && $realtime < limit) @(posedge ch_clk[k]);
      if (adc_stop_ack[k] !== 1'b1) fail($sformatf("ch%0d adc_stop_ack never rose after its held drain", k));
      adc_release(k);
      wait_status(k, 8'h03, 8'h01, "running");
      bridge_expect[k] = BRIDGE_OPEN;
    end else begin
      bridge_expect[k] = BRIDGE_CLOSED;
    end
  endtask

  task automatic test_restart();
    int remaining [4];
    int total;
    int ack_cycles;
    realtime limit;
    $display("[%0t] restart: ten stops and restarts per channel", $time);

    // Stop ch0 while its drain is held, by ADC and then by APB. The other channels start
    // afterwards, so that the stalled stream costs them no packets.
    bring_up_channel(0, make_config(64, 192, 0, SOURCE_OWN, 0, 1, 1, 0, 0), BODY_NORMAL, 300);
    stop_held_drain(0, 1);
    stop_held_drain(0, 0);

    for (int k = 0; k < 4; k++) begin
      bring_up_channel(k, make_config(64, 192, 0, SOURCE_OWN, 0, 1, 0, 0, 0), BODY_NORMAL, 300 + 19 * k);
      remaining[k] = 10;
    end
    for (int k = 0; k < 4; k++) wait_tiles(k, 1, 200000);

    // Follow ch0's armed bit through an APB stop and a quiet restart
    gen_events[0] = 0;
    stop_channel(0);
    expect_armed(4'b0001, 0, "after ch0 stops by APB");
    start_channel(0);
    expect_armed(4'b0001, 0, "while ch0 clears its banks after its restart");
    #(700 * ch_period);
    expect_armed(4'b0001, 1, "while ch0 waits for a trigger");
    #1000;

    // Sweep in columns of 9 cycles: 1,152 cycles, still running a microsecond after the header
    commit_config(0, make_config(64, 192, 0, SOURCE_OWN, 0, 8, 0, 0, 0));
    gen_events[0] = 1;
    limit = $realtime + 20000.0;
    while (!(open_beats[0].size() == 1 && open_beats[0][0].user == 2'b00) && $realtime < limit) @(posedge disp_clk);
    if (open_beats[0].size() != 1) fail("ch0 sent no sweep header at a decimation of 8");
    #1000;
    expect_armed(4'b0001, 0, "while ch0 sweeps at a decimation of 8");
    adc_stop(0, 0, ack_cycles);
    wait_status(0, 8'h07, 8'h06, "stopped by the ADC");
    expect_armed(4'b0001, 0, "after ch0 stops by ADC");

    // Restart by ADC and restore a decimation of 1
    adc_release(0);
    wait_status(0, 8'h03, 8'h01, "running");
    bridge_expect[0] = BRIDGE_OPEN;
    commit_config(0, make_config(64, 192, 0, SOURCE_OWN, 0, 1, 0, 0, 0));
    $display("[%0t] restart: ch0 armed bit checked through both stops", $time);

    // Stage other values without a commit; every restart must keep the committed ones
    for (int k = 0; k < 4; k++) begin
      reg_write(channel_address(k, OFFSET_TRIGGER), 32'h0012_A030);
      reg_write(channel_address(k, OFFSET_TIMEBASE), 32'd4);
      reg_write(channel_address(k, OFFSET_TILE), 32'h0003_0003);
    end
    total = 0;
    while (total < 40) begin
      int k;
      int cycles;
      int choice;
      choice = int'(mix(99, total, 1) % 4);
      k = -1;
      for (int i = 0; i < 4; i++) if (k < 0 && remaining[(choice + i) % 4] > 0) k = (choice + i) % 4;
      remaining[k]--;
      total++;
      #(500 + mix(98, total, 2) % 6000);
      if (mix(97, total, 3) % 2 == 0) begin
        stop_channel(k);
        #(200 + mix(96, total, 4) % 2000);
        start_channel(k);
        $display("[%0t] restart %0d: ch%0d by APB", $time, total, k);
      end else begin
        adc_stop(k, mix(95, total, 5) % 2 == 0, cycles);
        #(200 + mix(94, total, 6) % 2000);
        adc_release(k);
        wait_status(k, 8'h03, 8'h01, "running");
        bridge_expect[k] = BRIDGE_OPEN;
        $display("[%0t] restart %0d: ch%0d by ADC, acknowledge after %0d cycles", $time, total, k, cycles);
      end
    end
    for (int k = 0; k < 4; k++) wait_tiles(k, boards[k].tiles_checked + boards[k].tiles_unchecked + boards[k].tiles_mismatched + 1, 300000);
    for (int k = 0; k < 4; k++) begin
      $display("restart: ch%0d %0d tiles checked, %0d mismatched", k, boards[k].tiles_checked, boards[k].tiles_mismatched);
      if (boards[k].tiles_mismatched != 0) fail($sformatf("ch%0d has %0d tile mismatches", k, boards[k].tiles_mismatched));
    end
  endtask

  // An apb reset with a read of ID whose setup phase falls inside the reset; wait states of the read
  task automatic reset_with_held_read(bit in_test_mode, output int waits);
    logic [31:0] rdata;
    bit          error;
    int          low [4];
    int          high [4];
    reg_drain();
    test_mode = in_test_mode;
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    fork
      apb_access(0, ADDR_ID, 0, 0, rdata, error, waits, low, high);
      begin
        repeat (3) @(negedge apb_clk);
        #3;
        apb_rst_n = 1'b1;
        apb_released_at = $realtime;
      end
    join
    reset_register_model();
    if (rdata !== 32'hAC51_0408 || error) fail($sformatf("read of ID held over the apb reset gave %h, error %0b, test_mode %0b", rdata, error, in_test_mode));
    $display("[%0t] test_mode: read held over the apb reset, test_mode %0b: %0d wait states", $time, in_test_mode, waits);
  endtask

  // Test mode: each reset synchronizer passes its pin, so the apb domain leaves reset as apb_rst_n
  // rises rather than on the third rising edge of apb_clk after it; functional mode follows again
  task automatic test_test_mode();
    int waits_functional;
    int waits_test;
    int waits_again;
    logic [31:0] data;
    $display("[%0t] test_mode: reset synchronizers pass their pins", $time);
    reset_with_held_read(0, waits_functional);
    reset_with_held_read(1, waits_test);
    if (waits_functional - waits_test != 3) fail($sformatf("test_mode took %0d wait states off a read held over the apb reset, not 3", waits_functional - waits_test));
    reset_with_held_read(0, waits_again);
    if (waits_again != waits_functional) fail($sformatf("functional mode after test_mode held the read %0d wait states, before %0d", waits_again, waits_functional));
    check_registers_after_reset();

    // The block runs again in functional mode
    bring_up_channel(1, make_config(64, 192, 0, SOURCE_OWN, 0, 1, 0, 0, 0), BODY_NORMAL, 301);
    wait_tiles(1, 1, 200000);
  endtask

  // ------------------------------------------------------------------
  // Run

  initial begin
    realtime limit_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    limit_us = 3000;
    ch_clock_on = 4'hF;
    apb_rst_n = 1'b0;
    disp_rst_n = 1'b0;
    adc_stop_req = 4'd0;
    $display("[%0t] test %s seed %0d, channel period %0.2f ns", $time, test_name, seed, ch_period);
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: %s still running at %0.0f us", test_name, limit_us));
        finish_run();
      end
    join_none

    power_on();
    check_registers_after_reset();
    for (int k = 0; k < 4; k++) exercise_fields(k);
    case (test_name)
      "workload":     test_workload();
      "window":       test_window();
      "mask":         test_mask();
      "resets":       test_resets();
      "backpressure": test_backpressure();
      "apb_stop":     test_apb_stop();
      "overlap":      test_overlap();
      "stop_all":     test_stop_all();
      "triggers":     test_triggers();
      "commit":       test_commit();
      "restart":      test_restart();
      "test_mode":    test_test_mode();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    #2000;
    finish_run();
  end

  task automatic finish_run();
    int compared;

    // Compare every STATUS read that the armed model is sure of
    compared = 0;
    for (int k = 0; k < 4; k++) begin
      boards[k].finish_sweeps();
      armed_models[k].check(ARMED_MARGIN_NS);
      compared += armed_models[k].compared_armed + armed_models[k].compared_idle;
    end
    if (compared == 0) fail("no STATUS read was compared with the armed model");
    for (int k = 0; k < 4; k++) begin
      boards[k].report();
      armed_models[k].report();
    end
    $display("beats on the stream: %0d, bridge accesses %0d OKAY and %0d refused", beats_total, okay_count, error_count_apb);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
