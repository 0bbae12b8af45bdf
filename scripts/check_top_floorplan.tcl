# Top floorplan check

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

# Read the inputs
foreach name {ODB SETUP} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL  input $name is missing or unreadable"
    exit 1
  }
}
# The top's settings name the partition views relative to its build folder
if {![info exists ::env(OUT_DIR)]} {
  set ::env(OUT_DIR) [file dirname [file normalize $::env(ODB)]]
}
source $::env(SETUP)
foreach name {max_signal_layer grid_top_layer partition_master band_min_height} {
  if {![info exists $name]} {
    puts "FAIL  setting $name is missing from $::env(SETUP)"
    exit 1
  }
}
read_db $::env(ODB)
set block_db [ord::get_db_block]
if {[$block_db getName] ne "acq_top"} {
  puts "FAIL  $::env(ODB) holds [$block_db getName], not acq_top"
  exit 1
}
set dbu [[$block_db getTech] getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set core [$block_db getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die [$block_db getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
puts [format "check_top_floorplan: %s, core %.2f x %.2f um, die %.2f x %.2f um" $::env(ODB) \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]

# Find the four partitions
set tolerance 0.5
set row_height 20.16
set channel_max 30.0
set west_margin 30.72
set partitions {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    lappend partitions [list [um [$box xMin]] [$inst getName] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
  }
}
set partitions [lsort -real -index 0 $partitions]
set names [lmap partition $partitions {lindex $partition 1}]
result [expr {$names eq {u_ch0 u_ch1 u_ch2 u_ch3}}] "partitions u_ch0 to u_ch3 from west to east ($names)"
if {[llength $partitions] != 4} {
  puts "check_top_floorplan: stopped, the row cannot be measured"
  exit 1
}

# Check the row above the south edge
foreach partition $partitions {
  lassign $partition x0 name y0 x1 y1 orient
  result [expr {$orient eq "R0"}] "$name orientation $orient is R0"
  result [expr {abs($y0 - $core_y0 - $row_height) <= $tolerance}] \
    [format "%s %.2f um above the south core edge (%.2f)" $name [expr {$y0 - $core_y0}] $row_height]
}

# Keep each partition on the top's routing tracks
# The partitions' Metal4 pins lie on their own 0.48 um tracks, so an origin off the top's tracks needs an
# off-grid jog on every pin
set track_pitches {0.48 0.42}
foreach partition $partitions {
  lassign $partition x0 name y0
  set offsets {}
  foreach value [list $x0 $y0] pitch $track_pitches {
    set remainder [expr {fmod($value + 1e-6, $pitch)}]
    lappend offsets [expr {min($remainder, $pitch - $remainder)}]
  }
  result [expr {[lindex $offsets 0] < 0.005 && [lindex $offsets 1] < 0.005}] \
    [format "%s origin (%.2f, %.2f) um on the 0.48 x 0.42 um tracks (off by %.2f and %.2f um)" \
      $name $x0 $y0 {*}$offsets]
}

# Measure the channels between neighbours
# A plain channel holds no logic. The soft blockages there admit the buffers of clock trees and repair, and
# those are counted apart.
set physical_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}
set buffer_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}
proc cells_in {x0 y0 x1 y1} {
  global block_db physical_cells buffer_cells partition_master
  set logic {}
  set buffers 0
  foreach inst [$block_db getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $partition_master} continue
    set kind logic
    foreach pattern $physical_cells {
      if {[string match $pattern $master]} { set kind physical }
    }
    foreach pattern $buffer_cells {
      if {[string match $pattern $master]} { set kind buffer }
    }
    if {$kind eq "physical"} continue
    set box [$inst getBBox]
    if {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0} {
      if {$kind eq "buffer"} {
        incr buffers
      } else {
        lappend logic "[$inst getName] ($master)"
      }
    }
  }
  return [list $logic $buffers]
}
set west_x0 [lindex $partitions 0 0]
result [expr {abs($west_x0 - $core_x0 - $west_margin) <= $tolerance}] \
  [format "margin west of u_ch0 %.2f um (%.2f)" [expr {$west_x0 - $core_x0}] $west_margin]
set widths {}
for {set index 1} {$index < 4} {incr index} {
  lassign [lindex $partitions [expr {$index - 1}]] - west_name - west_x1 west_y1
  lassign [lindex $partitions $index] east_x0 east_name east_y0 - east_y1
  set width [expr {$east_x0 - $west_x1}]
  lappend widths [format %.2f $width]
  result [expr {$width > 0.0 && $width <= $channel_max + 0.005}] \
    [format "channel between %s and %s %.2f um wide (at most %.0f)" $west_name $east_name $width $channel_max]
  lassign [cells_in $west_x1 $east_y0 $east_x0 [expr {min($west_y1, $east_y1)}]] logic buffers
  result [expr {![llength $logic]}] \
    "channel between $west_name and $east_name plain ([llength $logic] logic cells [lrange $logic 0 2], $buffers buffers)"
}
lassign [cells_in $core_x0 [lindex $partitions 0 2] $west_x0 [lindex $partitions 0 4]] logic buffers
result [expr {![llength $logic]}] "margin west of u_ch0 plain ([llength $logic] logic cells [lrange $logic 0 2], $buffers buffers)"
puts "check_top_floorplan: channel widths $widths um"

# Check the north band's height
# The core height is rounded up to whole rows, so the band may come out up to one row over its setting
set band_y [expr {max([lindex $partitions 0 4], [lindex $partitions 1 4], [lindex $partitions 2 4], [lindex $partitions 3 4])}]
set band_height [expr {$core_y1 - $band_y}]
set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
set die_area_max 8700000.0
result [expr {$band_height >= $band_min_height - $tolerance && $band_height < $band_min_height + 3.78 + $tolerance}] \
  [format "north band %.2f um high (setting %.1f)" $band_height $band_min_height]
result [expr {$die_area <= $die_area_max}] [format "die area %.0f um2 (at most %.0f)" $die_area $die_area_max]

# Keep each group of the band over its stretch
# A group passes with 90% of its named cells inside, since repair and hold buffers keep the names of the
# cells they were cut from and may sit just outside
set middle [expr {($core_x0 + $core_x1) / 2.0}]
set stretches [list \
  west $core_x0 [expr {[lindex $partitions 0 0] + 300.0}] {u_registers. u_trigger. u_apb_reset.} \
  centre [expr {$middle - 300.0}] [expr {$middle + 300.0}] {u_arbiter. u_disp_reset.}]
foreach partition $partitions {
  lassign $partition x0 name - x1
  set channel [string index $name end]
  lappend stretches channel$channel $x0 $x1 [list "g_channel\[$channel\]." "armed\[$channel\]" "u_trigger.g_link\[$channel\]."]
}
set group_counts [dict create]
foreach inst [$block_db getInsts] {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  # The last match wins, so the trigger router's links count with their channels
  set found ""
  foreach {group x0 x1 prefixes} $stretches {
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        set found [list $group $x0 $x1]
      }
    }
  }
  if {$found eq ""} continue
  lassign $found group x0 x1
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set inside [expr {$x >= $x0 - $tolerance && $x <= $x1 + $tolerance && [um [$box yMin]] >= $band_y - $tolerance}]
  dict incr group_counts $group,total
  dict incr group_counts $group,inside $inside
}
foreach {group x0 x1 prefixes} $stretches {
  set total [expr {[dict exists $group_counts $group,total] ? [dict get $group_counts $group,total] : 0}]
  set inside [expr {[dict exists $group_counts $group,inside] ? [dict get $group_counts $group,inside] : 0}]
  result [expr {$total > 0 && $inside >= 0.9 * $total}] \
    [format "group %s: %d of %d cells in the band from x %.0f to %.0f um" $group $inside $total $x0 $x1]
}

# Check the pin sides
set sides [dict create \
  south {smp* ch_clk*} \
  north {axis_* disp_clk disp_rst_n} \
  west {apb_* trig_* adc_stop_* scan_* test_mode}]
set misplaced {}
set unmatched {}
set counts [dict create south 0 north 0 west 0]
set south_x [dict create]
foreach bterm [$block_db getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set expected $side }
    }
  }
  if {$expected eq ""} {
    lappend unmatched $name
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set distances [dict create south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}] west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  if {$side ne $expected || [dict get $distances $side] > 2.0} {
    lappend misplaced "$name on $side"
  }
  dict incr counts $expected
  if {[regexp {^(?:smp(\d)_|ch_clk(\d)$)} $name -> sample_channel clock_channel]} {
    dict lappend south_x "$sample_channel$clock_channel" [list $x $name]
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[[$shape getTechLayer] getRoutingLevel] > [[[$block_db getTech] findLayer $max_signal_layer] getRoutingLevel]} {
        lappend misplaced "$name on $layer"
      }
    }
  }
}
result [expr {![llength $unmatched]}] "every signal pin has a side ([llength $unmatched] without: [lrange $unmatched 0 4])"
result [expr {![llength $misplaced]}] "pins on their sides: [dict get $counts south] south, [dict get $counts north] north, [dict get $counts west] west ([llength $misplaced] misplaced [lrange $misplaced 0 4])"

# Keep each channel's sample and clock pins under its partition
foreach partition $partitions {
  lassign $partition x0 name - x1
  set channel [string index $name end]
  if {![dict exists $south_x $channel]} {
    result 0 "$name has sample and clock pins"
    continue
  }
  set pins [lsort -real -index 0 [dict get $south_x $channel]]
  set outside [lmap pin $pins {expr {[lindex $pin 0] < $x0 || [lindex $pin 0] > $x1 ? [lindex $pin 1] : [continue]}}]
  set order [lmap pin $pins {lindex $pin 1}]
  set clock_index [lsearch $order ch_clk$channel]
  result [expr {![llength $outside] && $clock_index > 0 && $clock_index < [llength $order] - 1}] \
    "channel $channel's [llength $order] south pins under $name, ch_clk$channel at position $clock_index ([llength $outside] outside)"
}

# Check the routing layers
result [expr {$max_signal_layer eq "TopMetal2"}] "signals route up to $max_signal_layer (TopMetal2)"
result [expr {$grid_top_layer eq "TopMetal2"}] "grid pins on $grid_top_layer (TopMetal2)"
set supply_shapes 0
foreach net [$block_db getNets] {
  if {![$net isSpecial]} continue
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] eq "TopMetal2"} { incr supply_shapes }
      }
    }
  }
}
result [expr {$supply_shapes > 0}] "supply pins on TopMetal2 ($supply_shapes shapes)"
# Count the routed signal wires per layer, which a placed database does not have yet
set usage [dict create]
foreach net [$block_db getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$operation in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      dict incr usage [[$decoder getLayer] getName]
    }
  }
}
if {[dict size $usage]} {
  set top_level 0
  dict for {layer count} $usage {
    set top_level [expr {max($top_level, [[[$block_db getTech] findLayer $layer] getRoutingLevel])}]
  }
  set limit_level [[[$block_db getTech] findLayer TopMetal2] getRoutingLevel]
  result [expr {$top_level <= $limit_level}] "signal wires on [lsort [dict keys $usage]], none above TopMetal2"
} else {
  puts "check_top_floorplan: no routed signal wires in this database"
}

if {$failures} {
  puts "check_top_floorplan: $failures targets missed"
  exit 1
}
puts "check_top_floorplan: all top floorplan targets met"
