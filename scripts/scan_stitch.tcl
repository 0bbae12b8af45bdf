# Scan chain stitching

# Collect the scan flops of the block by clock net
set block_db [ord::get_db_block]
set flops_by_clock [dict create]
set flop_count 0
foreach inst [$block_db getInsts] {
  if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
  dict lappend flops_by_clock $clock $inst
  incr flop_count
}
puts "scan: stitching $flop_count flops into [llength $scan_segments] segments"

# Order flops along a U: down the west half of the segment's area in bands, then up the east half
proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc serpentine {insts band direction} {
  set keyed {}
  foreach inst $insts {
    lassign [flop_center $inst] x y
    set row [expr {$y / $band}]
    if {$direction eq "down"} {
      set row [expr {-$row}]
    }
    set column [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $column [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}
proc split_by_x {insts parts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [flop_center $inst] 0] [$inst getName] $inst]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    lappend sorted [lindex $entry 2]
  }
  set slices {}
  set count [llength $sorted]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend slices [lrange $sorted $first $last]
  }
  return $slices
}

# Share each clock's flops among its segments, west to east
set slices [dict create]
foreach clock [lsort -unique [lmap segment $scan_segments {lindex $segment 0}]] {
  set flops {}
  dict for {net insts} $flops_by_clock {
    if {[string match $clock $net]} {
      lappend flops {*}$insts
    }
  }
  set segments [lsearch -all -inline -index 0 -exact $scan_segments $clock]
  if {[llength $flops] < 2 * [llength $segments]} {
    error "scan: only [llength $flops] flops on clock $clock for [llength $segments] segments"
  }
  dict set slices $clock [split_by_x $flops [llength $segments]]
}

# Keep synchronizer stages away from a segment's end
# A segment's last flop drives the next segment's input, and a synchronizer stage may feed only the
# next stage of its own chain, so no stage of any synchronizer ends a segment.
proc is_synchronizer_stage {inst} {
  return [string match "*.stage\[0-9\]*" [$inst getName]]
}

# Keep a flop that drives a port away from a segment's end, so that no net drives two ports
proc drives_port {inst} {
  set net [[$inst findITerm Q] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# Connect one net to a pin, making the net if needed
proc net_of_iterm {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set scan_enable [[$block_db findBTerm scan_en] getNet]
set used [dict create]
set stitched 0
foreach segment $scan_segments {
  lassign $segment clock input target
  set index [expr {[dict exists $used $clock] ? [dict get $used $clock] : 0}]
  dict set used $clock [expr {$index + 1}]
  lassign [split_by_x [lindex [dict get $slices $clock] $index] 2] west east
  set order [concat [serpentine $west [ord::microns_to_dbu 40.0] down] [serpentine $east [ord::microns_to_dbu 40.0] up]]

  # Move synchronizer stages and port flops off the end
  set position [expr {[llength $order] - 1}]
  while {$position >= 0 && ([is_synchronizer_stage [lindex $order $position]] || [drives_port [lindex $order $position]])} {
    incr position -1
  }
  if {$position < 0} {
    error "scan: segment from $input has no flop that can end it"
  }
  set keep [lindex $order $position]
  set order [lreplace $order $position $position]
  lappend order $keep

  # Thread the segment from its input through the flops to its target
  set previous [[$block_db findBTerm $input] getNet]
  set link 0
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [net_of_iterm [$inst findITerm Q] "scan_[string map {[ _ ] {}} $input]_$link"]
    incr link
  }
  if {[string first / $target] >= 0} {
    lassign [split $target /] inst_name pin_name
    set iterm [[$block_db findInst $inst_name] findITerm $pin_name]
    $iterm disconnect
    $iterm connect $previous
  } else {
    set bterm [$block_db findBTerm $target]
    $bterm disconnect
    $bterm connect $previous
  }
  incr stitched [llength $order]
  puts "scan: $input to $target through [llength $order] flops on $clock, ending on [[lindex $order end] getName]"
}
if {$stitched != $flop_count} {
  error "scan: $stitched of $flop_count flops stitched"
}
