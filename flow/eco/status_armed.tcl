# STATUS armed bits, patched into the routed top

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/acq_top/setup.tcl
source $::env(FLOW_DIR)/acq_top/eco.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(NUM_THREADS)

read_db $::env(START_DB)
set block_db [ord::get_db_block]
set db [ord::get_db]
set site_width 480
set start_cells [llength [$block_db getInsts]]

# Name helpers
# Flat names keep the synthesized netlist's escapes, so that register names match the patched RTL's
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block_db findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Count the sinks that the fanout limit counts, antenna diodes aside
proc is_diode {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![is_diode [$iterm getInst]]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect a buffer tree below a net
proc buffer_tree {net} {
  set nets [list $net]
  set index 0
  while {$index < [llength $nets]} {
    set current [lindex $nets $index]
    incr index
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![is_buffer $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Distance from a point to the nearest cell on a net
proc net_distance {net x y} {
  set nearest 1e12
  foreach iterm [$net getITerms] {
    lassign [inst_center [$iterm getInst]] pin_x pin_y
    set nearest [expr {min($nearest, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return $nearest
}

# Pick the net of a tree that passes nearest a point and can take one more sink under the fanout limit of 8
# A new sink then adds only a short wire, so the 1.0 paths on that net keep their timing
proc tap {net x y} {
  set best NULL
  set best_distance 0
  foreach candidate [buffer_tree $net] {
    if {[sink_count $candidate] >= 8 || [llength [$candidate getBTerms]] > 0} continue
    set distance [net_distance $candidate $x $y]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best ne "NULL"} {
    return $best
  }

  # Split a full net: a new buffer takes over its sink nearest the point, and the new sink joins it
  foreach candidate [buffer_tree $net] {
    if {[llength [$candidate getBTerms]] > 0} continue
    foreach iterm [$candidate getITerms] {
      if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock] || [is_diode [$iterm getInst]]} continue
      lassign [inst_center [$iterm getInst]] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $iterm
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "eco: no net below [$net getName] can take another sink"
  }
  set full_net [$best getNet]
  set split_net [new_net "eco_fanout_$::fanout_splits"]
  lassign [inst_center [$best getInst]] pin_x pin_y
  $best disconnect
  $best connect $split_net
  add_cell sg13g2_buf_2 "eco_fanout_buffer_$::fanout_splits" $pin_x $pin_y [list A $full_net X $split_net]
  incr ::fanout_splits
  puts "eco: [$full_net getName] is full, so [[$best getInst] getName] moves behind a new buffer"
  return $split_net
}
set fanout_splits 0

# Follow a port through its input buffer
proc port_signal {name} {
  set net [$::block_db findNet $name]
  if {$net eq "NULL"} {
    error "eco: no port net $name"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  return $net
}

# Index the fill cells by row
# New cells go only where a run of abutting fill cells has exactly their width, so that no other cell moves
# and no new fill is needed
set fill_rows [dict create]
foreach inst [$block_db getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] [$inst getName]]
}
dict for {y fills} $fill_rows {
  dict set fill_rows $y [lsort -integer -index 0 $fills]
}
set removed_fills {}
# Each fill cell taken counts as 20 um of distance, so that runs of few fill cells are preferred
set fill_penalty 20000

proc place_in_fill {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_distance 0
  dict for {row fills} $::fill_rows {
    if {abs($row - $y) > 200000} continue
    set count [llength $fills]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $fills $first] start
      set distance [expr {abs($start - $x) + abs($row - $y)}]
      if {$best ne {} && $distance >= $best_distance} continue
      set end $start
      set last $first
      while {$last < $count && $end < $start + $width} {
        lassign [lindex $fills $last] fill_x fill_width
        if {$fill_x != $end} break
        set end [expr {$end + $fill_width}]
        incr last
      }
      set distance [expr {$distance + ($last - $first) * $::fill_penalty}]
      if {$end == $start + $width && ($best eq {} || $distance < $best_distance)} {
        set best [list $row $first $last $start]
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    error "eco: no fill run of [expr {$width / $::site_width}] sites near $x $y for [$inst getName]"
  }
  lassign $best row first last start
  set fills [dict get $::fill_rows $row]
  set orient R0
  foreach fill [lrange $fills $first [expr {$last - 1}]] {
    set fill_inst [$::block_db findInst [lindex $fill 2]]
    set orient [$fill_inst getOrient]
    lappend ::removed_fills [lindex $fill 2]
    odb::dbInst_destroy $fill_inst
  }
  dict set ::fill_rows $row [lreplace $fills $first [expr {$last - 1}]]
  $inst setOrient $orient
  $inst setLocation $start $row
  $inst setPlacementStatus PLACED
}

# Create a cell beside a point and connect its pins
set touched_nets [dict create]
proc add_cell {master name x y connections} {
  set master_db [$::db findMaster $master]
  if {$master_db eq "NULL"} {
    error "eco: no master $master"
  }
  # A cell and a net of one name break the netlist readers
  if {[$::block_db findInst $name] ne "NULL" || [$::block_db findNet $name] ne "NULL"} {
    error "eco: $name exists already"
  }
  set inst [odb::dbInst_create $::block_db $master_db $name]
  place_in_fill $inst $x $y
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect $net
    dict set ::touched_nets [$net getName] 1
  }
  return $inst
}

proc new_net {name} {
  if {[$::block_db findNet $name] ne "NULL" || [$::block_db findInst $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create $::block_db $name]
  dict set ::touched_nets $name 1
  return $net
}

# Set the route stage's layers and derating, and open an incremental global route
if {![info exists clock_wire_layers]} {
  set clock_wire_layers [list $min_route_layer $max_signal_layer]
}
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock [join $clock_wire_layers -]
set inside 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $min_route_layer} {
    set inside 1
  }
  if {$inside} {
    set adjustments {Metal2 0.65 Metal3 0.5}
    set_global_routing_layer_adjustment [$layer getName] \
      [expr {[dict exists $adjustments [$layer getName]] ? [dict get $adjustments [$layer getName]] : 0.15}]
  }
  if {[$layer getName] eq $max_signal_layer} break
}
global_route -start_incremental

# Read the 1.0 logic that the patch joins
set prdata_bits {5 13 21 29}
foreach channel {0 1 2 3} {
  set bit [lindex $prdata_bits $channel]
  set prdata_flop($channel) [find_inst [escaped "apb_prdata\[$bit\]\$_DFFE_PN0P_"]]

  # Take the running state from the STATUS stopped bit's second stage
  # That register resets to 1 and is mapped to a flop that resets to 0, so its Q carries the inverse,
  # which is the running state
  set status_name [escaped "u_registers.status\[[expr {8 * $channel + 1}]\]\$_DFF_PN1_"]
  set running_flop($channel) [find_inst $status_name]
  if {[[$running_flop($channel) getMaster] getName] ni {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}} {
    error "eco: $status_name is no flop that resets to 0"
  }
  set partition($channel) [find_inst u_ch$channel]
  if {[[$partition($channel) findITerm stat_armed] getNet] ne "NULL"} {
    error "eco: u_ch$channel/stat_armed is connected already"
  }
}
set accepted_flop [find_inst [escaped "u_registers.accepted\$_DFFE_PN0P_"]]

# Place the decode among the four prdata flops
set decode_x 0
set decode_y 0
foreach channel {0 1 2 3} {
  lassign [inst_center $prdata_flop($channel)] x y
  set decode_x [expr {$decode_x + $x / 4}]
  set decode_y [expr {$decode_y + $y / 4}]
}

# Repeat a long wire from a net towards a point, one buffer every 600 um
# A weak driver gets its first buffer beside it
set repeater_pitch 600000
proc repeat_towards {net name from_x from_y to_x to_y {at_driver 0}} {
  set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set repeaters [expr {int($distance / $::repeater_pitch)}]
  for {set index [expr {$at_driver ? 0 : 1}]} {$index <= $repeaters} {incr index} {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set x [expr {int($from_x + $fraction * ($to_x - $from_x))}]
    set y [expr {int($from_y + $fraction * ($to_y - $from_y))}]
    set repeated [new_net "${name}_repeat_$index"]
    add_cell sg13g2_buf_4 "${name}_repeater_$index" $x $y [list A $net X $repeated]
    set net $repeated
  }
  return $net
}

# Decode a STATUS read in its setup phase
# The read is decided while psel is high and the transfer not yet accepted, with pwrite low and the
# address at index 1 of the global page. Address bits 11 to 8 are decoded where the 1.0 top decodes them,
# beside their input buffers on the west edge, and the other terms among the prdata flops.
proc address {bit x y} {
  return [tap [port_signal "apb_paddr\[$bit\]"] $x $y]
}
set page_x 0
set page_y 0
foreach bit {8 9 10 11} {
  set net [port_signal "apb_paddr\[$bit\]"]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [inst_center [$iterm getInst]] x y
      break
    }
  }
  set page_x [expr {$page_x + $x / 4}]
  set page_y [expr {$page_y + $y / 4}]
}
set high_zero [new_net eco_status_high_zero]
add_cell sg13g2_nor4_1 eco_status_high $page_x $page_y \
  [list A [address 11 $page_x $page_y] B [address 10 $page_x $page_y] C [address 9 $page_x $page_y] \
    D [address 8 $page_x $page_y] Y $high_zero]
set high_zero [repeat_towards $high_zero eco_status_high_zero $page_x $page_y $decode_x $decode_y 1]
set middle_zero [new_net eco_status_middle_zero]
set low_zero [new_net eco_status_low_zero]
set select [new_net eco_status_selected]
set status_read [new_net eco_status_read_decided]
add_cell sg13g2_nor4_1 eco_status_middle $decode_x $decode_y \
  [list A [address 7 $decode_x $decode_y] B [address 6 $decode_x $decode_y] C [address 5 $decode_x $decode_y] \
    D [address 4 $decode_x $decode_y] Y $middle_zero]
set accepted_net [tap [pin_net $accepted_flop Q] $decode_x $decode_y]
add_cell sg13g2_nor3_1 eco_status_low $decode_x $decode_y \
  [list A [address 3 $decode_x $decode_y] B [tap [port_signal apb_pwrite] $decode_x $decode_y] C $accepted_net Y $low_zero]
add_cell sg13g2_and2_1 eco_status_select $decode_x $decode_y \
  [list A [tap [port_signal apb_psel] $decode_x $decode_y] B [address 2 $decode_x $decode_y] X $select]
add_cell sg13g2_and4_1 eco_status_read $decode_x $decode_y \
  [list A $high_zero B $middle_zero C $low_zero D $select X $status_read]

# Find the leaf clock nets of a clock tree, those that drive register clock pins only
proc leaf_nets {pattern} {
  set leaves {}
  foreach net [$::block_db getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {![string match $pattern [$net getName]]} continue
    set leaf 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr sinks
      if {[[[$iterm getInst] getMaster] isBlock] || [is_buffer [$iterm getInst]]} {
        set leaf 0
      }
    }
    if {$leaf && $sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc nearest_leaf {leaves x y} {
  set best NULL
  set best_distance 0
  foreach net $leaves {
    if {[sink_count $net] >= 8} continue
    lassign [inst_center [driver_of $net]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no leaf with room near $x $y"
  }
  return $best
}

# Place the synchronizers in one group beside the STATUS stopped synchronizers of channels 1 to 3
set sync_x 0
set sync_y 0
foreach channel {1 2 3} {
  lassign [inst_center [find_inst [escaped "u_registers.u_stopped_sync.stage1\[$channel\]\$_DFF_PN1_"]]] x y
  set sync_x [expr {$sync_x + $x / 3}]
  set sync_y [expr {$sync_y + $y / 3}]
}

# Add one apb_clk leaf for the eight synchronizer flops
# Every apb_clk leaf already drives 8 sinks, the Liberty fanout limit, so the new leaf copies the nearest
# leaf buffer and hangs on the same parent net
set apb_leaves [leaf_nets *apb_clk]
set nearest_apb NULL
set nearest_distance 0
foreach net $apb_leaves {
  lassign [inst_center [driver_of $net]] x y
  set distance [expr {abs($x - $sync_x) + abs($y - $sync_y)}]
  if {$nearest_apb eq "NULL" || $distance < $nearest_distance} {
    set nearest_apb $net
    set nearest_distance $distance
  }
}
set model_leaf [driver_of $nearest_apb]
set parent_net [pin_net $model_leaf A]
if {[sink_count $parent_net] >= 8} {
  error "eco: the parent net [$parent_net getName] of [$model_leaf getName] is full"
}
set apb_leaf [new_net eco_clknet_leaf_apb_clk]
$apb_leaf setSigType CLOCK
add_cell [[$model_leaf getMaster] getName] eco_clkbuf_leaf_apb_clk $sync_x $sync_y [list A $parent_net X $apb_leaf]
puts "eco: new apb_clk leaf beside [$model_leaf getName], on [$parent_net getName]"

# Capture each partition's armed decode in its band, and carry it to the synchronizers
set stopped_sync1 [find_inst [escaped "u_registers.u_stopped_sync.stage1\[1\]\$_DFF_PN1_"]]
set apb_reset_root [pin_net $stopped_sync1 RESET_B]
while {[set driver [driver_of $apb_reset_root]] ne "NULL" && [is_buffer $driver]} {
  set apb_reset_root [pin_net $driver A]
}
foreach channel {0 1 2 3} {
  set pin_box [[$partition($channel) findITerm stat_armed] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {[[$partition($channel) getBBox] yMax] + 4000}]

  # Connect the partition's armed pin
  set decode_net [new_net "eco_stat_armed_$channel"]
  [$partition($channel) findITerm stat_armed] connect $decode_net

  # Register it on the nearest band leaf of the channel clock, reset with the channel
  set band_leaves [leaf_nets "*chband_${channel}_*"]
  set channel_reset_root [pin_net $partition($channel) rst_n]
  while {[set driver [driver_of $channel_reset_root]] ne "NULL" && [is_buffer $driver]} {
    set channel_reset_root [pin_net $driver A]
  }
  set armed_net [new_net [escaped "armed\[$channel\]"]]
  add_cell sg13g2_dfrbpq_1 [escaped "armed\[$channel\]\$_DFF_PN0_"] $pin_x $pin_y \
    [list D $decode_net CLK [nearest_leaf $band_leaves $pin_x $pin_y] RESET_B [tap $channel_reset_root $pin_x $pin_y] Q $armed_net]

  # Give the partition's output its antenna diode at the gate it drives
  add_cell sg13g2_antennanp eco_antenna_stat_armed_$channel $pin_x $pin_y [list A $decode_net]

  # Repeat the long crossing wire
  set source_net [repeat_towards $armed_net "eco_armed_$channel" $pin_x $pin_y $sync_x $pin_y]

  # Synchronize into apb_clk
  set stage1_net [new_net [escaped "u_registers.u_armed_sync.stage1\[$channel\]"]]
  set stage2_net [new_net [escaped "u_registers.armed_sync\[$channel\]"]]
  add_cell sg13g2_dfrbpq_1 [escaped "u_registers.u_armed_sync.stage1\[$channel\]\$_DFF_PN0_"] $sync_x $sync_y \
    [list D $source_net CLK $apb_leaf RESET_B [tap $apb_reset_root $sync_x $sync_y] Q $stage1_net]
  add_cell sg13g2_dfrbpq_1 [escaped "u_registers.armed_sync\[$channel\]\$_DFF_PN0_"] $sync_x $sync_y \
    [list D $stage1_net CLK $apb_leaf RESET_B [tap $apb_reset_root $sync_x $sync_y] Q $stage2_net]

  # Gate the armed bit with the running state and join it to the prdata bit's next state
  lassign [inst_center $prdata_flop($channel)] flop_x flop_y
  set armed_running [new_net "eco_armed_and_running_$channel"]
  add_cell sg13g2_and2_1 "eco_armed_running_$channel" $flop_x $flop_y \
    [list A $stage2_net B [tap [pin_net $running_flop($channel) Q] $flop_x $flop_y] X $armed_running]
  set old_next [pin_net $prdata_flop($channel) D]
  set new_next [new_net "eco_prdata_next_state_$channel"]
  [$prdata_flop($channel) findITerm D] disconnect
  dict set touched_nets [$old_next getName] 1
  add_cell sg13g2_a21o_1 "eco_prdata_next_$channel" $flop_x $flop_y \
    [list A1 $armed_running A2 $status_read B1 $old_next X $new_next]
  [$prdata_flop($channel) findITerm D] connect $new_next
  puts "eco: channel $channel armed bit joined to [$prdata_flop($channel) getName]"
}

# Connect the supplies and check the placement
global_connect
check_placement -verbose
set added [expr {[llength [$block_db getInsts]] - $start_cells + [llength $removed_fills]}]
puts "eco: $added cells added, [llength $removed_fills] fill cells removed under them"
set handle [open $report_dir/eco_fill_removed.txt w]
puts $handle [join [lsort $removed_fills] "\n"]
close $handle
write_db $out_dir/eco_place.odb

# Route the touched nets
set handle [open $report_dir/eco_nets.txt w]
puts $handle [join [lsort [dict keys $touched_nets]] "\n"]
close $handle
puts "eco: [dict size $touched_nets] nets to route"

# Route the nets that lost their wires
proc route_touched {names} {
  foreach name $names {
    set wire [[$::block_db findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set start [clock seconds]
  global_route -end_incremental
  detailed_route -output_drc $::report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
  puts "eco: routing [llength $names] nets took [expr {[clock seconds] - $start}] s"
}

# List the gate pins that break an antenna rule
proc antenna_pins {} {
  set text [sta::redirect_string_begin; check_antennas -verbose; sta::redirect_string_end]
  if {![regexp {Found (\d+) net violations} $text -> count]} {
    error "eco: check_antennas gave no count"
  }
  set pins {}
  set net ""
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && [list $net $pin] ni $pins} {
      lappend pins [list $net $pin]
    }
  }
  if {$count > 0 && [llength $pins] == 0} {
    error "eco: check_antennas found $count nets but no pin could be read"
  }
  return $pins
}

route_touched [dict keys $touched_nets]

# Put a diode beside each gate pin that breaks an antenna rule, and route its net again, up to three rounds
set diodes 0
for {set round 1} {$round <= 3} {incr round} {
  set pins [antenna_pins]
  if {[llength $pins] == 0} break
  puts "eco: antenna round $round for [llength $pins] pins"
  global_route -start_incremental
  set names {}
  foreach entry $pins {
    lassign $entry net_name pin_name
    set inst [find_inst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    lassign [inst_center $inst] x y
    set net [$block_db findNet $net_name]
    add_cell sg13g2_antennanp "eco_antenna_$diodes" $x $y [list A $net]
    incr diodes
    if {$net_name ni $names} {
      lappend names $net_name
    }
  }
  global_connect
  route_touched $names
}
set antenna_nets [llength [antenna_pins]]
set markers 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set drc [open $report_dir/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
set added [expr {[llength [$block_db getInsts]] - $start_cells + [llength $removed_fills]}]
puts "eco: $added cells added with $diodes antenna diodes, [llength $removed_fills] fill cells removed under them"
puts "eco: $markers router markers, $antenna_nets antenna pins"
set handle [open $report_dir/eco_fill_removed.txt w]
puts $handle [join [lsort $removed_fills] "\n"]
close $handle
if {$markers > 0 || $antenna_nets > 0} {
  write_db $out_dir/eco_failed.odb
  error "eco: $markers router markers and $antenna_nets antenna pins left, see $out_dir/eco_failed.odb"
}
check_placement
write_db $out_dir/route.odb
puts "eco: wrote $out_dir/route.odb"
