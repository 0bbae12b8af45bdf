# Forced full reroute of a routed top

# Every signal net of the routed database loses its wires and is routed again, globally with the route
# stage's layer adjustments and then in detail, with no other change, so that the move of each path
# between the two routes can be measured. IN and OUT name the databases.
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(IN)

# Set the routing layers and adjustments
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

# Remove every signal wire
set destroyed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "full_reroute: $destroyed nets to route again"

# Route again
global_route -congestion_iterations 50
detailed_route -droute_end_iter 64 -verbose 1
set antenna_text [sta::redirect_string_begin; check_antennas; sta::redirect_string_end]
regexp {Found (\d+) net violations} $antenna_text -> antenna_nets
puts "full_reroute: $antenna_nets antenna nets after the reroute"
write_db $::env(OUT)
puts "full_reroute: wrote $::env(OUT)"
