# Global and detailed routing

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/clock.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/eco.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
set step $::env(STEP)
set_thread_count $::env(NUM_THREADS)

# Read the database of the step before at both corners
read_db [expr {$step eq "global" ? "$out_dir/cts.odb" : "$out_dir/grt.odb"}]
source $::env(FLOW_DIR)/lib/corners.tcl
set ::clock_tree_built 1
read_constraints [list $::env(CONSTRAINTS_DIR)/$block.func.sdc]
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
# A block may read its constraints again on the built tree, so that port budgets that count from a clock's
# mean arrival find their reference pin, as sign-off reads them
if {[info exists constraints_on_tree] && $constraints_on_tree} {
  read_constraints [list $::env(CONSTRAINTS_DIR)/$block.func.sdc]
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_propagated_clock [all_clocks]
}
set_dont_use $dont_use

# Restrict signals to the block's own layers
if {![info exists clock_wire_layers]} {
  set clock_wire_layers [list $min_route_layer $max_signal_layer]
}
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock [join $clock_wire_layers -]

if {$step eq "global"} {

  # Derate the lower layers
  # Metal2 carries most pin access, so it gets the largest share held back to keep detailed routing short
  set layers {}
  set inside 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq $min_route_layer} {
      set inside 1
    }
    if {$inside} {
      lappend layers [$layer getName]
    }
    if {[$layer getName] eq $max_signal_layer} break
  }
  set adjustments [expr {[info exists global_route_adjustments] ? $global_route_adjustments : {Metal2 0.65 Metal3 0.5}}]
  foreach layer $layers {
    set adjustment 0.15
    if {[dict exists $adjustments $layer]} {
      set adjustment [dict get $adjustments $layer]
    }
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # Let the block add cells ahead of global routing
  if {[llength [info procs before_global_route]]} {
    before_global_route
  }

  # Route globally and stop on any overflow
  set start [clock seconds]
  global_route -congestion_iterations 50 -congestion_report_file $report_dir/grt_congestion.rpt -verbose
  puts "route: global route took [expr {[clock seconds] - $start}] s"

  # Let the block adjust its clock branches on the global routes
  if {[llength [info procs after_global_route]]} {
    after_global_route
  }
  estimate_parasitics -global_routing
  report_stage grt_before_repair $report_dir

  # Repair on the global routes and route the moved cells again
  # Slew and capacitance keep a margin of 30% unless the block sets its own, because extraction read up to
  # 40% more wire capacitance than these estimates on the long nets between the banks
  if {![info exists design_margin]} {
    set design_margin 30
  }
  set start [clock seconds]
  repair_design -slew_margin $design_margin -cap_margin $design_margin
  set margin [expr {[info exists grt_setup_margin] ? $grt_setup_margin : $setup_margin}]
  repair_timing -setup -setup_margin $margin -repair_tns $repair_tns_percent -max_buffer_percent $max_buffer_percent
  repair_hold_with $hold_buffers $hold_margin $max_buffer_percent
  set_dont_use $dont_use
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt
  puts "route: repair took [expr {[clock seconds] - $start}] s"

  # Buffer the nets that repair_design leaves near their limits
  # These nets run past the SRAMs, where the resizer finds no row for a buffer along the route, so a strong
  # buffer goes beside the driver instead. The search uses 1.2 ns, under half the Liberty slew limit, and
  # 0.16 pF, because extraction read some of these nets 1.7 times slower than the global routes, and the SRAM
  # inputs allow 0.476 ns at the typical corner. The design limits are then lifted again, so that the
  # Liberty values rule.
  set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]
  set_max_transition 1.2 [current_design]
  set_max_capacitance 0.16 [current_design]
  estimate_parasitics -global_routing
  set limit_text [sta::redirect_string_begin; report_check_types -max_slew -max_capacitance -violators; sta::redirect_string_end]
  set_max_transition 10.0 [current_design]
  set_max_capacitance 10.0 [current_design]
  set candidates [regexp -all -inline -line {^\S+(?=\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\))} $limit_text]
  foreach pin $sram_inputs {
    if {[get_property $pin slew_max] > 0.35} {
      lappend candidates [get_full_name $pin]
    }
  }
  set drivers [dict create]
  foreach pin_name $candidates {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set output [sta::sta_to_db_pin $driver]
      set master [[$output getInst] getMaster]
      if {[$master isBlock]} continue
      if {[info exists strong_drivers] && [$master getName] in $strong_drivers} continue
      dict set drivers [get_full_name $driver] $output
    }
  }
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
  set block_db [ord::get_db_block]
  set index 0
  global_route -start_incremental
  dict for {driver output} $drivers {
    set inst [$output getInst]
    set long_net [$output getNet]
    if {[$long_net getSigType] eq "CLOCK"} continue
    set short_net [odb::dbNet_create $block_db drive_net_$index]
    set buffer [odb::dbInst_create $block_db $buffer_master drive_buffer_$index]
    $output disconnect
    $output connect $short_net
    [$buffer findITerm A] connect $short_net
    [$buffer findITerm X] connect $long_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr index
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  puts "route: $index long nets given a driving buffer"
  estimate_parasitics -global_routing

  # Delay the SRAM inputs that still miss hold
  # The resizer's hold repair makes no move on these pins at this stage, and extraction read their hold
  # up to 0.06 ns worse than the global routes, so every input under the margin plus 0.1 ns gets a delay
  # cell beside the pin, in up to three rounds. Their setup slack is over 4 ns.
  set delay_master [[ord::get_db] findMaster [lindex $hold_buffers 1]]
  set sram_hold_margin [expr {$hold_margin + 0.1}]
  set delayed 0
  for {set round 0} {$round < 3} {incr round} {
    set short {}
    foreach pin $sram_inputs {
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && $slack < $sram_hold_margin} {
        lappend short $pin
      }
    }
    if {[llength $short] == 0} break
    global_route -start_incremental
    foreach pin $short {
      set iterm [sta::sta_to_db_pin $pin]
      set data_net [$iterm getNet]
      set pin_net [odb::dbNet_create $block_db hold_net_$delayed]
      set delay [odb::dbInst_create $block_db $delay_master hold_delay_$delayed]
      $iterm disconnect
      $iterm connect $pin_net
      [$delay findITerm A] connect $data_net
      [$delay findITerm X] connect $pin_net
      lassign [$iterm getAvgXY] found x y
      $delay setLocation $x [expr {$y - [ord::microns_to_dbu 8.0]}]
      $delay setPlacementStatus PLACED
      incr delayed
    }
    global_connect
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  puts "route: $delayed delay cells on SRAM inputs"
  estimate_parasitics -global_routing
  report_stage grt_before_antennas $report_dir

  # Repair antennas on the global routes
  set start [clock seconds]
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  puts "route: antenna repair took [expr {[clock seconds] - $start}] s"
  check_placement

  # Fill the rows before detailed routing
  # Plain fill cells only, because the decap cells break M1.b in the kit's deck
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement

  estimate_parasitics -global_routing
  report_stage grt $report_dir
  write_db $out_dir/grt.odb
  puts "route: wrote $out_dir/grt.odb"

} else {

  # Route in detail with a fixed thread count, so that runs repeat
  set start [clock seconds]
  detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
  puts "route: detailed route took [expr {[clock seconds] - $start}] s"

  # Repair what antennas remain and route those nets again
  # A rerouted net can break the rule anew, so this repeats up to three rounds
  set antenna_text [sta::redirect_string_begin; check_antennas; sta::redirect_string_end]
  puts $antenna_text
  if {![regexp {Found (\d+) net violations} $antenna_text -> antenna_nets]} {
    error "route: check_antennas gave no count"
  }
  for {set round 1} {$round <= 3 && $antenna_nets > 0} {incr round} {
    puts "route: antenna round $round for $antenna_nets nets"
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    detailed_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
    set antenna_text [sta::redirect_string_begin; check_antennas; sta::redirect_string_end]
    puts $antenna_text
    if {![regexp {Found (\d+) net violations} $antenna_text -> antenna_nets]} {
      error "route: check_antennas gave no count"
    }
  }

  # Count the router's markers
  set markers 0
  if {[file exists $report_dir/route_drc.rpt]} {
    set handle [open $report_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "route: $markers router markers, $antenna_nets antenna nets"

  # Keep a failed route under its own name, so that make never takes it for a finished stage
  if {$markers > 0 || $antenna_nets > 0} {
    write_db $out_dir/route_failed.odb
    error "route: $markers router markers and $antenna_nets antenna nets left, see $out_dir/route_failed.odb"
  }
  write_db $out_dir/route.odb
  puts "route: wrote $out_dir/route.odb"
}
