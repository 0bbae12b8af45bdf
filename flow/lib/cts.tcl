# Clock tree and post-tree repair

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/clock.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/eco.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
set_thread_count $::env(NUM_THREADS)

# Read the placement at both corners
read_db $out_dir/place.odb
source $::env(FLOW_DIR)/lib/corners.tcl
set sdc_file $::env(CONSTRAINTS_DIR)/$block.func.sdc
read_constraints [list $sdc_file]
unset_case_analysis [get_ports {scan_en test_mode}]
if {![info exists clock_wire_layers]} {
  set clock_wire_layers [list $min_route_layer $max_signal_layer]
}
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock [join $clock_wire_layers -]
set_dont_use $dont_use
if {![info exists clock_root_buffer]} {
  set clock_root_buffer [lindex $clock_buffers end]
}

# Buffer the data ports
# Every port that switches needs a buffer of its own between it and the logic. Clock ports are skipped.
buffer_ports -inputs -outputs
detailed_placement

# Let the block rearrange its clock nets ahead of the tree
if {[llength [info procs before_tree]]} {
  before_tree
}

# Build the tree
# Liberty's fanout limit of 8 holds on clock nets too, so every level is clustered by at most 8. Dummy
# loads are left out because the builder finds no physical master for them with two corners loaded (CTS-0118).
set start [clock seconds]
# A block that lays its own trunks names the nets that get a tree
set tree_net_args [expr {[info exists clock_tree_nets] ? [list -clk_nets $clock_tree_nets] : {}}]
clock_tree_synthesis {*}$tree_net_args -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -repair_clock_nets -dont_use_dummy_load
puts "cts: tree took [expr {[clock seconds] - $start}] s"

# Give each SRAM a clock buffer of its own below its pins
# The builder spreads the five SRAMs over two leaves that each span the column, which gave their clock
# pins edges of 0.6 to 0.7 ns at the slow corner
set block_db [ord::get_db_block]
set sram_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set sram_count 0
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
      lappend clock_pins $iterm
    }
  }
  if {[llength $clock_pins] == 0} continue
  set leaf_net [[lindex $clock_pins 0] getNet]
  regsub -all {[^A-Za-z0-9]+} [$inst getName] _ name
  set sram_net [odb::dbNet_create $block_db clknet_$name]
  $sram_net setSigType CLOCK
  set buffer [odb::dbInst_create $block_db $sram_buffer_master clkbuf_$name]
  set x 0
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $sram_net
    set x [expr {$x + [lindex [$iterm getAvgXY] 1] / [llength $clock_pins]}]
  }
  [$buffer findITerm A] connect $leaf_net
  [$buffer findITerm X] connect $sram_net
  $buffer setLocation $x [expr {[[$inst getBBox] yMin] - [ord::microns_to_dbu 10.0]}]
  $buffer setPlacementStatus PLACED
  incr sram_count
}
puts "cts: $sram_count SRAMs on buffers of their own"

# Give distant flops on branch nets a leaf buffer of their own
# The builder hangs a few flops straight on upper levels of the tree, and two of them, 250 um below their
# buffer past an SRAM, had 336 ps clock edges at the typical corner
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set leaf_count 0
foreach net [$block_db getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] getName] in $clock_buffers} {
      incr buffers
    }
  }
  # A block may also set a distance for leaf nets, whose sinks the builder can take from far away
  if {$driver eq ""} continue
  if {$buffers > 0} {
    set distance 150.0
  } elseif {[info exists leaf_sink_distance]} {
    set distance $leaf_sink_distance
  } else {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || [$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu $distance]} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} continue

  # Split the distant flops into bunches of a limited span where the block sets one
  # One buffer at the middle of flops 1.2 mm apart left the farthest 730 um away, with a 156 ps clock edge at
  # the typical corner against 150 (run r47).
  set bunches [list $far]
  if {[info exists leaf_bunch_span]} {
    set sorted {}
    foreach iterm $far {
      lassign [$iterm getAvgXY] found x y
      lappend sorted [list $x $y $iterm]
    }
    set bunches {}
    set bunch {}
    foreach entry [lsort -integer -index 0 $sorted] {
      lassign $entry x y iterm
      if {[llength $bunch] > 0 && (abs($x - $first_x) + abs($y - $first_y) > [ord::microns_to_dbu $leaf_bunch_span] \
          || [llength $bunch] >= $clock_cluster_size)} {
        lappend bunches $bunch
        set bunch {}
      }
      if {[llength $bunch] == 0} {
        set first_x $x
        set first_y $y
      }
      lappend bunch $iterm
    }
    lappend bunches $bunch
  }
  foreach bunch $bunches {
    set leaf_net [odb::dbNet_create $block_db clknet_far_$leaf_count]
    $leaf_net setSigType CLOCK
    set leaf_buffer [odb::dbInst_create $block_db $leaf_master clkbuf_far_$leaf_count]
    set sum_x 0
    set sum_y 0
    foreach iterm $bunch {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    [$leaf_buffer findITerm A] connect $net
    [$leaf_buffer findITerm X] connect $leaf_net
    $leaf_buffer setLocation [expr {$sum_x / [llength $bunch]}] [expr {$sum_y / [llength $bunch]}]
    $leaf_buffer setPlacementStatus PLACED
    incr leaf_count
  }
}
puts "cts: $leaf_count leaf buffers for distant flops"

# Drive the tree from a root buffer beside the gate
# The builder puts the first buffers of both branches near the middle of their sinks, which leaves the
# weak gate output with a millimetre of wire and over 1 ns of delay at the slow corner
if {[info exists root_gate_master]} {
  set gate [$block_db findInst [get_full_name [get_cells -filter "ref_name == $root_gate_master" *]]]
  set gate_output [$gate findITerm GCLK]
  set tree_net [$gate_output getNet]
  set root_net [odb::dbNet_create $block_db clk_root]
  $root_net setSigType CLOCK
  $gate_output disconnect
  $gate_output connect $root_net
  set root_buffer [odb::dbInst_create $block_db [[ord::get_db] findMaster $clock_root_buffer] clkbuf_root]
  [$root_buffer findITerm A] connect $root_net
  [$root_buffer findITerm X] connect $tree_net
  set gate_location [$gate getLocation]
  $root_buffer setLocation [lindex $gate_location 0] [expr {[lindex $gate_location 1] + [ord::microns_to_dbu 3.78]}]
  $root_buffer setPlacementStatus PLACED
  global_connect
}

# Legalize the tree buffers
detailed_placement
check_placement

# Read the constraints again with the tree built
# Port budgets count from the registers' mean arrival, which the SDC takes as a reference pin only once
# the tree exists
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints [list $sdc_file]
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_tree $report_dir

# Let the block adjust its tree against the arrivals
if {[llength [info procs after_tree]]} {
  after_tree
  detailed_placement
  estimate_parasitics -placement
  report_stage cts_after_tree $report_dir
}

# Trim the SRAM branch until no SRAM is clocked after a flop that captures its read data
# The builder balances the SRAMs to the mean of all flops, and their own buffers then put them later than
# the earliest capture flops, which the read paths can't afford
if {$sram_count > 0} {
  proc latest_arrival {pins} {
    sta::worst_slack_cmd max
    set latest -1.0
    foreach pin $pins {
      dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
        if {[lindex $key 1] eq "slow"} {
          set latest [expr {max($latest, $time)}]
        }
      }
    }
    return $latest
  }
  set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK || name == B_CLK"]
  set frontier {}
  foreach inst [$block_db getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
  set capture_clock_pins {}
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} continue
      dict set seen [$inst getName] 1
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend capture_clock_pins [get_pins [get_name [get_cells [$inst getName]]]/CLK]
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  set capture_names [dict create]
  foreach pin $capture_clock_pins {
    dict set capture_names [get_full_name $pin] 1
  }
  set capture_earliest 1.0
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {[dict exists $capture_names [get_full_name $pin]]} {
        set capture_earliest [expr {min($capture_earliest, [dict get $corners slow])}]
      }
    }
  }
  if {[dict size $capture_names] == 0 || $capture_earliest == 1.0} {
    error "cts: no flop captures SRAM read data"
  }
  set trimmed 0
  while {[latest_arrival $sram_clock_pins] > $capture_earliest} {
    set delay_buffers [get_cells -quiet delaybuf_*]
    if {[llength $delay_buffers] == 0} break
    remove_buffers [get_full_name [lindex $delay_buffers end]]
    estimate_parasitics -placement
    incr trimmed
  }
  puts [format "cts: SRAMs clocked by %.3f ns at the latest, %d capture flops from %.3f ns, %d delay buffers removed" \
    [expr {1e9 * [latest_arrival $sram_clock_pins]}] [dict size $capture_names] [expr {1e9 * $capture_earliest}] $trimmed]
}

# Check the tree
set latency_text [sta::redirect_string_begin; report_clock_latency -scenes slow -digits 3; sta::redirect_string_end]
if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $latency_text -> latency_min latency_max]} {
  error "cts: no clock latency reported"
}
puts [format "cts: insertion at slow %.3f to %.3f ns, limit %.1f ns" $latency_min $latency_max $clock_insertion_limit]
if {$latency_max > $clock_insertion_limit} {
  error "cts: insertion $latency_max ns over $clock_insertion_limit ns"
}
set fanout_text [sta::redirect_string_begin; report_check_types -max_fanout -violators; sta::redirect_string_end]
if {[string match *VIOLATED* $fanout_text]} {
  puts $fanout_text
  error "cts: fanout over the limit"
}

# Repair setup at both corners
set start [clock seconds]
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_buffer_percent $max_buffer_percent
puts "cts: setup repair took [expr {[clock seconds] - $start}] s"

# Repair hold with delay cells
set start [clock seconds]
repair_hold_with $hold_buffers $hold_margin $max_buffer_percent
set_dont_use $dont_use
puts "cts: hold repair took [expr {[clock seconds] - $start}] s"

# Legalize and report
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
check_constrained
report_stage cts $report_dir

write_db $out_dir/cts.odb
puts "cts: wrote $out_dir/cts.odb"
