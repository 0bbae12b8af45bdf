# APB read loop slack

# The APB inputs reach every channel's register unit and come back through the read return to the prdata
# flops in one setup cycle. This reports that loop's worst path at the slow corner on a stage's database:
# placement estimates before global routing, global routes after it, and the extracted parasitics of the
# final database when SPEF names them.
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/acq_top/setup.tcl
set out_dir $::env(OUT_DIR)
set stage $::env(STAGE)

# Read the stage at the slow corner
read_db $out_dir/$stage.odb
read_liberty $lib_slow
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
foreach lib $extra_libs {
  read_liberty $lib
}
read_constraints [list $::env(CONSTRAINTS_DIR)/acq_top.func.sdc]

# Set the parasitics the stage has
source $platform_dir/setRC.tcl
if {[info exists layer_resistance]} {
  dict for {layer resistance} $layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
}
if {[info exists layer_capacitance]} {
  dict for {layer capacitance} $layer_capacitance {
    set_layer_rc -layer $layer -capacitance $capacitance
  }
}
if {[info exists signal_wire_rc]} {
  set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
}
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set source "extracted parasitics"
} elseif {$stage in {place}} {
  estimate_parasitics -placement
  set source "placement estimates"
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  set source "global routes"
}

# Read the constraints again on propagated clocks
# The port budgets count from the register clock pin nearest each clock's mean arrival, which the
# constraints can find only once the tree's delays are known
# The constraints count the budgets from the tree only where ::clock_tree_built is set: without it, up to
# run r29, the launch of every APB input left out apb_clk's insertion and the loop read about 2.7 ns better
# than the flow's and sign-off's timing on the same parasitics.
if {$stage ni {place}} {
  set ::clock_tree_built 1
  read_constraints [list $::env(CONSTRAINTS_DIR)/acq_top.func.sdc]
  set_propagated_clock [all_clocks]
}

# Report the loop's worst path
set paths [find_timing_paths -from [get_ports {apb_paddr*}] -to [get_cells {apb_prdata*}] -path_delay max -sort_by_slack]
if {![llength $paths]} {
  puts "apb_loop: no path from apb_paddr to the prdata flops"
  exit 1
}
set worst [lindex $paths 0]
set farthest 0.0
foreach point [get_property $worst points] {
  set pin [get_property $point pin]
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL" || $db_pin eq ""} continue
  lassign [[$db_pin getInst] getLocation] x y
  set farthest [expr {max($farthest, [ord::dbu_to_microns $x])}]
}
puts [format "apb_loop: %s, %s: worst slack %.3f ns to %s, reaching x %.0f um" \
  $stage $source [get_property $worst slack] [get_full_name [get_property $worst endpoint]] $farthest]
report_checks -from [get_ports {apb_paddr*}] -to [get_cells {apb_prdata*}] -path_delay max -fields {cap slew} -digits 3
