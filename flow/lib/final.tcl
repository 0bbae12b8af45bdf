# Final database, netlist and parasitics

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
set_thread_count $::env(NUM_THREADS)

# Read the routed block, or its patched database where the block has a patch stage
set routed_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$out_dir/route.odb"}]
read_db $routed_db
check_placement

# Write the database, the DEF and the netlist before extraction, which drops the router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def
set physical_only {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $physical_only $out_dir/final.v
puts "final: wrote final.odb, final.def and final.v"

# Extract with the kit's nominal rules
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $out_dir/final_typ.spef

# Scale the capacitance to max and min RC
# The rules are nominal only, and the kit's other rule sets lie 12% either side
set handle [open $out_dir/final_typ.spef]
set spef [read $handle]
close $handle
foreach {corner scale} {slow 1.12 fast 0.88} {
  set scaled [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
  if {$scaled eq $spef} {
    error "final: the SPEF has no capacitance unit to scale"
  }
  set handle [open $out_dir/final_$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
}
unset spef scaled
puts "final: wrote final_slow.spef, final_typ.spef and final_fast.spef"

# Report the functional mode on the extracted parasitics, one SPEF a corner
source $::env(FLOW_DIR)/lib/corners.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/final_$corner.spef
}
set ::clock_tree_built 1
read_constraints [list $::env(CONSTRAINTS_DIR)/$block.func.sdc]
set_propagated_clock [all_clocks]
if {[info exists constraints_on_tree] && $constraints_on_tree} {
  read_constraints [list $::env(CONSTRAINTS_DIR)/$block.func.sdc]
  set_propagated_clock [all_clocks]
}
check_constrained
report_stage final $report_dir
