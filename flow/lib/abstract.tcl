# Abstract views of a hardened block

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/clock.tcl
set out_dir $::env(OUT_DIR)
set stage $::env(STAGE)
set corner $::env(CORNER)
set view_dir $out_dir/views
file mkdir $view_dir

# Read the stage and one corner, since a view written with several loaded gets the slow clock-to-output
read_db $out_dir/$stage.odb
lassign [dict get $corner_libs $corner] cell_lib sram_suffix
read_liberty $cell_lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_$sram_suffix.lib
}
read_constraints [list $::env(CONSTRAINTS_DIR)/$block.func.sdc]
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Write the LEF once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$block.lef
}

# Build a trial tree in this session only, because a placed block's unbuffered clock net would give the
# view a latency of tens of nanoseconds
if {$stage eq "place"} {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_clock_latency > $out_dir/reports/abstract_clock_latency_$corner.txt
}

# Drop the port drivers, because write_timing_model would count the driving cell into every arc
set_drive 0 [all_inputs]

# Write the timing view
write_timing_model -library_name ${block}_$corner $view_dir/${block}_$corner.lib
puts "abstract: wrote ${block}_$corner.lib from $stage.odb"
