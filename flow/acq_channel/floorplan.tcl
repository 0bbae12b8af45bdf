# Channel partition floorplan

set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Find the SRAMs, mask first and then the banks by name
set mask_srams {}
set bank_srams {}
foreach inst [$block_db getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_2P_256x16* $master]} {
    lappend mask_srams [$inst getName]
  } elseif {[string match RM_IHPSG13_2P_512x32* $master]} {
    lappend bank_srams [$inst getName]
  }
}
if {[llength $mask_srams] != 1 || [llength $bank_srams] != 4} {
  error "floorplan: expected 1 mask SRAM and 4 banks, found [llength $mask_srams] and [llength $bank_srams]"
}
set column [concat $mask_srams [lsort -dictionary $bank_srams]]

# Stack the SRAMs at the west edge, pins facing south, each over its own channel
set macro_height 0.0
foreach name $column {
  set macro_height [expr {$macro_height + [ord::dbu_to_microns [[[$block_db findInst $name] getMaster] getHeight]]}]
}
set channel [expr {floor(($core_y1 - $core_y0 - $macro_height) / [llength $column] / 0.01) * 0.01}]
if {$channel < $channel_min + 6.0} {
  error [format "floorplan: channels of %.1f um leave less than %.0f um clear in front of the pins" $channel $channel_min]
}
puts [format "floorplan: SRAM channels %.2f um" $channel]
set y $core_y0
set channels {}
set macro_x1 $core_x0
foreach name $column {
  set inst [$block_db findInst $name]
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  lappend channels [list $y [expr {$y + $channel}] [expr {$core_x0 + $width}]]
  set y [expr {round(($y + $channel) / 0.005) * 0.005}]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $core_x0] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  set y [expr {$y + $height}]
  set macro_x1 [expr {max($macro_x1, $core_x0 + $width)}]
}

# Drop rows under the SRAMs, with a halo for pin access and the grid
cut_rows -halo_width_x 6.0 -halo_width_y 6.0 -row_min_width 14.0

# Keep general logic out of the half of each channel away from the pins, so that the bank datapaths sit
# along the pins and the channel mouths stay open for routing
foreach entry $channels {
  lassign $entry bottom top right
  set middle [expr {($bottom + $top) / 2.0}]
  set blockage [odb::dbBlockage_create $block_db \
    [ord::microns_to_dbu $core_x0] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $middle]]
  $blockage setSoft
}

# Place the sample pins and ch_clk under the logic column
set logic_x0 [expr {$macro_x1 + 20.0}]
set logic_x1 [expr {$core_x1 - 20.0}]
set samples [ports_by_pattern {smp_data* smp_valid}]
set half [expr {[llength $samples] / 2}]
set south [concat [lrange $samples 0 [expr {$half - 1}]] ch_clk [lrange $samples $half end]]
place_edge_pins $south south $logic_x0 $logic_x1 Metal4

# Place every other pin on the north edge, facing the top band
set north [ports_by_pattern {rst_n clk_en stop_req idle cfg_* mask_* stat_* trig_* rd_* test_mode scan_en scan_*}]
set all_ports [ports_by_pattern *]
if {[llength $north] + [llength $south] != [llength $all_ports]} {
  error "floorplan: [expr {[llength $all_ports] - [llength $north] - [llength $south]}] ports have no edge"
}
place_edge_pins $north north $logic_x0 $logic_x1 Metal4

# Put the root clock gate just inside the south edge, above ch_clk
source $::env(FLOW_DIR)/$block/clock.tcl
set gates [get_cells -quiet -filter "ref_name == $root_gate_master" *]
if {[llength $gates] != 1} {
  error "floorplan: expected one root clock gate, found [llength $gates]"
}
set gate [$block_db findInst [get_full_name [lindex $gates 0]]]
set clock_box [[lindex [[$block_db findBTerm ch_clk] getBPins] 0] getBBox]
set clock_x [ord::dbu_to_microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set row ""
set row_y [ord::microns_to_dbu [expr {$core_y0 + $root_gate_row * 3.78}]]
foreach candidate [$block_db getRows] {
  set box [$candidate getBBox]
  if {[$box yMin] == $row_y && [$box xMin] <= [ord::microns_to_dbu $clock_x] && [$box xMax] > [ord::microns_to_dbu $clock_x]} {
    set row $candidate
  }
}
if {$row eq ""} {
  error "floorplan: no row under ch_clk for the root clock gate"
}
set site_x [expr {round(($clock_x - $core_x0) / 0.48) * 0.48 + $core_x0}]
$gate setOrient [$row getOrient]
$gate setLocation [ord::microns_to_dbu $site_x] [lindex [$row getOrigin] 1]
$gate setPlacementStatus LOCKED

# Grid of the partition
set grid_nets {VDD VSS}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails and TopMetal1 straps, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $strap_pitch -offset 13.6 -spacing 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps across the SRAMs' Metal4 supply pins, joined up to TopMetal1
define_pdn_grid -name sram -macro -cells $srams -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0 -spacing 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
