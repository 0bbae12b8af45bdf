# Shared procedures

# Stop on a constraint that matches nothing, because OpenSTA only warns
if {[info commands ::sta::sta_warn_unchecked] eq ""} {
  rename ::sta::sta_warn ::sta::sta_warn_unchecked
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message] || [string match "*matches nothing*" $message]} {
      error "STA-$id $message (constraints must match)"
    }
    ::sta::sta_warn_unchecked $id $message
  }
}

# Read a list of SDC files in order
proc read_constraints {files} {
  foreach file $files {
    puts "constraints: $file"
    read_sdc $file
  }
}

# Spread pins evenly along the north or south edge between two x positions
proc place_edge_pins {names edge x_start x_end layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set y [expr {$edge eq "south" ? [ord::dbu_to_microns [$die yMin]] + 0.5 : [ord::dbu_to_microns [$die yMax]] - 0.5}]
  set count [llength $names]
  set step [expr {($x_end - $x_start) / max($count, 1)}]
  set pitch 0.48
  set index 0
  foreach name $names {
    set x [expr {$x_start + ($index + 0.5) * $step}]
    set x [expr {round($x / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.26 1.0} -force_to_die_boundary -placed_status
    incr index
  }
}

# Spread pins evenly along the west or east edge between two y positions
proc place_side_pins {names edge y_start y_end layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set x [expr {$edge eq "west" ? [ord::dbu_to_microns [$die xMin]] + 0.5 : [ord::dbu_to_microns [$die xMax]] - 0.5}]
  set count [llength $names]
  set step [expr {($y_end - $y_start) / max($count, 1)}]
  set pitch 0.42
  set index 0
  foreach name $names {
    set y [expr {$y_start + ($index + 0.5) * $step}]
    set y [expr {round($y / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {1.0 0.26} -force_to_die_boundary -placed_status
    incr index
  }
}

# Port names matching each pattern, in pattern order and then by bit
proc ports_by_pattern {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names && $name ni $found} {
        lappend found $name
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Count timing endpoints that no clock or exception constrains
proc check_constrained {} {
  set text [sta::redirect_string_begin; check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks; sta::redirect_string_end]
  if {[string trim $text] ne ""} {
    puts $text
    error "constraints: check_setup found unconstrained endpoints, unclocked registers or loops"
  }
  puts "constraints: every endpoint constrained"
}

# Set the block's own layer values for the estimates
# set_layer_rc given only -resistance or only -capacitance sets the other value to zero, so every layer
# gets both, the missing one from the platform's values. Up to run r34 the calls came one value at a time,
# which left Metal3, Metal5 and TopMetal2 without resistance and Metal2 without capacitance at global
# routing. SCALE multiplies the capacitance, and CORNER is passed on when given.
proc set_block_layer_rc {platform_dir scale {corner ""}} {
  upvar #0 layer_resistance resistances layer_capacitance capacitances
  if {![info exists resistances]} { set resistances {} }
  if {![info exists capacitances]} { set capacitances {} }
  set platform [dict create]
  set handle [open $platform_dir/setRC.tcl]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      dict set platform $layer [list $resistance $capacitance]
    }
  }
  close $handle
  set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach layer [lsort -unique [concat [dict keys $resistances] [dict keys $capacitances]]] {
    foreach {name values index} [list resistance $resistances 0 capacitance $capacitances 1] {
      if {[dict exists $values $layer]} {
        set $name [dict get $values $layer]
      } elseif {[dict exists $platform $layer]} {
        set $name [lindex [dict get $platform $layer] $index]
      } else {
        error "layer values: $layer has no $name in the block's settings or the platform's"
      }
    }
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$corner_option
  }
}
