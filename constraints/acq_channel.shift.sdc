# Channel partition, scan shift

source /opt/signoff/sdc.tcl

# Channel clock
set period 40.0
create_clock -name ch_clk -period $period [get_ports ch_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ch_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ch_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold scan shift on for the whole mode
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on, so that the root gate passes the tester clock and resets come from the pins
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Sample port from the top's south strip
# The top's 3.8 ns budget at its own pins plus 0.4 ns for the strip buffer and the 20 um gap
set outside [at_mean_arrival ch_clk]
set samples [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$outside -max 4.2 $samples
set_input_delay {*}$outside -min 0.0 $samples

# North edge to and from channel flops of the top
# Each side of the boundary takes 40% of the period and the wire between them the rest
set boundary [expr {0.4 * $period}]
set north_inputs [get_ports {rst_n clk_en stop_req cfg_load mask_write trig_in rd_ready rd_spare rd_abandon scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max $boundary $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs
set_output_delay {*}$outside -max $boundary [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# Held configuration and mask data from the apb domain
set held [get_ports {cfg_level_low[*] cfg_level_high[*] cfg_falling cfg_source[*] cfg_source_channel[*] cfg_decimation[*] cfg_sweeps[*]
                     cfg_mask_enable cfg_mask_half mask_addr[*] mask_data[*]}]
set_input_delay -clock ch_clk 0.0 $held
# These settle before the cfg_load or mask_write pulse that the bridge sends through a synchronizer,
# so they are bounded at the functional 40% share of 8.51 ns instead of being timed against ch_clk
set_max_delay 3.404 -ignore_clock_latency -from $held
# The held data has no hold relation to ch_clk, because it changes only while no capture is pending
set_false_path -hold -from $held
