# Acquisition top floorplan

set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Find the partitions in channel order
set partitions {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 4} {
  error "floorplan: expected 4 partitions, found [llength $partitions]"
}

# Set the partitions in a row above the south strip, west to east
set x [expr {$core_x0 + $partition_west_gap}]
set y [expr {$core_y0 + $partition_row_y}]
set partition_x {}
foreach name $partitions {
  set inst [$block_db findInst $name]
  $inst setOrient R0
  $inst setLocation [expr {[ord::microns_to_dbu $x] / 10 * 10}] [expr {[ord::microns_to_dbu $y] / 10 * 10}]
  $inst setPlacementStatus FIRM
  lappend partition_x $x
  set x [expr {$x + $partition_width + $partition_gap}]
}
set band_y [expr {$y + $partition_height}]

# Drop rows under the partitions
cut_rows -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 14.0

# Keep logic out of the channels between partitions, which carry the clock trunks and feedthroughs
for {set channel 0} {$channel < 4} {incr channel} {
  set x1 [lindex $partition_x $channel]
  set gap [expr {$channel == 0 ? $partition_west_gap : $partition_gap}]
  set blockage [odb::dbBlockage_create $block_db \
    [ord::microns_to_dbu [expr {$x1 - $gap}]] [ord::microns_to_dbu [expr {$core_y0 + $partition_row_y}]] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $band_y]]
  $blockage setSoft
}

# Steer each group of the band to its own stretch
source $::env(FLOW_DIR)/acq_top/groups.tcl

# Put each channel's south pins under its partition's own pins
set master [$block_db findInst [lindex $partitions 0]]
set master [$master getMaster]
set die [$block_db getDieArea]
set south_y [expr {[ord::dbu_to_microns [$die yMin]] + 0.5}]
for {set channel 0} {$channel < 4} {incr channel} {
  set offset [lindex $partition_x $channel]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {![string match smp_* $name] && $name ne "ch_clk"} continue
    set box [$mterm getBBox]
    set pin_x [expr {$offset + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set pin_x [expr {round($pin_x / 0.48) * 0.48}]
    set port [expr {$name eq "ch_clk" ? "ch_clk$channel" : [string map [list smp_ smp${channel}_] $name]}]
    place_pin -pin_name $port -layer Metal4 -location [list $pin_x $south_y] -pin_size {0.26 1.0} -force_to_die_boundary -placed_status
  }
}

# Put the stream pins on the north edge, centred
set north [ports_by_pattern {axis_tdata* axis_tvalid axis_tready axis_tlast axis_tid* axis_tuser* disp_clk disp_rst_n}]
set middle [expr {($core_x0 + $core_x1) / 2.0}]
place_edge_pins $north north [expr {$middle - 200.0}] [expr {$middle + 200.0}] Metal4

# Put APB, triggers, stop handshakes and test pins on the west edge, beside the north band
set west [ports_by_pattern {apb_clk apb_rst_n apb_p* trig_* adc_stop_* test_mode scan_en scan_*}]
place_side_pins $west west [expr {$band_y + 5.0}] [expr {$core_y1 - 5.0}] Metal3

set all_ports [ports_by_pattern *]
set placed 0
foreach bterm [$block_db getBTerms] {
  if {[llength [$bterm getBPins]]} { incr placed }
}
if {$placed != [llength $all_ports]} {
  error "floorplan: [expr {[llength $all_ports] - $placed}] ports have no edge"
}

# Grid of the top
set grid_nets {VDD VSS}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails, TopMetal1 straps over the top's own rows, and TopMetal2 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Start the TopMetal1 straps 8 um in, so that a pair lands in the west margin and feeds its rows. From 40 um
# the margin's rails had no strap (PDN-0179), and from 13.6 um pdngen did not finish cutting the straps
# around the partitions' own (stopped after half an hour)
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $strap_pitch -offset 8.0 -spacing 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch $strap_pitch -offset 13.6 -spacing 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The partitions' TopMetal1 straps meet the TopMetal2 straps that cross them
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
