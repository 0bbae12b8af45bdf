# Patch edits on extracted parasitics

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
set patch_in [expr {[info exists ::env(PATCH_IN)] ? $::env(PATCH_IN) : ($pass == 1 ? "route.odb" : "patch.odb")}]
set patch_out [expr {[info exists ::env(PATCH_OUT)] ? $::env(PATCH_OUT) : ($pass == 1 ? "patch.odb" : "patch_$pass.odb")}]
set patch_tag [file rootname [file tail $patch_out]]
set edits_file $patch_dir/${patch_tag}_edits.tcl
set start [clock seconds]
puts "patch_find: pass $pass on $patch_in, edits for $patch_out"
file delete $edits_file
read_db $out_dir/$patch_in

# Extract and scale to max and min RC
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
    error "patch_find: the SPEF has no capacitance unit to scale"
  }
  set handle [open $patch_dir/${patch_tag}_$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
}
unset spef scaled
puts "patch_find: extracted in [expr {[clock seconds] - $start}] s"

# Read views, parasitics and constraints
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

# Take the netlist as routed
# Fill cells stay out: the repair removes them all, and the apply session puts them back itself.
proc take_snapshot {} {
  set cells [dict create]
  set pins [dict create]
  set ports [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    dict set cells $name [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      dict set pins [list $name [[$iterm getMTerm] getName]] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    dict set ports [$bterm getName] [[$bterm getNet] getName]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set nets [$net getName] [$net getSigType]
  }
  return [list $cells $pins $ports $nets]
}
lassign [take_snapshot] cells_before pins_before ports_before nets_before
puts "patch_find: [dict size $cells_before] cells and [dict size $nets_before] nets as routed"

# Count what needs a patch
# Slew and capacitance only: the routing stage adds no load but antenna diodes, which the resizer counts as
# fanout and sign-off does not. Counting fanout, the patch split a repeater's net with a buf_2 for its
# diode and took 0.57 ns from the APB loop (run r36).
set limit_checks {-max_slew -max_capacitance}
proc limit_violations {} {
  set text [sta::redirect_string_begin; report_check_types {*}$::limit_checks -violators; sta::redirect_string_end]
  return [regexp -all -line {\(VIOLATED\)} $text]
}
proc measure {label} {
  set limits [limit_violations]
  set hold_slow [sta::worst_slack -scene slow -min]
  set hold_fast [sta::worst_slack -scene fast -min]
  set setup_slow [sta::worst_slack -scene slow -max]
  set summary [format "patch_find: %s: %d limit violations, hold WNS %.3f ns slow and %.3f ns fast, setup WNS %.3f ns slow" \
    $label $limits $hold_slow $hold_fast $setup_slow]
  puts $summary
  return [list $limits [expr {min($hold_slow, $hold_fast)}] $summary $setup_slow]
}

# Align the clock branches on the extracted parasitics
set clock_edits 0
if {$pass == 1 && [llength [info procs patch_clock]]} {
  set clock_edits [patch_clock]
  puts "patch_find: $clock_edits clock delay cells resized"
}
lassign [measure before] limits hold summary setup
set setup_short [expr {[info exists patch_setup_margin] && $setup < $patch_setup_margin}]
set timing [open $report_dir/${patch_tag}_timing.txt w]
puts $timing $summary
puts $timing "patch_find: $clock_edits clock delay cells resized"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${patch_tag}_limits_before.txt

# Write an empty edit list for a clean block
if {$clock_edits == 0 && $limits == 0 && $hold >= 0.0 && !$setup_short} {
  set handle [open $edits_file w]
  puts $handle "# Generated by flow/lib/patch_find.tcl from $patch_in, pass $pass"
  puts $handle "# Nothing to repair"
  puts $handle "set patch_counts {nets 0 cells 0 removed_cells 0 removed_nets 0 resized 0 moved 0 connections 0}"
  close $handle
  set summary "patch_find: nothing to repair, empty edit list $edits_file"
  puts $summary
  puts $timing $summary
  close $timing
  exit
}

# Repair on the extracted parasitics
# New nets take the placement estimate first and the extraction is read over it, so that a net the repair
# makes is not timed on its pins' load alone; the estimate must follow the clock resizing (EST-0104).
remove_fillers
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $patch_dir/${patch_tag}_$corner.spef
}
if {$limits > 0} {
  set patch_margin [expr {[info exists patch_design_margin] ? $patch_design_margin : 10}]
  repair_design -slew_margin $patch_margin -cap_margin $patch_margin
}
# Pin swaps are left out, because a swap on a routed net crashes the resizer in the global router's
# dirty-net update (signal 11 in addDirtyNet)
if {[info exists patch_setup_margin]} {
  repair_timing -setup -setup_margin $patch_setup_margin -max_buffer_percent $max_buffer_percent -skip_pin_swap
}
repair_hold_with $hold_buffers $hold_margin $max_buffer_percent
set_dont_use $dont_use
lassign [measure "after repair, unrouted"] limits_after hold_after summary_after setup_after
puts $timing $summary_after

# Compare the netlist with the routed one
lassign [take_snapshot] cells_after pins_after ports_after nets_after
set new_nets {}
dict for {name type} $nets_after {
  if {![dict exists $nets_before $name]} {
    lappend new_nets [list $name $type]
  }
}
set removed_nets {}
dict for {name type} $nets_before {
  if {![dict exists $nets_after $name]} {
    lappend removed_nets $name
  }
}
set new_cells {}
set resized {}
set moved {}
dict for {name state} $cells_after {
  lassign $state master x y orient
  if {![dict exists $cells_before $name]} {
    lappend new_cells [list $name $master $x $y $orient]
    continue
  }
  lassign [dict get $cells_before $name] old_master old_x old_y old_orient
  if {$master ne $old_master} {
    lappend resized [list $name $master]
  }
  if {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
    lappend moved [list $name $x $y $orient]
  }
}
set removed_cells {}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed_cells $name
  }
}
set connections {}
dict for {pin net} $pins_after {
  if {![dict exists $pins_before $pin] || [dict get $pins_before $pin] ne $net} {
    lappend connections [list {*}$pin $net]
  }
}
dict for {port net} $ports_after {
  if {[dict get $ports_before $port] ne $net} {
    error "patch_find: the repair moved port $port from [dict get $ports_before $port] to $net"
  }
}

# Write the edit list
# Connections follow the new cells and nets they use, and cells and nets go last, once nothing refers to them.
set counts [list nets [llength $new_nets] cells [llength $new_cells] removed_cells [llength $removed_cells] \
  removed_nets [llength $removed_nets] resized [llength $resized] moved [llength $moved] \
  connections [llength $connections]]
set handle [open $edits_file w]
puts $handle "# Generated by flow/lib/patch_find.tcl from $patch_in, pass $pass"
puts $handle "# $summary"
puts $handle "# $summary_after"
puts $handle "set patch_counts [list $counts]"
puts $handle "set block_db \[ord::get_db_block\]"
puts $handle "set db \[ord::get_db\]"
puts $handle "\n# New nets"
foreach item $new_nets {
  lassign $item name type
  puts $handle "set net \[odb::dbNet_create \$block_db [list $name]\]"
  if {$type ne "SIGNAL"} {
    puts $handle "\$net setSigType $type"
  }
}
puts $handle "\n# New cells"
foreach item $new_cells {
  lassign $item name master x y orient
  puts $handle "set inst \[odb::dbInst_create \$block_db \[\$db findMaster $master\] [list $name]\]"
  puts $handle "\$inst setOrient $orient"
  puts $handle "\$inst setLocation $x $y"
  puts $handle "\$inst setPlacementStatus PLACED"
}
puts $handle "\n# Resized cells"
foreach item $resized {
  lassign $item name master
  puts $handle "\[\$block_db findInst [list $name]\] swapMaster \[\$db findMaster $master\]"
}
puts $handle "\n# Moved cells"
foreach item $moved {
  lassign $item name x y orient
  puts $handle "set inst \[\$block_db findInst [list $name]\]"
  puts $handle "\$inst setOrient $orient"
  puts $handle "\$inst setLocation $x $y"
}
puts $handle "\n# Connections"
foreach item $connections {
  lassign $item name pin net
  puts $handle "set iterm \[\[\$block_db findInst [list $name]\] findITerm [list $pin]\]"
  puts $handle "\$iterm disconnect"
  if {$net ne ""} {
    puts $handle "\$iterm connect \[\$block_db findNet [list $net]\]"
  }
}
puts $handle "\n# Removed cells"
foreach name $removed_cells {
  puts $handle "odb::dbInst_destroy \[\$block_db findInst [list $name]\]"
}
puts $handle "\n# Removed nets"
foreach name $removed_nets {
  puts $handle "odb::dbNet_destroy \[\$block_db findNet [list $name]\]"
}
close $handle

# Report the counts
set summary [format "patch_find: %d new cells, %d removed, %d resized, %d moved; %d new nets, %d removed; %d pins reconnected" \
  [llength $new_cells] [llength $removed_cells] [llength $resized] [llength $moved] \
  [llength $new_nets] [llength $removed_nets] [llength $connections]]
puts $summary
puts $timing $summary
close $timing
puts "patch_find: wrote $edits_file in [expr {[clock seconds] - $start}] s"
