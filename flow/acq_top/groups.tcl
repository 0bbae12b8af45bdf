# Band groups

set block_db [ord::get_db_block]

# Release the regions once global placement has spread the groups
# The legalizer keeps every cell outside a group off a region's sites, which would leave the repair and
# clock buffers no room in the band, so the regions only steer global placement. The channel blockages
# come back here for the rest of the flow.
if {[llength [$block_db getRegions]]} {
  foreach group [$block_db getGroups] {
    if {[string match band_* [$group getName]]} {
      odb::dbGroup_destroy $group
    }
  }
  foreach region [$block_db getRegions] {
    if {[string match band_* [$region getName]]} {
      odb::dbRegion_destroy $region
    }
  }
  set partition_boxes {}
  foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      set box [$inst getBBox]
      lappend partition_boxes [list [$box xMin] [$box yMin] [$box yMax]]
    }
  }
  set gap [ord::microns_to_dbu $partition_gap]
  foreach box [lsort -integer -index 0 $partition_boxes] {
    lassign $box x0 y0 y1
    [odb::dbBlockage_create $block_db [expr {$x0 - $gap}] $y0 $x0 $y1] setSoft
  }
  puts "groups: band regions released, [llength $partition_boxes] channel blockages restored"
  return
}

# Split the band into regions, west to east
# The west group takes the margin and the first 150 um over partition 0, and the centre group 120 um
# around the middle, taken from the ends of partitions 1 and 2
set west_x1 [expr {[lindex $partition_x 0] + 150.0}]
set middle_x0 [expr {($core_x0 + $core_x1) / 2.0 - 60.0}]
set middle_x1 [expr {$middle_x0 + 120.0}]
# Synthesis names a flop that drives a port after the port, so the APB read data, trigger outputs and
# stream outputs are found by their port names. The trigger router's links run on the channel clocks and
# go with their channels, which works because a later match wins.
set band_regions [list \
  west [list $core_x0 $west_x1] {u_registers. u_trigger. u_apb_reset. apb_p trig_} \
  channel0 [list $west_x1 [expr {[lindex $partition_x 0] + $partition_width}]] {g_channel[0]. armed[0] u_trigger.g_link[0].} \
  channel1 [list [lindex $partition_x 1] $middle_x0] {g_channel[1]. armed[1] u_trigger.g_link[1].} \
  centre [list $middle_x0 $middle_x1] {u_arbiter. u_disp_reset. axis_} \
  channel2 [list $middle_x1 [expr {[lindex $partition_x 2] + $partition_width}]] {g_channel[2]. armed[2] u_trigger.g_link[2].} \
  channel3 [list [lindex $partition_x 3] $core_x1] {g_channel[3]. armed[3] u_trigger.g_link[3].}]

# Sort the cells into the groups by name prefix
set group_of [dict create]
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  # Match on the Verilog name, since the database escapes the brackets
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  foreach {group span prefixes} $band_regions {
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        dict set group_of $inst $group
      }
    }
  }
}
set named [dict size $group_of]

# Pull in the gates around each group's registers
# Synthesis keeps hierarchical names on the flops only. A gate first joins a group when every grouped cell
# on its nets of up to 16 pins belongs to that group, and then, for the gates shared between groups, the group
# with the most votes. A partition votes for its own channel. In the second rule nets of more than 16 pins
# vote too, with a sixteenth of a vote shared among their pins, so that a reset bypass that drives channel K's
# flops and partition K's reset pin joins channel K, and not the west end where its test and reset pins lie.
set partition_group [dict create]
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_ch(\d)$} [$inst getName] -> channel]} {
    dict set partition_group $inst channel$channel
  }
}
foreach rule {single majority} {
  set forced 0
  for {set pass 0} {$pass < 12} {incr pass} {
    set added {}
    foreach inst [$block_db getInsts] {
      if {[dict exists $group_of $inst] || [[$inst getMaster] isBlock]} continue
      set votes [dict create]
      set sources [dict create]
      set sinks [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set output [$iterm isOutputSignal]
        set pins [$net getITerms]
        set count [llength $pins]
        if {$count > 16 && $rule eq "single"} continue
        set weight [expr {$count > 16 ? 16.0 / $count : 1.0}]
        foreach pin $pins {
          set other [$pin getInst]
          if {$other eq $inst} continue
          if {[dict exists $group_of $other]} {
            set group [dict get $group_of $other]
          } elseif {[dict exists $partition_group $other]} {
            set group [dict get $partition_group $other]
          } else {
            continue
          }
          dict set votes $group [expr {([dict exists $votes $group] ? [dict get $votes $group] : 0.0) + $weight}]
          if {$output} {
            dict set sinks $group 1
          } elseif {[$pin isOutputSignal]} {
            dict set sources $group 1
          }
        }
      }
      if {[dict size $votes] == 0 || ($rule eq "single" && [dict size $votes] > 1)} continue
      set chosen [lindex [lsort -stride 2 -index 1 -real -decreasing $votes] 0]

      # Keep at the APB slave a gate that fans out from it to two or more channels, or gathers from two or
      # more channels into it
      # Such a gate decodes the request bus or gathers the read return. Sent to the channel with the most
      # votes, the decode for channel 1 ran from the west end to channel 3 and back three times (run r45).
      # A gate that spans channels on one side waits until the other side has a group, unless a whole pass
      # made no progress
      if {$rule eq "majority"} {
        set sink_channels [llength [lsearch -all -glob [dict keys $sinks] channel*]]
        set source_channels [llength [lsearch -all -glob [dict keys $sources] channel*]]
        if {([dict exists $sources west] && $sink_channels >= 2) || ([dict exists $sinks west] && $source_channels >= 2)} {
          set chosen west
        } elseif {!$forced && (($sink_channels >= 2 && ![dict size $sources]) || ($source_channels >= 2 && ![dict size $sinks]))} {
          continue
        }
      }
      lappend added $inst $chosen
    }
    if {![llength $added]} {
      if {$rule eq "single" || $forced} break
      set forced 1
      continue
    }
    dict for {inst group} $added {
      dict set group_of $inst $group
    }
  }
}

# Make a region over the band for each group
foreach {group span prefixes} $band_regions {
  lassign $span x0 x1
  set region [odb::dbRegion_create $block_db band_$group]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $band_y] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $core_y1]
  set band_group($group) [odb::dbGroup_create $region band_$group]
  set band_count($group) 0
}
dict for {inst group} $group_of {
  $band_group($group) addInst $inst
  incr band_count($group)
}
foreach {group span prefixes} $band_regions {
  puts [format "groups: %s %d cells, x %.1f to %.1f um" $group $band_count($group) {*}$span]
}
set free [expr {[llength [$block_db getInsts]] - [llength $partitions] - [dict size $group_of]}]
puts "groups: $named cells by name, [expr {[dict size $group_of] - $named}] by their nets, $free left free"

# Lift the channel blockages while the regions stand
# Global placement counts every blockage as fixed area inside each region, whether they overlap or not,
# which put the channel regions at 300% utilization. Nothing is left outside a region to stray into
# the channels, and the blockages return with the release above.
foreach blockage [$block_db getBlockages] {
  odb::dbBlockage_destroy $blockage
}
