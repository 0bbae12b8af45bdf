# Abstract and timing views of the finished block, one corner a session

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)
set view_dir $out_dir/views
file mkdir $view_dir

# Read the block at this corner only
# With several corners loaded, every view would get the slow corner's clock-to-output
set corner_files {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_db $out_dir/final.odb
read_liberty [set lib_$corner]
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_[dict get $corner_files $corner].lib
}
read_spef $out_dir/final_$corner.spef

# Read the constraints without the port drivers
# write_timing_model counts a driving cell into every arc, which would hide hold at the top
set handle [open $::env(CONSTRAINTS_DIR)/$block.func.sdc]
set sdc_text [read $handle]
close $handle
set view_sdc $out_dir/views/$block.view.sdc
set handle [open $view_sdc w]
set dropped 0
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $handle $line
}
close $handle
if {$dropped == 0} {
  error "views: no set_driving_cell line to drop in $block.func.sdc"
}
set ::clock_tree_built 1
read_constraints [list $view_sdc]
set_propagated_clock [all_clocks]

# Write the timing view
write_timing_model -library_name ${block}_$corner $view_dir/${block}_$corner.lib
report_clock_latency -digits 3 > $out_dir/reports/views_${corner}_clock_latency.txt
puts "views: wrote ${block}_$corner.lib"

# Write the abstract once, with the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$block.lef
  puts "views: wrote $block.lef"
}
