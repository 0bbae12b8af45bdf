// Four-channel acquisition top

module acq_top
  import acq_pkg::*;
(
  // South edge, in deserializer order
  input  logic                 ch_clk0,
  input  logic [8*LANES-1:0]   smp0_data,
  input  logic                 smp0_valid,
  input  logic                 ch_clk1,
  input  logic [8*LANES-1:0]   smp1_data,
  input  logic                 smp1_valid,
  input  logic                 ch_clk2,
  input  logic [8*LANES-1:0]   smp2_data,
  input  logic                 smp2_valid,
  input  logic                 ch_clk3,
  input  logic [8*LANES-1:0]   smp3_data,
  input  logic                 smp3_valid,

  // North edge
  input  logic                 disp_clk,
  input  logic                 disp_rst_n,
  output logic [63:0]          axis_tdata,
  output logic                 axis_tvalid,
  input  logic                 axis_tready,
  output logic                 axis_tlast,
  output logic [1:0]           axis_tid,
  output logic [1:0]           axis_tuser,

  // West edge
  input  logic                 apb_clk,
  input  logic                 apb_rst_n,
  input  logic [11:0]          apb_paddr,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [31:0]          apb_pwdata,
  input  logic [3:0]           apb_pstrb,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,
  input  logic                 trig_in_req,
  output logic                 trig_in_ack,
  output logic                 trig_out_req,
  input  logic                 trig_out_ack,
  input  logic [3:0]           adc_stop_req,
  output logic [3:0]           adc_stop_ack,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [9:0]           scan_in,
  output logic [9:0]           scan_out
);

  logic                      apb_reset_n;
  logic                      disp_reset_n;
  logic [CHANNELS-1:0]       ch_clk;

  // Channel reset and stop
  logic [CHANNELS-1:0]       channel_rst_n;
  logic [CHANNELS-1:0]       control_rst_n;
  logic [CHANNELS-1:0]       holding;
  logic [CHANNELS-1:0]       restart;
  logic [CHANNELS-1:0]       stop_req;
  logic [CHANNELS-1:0]       clk_en;
  logic [CHANNELS-1:0]       stopped;
  logic [CHANNELS-1:0]       idle;
  logic [CHANNELS-1:0]       fifo_empty;
  logic [CHANNELS-1:0]       run;

  // Configuration, mask and status
  logic [CHANNELS-1:0]       cfg_load;
  logic [CHANNELS-1:0][7:0]  cfg_level_low;
  logic [CHANNELS-1:0][7:0]  cfg_level_high;
  logic [CHANNELS-1:0]       cfg_falling;
  logic [CHANNELS-1:0][1:0]  cfg_source;
  logic [CHANNELS-1:0][1:0]  cfg_source_channel;
  logic [CHANNELS-1:0][15:0] cfg_decimation;
  logic [CHANNELS-1:0][15:0] cfg_sweeps;
  logic [CHANNELS-1:0]       cfg_mask_enable;
  logic [CHANNELS-1:0]       cfg_mask_half;
  logic [CHANNELS-1:0]       mask_write;
  logic [CHANNELS-1:0][7:0]  mask_addr;
  logic [CHANNELS-1:0][15:0] mask_data;
  logic [CHANNELS-1:0]       stat_half;
  logic [CHANNELS-1:0]       stat_armed;
  logic [CHANNELS-1:0]       armed;
  logic [CHANNELS-1:0][31:0] stat_drops;
  logic [CHANNELS-1:0][15:0] stat_lost_packets;

  // Request bus and read return between apb_regs and the channel register units
  logic [1:0]                req_channel;
  logic [3:0]                req_offset;
  logic [31:0]               req_wdata;
  logic [3:0]                req_strb;
  logic                      req_write;
  logic                      req_access;
  logic [1:0]                req_operation;
  logic [CHANNELS:0][31:0]   channel_return;
  logic [CHANNELS-1:0]       swap_pending;
  logic [CHANNELS-1:0]       half_sync;

  // Bridges
  logic [CHANNELS-1:0]       bridge_start;
  logic [CHANNELS-1:0]       bridge_launch;
  logic [CHANNELS-1:0]       bridge_done;
  logic [CHANNELS-1:0][31:0] bridge_result;
  logic [CHANNELS-1:0]       bridge_closing;
  logic [CHANNELS-1:0]       bridge_closed;

  // Triggers
  logic [CHANNELS-1:0]       trig_in;
  logic [CHANNELS-1:0]       trig_out;
  logic                      trig_out_enable;
  logic [1:0]                trig_out_channel;
  logic                      trig_out_any;

  // Readout
  logic [CHANNELS-1:0]       rd_valid;
  logic [CHANNELS-1:0][63:0] rd_data;
  logic [CHANNELS-1:0]       rd_last;
  logic [CHANNELS-1:0][1:0]  rd_user;
  logic [CHANNELS-1:0]       rd_ready;
  logic [CHANNELS-1:0]       rd_spare;
  logic [CHANNELS-1:0]       rd_abandon;
  logic [CHANNELS-1:0]       word_valid;
  logic [CHANNELS-1:0][63:0] word_data;
  logic [CHANNELS-1:0]       word_last;
  logic [CHANNELS-1:0][1:0]  word_user;
  logic [CHANNELS-1:0]       writer_reset;
  logic [CHANNELS-1:0]       pop;

  assign ch_clk = {ch_clk3, ch_clk2, ch_clk1, ch_clk0};

  // Release the APB and stream resets
  reset_sync u_apb_reset (
    .clk(apb_clk),
    .arst_n(apb_rst_n),
    .restart(1'b0),
    .test_mode(test_mode),
    .rst_n(apb_reset_n),
    .base_rst_n(),
    .holding()
  );

  reset_sync u_disp_reset (
    .clk(disp_clk),
    .arst_n(disp_rst_n),
    .restart(1'b0),
    .test_mode(test_mode),
    .rst_n(disp_reset_n),
    .base_rst_n(),
    .holding()
  );

  for (genvar k = 0; k < CHANNELS; k++) begin : g_channel
    // Release the channel reset, or hold it through a restart
    reset_sync u_reset (
      .clk(ch_clk[k]),
      .arst_n(apb_rst_n),
      .restart(restart[k]),
      .test_mode(test_mode),
      .rst_n(channel_rst_n[k]),
      .base_rst_n(control_rst_n[k]),
      .holding(holding[k])
    );

    // Stop and restart the channel
    channel_control u_control (
      .clk(ch_clk[k]),
      .rst_n(control_rst_n[k]),
      .run(run[k]),
      .adc_stop_req(adc_stop_req[k]),
      .adc_stop_ack(adc_stop_ack[k]),
      .idle(idle[k]),
      .fifo_empty(fifo_empty[k]),
      .bridge_closed(bridge_closed[k]),
      .holding(holding[k]),
      .restart(restart[k]),
      .stop_req(stop_req[k]),
      .clk_en(clk_en[k]),
      .stopped(stopped[k])
    );

    // Carry the channel's beats to the stream clock
    tile_fifo u_fifo (
      .write_clk(ch_clk[k]),
      .write_rst_n(channel_rst_n[k]),
      .push(rd_valid[k]),
      .push_data(rd_data[k]),
      .push_last(rd_last[k]),
      .push_user(rd_user[k]),
      .ready(rd_ready[k]),
      .spare(rd_spare[k]),
      .abandon(rd_abandon[k]),
      .empty(fifo_empty[k]),
      .read_clk(disp_clk),
      .read_rst_n(disp_reset_n),
      .pop(pop[k]),
      .word_valid(word_valid[k]),
      .word_data(word_data[k]),
      .word_last(word_last[k]),
      .word_user(word_user[k]),
      .writer_reset(writer_reset[k])
    );

    // Register the armed decode before it crosses to apb_clk
    always_ff @(posedge ch_clk[k] or negedge channel_rst_n[k]) begin
      if (!channel_rst_n[k]) begin
        armed[k] <= 1'b0;
      end else begin
        armed[k] <= stat_armed[k];
      end
    end

    // Hold the channel's registers, on apb_clk with the APB reset
    channel_regs #(
      .CHANNEL(2'(k))
    ) u_regs (
      .clk(apb_clk),
      .rst_n(apb_reset_n),
      .req_channel(req_channel),
      .req_offset(req_offset),
      .req_wdata(req_wdata),
      .req_strb(req_strb),
      .req_write(req_write),
      .req_access(req_access),
      .req_operation(req_operation),
      .return_in(channel_return[k + 1]),
      .return_out(channel_return[k]),
      .swap_pending(swap_pending[k]),
      .half_sync(half_sync[k]),
      .bridge_start(bridge_start[k]),
      .bridge_launch(bridge_launch[k]),
      .bridge_done(bridge_done[k]),
      .bridge_result(bridge_result[k]),
      .bridge_closing(bridge_closing[k]),
      .bridge_closed(bridge_closed[k]),
      .half_in_use(stat_half[k]),
      .run(run[k]),
      .cfg_level_low(cfg_level_low[k]),
      .cfg_level_high(cfg_level_high[k]),
      .cfg_falling(cfg_falling[k]),
      .cfg_source(cfg_source[k]),
      .cfg_source_channel(cfg_source_channel[k]),
      .cfg_decimation(cfg_decimation[k]),
      .cfg_sweeps(cfg_sweeps[k]),
      .cfg_mask_enable(cfg_mask_enable[k]),
      .cfg_mask_half(cfg_mask_half[k]),
      .mask_addr(mask_addr[k]),
      .mask_data(mask_data[k])
    );

    // Pass register accesses to the channel
    channel_bridge u_bridge (
      .apb_clk(apb_clk),
      .apb_rst_n(apb_reset_n),
      .start(bridge_start[k]),
      .start_operation(req_operation),
      .launch(bridge_launch[k]),
      .done(bridge_done[k]),
      .result(bridge_result[k]),
      .closing(bridge_closing[k]),
      .closed(bridge_closed[k]),
      .ch_clk(ch_clk[k]),
      .ch_rst_n(channel_rst_n[k]),
      .stop_req(stop_req[k]),
      .cfg_load(cfg_load[k]),
      .mask_write(mask_write[k]),
      .stat_drops(stat_drops[k]),
      .stat_lost_packets(stat_lost_packets[k])
    );
  end

  // Channel partitions
  acq_channel u_ch0 (
    .ch_clk(ch_clk0),
    .smp_data(smp0_data),
    .smp_valid(smp0_valid),
    .rst_n(channel_rst_n[0]),
    .clk_en(clk_en[0]),
    .stop_req(stop_req[0]),
    .idle(idle[0]),
    .cfg_load(cfg_load[0]),
    .cfg_level_low(cfg_level_low[0]),
    .cfg_level_high(cfg_level_high[0]),
    .cfg_falling(cfg_falling[0]),
    .cfg_source(cfg_source[0]),
    .cfg_source_channel(cfg_source_channel[0]),
    .cfg_decimation(cfg_decimation[0]),
    .cfg_sweeps(cfg_sweeps[0]),
    .cfg_mask_enable(cfg_mask_enable[0]),
    .cfg_mask_half(cfg_mask_half[0]),
    .mask_write(mask_write[0]),
    .mask_addr(mask_addr[0]),
    .mask_data(mask_data[0]),
    .stat_half(stat_half[0]),
    .stat_armed(stat_armed[0]),
    .stat_drops(stat_drops[0]),
    .stat_lost_packets(stat_lost_packets[0]),
    .trig_in(trig_in[0]),
    .trig_out(trig_out[0]),
    .rd_valid(rd_valid[0]),
    .rd_data(rd_data[0]),
    .rd_last(rd_last[0]),
    .rd_user(rd_user[0]),
    .rd_ready(rd_ready[0]),
    .rd_spare(rd_spare[0]),
    .rd_abandon(rd_abandon[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  acq_channel u_ch1 (
    .ch_clk(ch_clk1),
    .smp_data(smp1_data),
    .smp_valid(smp1_valid),
    .rst_n(channel_rst_n[1]),
    .clk_en(clk_en[1]),
    .stop_req(stop_req[1]),
    .idle(idle[1]),
    .cfg_load(cfg_load[1]),
    .cfg_level_low(cfg_level_low[1]),
    .cfg_level_high(cfg_level_high[1]),
    .cfg_falling(cfg_falling[1]),
    .cfg_source(cfg_source[1]),
    .cfg_source_channel(cfg_source_channel[1]),
    .cfg_decimation(cfg_decimation[1]),
    .cfg_sweeps(cfg_sweeps[1]),
    .cfg_mask_enable(cfg_mask_enable[1]),
    .cfg_mask_half(cfg_mask_half[1]),
    .mask_write(mask_write[1]),
    .mask_addr(mask_addr[1]),
    .mask_data(mask_data[1]),
    .stat_half(stat_half[1]),
    .stat_armed(stat_armed[1]),
    .stat_drops(stat_drops[1]),
    .stat_lost_packets(stat_lost_packets[1]),
    .trig_in(trig_in[1]),
    .trig_out(trig_out[1]),
    .rd_valid(rd_valid[1]),
    .rd_data(rd_data[1]),
    .rd_last(rd_last[1]),
    .rd_user(rd_user[1]),
    .rd_ready(rd_ready[1]),
    .rd_spare(rd_spare[1]),
    .rd_abandon(rd_abandon[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  acq_channel u_ch2 (
    .ch_clk(ch_clk2),
    .smp_data(smp2_data),
    .smp_valid(smp2_valid),
    .rst_n(channel_rst_n[2]),
    .clk_en(clk_en[2]),
    .stop_req(stop_req[2]),
    .idle(idle[2]),
    .cfg_load(cfg_load[2]),
    .cfg_level_low(cfg_level_low[2]),
    .cfg_level_high(cfg_level_high[2]),
    .cfg_falling(cfg_falling[2]),
    .cfg_source(cfg_source[2]),
    .cfg_source_channel(cfg_source_channel[2]),
    .cfg_decimation(cfg_decimation[2]),
    .cfg_sweeps(cfg_sweeps[2]),
    .cfg_mask_enable(cfg_mask_enable[2]),
    .cfg_mask_half(cfg_mask_half[2]),
    .mask_write(mask_write[2]),
    .mask_addr(mask_addr[2]),
    .mask_data(mask_data[2]),
    .stat_half(stat_half[2]),
    .stat_armed(stat_armed[2]),
    .stat_drops(stat_drops[2]),
    .stat_lost_packets(stat_lost_packets[2]),
    .trig_in(trig_in[2]),
    .trig_out(trig_out[2]),
    .rd_valid(rd_valid[2]),
    .rd_data(rd_data[2]),
    .rd_last(rd_last[2]),
    .rd_user(rd_user[2]),
    .rd_ready(rd_ready[2]),
    .rd_spare(rd_spare[2]),
    .rd_abandon(rd_abandon[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  acq_channel u_ch3 (
    .ch_clk(ch_clk3),
    .smp_data(smp3_data),
    .smp_valid(smp3_valid),
    .rst_n(channel_rst_n[3]),
    .clk_en(clk_en[3]),
    .stop_req(stop_req[3]),
    .idle(idle[3]),
    .cfg_load(cfg_load[3]),
    .cfg_level_low(cfg_level_low[3]),
    .cfg_level_high(cfg_level_high[3]),
    .cfg_falling(cfg_falling[3]),
    .cfg_source(cfg_source[3]),
    .cfg_source_channel(cfg_source_channel[3]),
    .cfg_decimation(cfg_decimation[3]),
    .cfg_sweeps(cfg_sweeps[3]),
    .cfg_mask_enable(cfg_mask_enable[3]),
    .cfg_mask_half(cfg_mask_half[3]),
    .mask_write(mask_write[3]),
    .mask_addr(mask_addr[3]),
    .mask_data(mask_data[3]),
    .stat_half(stat_half[3]),
    .stat_armed(stat_armed[3]),
    .stat_drops(stat_drops[3]),
    .stat_lost_packets(stat_lost_packets[3]),
    .trig_in(trig_in[3]),
    .trig_out(trig_out[3]),
    .rd_valid(rd_valid[3]),
    .rd_data(rd_data[3]),
    .rd_last(rd_last[3]),
    .rd_user(rd_user[3]),
    .rd_ready(rd_ready[3]),
    .rd_spare(rd_spare[3]),
    .rd_abandon(rd_abandon[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  // Scan chains of the APB and stream domains are stitched by the flow
  assign scan_out[9:8] = 2'b00;

  // Merge the FIFOs onto the stream
  stream_arbiter u_arbiter (
    .clk(disp_clk),
    .rst_n(disp_reset_n),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_last(word_last),
    .word_user(word_user),
    .writer_reset(writer_reset),
    .pop(pop),
    .axis_tdata(axis_tdata),
    .axis_tvalid(axis_tvalid),
    .axis_tready(axis_tready),
    .axis_tlast(axis_tlast),
    .axis_tid(axis_tid),
    .axis_tuser(axis_tuser)
  );

  // The easternmost unit starts the read return
  assign channel_return[CHANNELS] = 32'd0;

  // APB slave, global registers and decode
  apb_regs u_registers (
    .clk(apb_clk),
    .rst_n(apb_reset_n),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .pstrb(apb_pstrb),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .adc_stop_req(adc_stop_req),
    .stopped(stopped),
    .armed(armed),
    .bridge_done(bridge_done),
    .bridge_closing(bridge_closing),
    .bridge_closed(bridge_closed),
    .req_channel(req_channel),
    .req_offset(req_offset),
    .req_wdata(req_wdata),
    .req_strb(req_strb),
    .req_write(req_write),
    .req_access(req_access),
    .req_operation(req_operation),
    .channel_return(channel_return[0]),
    .swap_pending(swap_pending),
    .half_sync(half_sync),
    .trig_out_enable(trig_out_enable),
    .trig_out_channel(trig_out_channel),
    .trig_out_any(trig_out_any)
  );

  // Triggers
  trigger_router u_trigger (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_reset_n),
    .trig_in_req(trig_in_req),
    .trig_in_ack(trig_in_ack),
    .trig_out_req(trig_out_req),
    .trig_out_ack(trig_out_ack),
    .trig_out_enable(trig_out_enable),
    .trig_out_channel(trig_out_channel),
    .trig_out_any(trig_out_any),
    .source(cfg_source),
    .source_channel(cfg_source_channel),
    .link_closed(bridge_closing),
    .ch_clk(ch_clk),
    .ch_rst_n(channel_rst_n),
    .stop_req(stop_req),
    .sweep_start(trig_out),
    .trig_in(trig_in)
  );

endmodule
