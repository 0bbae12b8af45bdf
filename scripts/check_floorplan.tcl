# Floorplan and scan target check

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
source $::env(SETUP)
foreach name {utilization_target channel_min max_signal_layer grid_top_layer scan_chains} {
  if {![info exists $name]} {
    puts "FAIL  setting $name is missing from $::env(SETUP)"
    exit 1
  }
}
read_db $::env(ODB)
set block_db [ord::get_db_block]
set tolerance 3.0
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
puts [format "check: %s, core %.2f x %.2f um" [$block_db getName] [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# Utilization of cells and macros over the core
set area 0.0
set macros {}
set flops {}
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[string match "sg13g2_fill*" [$master getName]] || [string match "sg13g2_decap*" [$master getName]]} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$inst findITerm CLK] ne "NULL" && ([$inst findITerm D] ne "NULL" || [$inst findITerm SCD] ne "NULL")} {
    lappend flops $inst
  }
}
set utilization [expr {100.0 * $area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
result [expr {abs($utilization - $utilization_target) <= $tolerance}] \
  [format "utilization %.1f%% within %.0f +/- %.0f%%" $utilization $utilization_target $tolerance]

# SRAM column at the west edge, mask then banks from south to north, unrotated
result [expr {[llength $macros] == 5}] "5 SRAMs placed ([llength $macros] found)"
set column {}
foreach inst $macros {
  lappend column [list [um [lindex [$inst getLocation] 1]] $inst]
}
set column [lsort -real -index 0 $column]
set expected [list RM_IHPSG13_2P_256x16_c2_bm_bist]
foreach inst [lrange $column 1 end] {
  lappend expected RM_IHPSG13_2P_512x32_c2_bm_bist
}
set index 0
set previous_name ""
foreach entry $column {
  set inst [lindex $entry 1]
  set name [$inst getName]
  set box [$inst getBBox]
  result [expr {[$inst getOrient] in {R0 MX}}] "$name orientation [$inst getOrient] is R0 or MX"
  result [expr {abs([um [$box xMin]] - $core_x0) < 0.5}] [format "%s flush with the west core edge (x %.2f um)" $name [um [$box xMin]]]
  result [expr {[[$inst getMaster] getName] eq [lindex $expected $index]}] "$name is [lindex $expected $index] in column position $index"
  if {$index > 1} {
    result [expr {[lsort -dictionary [list $previous_name $name]] eq [list $previous_name $name]}] "$name lies north of $previous_name"
  }
  if {$index > 0} {
    set previous_name $name
  }
  incr index
}

# Open channel in front of each pin edge
set boxes {}
foreach entry $column {
  set box [[lindex $entry 1] getBBox]
  lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set index 0
foreach entry $column {
  set inst [lindex $entry 1]
  lassign [lindex $boxes $index] x0 y0 x1 y1
  if {[$inst getOrient] eq "R0"} {
    set limit $core_y0
    foreach other $boxes {
      if {[lindex $other 3] <= $y0 && [lindex $other 3] > $limit} { set limit [lindex $other 3] }
    }
    set gap [expr {$y0 - $limit}]
  } else {
    set limit $core_y1
    foreach other $boxes {
      if {[lindex $other 1] >= $y1 && [lindex $other 1] < $limit} { set limit [lindex $other 1] }
    }
    set gap [expr {$limit - $y1}]
  }
  result [expr {$gap >= $channel_min}] [format "%s pin edge faces %.1f um of channel (at least %.0f)" [$inst getName] $gap $channel_min]
  incr index
}

# Keep-outs: no rows under the SRAMs, soft blockages in the channels
set overlaps 0
foreach row [$block_db getRows] {
  set box [$row getBBox]
  foreach macro $boxes {
    lassign $macro x0 y0 x1 y1
    if {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0} {
      incr overlaps
    }
  }
}
result [expr {$overlaps == 0}] "no rows under the SRAMs ($overlaps overlaps)"
set soft 0
foreach blockage [$block_db getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
result [expr {$soft >= [llength $macros]}] "soft blockages in the SRAM channels ($soft found)"

# Pin sides
set macro_x1 [tcl::mathfunc::max {*}[lmap macro $boxes {lindex $macro 2}]]
set south {}
set misplaced {}
foreach bterm [$block_db getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set south_pin [expr {[string match smp_* $name] || $name eq "ch_clk"}]
  if {$south_pin} {
    if {$y > $core_y0 + 2.0 || $x < $macro_x1} { lappend misplaced "$name at ($x, $y)" }
    lappend south [list $x $name]
  } elseif {$y < $core_y1 - 2.0 || $x < $macro_x1} {
    lappend misplaced "$name at ($x, $y)"
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} { lappend misplaced "$name on $layer" }
    }
  }
}
result [expr {![llength $misplaced]}] "sample pins and ch_clk south, all other pins north, east of the SRAMs [lrange $misplaced 0 4]"
set order [lmap entry [lsort -real -index 0 $south] {lindex $entry 1}]
set clock_index [lsearch $order ch_clk]
result [expr {abs($clock_index - ([llength $order] - 1) / 2.0) <= 1}] "ch_clk in the middle of the sample pins (position $clock_index of [llength $order])"

# Root clock gate just inside the south edge, near ch_clk
set gate_ok 0
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set box [$inst getBBox]
  set clock_box [[lindex [[$block_db findBTerm ch_clk] getBPins] 0] getBBox]
  set distance [expr {abs([um [$box xMin]] - [um [$clock_box xMin]]) + [um [$box yMin]] - $core_y0}]
  set gate_ok [expr {$distance < 30.0}]
  result $gate_ok [format "root clock gate %s %.1f um from ch_clk" [$inst getName] $distance]
}
if {!$gate_ok} {
  result 0 "root clock gate placed near ch_clk"
}

# Routing layers in the settings
result [expr {$max_signal_layer eq "Metal5"}] "signals route up to $max_signal_layer (Metal5)"
result [expr {$grid_top_layer eq "TopMetal1"}] "grid pins on $grid_top_layer (TopMetal1)"
set grid_pins 0
foreach net [$block_db getNets] {
  if {![$net isSpecial]} continue
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] eq $grid_top_layer} { incr grid_pins }
      }
    }
  }
}
result [expr {$grid_pins > 0}] "supply pins on $grid_top_layer ($grid_pins shapes)"

# Scan chains from scan_in to scan_out, through repair buffers
proc buffered_nets {net} {
  set nets [list $net]
  set index 0
  while {$index < [llength $nets]} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf_|dlygate)} [$master getName]]} {
        set output [[$iterm getInst] findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
          lappend nets [$output getNet]
        }
      }
    }
    incr index
  }
  return $nets
}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in [$block_db findBTerm "scan_in\[$chain\]"]
  set out [$block_db findBTerm "scan_out\[$chain\]"]
  if {$in eq "NULL" || $out eq "NULL"} {
    result 0 "chain $chain has scan_in\[$chain\] and scan_out\[$chain\]"
    continue
  }
  set net [$in getNet]
  set length 0
  set last ""
  set reaches 0
  set seen [dict create]
  while {$net ne "NULL"} {
    set next ""
    set nets [buffered_nets $net]
    foreach candidate $nets {
      if {[$out getNet] eq $candidate} { set reaches 1 }
      foreach iterm [$candidate getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst] }
      }
    }
    if {$next eq "" || [dict exists $seen [$next getName]]} break
    dict set seen [$next getName] 1
    set last $next
    incr length
    set reaches 0
    set output [$next findITerm Q]
    set net [$output getNet]
  }
  result [expr {$length > 0 && $reaches}] "chain $chain runs through $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
  if {$last ne ""} {
    result [expr {![string match "*stage1*" [$last getName]]}] "chain $chain ends on [$last getName], not a synchronizer first stage"
  }
  incr chained $length
}
result [expr {$chained == [llength $flops]}] "every flop in a chain ($chained of [llength $flops])"

if {$failures} {
  puts "check: $failures targets missed"
  exit 1
}
puts "check: all floorplan and scan targets met"
