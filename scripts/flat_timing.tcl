# Flat timing across the hierarchy

set failures 0
proc result {ok message} {
  global failures
  if {$ok} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}
proc give_up {message} {
  puts "FAIL  $message"
  puts "flat_timing: stopped"
  exit 1
}

# Read the settings
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {$mode ni {func shift}} { give_up "mode $mode is func or shift" }
if {$corner ni {slow fast}} { give_up "corner $corner is slow or fast" }
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set inputs [dict create \
  CHANNEL_NETLIST $build/acq_channel/final.v \
  TOP_NETLIST $build/acq_top/final.v \
  CHANNEL_SPEF $build/acq_channel/final_$corner.spef \
  TOP_SPEF $build/acq_top/final_$corner.spef \
  TOP_SDC constraints/acq_top.$mode.sdc]
dict for {name default} $inputs {
  if {[info exists ::env($name)]} {
    dict set inputs $name $::env($name)
  }
}
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build/checks/flat_timing"}]
file mkdir $report_dir
puts "flat_timing: mode $mode, corner $corner"
dict for {name path} $inputs {
  puts "flat_timing: $name $path"
}

# Check the inputs
# A top without parasitics is allowed only to measure a placed top, and it never passes
set top_without_parasitics [expr {[dict get $inputs TOP_SPEF] eq "none"}]
dict for {name path} $inputs {
  if {$name eq "TOP_SPEF" && $top_without_parasitics} continue
  if {![file readable $path]} { give_up "input $name ($path) is missing or unreadable" }
}
result [expr {!$top_without_parasitics}] "top parasitics read (TOP_SPEF [dict get $inputs TOP_SPEF])"

# Read the cells and SRAMs of the corner
set cell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_views [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C]]
lassign [dict get $corner_views $corner] cell_view sram_view
set libraries [list $cell_lib_dir/$cell_view.lib]
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  lappend libraries $sram_lib_dir/${sram}_$sram_view.lib
}
foreach library $libraries {
  if {![file readable $library]} { give_up "Liberty $library is missing" }
  puts "flat_timing: reading $library"
  read_liberty $library
}

# Link the top flat over the partition's netlist
read_verilog [dict get $inputs CHANNEL_NETLIST]
read_verilog [dict get $inputs TOP_NETLIST]
link_design acq_top
puts "flat_timing: linked acq_top"
set partitions [get_cells -quiet u_ch*]
result [expr {[llength $partitions] == 4}] "4 partitions u_ch0 to u_ch3 in the top ([llength $partitions] found)"
foreach partition $partitions {
  set name [get_full_name $partition]
  set srams [get_cells -quiet $name/* -filter "ref_name =~ RM_IHPSG13_2P_*"]
  set flops [get_cells -quiet $name/* -filter "ref_name =~ sg13g2_sdf*"]
  result [expr {[get_property $partition is_hierarchical] && [llength $srams] == 5 && [llength $flops] > 0}] \
    "$name linked flat ([llength $srams] SRAMs, [llength $flops] scan flops)"
}
# Count leaf instances that link to no Liberty cell, which the linker keeps as black boxes
set black_boxes 0
foreach inst [get_cells -hierarchical *] {
  if {![get_property $inst is_hierarchical] && [get_lib_cells -quiet -of_objects $inst] eq ""} {
    incr black_boxes
    if {$black_boxes <= 5} { puts "flat_timing: no Liberty cell for [get_full_name $inst] ([get_property $inst ref_name])" }
  }
}
result [expr {$black_boxes == 0}] "every leaf instance has a Liberty cell ($black_boxes without)"

# Read the parasitics, the partition's once per placement
if {!$top_without_parasitics} {
  puts "flat_timing: reading [dict get $inputs TOP_SPEF]"
  read_spef [dict get $inputs TOP_SPEF]
}
foreach partition $partitions {
  puts "flat_timing: reading [dict get $inputs CHANNEL_SPEF] into [get_full_name $partition]"
  read_spef -path [get_full_name $partition] [dict get $inputs CHANNEL_SPEF]
}

# Read the mode's constraints on the built trees
set clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
read_sdc [dict get $inputs TOP_SDC]
set_propagated_clock [all_clocks]
puts "flat_timing: [llength [all_clocks]] clocks, propagated"
result [expr {[llength [all_clocks]] == 6}] "6 clocks in the $mode constraints ([llength [all_clocks]] found)"

# Count the nets without parasitics
# A driver with no net or with no load, such as an unused SRAM output or an unread input, needs none
set annotation_report $report_dir/annotation_${mode}_$corner.txt
report_parasitic_annotation -report_unannotated > $annotation_report
set handle [open $annotation_report]
set annotation [split [read $handle] "\n"]
close $handle
set unannotated -1
set partial -1
set listing ""
set listed 0
foreach line $annotation {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set unannotated 0
    set listing unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set listing ""
  } elseif {$listing eq "unannotated" && [string trim $line] ne ""} {
    set driver [string trim $line]
    incr listed
    set pin [get_pins -quiet $driver]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $driver] ne ""} {
      set net [get_nets -quiet $driver]
    } else {
      give_up "report_parasitic_annotation names $driver, which is neither pin nor port"
    }
    if {$net eq ""} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} { incr unannotated }
  }
}
if {$unannotated < 0 || $partial < 0 || $listed != $count} {
  give_up "report_parasitic_annotation gave no driver counts or a list of another length"
}
if {$top_without_parasitics} {
  puts "flat_timing: $unannotated connected drivers unannotated, $partial partially, the top's nets among them"
} else {
  result [expr {$unannotated == 0}] "every connected driver annotated ($unannotated unannotated, $partial partially, list in $annotation_report)"
}

# Stop here when the clock report reads the session
if {[info exists flat_read_only]} {
  puts "flat_timing: session read"
  return
}

# Report setup and hold slack
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    give_up "$check: no constrained path in $mode at $corner"
  }
  result [expr {$worst >= 0.0}] [format "%s %s %s WNS %.3f ns TNS %.3f ns" $check $mode $corner $worst $total]
}

# Report recovery and removal slack: each asynchronous reset's release against its clock
# OpenSTA puts these checks in the group "asynchronous", or in "path delay" where a reset pin has a bound
foreach {check side} {recovery max removal min} {
  set worst {}
  foreach group {asynchronous {path delay}} {
    if {$group ni [sta::path_group_names]} continue
    foreach path [find_timing_paths -path_delay $side -path_group $group -group_path_count 5000 \
        -endpoint_path_count 1 -sort_by_slack] {
      if {[$path check_role] ne $check} continue
      set slack [get_property $path slack]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        give_up "$check: no slack on [get_full_name [get_property $path endpoint]] in $mode at $corner"
      }
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
      break
    }
  }
  if {![llength $worst]} {
    # In shift every reset comes from its pin, and the shift constraints cut the reset pins for hold
    if {$mode eq "shift" && $check eq "removal"} {
      puts "flat_timing: removal shift $corner none timed, the reset pins are cut for hold in the shift constraints"
      continue
    }
    give_up "$check: no asynchronous reset check in $mode at $corner"
  }
  lassign $worst slack from to
  result [expr {$slack >= 0.0}] [format "%s %s %s worst slack %.3f ns, %s -> %s" $check $mode $corner $slack $from $to]
}

# Hold the top's own registers to their setup margin
# Every path that starts or ends at a register outside the partitions keeps 0.5 ns at the slow corner, and
# this is the only reading of the top paths that pass through a partition
set top_setup_margin 0.5
set top_registers {}
foreach cell [all_registers] {
  if {![string match u_ch* [get_full_name $cell]]} {
    lappend top_registers $cell
  }
}
if {![llength $top_registers]} { give_up "no register outside the partitions" }
set top_worst {}
foreach direction {from to} {
  foreach path [find_timing_paths -path_delay max -$direction $top_registers -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {![llength $top_worst] || $slack < [lindex $top_worst 0]} {
      set top_worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
if {![llength $top_worst]} { give_up "setup: no path at a top register in $mode at $corner" }
lassign $top_worst slack from to
result [expr {$corner ne "slow" || $slack >= $top_setup_margin}] \
  [format "setup at top registers %s %s worst slack %.3f ns (margin %.1f ns at the slow corner), %s -> %s" \
    $mode $corner $slack $top_setup_margin $from $to]

# Report the worst paths across a partition boundary
set boundary [get_pins u_ch*/*]
foreach {check side} {setup max hold min} {
  set report $report_dir/boundary_${check}_${mode}_$corner.txt
  report_checks -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack -fields {slew cap fanout} -digits 3 > $report
  set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  if {![llength $paths]} { give_up "$check: no path across a partition boundary in $mode at $corner" }
  set rows {}
  foreach path $paths {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  set rows [lsort -real -index 0 $rows]
  puts "flat_timing: worst $check paths across a partition boundary, $mode at $corner (details in $report)"
  foreach row [lrange $rows 0 4] {
    lassign $row slack from to
    puts [format "  %8.3f ns  %s -> %s" $slack $from $to]
  }
  set worst [lindex $rows 0 0]
  result [expr {$worst >= 0.0}] [format "%s across partition boundaries %s %s worst slack %.3f ns" $check $mode $corner $worst]
}

# Write the full reports
set report $report_dir/paths_${mode}_$corner.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
puts "flat_timing: paths in $report"

if {$failures} {
  puts "flat_timing: $failures targets missed in $mode at $corner"
  exit 1
}
puts "flat_timing: no negative slack in $mode at $corner"
