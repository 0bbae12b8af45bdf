# Placement

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/eco.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
set_thread_count $::env(NUM_THREADS)

# Read the floorplan and the slow corner
read_db $out_dir/floorplan.odb
read_liberty $lib_slow
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
foreach lib $extra_libs {
  read_liberty $lib
}
read_constraints [list $::env(CONSTRAINTS_DIR)/$block.func.sdc]

# Free the test controls while repairing, so that the scan enable net gets buffered and shift paths are
# timed. The reports after this stage read every mode's SDC as written.
unset_case_analysis [get_ports {scan_en test_mode}]

# Set wire parasitics, layers and cells for repair
source $platform_dir/setRC.tcl
# A block may set layer resistances and capacitances that extraction of its own routing gave
set_block_layer_rc $platform_dir 1.0
if {[info exists signal_wire_rc]} {
  set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
}
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_route_layer-$max_signal_layer
set_dont_use $dont_use

# Place globally, driven by timing
set start [clock seconds]
set place_options [expr {[info exists global_place_options] ? $global_place_options : {}}]
global_placement -timing_driven {*}$place_options -density $place_density -pad_left 1 -pad_right 1
puts "place: global placement took [expr {[clock seconds] - $start}] s"

# Release the block's placement regions
if {[file exists $::env(FLOW_DIR)/$block/groups.tcl]} {
  source $::env(FLOW_DIR)/$block/groups.tcl
}

# Stitch the scan chains by location
source $::env(SCRIPTS_DIR)/scan_stitch.tcl

# Add the block's spare cells, after the chains so that none joins one
if {[file exists $::env(FLOW_DIR)/$block/spares.tcl]} {
  source $::env(FLOW_DIR)/$block/spares.tcl
}

# Give each tie load its own tie cell
repair_tie_fanout -separation $tie_separation [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation $tie_separation [lindex $tie_high 0]/[lindex $tie_high 1]

# Repeat the long wires with the block's repeater
# The resizer splits a long wire with the weakest buffer it may use, so every other buffer is barred
# while it does so.
set start [clock seconds]
estimate_parasitics -placement
if {[info exists repeater_cell]} {
  set barred {}
  foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer] && [get_name $cell] ne $repeater_cell} {
      lappend barred $cell
    }
  }
  set_dont_use $barred
  repair_design -max_wire_length $repeater_spacing
  unset_dont_use $barred
  set_dont_use $dont_use
  set repeaters [llength [get_cells -quiet -filter "ref_name == $repeater_cell" *]]
  puts "place: $repeaters cells of $repeater_cell after repeating wires over $repeater_spacing um"
}

# Repair slew, capacitance and fanout, then setup
if {[info exists place_barred_cells]} {
  set_dont_use $place_barred_cells
}
repair_design
set margin [expr {[info exists place_setup_margin] ? $place_setup_margin : $setup_margin}]
repair_timing -setup -setup_margin $margin -repair_tns $repair_tns_percent -max_buffer_percent $max_buffer_percent
if {[info exists place_barred_cells]} {
  unset_dont_use $place_barred_cells
  set_dont_use $dont_use
}
puts "place: repair took [expr {[clock seconds] - $start}] s"

# Legalize
set start [clock seconds]
detailed_placement
optimize_mirroring
check_placement -verbose
puts "place: detailed placement took [expr {[clock seconds] - $start}] s"

# Check the constraints and report timing with the test controls free
estimate_parasitics -placement
check_constrained
puts "place: worst slack [format %.3f [sta::worst_slack -max]] ns with scan_en and test_mode free"

write_db $out_dir/place.odb
write_def $out_dir/place.def
puts "place: wrote $out_dir/place.odb"
