# Channel partition settings

set block acq_channel

# Synthesis
set clock_period_ps 8510
set blackboxes {}

# Floorplan
# The SRAM column sets the height: 137 um of mask SRAM and 4 x 220 um of banks, each over a channel of at
# least 80 um plus its 6 um halo, need 1,467 um, or 1,470.42 um in whole rows. The width brings cells and SRAMs
# to 52% of the core, width = (cell area after the scan swap + 660,120 um2 of SRAM) / 0.52 / height, which the
# first synthesis (290,300 um2) sets at 1,243.2 um. The floorplan step computes it again from each netlist.
set core_height 1467.0
set utilization_target 52.0
# Keep the core 2 um inside the die, because rails and straps on a core edge stick out of the die
set core_margin 2.0
set channel_min 80.0
set extra_lefs {}
set extra_libs {}

# Scan
# Two chains share every flop of the partition, which all sit behind the root gate
set scan_chains 2
set scan_segments {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_segments [list * "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

# Power grid
set grid_top_layer TopMetal1
set strap_pitch 75.6

# Placement
set place_density 0.60
set min_route_layer Metal2
set max_signal_layer Metal5
