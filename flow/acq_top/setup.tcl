# Acquisition top settings

set block acq_top

# Synthesis
# ABC maps for ch_clk, the tightest of the three clocks
set clock_period_ps 8510
set blackboxes {acq_channel}

# Floorplan
# The partitions sit in a row 20.16 um above the south edge, with 30.72 um west of partition 0 and 29.76 um
# between neighbours, so the core is 30.72 + 4 x partition width + 3 x 29.76 um wide, rounded up to ten
# sites. These values put every partition's origin on the top's 0.48 um vertical and 0.42 um horizontal
# tracks. With 30 um channels the pitch was 2,672.5 vertical tracks, so partitions 0 and 2 sat half a track
# off the grid, and all four sat 0.16 um off the horizontal tracks (release 1.2). The north
# band's height is set by its horizontal wiring rather than by its cells. Each channel's registers, bridge,
# control and tile FIFO sit over their own partition, and what still crosses the band is the request bus and
# read return between the APB registers at the west end and the channels, the FIFO words to the arbiter at
# the centre and the trigger links: about 570 nets cross the busiest cut of the placed band. Metal3 and
# Metal5 give about 3 tracks per um there after the grid and the derating, and over the partitions only
# TopMetal2 is open. A 185 um setting (187.74 um once the core is rounded to rows) routes globally without
# overflow and keeps the die under 8,700,000 um2.
set partition_master acq_channel
set partition_gap 29.76
set partition_west_gap 30.72
set partition_row_y 20.16
set band_utilization 40.0
set band_min_height 185.0
# BAND_HEIGHT overrides the band's height for trial runs only; leave it unset in a release build
if {[info exists ::env(BAND_HEIGHT)] && $::env(BAND_HEIGHT) ne ""} {
  set band_min_height $::env(BAND_HEIGHT)
  set band_utilization 100.0
}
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
# Routability-driven global placement spreads the band's hot spots. Without it, global routing of the
# 185 um band left one overflow on Metal5 after 50 rounds (run r26).
set place_density 0.55
set global_place_options {-routability_driven}

# Layer capacitance for estimates, in pF per um at the nominal corner
# The platform's Metal5 value (0.086 fF/um) came from small blocks. The routed 1.2 top extracted to 0.187
# fF/um on the nets that run mostly on Metal3 and 0.211 fF/um on those on Metal5 (medians of each net's
# capacitance over its length, nets of 200 um and more, run r31, scripts/repeater_spacing.py). TopMetal2
# keeps run r09's 0.104 fF/um.
set layer_capacitance {Metal3 1.87e-4 Metal5 2.11e-4 TopMetal2 1.04e-4}

# Layer resistance for estimates, in kohm per um
# The same run r31 extraction read 0.638 ohm/um on the clock trunks' Metal2 (wide rule), 1.112 ohm/um on
# Metal3 and 0.878 ohm/um on Metal5, where release 1.2 took 0.654 and 0.741 from run r09. TopMetal2 keeps
# run r09's 0.190 ohm/um. Each layer gets both values in one call (set_block_layer_rc): set one at a time,
# they had zeroed each other, and the global routes read the APB read loop 3.5 ns better than its
# extraction (run r32).
set layer_resistance {Metal2 6.38e-4 Metal3 1.112e-3 Metal5 8.78e-4 TopMetal2 1.90e-4}
set min_route_layer Metal2

# Wire resistance and capacitance of the estimates before global routing, in kohm and pF per um
# The platform's single signal value (2.07 ohm/um) is far above what the band's long nets extract to, and on
# it placement buffered every long net. The band's long nets take Metal3's resistance and Metal5's
# capacitance, the higher of each.
set signal_wire_rc {1.112e-3 2.11e-4}

# Repeaters
# The band's long nets are repeated with one buffer type at a fixed spacing. At the slow corner, with the
# extracted values above, sg13g2_buf_8 every 800 um gives 488 ps/mm on Metal3 and Metal5, sg13g2_buf_4 at its
# best spacing 652 ps/mm, and the delay per mm stays within 10% of the best from 600 to 1,500 um.
set repeater_cell sg13g2_buf_8
set repeater_spacing 800

# Drivers that need no buffer beside them
# The global routing stage puts a strong buffer beside the driver of every net near its slew or capacitance
# limit. An 800 um repeated wire carries about 0.18 pF, over that step's 0.16 pF, so every repeater got a
# second buf_8 a few um away, and the APB loop passed through nine such pairs, about 1.5 ns (run r33).
set strong_drivers {sg13g2_buf_8 sg13g2_buf_16}

# Global routing
# The flow holds back half of Metal3 for the dense partition. The band is a quarter full, so its Metal3
# keeps 65% of its tracks: with half, routing round the clock alignment overflowed into the south strip
# (run r26).
set global_route_adjustments {Metal2 0.65 Metal3 0.35}

# Read the constraints again once the tree is built
# The APB and stream budgets count from the register clock pin nearest each clock's mean arrival, which is
# 2.7 ns into apb_clk's tree across the band. Read before the tree, the routing stage's repair saw the
# inputs 2.7 ns early and left a path from apb_paddr to channel 3's bridge 1.0 ns short (run r26).
set constraints_on_tree 1

# Patch
# The patch repairs setup to 1.0 ns, the APB loop's target, which also covers every other top path's 0.5 ns.
# It routes only the nets it edits, so the repair holds after routing. New nets are timed on the placement
# estimate until routed, so slew and capacitance keep 30% to spare: a buffer that an earlier patch added,
# timed with its pins' load alone, drove 337 fF of routed wire against 300 (run r29).
set patch_setup_margin 1.0
set patch_design_margin 30
set max_signal_layer TopMetal2
