# Timing reports of a stage, one mode at a time

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set stage $::env(STAGE)
set mode $::env(MODE)
set prefix $out_dir/reports/${stage}_$mode

# Read the stage and the slow corner
read_db $out_dir/$stage.odb
read_liberty $lib_slow
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
foreach lib $extra_libs {
  read_liberty $lib
}
read_constraints [list $::env(CONSTRAINTS_DIR)/$block.$mode.sdc]
source $platform_dir/setRC.tcl
if {[info exists signal_wire_rc]} {
  set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
}
set_routing_layers -signal $min_route_layer-$max_signal_layer

# Check that every endpoint is constrained
estimate_parasitics -placement
check_constrained

# Report slack, paths and limits
report_worst_slack -max -digits 3 > $prefix.wns.txt
report_tns -digits 3 >> $prefix.wns.txt
report_worst_slack -min -digits 3 >> $prefix.wns.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $prefix.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
report_design_area > $prefix.area.txt
puts [format "report: %s %s worst setup slack %.3f ns, total negative slack %.3f ns, worst hold slack %.3f ns" \
  $stage $mode [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
