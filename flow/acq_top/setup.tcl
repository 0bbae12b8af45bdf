# Acquisition top settings

set block acq_top

# Synthesis
# ABC maps for ch_clk, the tightest of the three clocks
set clock_period_ps 8510
set blackboxes {acq_channel}

# Floorplan
# The partitions sit in a row 20 um above the south edge, with 30 um west of partition 0 and 30 um between
# neighbours, so the core is 30 + 4 x (partition width + 30) - 30 um wide, rounded up to ten sites. The north
# band above them takes the top logic at 25% of its area, and is never lower than 150 um so that the
# partitions' north pins have room. At 40% the band's global route overflowed on Metal3 and Metal5, because
# the band also carries every wire to the partitions' north pins, and only TopMetal1 and TopMetal2 pass
# over the partitions.
set partition_master acq_channel
set partition_gap 30.0
set partition_row_y 20.0
set band_utilization 25.0
set band_min_height 150.0
# Keep the core 2 um inside the die, because rails and straps on a core edge stick out of the die
set core_margin 2.0
set extra_lefs [list $::env(OUT_DIR)/../acq_channel/views/acq_channel.lef]
set extra_libs [list $::env(OUT_DIR)/../acq_channel/views/acq_channel_slow.lib]

# Scan
# Chains 2k and 2k+1 pass channel k's top flops and then enter partition k, chain 8 holds the apb_clk
# flops and chain 9 the disp_clk flops
set scan_chains 10
set scan_segments {}
for {set channel 0} {$channel < 4} {incr channel} {
  foreach chain {0 1} {
    lappend scan_segments [list ch_clk$channel "scan_in\[[expr {2 * $channel + $chain}]\]" "u_ch$channel/scan_in\[$chain\]"]
  }
}
lappend scan_segments {apb_clk scan_in[8] scan_out[8]} {disp_clk scan_in[9] scan_out[9]}

# Power grid
set grid_top_layer TopMetal2
set strap_pitch 75.6

# Placement
set place_density 0.55
set min_route_layer Metal2
set max_signal_layer TopMetal2
