# Acquisition top clock plan

# Channel roots
# Each ch_clk port drives two branches from the south strip, one to the partition's pin and one up a trunk in
# the channel west of the partition to the north band, so all four channel trees are built alike
set channel_root_buffer sg13g2_buf_16
source $::env(FLOW_DIR)/acq_top/trunk_rule.tcl

# Tree
# Liberty allows a fanout of 8 on every net, clock nets included, so leaves are clustered by 8 at most
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60

# Leaf sinks far from their buffer
# The builder hung one register unit flop 734 um from its leaf buffer among five others, and its clock edge
# took 186 ps at the typical corner against 150 (run r35), so such a flop gets a leaf buffer of its own
set leaf_sink_distance 400.0
set leaf_bunch_span 300.0
set clock_buffer_distance 150
set clock_insertion_limit 4.6
set display_insertion_limit 2.7

# Channel clock roots, trunks and alignment
# Each partition reaches its registers 1.9 to 2.4 ns after its clock pin at the slow corner, and the top's own
# registers of the same channel sit in the north band above it, up to 1.3 mm apart. A tree built from the south strip put
# its buffers over the partitions, where legalization moved them far off, and one tree over 1.8 mm of band
# still spread its arrivals by 0.6 ns on a single long leaf net. So, ahead of the tree, each ch_clk port
# drives branches from the south strip: a root buffer below the partition's clock pin that drives that pin
# alone, and a trunk of buffers placed up the channel west of the partition to the band. There the trunk
# forks towards each group of the channel's top registers (the registers sorted by x and split at their
# widest gap until no group spans more than the group limit), and a band buffer at each group's centroid
# roots a tree of that group only. The builder is given the band nets and the other clocks' ports alone, so
# it neither buffers the trunks again nor puts a tree under the partition pins. After the tree, delay
# buffers go in front of each branch that is early, until the middle of every group's arrivals and the
# partition pin's arrival plus the middle of the partition's own register arrivals from its slow view meet.
set channel_delay_buffer sg13g2_buf_4
set channel_delay_limit 60
set channel_trunk_step 400.0
# Each channel's band logic sits over its own partition, so one group of up to a partition's width takes
# all of a channel's top registers. Split at 500 um, the groups fell into slivers of one to six registers
# whose branches did not align in 40 rounds.
set channel_group_span 1300.0

proc channel_buffer {block_db name master_name input_net x y} {
  set buffer [odb::dbInst_create $block_db [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block_db ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}

# Split sinks, given as {x y iterm} and sorted by x, at their widest gap until each group is narrow enough
proc split_sinks {sinks} {
  set span [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]
  if {$span <= $::channel_group_span || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set widest 0
  set cut 1
  for {set index 1} {$index < [llength $sinks]} {incr index} {
    set gap [expr {[lindex $sinks $index 0] - [lindex $sinks [expr {$index - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [concat [split_sinks [lrange $sinks 0 [expr {$cut - 1}]]] [split_sinks [lrange $sinks $cut end]]]
}

proc before_tree {} {
  set block_db [ord::get_db_block]

  # Repair the nets that the port buffers took over the fanout limit
  # A flop that drives an output port and eight cells has nine loads once the port has its buffer
  estimate_parasitics -placement
  repair_design
  detailed_placement

  set core [$block_db getCoreArea]
  set strip_y [expr {[ord::dbu_to_microns [$core yMin]] + 4.0}]
  set tree_nets {}
  set ::channel_groups [dict create]
  for {set channel 0} {$channel < 4} {incr channel} {
    set port_net [$block_db findNet ch_clk$channel]
    set partition [$block_db findInst u_ch$channel]
    set partition_pin [$partition findITerm ch_clk]
    if {$port_net eq "NULL" || $partition_pin eq "NULL" || [$partition_pin getNet] ne $port_net} {
      error "clock: ch_clk$channel does not reach u_ch$channel/ch_clk"
    }
    set pin_x [ord::dbu_to_microns [lindex [$partition_pin getAvgXY] 1]]
    set box [$partition getBBox]
    set channel_x [expr {[ord::dbu_to_microns [$box xMin]] - $::partition_gap / 2.0}]
    set band_y [expr {[ord::dbu_to_microns [$box yMax]] + 8.0}]

    # The top registers of the channel, in groups along the band
    set sinks {}
    foreach iterm [$port_net getITerms] {
      if {$iterm eq $partition_pin} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
    }
    set groups [split_sinks [lsort -real -index 0 $sinks]]

    # The partition's branch
    set partition_net [channel_buffer $block_db chroot_$channel $::channel_root_buffer $port_net $pin_x $strip_y]
    $partition_pin disconnect
    $partition_pin connect $partition_net

    # The trunk: across the strip to the channel and up the channel
    set points [list [list $channel_x $strip_y]]
    set y $strip_y
    while {$band_y - $y > $::channel_trunk_step} {
      set y [expr {$y + $::channel_trunk_step}]
      lappend points [list $channel_x $y]
    }
    lappend points [list $channel_x $band_y]
    set net $port_net
    set index 0
    foreach point $points {
      set net [channel_buffer $block_db chtrunk_${channel}_$index $::channel_root_buffer $net {*}$point]
      incr index
    }
    set trunk_net $net

    # A fork along the band to each group's centroid
    set group_index 0
    foreach group $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 0]}]
        set sum_y [expr {$sum_y + [lindex $sink 1]}]
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      set net $trunk_net
      set x $channel_x
      set direction [expr {$centre_x >= $channel_x ? 1.0 : -1.0}]
      set fork_index 0
      while {abs($centre_x - $x) > $::channel_trunk_step} {
        set x [expr {$x + $direction * $::channel_trunk_step}]
        set net [channel_buffer $block_db chfork_${channel}_${group_index}_$fork_index $::channel_root_buffer $net $x $band_y]
        incr fork_index
      }
      set band_name chband_${channel}_$group_index
      set band_net [channel_buffer $block_db $band_name $::channel_root_buffer $net $centre_x $centre_y]
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $band_net
      }
      lappend tree_nets [$band_net getName]
      dict lappend ::channel_groups $channel [list $band_name [lmap sink $group {lindex $sink 2}]]
      puts [format "clock: ch_clk%d group %d: %d top registers from x %.0f to %.0f, band buffer at (%.0f, %.0f) after %d fork buffers" \
        $channel $group_index [llength $group] [lindex $group 0 0] [lindex $group end 0] $centre_x $centre_y $fork_index]
      incr group_index
    }
    puts "clock: ch_clk$channel drives u_ch$channel through chroot_$channel and its top registers through $index trunk buffers"
  }
  global_connect

  # Build trees on the band nets and the other clocks' ports only
  foreach port {disp_clk apb_clk} {
    lappend tree_nets [[[$block_db findBTerm $port] getNet] getName]
  }
  set ::clock_tree_nets $tree_nets
}

# Read the partition's register arrivals at the slow corner
proc partition_arrivals {} {
  set file $::env(OUT_DIR)/../acq_channel/views/acq_channel_slow_arrivals.txt
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line {^registers (\d+) min (\S+) mean (\S+) max (\S+)$} $text -> count low mean high]} {
    error "clock: no arrivals in $file"
  }
  return [list $low $mean $high]
}

# Late arrivals at the clock pins of a group of top registers: lowest and highest
proc group_arrivals {iterms} {
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [sta::sta_to_db_pin $pin] $pin
  }
  set arrivals {}
  foreach iterm $iterms {
    if {![dict exists $clock_pins $iterm]} {
      error "clock: [[$iterm getInst] getName] is no register clock pin"
    }
    lappend arrivals [get_property [dict get $clock_pins $iterm] arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

# Put one delay buffer in front of a branch's first buffer, and return the new first buffer
proc delay_branch {block_db branch_buffer name} {
  set input [$branch_buffer findITerm A]
  set input_net [$input getNet]
  set delay [odb::dbInst_create $block_db [[ord::get_db] findMaster $::channel_delay_buffer] $name]
  set delay_net [odb::dbNet_create $block_db ${name}_net]
  $delay_net setSigType CLOCK
  $input disconnect
  $input connect $delay_net
  [$delay findITerm A] connect $input_net
  [$delay findITerm X] connect $delay_net
  $delay setLocation {*}[$branch_buffer getLocation]
  $delay setPlacementStatus PLACED
  return $delay
}

# Split every clock net over the fanout limit into buffered bunches of neighbouring loads
# Given a list of nets, the builder let the first buffer of two small band trees drive 16 leaf buffers
proc split_clock_fanout {} {
  set block_db [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set split 0
  foreach net [$block_db getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= $::clock_cluster_size} continue
    set loads [lsort -integer -index 0 $loads]
    set bunches [expr {int(ceil([llength $loads] / double($::clock_cluster_size)))}]
    if {$bunches > $::clock_cluster_size} {
      error "clock: [$net getName] has [llength $loads] loads, too many for one level of bunches"
    }
    set size [expr {int(ceil([llength $loads] / double($bunches)))}]
    for {set bunch 0} {$bunch < $bunches} {incr bunch} {
      set members [lrange $loads [expr {$bunch * $size}] [expr {($bunch + 1) * $size - 1}]]
      set name clksplit_$split
      set bunch_net [odb::dbNet_create $block_db ${name}_net]
      $bunch_net setSigType CLOCK
      set buffer [odb::dbInst_create $block_db $master $name]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member x y iterm
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $bunch_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $bunch_net
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      incr split
    }
    puts "clock: [$net getName] split into $bunches bunches of at most $size loads"
  }
  global_connect
}

# Lowest and highest register arrival of each branch of a channel
proc channel_ranges {channel} {
  lassign [partition_arrivals] inside_low inside_mean inside_high
  set ranges [dict create]
  set pin_arrival [get_property [get_pins u_ch$channel/ch_clk] arrival_max_rise]
  dict set ranges partition [list [expr {$pin_arrival + $inside_low}] [expr {$pin_arrival + $inside_high}]]
  foreach group [dict get $::channel_groups $channel] {
    lassign $group band_name iterms
    dict set ranges $band_name [group_arrivals $iterms]
  }
  return $ranges
}

# Take out the delay buffers of an earlier alignment
# The resizer removes them, so that the timer and the parasitic estimates see the nets go; with no name given,
# remove_buffers would strip every buffer, the clock trees too, so an empty list removes nothing
proc remove_channel_delays {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^ch(delay|base)_} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# Align every channel's branches: delay buffers go in front of each branch whose middle arrival is more than
# half a buffer's delay before the latest branch of its channel, in rounds, with the parasitics refreshed
# by the given script after each round
proc align_channels {refresh {edit_begin {}} {edit_end {}}} {
  set block_db [ord::get_db_block]
  set ::branch_first [dict create]
  for {set channel 0} {$channel < 4} {incr channel} {
    dict set ::branch_first $channel partition [$block_db findInst chroot_$channel]
    foreach group [dict get $::channel_groups $channel] {
      set band_name [lindex $group 0]
      dict set ::branch_first $channel $band_name [$block_db findInst $band_name]
    }
  }
  set step 0.05
  set last [dict create]
  set delayed {}
  set added 0
  for {set round 0} {1} {incr round} {
    eval $refresh
    set early {}
    set all_ranges [dict create]
    for {set channel 0} {$channel < 4} {incr channel} {
      set ranges [channel_ranges $channel]
      dict set all_ranges $channel $ranges
      set middles [dict map {branch range} $ranges {expr {([lindex $range 0] + [lindex $range 1]) / 2.0}}]
      dict for {branch middle} $middles {
        if {[list $channel $branch] in $delayed} {
          set step [expr {max($step, $middle - [dict get $last $channel $branch])}]
        }
      }
      dict set last $channel $middles
      set latest [tcl::mathfunc::max {*}[dict values $middles]]
      dict for {branch middle} $middles {
        if {$latest - $middle > $step / 2.0} {
          lappend early [list $channel $branch]
        }
      }
    }
    if {[llength $early] == 0} break
    if {$round >= $::channel_delay_limit} {
      error "clock: branches $early still early after $round rounds"
    }
    eval $edit_begin
    foreach item $early {
      lassign $item channel branch
      set name chdelay_${channel}_$added
      while {[$block_db findInst $name] ne "NULL"} {
        incr added
        set name chdelay_${channel}_$added
      }
      dict set ::branch_first $channel $branch [delay_branch $block_db [dict get $::branch_first $channel $branch] $name]
      incr added
    }
    eval $edit_end
    set delayed $early
  }
  dict for {channel ranges} $all_ranges {
    set lows [lmap range [dict values $ranges] {lindex $range 0}]
    set highs [lmap range [dict values $ranges] {lindex $range 1}]
    puts [format "clock: ch_clk%d registers from %.3f to %.3f ns, spread %.3f ns" \
      $channel [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] \
      [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]]
    dict for {branch range} $ranges {
      puts [format "clock:   %s %.3f to %.3f ns" $branch {*}$range]
    }
  }
  puts [format "clock: %d delay buffers in %d rounds, buffer step %.3f ns" $added $round $step]
}

# After the tree: split wide clock nets and align on placement estimates
proc after_tree {} {
  split_clock_fanout
  align_channels {estimate_parasitics -placement}
  global_connect
}

# After global routing: align again on the global routes, which read the trunks' wires closer to extraction
# than the placement estimates (the band groups came out 0.85 ns earlier once routed, run r08). The tree
# stage's delay buffers were taken out ahead of global routing.
proc after_global_route {} {
  find_channel_groups
  # Every branch starts with one delay buffer, which the patch stage can later resize either way
  set block_db [ord::get_db_block]
  for {set channel 0} {$channel < 4} {incr channel} {
    set firsts [list chroot_$channel]
    foreach group [dict get $::channel_groups $channel] {
      lappend firsts [lindex $group 0]
    }
    foreach first $firsts {
      delay_branch $block_db [$block_db findInst $first] chbase_${first}
    }
  }
  detailed_placement
  global_route -congestion_iterations 50 -congestion_report_file $::env(OUT_DIR)/reports/align_congestion.rpt
  # Each round routes the whole block globally again (8 s), because the resizer later found the estimates
  # inconsistent after rounds of incremental routing (EST-0104)
  # The new buffers join the supplies with the route stage's later global_connect
  # The congestion report is named, since the router otherwise writes one under a garbled name in the
  # working folder whenever a round overflows on its way to convergence
  align_channels {estimate_parasitics -global_routing} {} \
    {detailed_placement; global_route -congestion_iterations 50 -congestion_report_file $::env(OUT_DIR)/reports/align_congestion.rpt}
  # The edits left the estimator's list of stale nets filled, which a later repair refuses (EST-0104); an
  # estimate on placement clears it, and the route stage estimates on the global routes again next
  estimate_parasitics -placement
}

# On the routed block with extracted parasitics: align again by resizing the branches' delay buffers, which
# keeps every net as it was routed and extracted, and return the number of cells resized. The latest branch
# of a channel gets a faster delay cell while it has one to speed up, otherwise the earliest a slower one,
# until the branches' middles lie within the tolerance.
set channel_delay_masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set channel_align_tolerance 0.04

# The delay cells in front of a branch's first buffer, nearest first
proc branch_delays {first_name} {
  set block_db [ord::get_db_block]
  set cells {}
  set inst [$block_db findInst $first_name]
  while 1 {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^ch(delay|base)_} [$driver getName]]} break
    lappend cells $driver
    set inst $driver
  }
  return $cells
}

proc patch_clock {} {
  find_channel_groups
  set resized 0
  for {set channel 0} {$channel < 4} {incr channel} {
    set firsts [dict create partition chroot_$channel]
    foreach group [dict get $::channel_groups $channel] {
      dict set firsts [lindex $group 0] [lindex $group 0]
    }
    for {set round 0} {$round < 60} {incr round} {
      set ranges [channel_ranges $channel]
      set middles [dict map {branch range} $ranges {expr {([lindex $range 0] + [lindex $range 1]) / 2.0}}]
      set order [lsort -real -stride 2 -index 1 [concat {*}[dict values [dict map {b m} $middles {list $b $m}]]]]
      set earliest [lindex $order 0]
      set latest [lindex $order end-1]
      if {[dict get $middles $latest] - [dict get $middles $earliest] <= $::channel_align_tolerance} break
      # Speed up the latest branch if one of its cells can be faster, else slow down the earliest
      set done 0
      foreach cell [branch_delays [dict get $firsts $latest]] {
        set index [lsearch $::channel_delay_masters [[$cell getMaster] getName]]
        if {$index > 0} {
          $cell swapMaster [[ord::get_db] findMaster [lindex $::channel_delay_masters [expr {$index - 1}]]]
          set done 1
          break
        }
      }
      if {!$done} {
        foreach cell [branch_delays [dict get $firsts $earliest]] {
          set index [lsearch $::channel_delay_masters [[$cell getMaster] getName]]
          if {$index >= 0 && $index < [llength $::channel_delay_masters] - 1} {
            $cell swapMaster [[ord::get_db] findMaster [lindex $::channel_delay_masters [expr {$index + 1}]]]
            set done 1
            break
          }
        }
      }
      if {!$done} {
        error "clock: ch_clk$channel branches $earliest and $latest can't be brought closer by resizing"
      }
      incr resized
    }
    set lows [lmap range [dict values $ranges] {lindex $range 0}]
    set highs [lmap range [dict values $ranges] {lindex $range 1}]
    puts [format "clock: ch_clk%d on extracted parasitics: registers from %.3f to %.3f ns, spread %.3f ns" \
      $channel [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] \
      [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]]
  }
  return $resized
}

# Find each band group's registers below its band buffer
proc find_channel_groups {} {
  set ::channel_groups [dict create]
  set block_db [ord::get_db_block]
  for {set channel 0} {$channel < 4} {incr channel} {
    foreach inst [$block_db getInsts] {
      set name [$inst getName]
      if {![regexp "^chband_${channel}_\\d+\$" $name]} continue
      set iterms {}
      set frontier [list [[$inst findITerm X] getNet]]
      while {[llength $frontier] > 0} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          if {[$load findITerm X] ne "NULL" && [[$load getMaster] getName] in [concat $::clock_buffers sg13g2_buf_8 $::channel_delay_buffer]} {
            lappend frontier [[$load findITerm X] getNet]
          } else {
            lappend iterms $iterm
          }
        }
      }
      dict lappend ::channel_groups $channel [list $name $iterms]
    }
  }
}

# Antenna diodes at the partitions' edges
# The partition's abstract has no antenna values, so a top wire into a partition pin, or from a partition
# output to a top gate, could break the rule in the GDS while the router's check passes. Each partition input
# gets a diode beside its pin outside the partition, and each top gate that a partition output drives gets one
# beside that gate.
proc before_global_route {} {
  set block_db [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach inst [$block_db getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set targets {}
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        # Step outside the partition across its nearest edge
        set distances [list [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north \
          [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east]
        set edge [lindex [lsort -real -stride 2 -index 0 $distances] 1]
        set outside [ord::microns_to_dbu 3.0]
        switch $edge {
          south { set y [expr {[$box yMin] - $outside - [ord::microns_to_dbu 3.78]}] }
          north { set y [expr {[$box yMax] + $outside}] }
          west  { set x [expr {[$box xMin] - $outside - [ord::microns_to_dbu 1.44]}] }
          east  { set x [expr {[$box xMax] + $outside}] }
        }
        lappend targets [list $x $y]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$inst getMaster]} continue
          if {[[[$load getInst] getMaster] isBlock]} continue
          lappend targets [[$load getInst] getLocation]
        }
      }
      foreach target $targets {
        set diode [odb::dbInst_create $block_db $diode_master edge_diode_$count]
        [$diode findITerm A] connect $net
        $diode setLocation {*}$target
        $diode setPlacementStatus PLACED
        incr count
      }
    }
  }
  puts "route: $count antenna diodes at the partitions' edges"

  # Take out the clock delay buffers of the tree stage, which the global routes then place again
  puts "clock: [remove_channel_delays] delay buffers of the tree stage taken out"
  global_connect
  detailed_placement
  check_placement

  # Give the trunks their wiring rule, once the port nets are final
  apply_trunk_rule
}
