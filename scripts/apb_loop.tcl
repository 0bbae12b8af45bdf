# APB loop slack

# The APB inputs reach every channel's register unit and bridge and come back through the read return in
# one setup cycle. This reports, at the slow corner on a stage's database, the worst path of each endpoint
# group: the prdata flops, the apb_pready and apb_pslverr flops, the bridges' flops and the register units'
# flops. Placement estimates are used before global routing, global routes after it, and the extracted
# parasitics when SPEF names them. With LOOP_TARGET set, the script fails when a group is under it.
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
# After placement the flow's estimates take the slow corner's capacitance, 12% over the nominal values
set scale [expr {$stage in {place} ? 1.0 : 1.12}]
set handle [open $platform_dir/setRC.tcl]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(set_(?:layer|wire)_rc .*-capacitance )(\S+)(.*)$} $line -> head capacitance tail]} {
    eval "$head[expr {$capacitance * $scale}]$tail"
  } elseif {[regexp {^set_(layer|wire)_rc } $line]} {
    eval $line
  }
}
close $handle
set_block_layer_rc $platform_dir $scale
if {[info exists signal_wire_rc]} {
  set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [expr {[lindex $signal_wire_rc 1] * $scale}]
}
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set source "extracted parasitics"
} elseif {$stage in {place}} {
  estimate_parasitics -placement
  set source "placement estimates"
} else {
  # Route globally again, since a database read back gives the estimator no global routes
  # Read without them, nets kept only their pins' load and the loop read 3.7 ns better than in the stage
  # itself (run r31).
  set_routing_layers -signal $min_route_layer-$max_signal_layer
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
  global_route -congestion_iterations 50
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  set source "global routes"
}

# Read the constraints again on propagated clocks
# The port budgets count from the register clock pin nearest each clock's mean arrival, which the
# constraints can find only once the tree's delays are known. Without ::clock_tree_built, up to run r29,
# the launch of every APB input left out apb_clk's insertion and the loop read about 2.7 ns better than
# the flow's and sign-off's timing on the same parasitics.
if {$stage ni {place}} {
  set ::clock_tree_built 1
  read_constraints [list $::env(CONSTRAINTS_DIR)/acq_top.func.sdc]
  set_propagated_clock [all_clocks]
}

# Sort the loop's endpoints into groups
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*]}]
set paths [find_timing_paths -from $apb_inputs -path_delay max -sort_by_slack \
  -group_path_count 100000 -endpoint_path_count 1]
if {![llength $paths]} {
  puts "apb_loop: no path from the APB inputs"
  exit 1
}
proc endpoint_group {name} {
  if {[string match {apb_prdata*} $name]} { return prdata }
  if {[string match {apb_pready*} $name]} { return pready }
  if {[string match {apb_pslverr*} $name]} { return pslverr }
  if {[string match {*u_bridge*} $name]} { return bridges }
  if {[string match {*/*} $name] || [string match {*$_*} $name] || [string match {*.*} $name]} { return units }
  return other
}
set groups {prdata pready pslverr bridges units}
set worst [dict create]
set counts [dict create]
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set group [endpoint_group $endpoint]
  dict incr counts $group
  if {![dict exists $worst $group]} {
    dict set worst $group $path
  }
}

# Measure a net's wire
# Routed nets give their wire's length, others the half perimeter of their pins
proc wire_length {net_name} {

  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} { return [list - -] }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op <= 3} {
        set last {}
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $last]} {
          incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
      }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [format %.0f [expr {double($length) / $dbu}]] routed]
  }
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} continue
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
  }
  if {$x1 < $x0} { return [list - -] }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [format %.0f [expr {double(($x1 - $x0) + ($y1 - $y0)) / $dbu}]] hpwl]
}

# Report each group's worst path, stage by stage
set scene [sta::cmd_scene]
set failed 0
set target [expr {[info exists ::env(LOOP_TARGET)] ? $::env(LOOP_TARGET) : ""}]
foreach group $groups {
  if {![dict exists $worst $group]} {
    puts "apb_loop: group $group has no path"
    set failed 1
    continue
  }
  set path [dict get $worst $group]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set farthest 0.0
  set points [get_property $path points]
  puts [format "apb_loop: %s, %s: %s worst slack %.3f ns to %s (%d endpoints)" \
    $stage $source $group $slack $endpoint [dict get $counts $group]]
  puts [format "  %-40s %-22s %7s %8s %7s %7s %7s %8s" instance cell load_fF wire_um kind cell_ns wire_ns arrival]
  set previous_arrival ""
  set previous_output ""
  for {set index 0} {$index < [llength $points]} {incr index} {
    set point [lindex $points $index]
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cells ""
    if {[get_ports -quiet [get_full_name $pin]] eq ""} {
      set cells [get_cells -of_objects $pin]
    }
    if {$cells ne ""} {
      lassign [[sta::sta_to_db_inst $cells] getLocation] x y
      set farthest [expr {max($farthest, [ord::dbu_to_microns $x])}]
    }
    set is_output [expr {[get_property $pin direction] eq "output"}]
    if {$is_output || $index == 0} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "NULL" || $net eq ""} {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
        set net [expr {$bterm eq "NULL" ? "" : [get_nets [[$bterm getNet] getName]]}]
      }
      set next_arrival ""
      if {$index + 1 < [llength $points]} {
        set next_arrival [get_property [lindex $points [expr {$index + 1}]] arrival]
      }
      set cell_delay [expr {$previous_arrival eq "" ? 0.0 : $arrival - $previous_arrival}]
      set wire_delay [expr {$next_arrival eq "" ? 0.0 : $next_arrival - $arrival}]
      set load 0.0
      set length -; set kind -
      if {$net ne ""} {
        set load [expr {[$net capacitance $scene max] * 1e15}]
        lassign [wire_length [get_full_name $net]] length kind
      }
      set name [get_full_name $pin]
      set cell [expr {$cells eq "" ? "port" : [get_property $cells ref_name]}]
      puts [format "  %-40s %-22s %7.1f %8s %7s %7.3f %7.3f %8.3f" $name $cell $load $length $kind $cell_delay $wire_delay $arrival]
    } else {
      set previous_arrival $arrival
    }
  }
  puts [format "  reaches x %.0f um" $farthest]
  if {$target ne "" && $slack < $target} {
    puts [format "apb_loop: %s %.3f ns is under the target of %.3f ns" $group $slack $target]
    set failed 1
  }
}
# Report the worst setup path of every path group beside the loop
puts "apb_loop: $stage, $source: worst setup path of each group"
report_checks -path_delay max -group_path_count 1 -format end
# List every endpoint's setup slack, to compare two stages
if {[info exists ::env(SLACK_LIST)]} {
  set handle [open $::env(SLACK_LIST) w]
  puts $handle "# setup slack of every endpoint in ns, slow corner, $stage, $source (scripts/apb_loop.tcl)"
  set listed 0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    puts $handle [format "%s %.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr listed
  }
  close $handle
  puts "apb_loop: $listed endpoint slacks in $::env(SLACK_LIST)"
}
if {[dict exists $counts other]} {
  puts "apb_loop: [dict get $counts other] endpoints in no group"
}
if {$failed} {
  exit 1
}
