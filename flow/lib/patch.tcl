# Patch of the routed database on its extracted parasitics
# The routed block is extracted as at the final stage. Where a pin breaks a slew or capacitance limit, or hold
# misses at either corner, the resizer repairs it on the extracted parasitics and the block is routed again.
# A clean block is written unchanged.
# The stage runs twice on the top (PATCH_PASS 1 and 2): routing every net again moves some long nets' loads
# (run r29: a buffer that the repair added drove 112% of its limit once routed), so the second pass extracts the
# rerouted block and repairs what the first pass's reroute left. It leaves the clock branches alone. A second
# repair routes every net again too, which moved the APB read loop from +0.392 ns to -0.356 ns in run r30.

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/clock.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/eco.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
set patch_dir $out_dir/patch
file mkdir $patch_dir
set_thread_count $::env(NUM_THREADS)

set pass [expr {[info exists ::env(PATCH_PASS)] ? $::env(PATCH_PASS) : 1}]
set patch_in [expr {$pass == 1 ? "route.odb" : "patch.odb"}]
set patch_out [expr {$pass == 1 ? "patch.odb" : "patch_$pass.odb"}]
set patch_tag [expr {$pass == 1 ? "patch" : "patch_$pass"}]
puts "patch: pass $pass on $patch_in"
read_db $out_dir/$patch_in

# Extract with the kit's nominal rules and scale to max and min RC, as the final stage does
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $patch_dir/${patch_tag}_typ.spef
set handle [open $patch_dir/${patch_tag}_typ.spef]
set spef [read $handle]
close $handle
foreach {corner scale} {slow 1.12 fast 0.88} {
  set scaled [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
  if {$scaled eq $spef} {
    error "patch: the SPEF has no capacitance unit to scale"
  }
  set handle [open $patch_dir/${patch_tag}_$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
}
unset spef scaled

source $::env(FLOW_DIR)/lib/corners.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $patch_dir/${patch_tag}_$corner.spef
}
set ::clock_tree_built 1
read_constraints [list $::env(CONSTRAINTS_DIR)/$block.func.sdc]
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
if {[info exists constraints_on_tree] && $constraints_on_tree} {
  read_constraints [list $::env(CONSTRAINTS_DIR)/$block.func.sdc]
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_propagated_clock [all_clocks]
}
set_dont_use $dont_use
if {![info exists clock_wire_layers]} {
  set clock_wire_layers [list $min_route_layer $max_signal_layer]
}
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock [join $clock_wire_layers -]

# Count what needs a patch
# The resizer counts antenna diodes as fanout, and sign-off does not, so after the first pass's antenna rounds
# nets with eight loads and their diodes read over the limit of 8 (run r30: the clock ports ch_clk1 to ch_clk3
# and five buffers). The second pass counts slew and capacitance only.
set limit_checks [expr {$pass == 1 ? {-max_slew -max_capacitance -max_fanout} : {-max_slew -max_capacitance}}]
proc limit_violations {} {
  set text [sta::redirect_string_begin; report_check_types {*}$::limit_checks -violators; sta::redirect_string_end]
  return [regexp -all -line {\(VIOLATED\)} $text]
}
proc measure {label} {
  set limits [limit_violations]
  set hold_slow [sta::worst_slack -scene slow -min]
  set hold_fast [sta::worst_slack -scene fast -min]
  set setup_slow [sta::worst_slack -scene slow -max]
  set summary [format "patch: %s: %d limit violations, hold WNS %.3f ns slow and %.3f ns fast, setup WNS %.3f ns slow" \
    $label $limits $hold_slow $hold_fast $setup_slow]
  puts $summary
  return [list $limits [expr {min($hold_slow, $hold_fast)}] $summary]
}
# Let the block align its clock branches on the extracted parasitics
set clock_edits 0
if {$pass == 1 && [llength [info procs patch_clock]]} {
  set clock_edits [patch_clock]
  puts "patch: $clock_edits clock delay cells resized"
}
lassign [measure before] limits hold summary
set handle [open $report_dir/${patch_tag}_timing.txt w]
puts $handle $summary
puts $handle "patch: $clock_edits clock delay cells resized"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${patch_tag}_limits_before.txt

if {$clock_edits == 0 && $limits == 0 && $hold >= 0.0} {
  puts "patch: nothing to repair"
  close $handle
  # Extraction drops the router's patch shapes from the database: written after it, the block broke the
  # minimum-area rules of Metal2 to Metal4 in 9,954 places (run r30). The routed file is copied instead.
  file copy -force $out_dir/$patch_in $out_dir/$patch_out
  puts "patch: copied $out_dir/$patch_in to $out_dir/$patch_out"
  exit
}

# Repair on the extracted parasitics
set block_db [ord::get_db_block]
remove_fillers
# A net that the repair makes has no extracted values, and was timed with its pins' load alone: in run r29 the
# repair split a net with a new sg13g2_buf_1 whose 1.1 mm of wire then extracted to 337 fF against 300. So every
# net first gets the placement estimate of the block's wire values, which the resizer keeps up to date for the
# nets it makes or changes, and the extraction is then read again over it for every routed net. The estimate
# comes after the clock branches' resizing, which the resizer refuses to find pending (EST-0104).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $patch_dir/${patch_tag}_$corner.spef
}
if {$limits > 0} {
  set patch_margin [expr {[info exists patch_design_margin] ? $patch_design_margin : 10}]
  repair_design -slew_margin $patch_margin -cap_margin $patch_margin
}
# A block may also repair setup here, with the margin its paths move by when every net is routed again
if {[info exists patch_setup_margin]} {
  repair_timing -setup -setup_margin $patch_setup_margin -max_buffer_percent $max_buffer_percent
}
repair_hold_with $hold_buffers $hold_margin $max_buffer_percent
set_dont_use $dont_use
detailed_placement
check_placement

# Route every signal net again
# The detailed router stops on some of its own patch shapes when it reads a routed net back (DRT-1010, seen
# on the first patch of the top), so rather than rerouting only the touched nets, every signal net loses
# its wires and the block is routed globally with the route stage's layer adjustments, then in detail.
set destroyed 0
foreach net [$block_db getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "patch: $destroyed nets to route again"
set adjustments [expr {[info exists global_route_adjustments] ? $global_route_adjustments : {Metal2 0.65 Metal3 0.5}}]
set inside 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $min_route_layer} {
    set inside 1
  }
  if {$inside} {
    set_global_routing_layer_adjustment [$layer getName] \
      [expr {[dict exists $adjustments [$layer getName]] ? [dict get $adjustments [$layer getName]] : 0.15}]
  }
  if {[$layer getName] eq $max_signal_layer} break
}
global_route -congestion_iterations 50 -congestion_report_file $report_dir/${patch_tag}_congestion.rpt
set touched $destroyed
detailed_route -output_drc $report_dir/${patch_tag}_drc.rpt -droute_end_iter 64 -verbose 1

# Repair antennas on the rerouted nets, up to three rounds
set antenna_text [sta::redirect_string_begin; check_antennas; sta::redirect_string_end]
if {![regexp {Found (\d+) net violations} $antenna_text -> antenna_nets]} {
  error "patch: check_antennas gave no count"
}
for {set round 1} {$round <= 3 && $antenna_nets > 0} {incr round} {
  puts "patch: antenna round $round for $antenna_nets nets"
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  detailed_placement
  detailed_route -output_drc $report_dir/${patch_tag}_drc.rpt -droute_end_iter 64 -verbose 1
  set antenna_text [sta::redirect_string_begin; check_antennas; sta::redirect_string_end]
  if {![regexp {Found (\d+) net violations} $antenna_text -> antenna_nets]} {
    error "patch: check_antennas gave no count"
  }
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

set markers 0
if {[file exists $report_dir/${patch_tag}_drc.rpt]} {
  set drc [open $report_dir/${patch_tag}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
puts $handle "patch: $touched nets routed again, $markers router markers, $antenna_nets antenna nets"
close $handle
if {$markers > 0 || $antenna_nets > 0} {
  write_db $out_dir/${patch_tag}_failed.odb
  error "patch: $markers router markers and $antenna_nets antenna nets left, see $out_dir/${patch_tag}_failed.odb"
}
write_db $out_dir/$patch_out
puts "patch: wrote $out_dir/$patch_out"
