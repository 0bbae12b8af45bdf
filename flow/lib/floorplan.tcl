# Floorplan

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(NUM_THREADS)

# Read the views and the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
foreach lef $extra_lefs {
  read_lef $lef
}
read_liberty $lib_slow
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
foreach lib $extra_libs {
  read_liberty $lib
}
read_verilog $out_dir/synth.v
link_design $block

# Strip the buffers that ABC added, since repair sizes the nets again
remove_buffers

# Swap flops for scan flops now, because scan_replace crashes once the grid exists
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace
set scan_flops [llength [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]]
puts "floorplan: $scan_flops scan flops"

# Sum the cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the top around its partitions, or a partition for its utilization
if {[info exists partition_master]} {
  set partition [[ord::get_db] findMaster $partition_master]
  set partition_width [ord::dbu_to_microns [$partition getWidth]]
  set partition_height [ord::dbu_to_microns [$partition getHeight]]
  set west_gap [expr {[info exists partition_west_gap] ? $partition_west_gap : $partition_gap}]
  set core_width [expr {$west_gap + 4 * $partition_width + 3 * $partition_gap}]
  set core_width [expr {ceil($core_width / 4.8) * 4.8}]
  set band_height [expr {max($band_min_height, $cell_area / ($band_utilization / 100.0) / $core_width)}]
  set core_height [expr {ceil(($partition_row_y + $partition_height + $band_height) / 3.78) * 3.78}]
}
if {![info exists core_width]} {
  # Round the width up to ten sites
  set rows [expr {ceil($core_height / 3.78)}]
  set core_height [expr {$rows * 3.78}]
  set core_width [expr {($cell_area + $macro_area) / ($utilization_target / 100.0) / $core_height}]
  set core_width [expr {ceil($core_width / 4.8) * 4.8}]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Round the margin to whole sites and rows, so that the core keeps every row
set margin_x [expr {ceil($core_margin / 0.48) * 0.48}]
set margin_y [expr {ceil($core_margin / 3.78) * 3.78}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place macros and pins, and add keep-outs
source $::env(FLOW_DIR)/$block/floorplan.tcl

# Check that every macro is placed on the grid, inside the core, and clear of the others
set core [[ord::get_db_block] getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    error "floorplan: macro $name is not placed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "floorplan: macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: macro $name lies outside the core"
  }
  foreach other $macro_boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "floorplan: macros $name and $other_name overlap"
    }
  }
  lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "floorplan: [llength $macro_boxes] macros legal"

# Build the grid
source $::env(FLOW_DIR)/lib/pdn.tcl

write_db $out_dir/floorplan.odb
puts "floorplan: wrote $out_dir/floorplan.odb"
