# Acquisition top, functional mode

source /opt/signoff/sdc.tcl

# Clocks
set channel_period 8.51
for {set channel 0} {$channel < 4} {incr channel} {
  create_clock -name ch_clk$channel -period $channel_period [get_ports ch_clk$channel]
  set_clock_uncertainty -setup 0.256 [get_clocks ch_clk$channel]
}
set disp_period 10.0
create_clock -name disp_clk -period $disp_period [get_ports disp_clk]
set_clock_uncertainty -setup 0.30 [get_clocks disp_clk]
set apb_period 20.0
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 0.60 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold scan shift off, because the functional mode never shifts
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, so that root gates follow their enables and resets pass through their synchronizers
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Sample ports from the deserializers
for {set channel 0} {$channel < 4} {incr channel} {
  set outside [at_mean_arrival ch_clk$channel]
  set samples [get_ports "smp${channel}_data[*] smp${channel}_valid"]
  set_input_delay {*}$outside -max 3.8 $samples
  set_input_delay {*}$outside -min 0.0 $samples
}

# AXI4-Stream on disp_clk
set outside [at_mean_arrival disp_clk]
set_input_delay {*}$outside -max 4.0 [get_ports axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports axis_tready]
set stream [get_ports {axis_tdata[*] axis_tvalid axis_tlast axis_tid[*] axis_tuser[*]}]
set_output_delay {*}$outside -max 4.0 $stream
set_output_delay {*}$outside -min 0.0 $stream

# APB on apb_clk
set outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*]}]
set_input_delay {*}$outside -max 9.0 $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$outside -max 9.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# Scan ports and test controls
# Each chain takes 40% of its clock's period at the pins, as the partition's boundary does
for {set channel 0} {$channel < 4} {incr channel} {
  set outside [at_mean_arrival ch_clk$channel]
  set chains [get_ports "scan_in[[expr {2 * $channel}]] scan_in[[expr {2 * $channel + 1}]]"]
  set_input_delay {*}$outside -max [expr {0.4 * $channel_period}] $chains
  set_input_delay {*}$outside -min 0.0 $chains
  set chains [get_ports "scan_out[[expr {2 * $channel}]] scan_out[[expr {2 * $channel + 1}]]"]
  set_output_delay {*}$outside -max [expr {0.4 * $channel_period}] $chains
  set_output_delay {*}$outside -min 0.0 $chains
}
set outside [at_mean_arrival apb_clk]
set_input_delay {*}$outside -max [expr {0.4 * $apb_period}] [get_ports scan_in[8]]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in[8]]
set_output_delay {*}$outside -max [expr {0.4 * $apb_period}] [get_ports scan_out[8]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[8]]
set outside [at_mean_arrival disp_clk]
set_input_delay {*}$outside -max [expr {0.4 * $disp_period}] [get_ports scan_in[9]]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in[9]]
set_output_delay {*}$outside -max [expr {0.4 * $disp_period}] [get_ports scan_out[9]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[9]]
# The test controls are static and feed every domain, so they carry no budget beyond a zero delay. That
# lets the flow buffer and time their nets while it leaves them free.
set_input_delay -clock apb_clk 0.0 [get_ports {scan_en test_mode}]

# Asynchronous inputs and handshake outputs
set crossing_bound 8.51
set_input_delay -clock apb_clk 0.0 [get_ports {apb_rst_n trig_in_req trig_out_ack}]
set_input_delay -clock disp_clk 0.0 [get_ports disp_rst_n]
set_output_delay -clock apb_clk 0.0 [get_ports {trig_in_ack trig_out_req}]
for {set channel 0} {$channel < 4} {incr channel} {
  set_input_delay -clock ch_clk$channel 0.0 [get_ports "adc_stop_req[$channel]"]
  set_output_delay -clock ch_clk$channel 0.0 [get_ports "adc_stop_ack[$channel]"]
}
set async_inputs [get_ports {apb_rst_n disp_rst_n trig_in_req trig_out_ack adc_stop_req[*]}]
set async_outputs [get_ports {trig_in_ack trig_out_req adc_stop_ack[*]}]
# These land on synchronizers or leave for an outside synchronizer, so they are bounded to one
# ch_clk period, the shortest in the block, instead of being timed against a clock
set_max_delay $crossing_bound -ignore_clock_latency -from $async_inputs
set_max_delay $crossing_bound -ignore_clock_latency -to $async_outputs
# Their outside ends are not clocked by these clocks, so hold has no meaning for them
set_false_path -hold -from $async_inputs
set_false_path -hold -to $async_outputs

# Crossings between clocks
# Each channel meets the stream and APB domains, and no other clock pair has a path
set crossing_pairs {}
for {set channel 0} {$channel < 4} {incr channel} {
  lappend crossing_pairs ch_clk$channel disp_clk disp_clk ch_clk$channel ch_clk$channel apb_clk apb_clk ch_clk$channel
}
# Every crossing ends on a synchronizer, on a Gray pointer or on data held over a handshake. One
# ch_clk period keeps the skew within a Gray pointer, and held data settled, before any capture
foreach {from to} $crossing_pairs {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
}
# The clocks have no phase relation, so hold between them has no meaning
foreach {from to} $crossing_pairs {
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
