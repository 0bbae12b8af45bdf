# Spare cells

set block_db [ord::get_db_block]
set spare_kinds {
  nand2 sg13g2_nand2_1 4
  nor2 sg13g2_nor2_1 4
  inv1 sg13g2_inv_1 2
  inv2 sg13g2_inv_2 2
  mux2 sg13g2_mux2_1 2
  buf2 sg13g2_buf_2 2
  buf4 sg13g2_buf_4 2
  dfrbp sg13g2_dfrbp_1 2
}
set spare_groups {}
set spare_clocks [dict create]
for {set channel 0} {$channel < 4} {incr channel} {
  lappend spare_groups ch$channel "g_channel\[$channel\]."
  dict set spare_clocks ch$channel ch_clk$channel
}
lappend spare_groups regs u_registers.
dict set spare_clocks regs apb_clk

# Find the centre of each group's placed cells
# The netlist's names keep their escapes (g_channel\[0\].u_fifo...), so prefixes are compared without them
set sum_x [dict create]
set sum_y [dict create]
set counts [dict create]
foreach inst [$block_db getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach {group prefix} $spare_groups {
    if {[string first $prefix $name] == 0} {
      set box [$inst getBBox]
      dict incr sum_x $group [expr {([$box xMin] + [$box xMax]) / 2}]
      dict incr sum_y $group [expr {([$box yMin] + [$box yMax]) / 2}]
      dict incr counts $group
      break
    }
  }
}

# Lay out each group in rows around its centre
# Every input but a flop's clock gets a tie cell of its own beside its gate, and the ties are dont_touch
# too, so that repair_tie_fanout leaves them as made instead of replacing each with a copy under a
# generated name. The spare flops hang on their group's clock, so that an ECO finds them clocked, and stay
# touchable, because the clock tree builder stops on a dont_touch register.
set db [ord::get_db]
set tie_masters [dict create low [$db findMaster [lindex $tie_low 0]] high [$db findMaster [lindex $tie_high 0]]]
set tie_pins [dict create low [lindex $tie_low 1] high [lindex $tie_high 1]]
set core [$block_db getCoreArea]
set site_width [[[lindex [$block_db getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block_db getRows] 0] getSite] getHeight]
set cluster_width [ord::microns_to_dbu 40.0]
set rows_text {}
set tie_text [dict create]
set touch_names {}
foreach {group prefix} $spare_groups {
  if {![dict exists $counts $group]} {
    error "spares: no placed cell starts with $prefix"
  }
  set clock_net [[$block_db findBTerm [dict get $spare_clocks $group]] getNet]
  set count [dict get $counts $group]
  set centre_x [expr {[dict get $sum_x $group] / $count}]
  set centre_y [expr {[dict get $sum_y $group] / $count}]

  # Create the cells and their ties
  set members {}
  set ties 0
  foreach {kind master_name copies} $spare_kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set copy 0} {$copy < $copies} {incr copy} {
      set name spare_${group}_${kind}_$copy
      set inst [odb::dbInst_create $block_db $master $name]
      set tied {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        if {$pin eq "CLK"} {
          [$inst findITerm $pin] connect $clock_net
          lappend tied $pin:[$clock_net getName]
          continue
        }
        set level [expr {$pin eq "RESET_B" ? "high" : "low"}]
        set tie [odb::dbInst_create $block_db [dict get $tie_masters $level] ${name}_tie_$pin]
        set net [odb::dbNet_create $block_db ${name}_$pin]
        [$tie findITerm [dict get $tie_pins $level]] connect $net
        [$inst findITerm $pin] connect $net
        lappend members $tie
        lappend touch_names [$tie getName]
        lappend tied $pin:[string index $level 0]
        incr ties
      }
      lappend members $inst
      if {$kind ne "dfrbp"} {
        lappend touch_names $name
      }
      dict set tie_text $name [join $tied " "]
    }
  }

  # Pack the members into rows and centre the rows on the group
  set offsets {}
  set x 0
  set row 0
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$x > 0 && $x + $width > $cluster_width} {
      set x 0
      incr row
    }
    lappend offsets [list $inst $x $row]
    set x [expr {$x + $width}]
  }
  set left [expr {$centre_x - $cluster_width / 2}]
  set bottom [expr {$centre_y - ($row + 1) * $row_height / 2}]
  set left [expr {[$core xMin] + round(double($left - [$core xMin]) / $site_width) * $site_width}]
  set bottom [expr {[$core yMin] + round(double($bottom - [$core yMin]) / $row_height) * $row_height}]
  foreach entry $offsets {
    lassign $entry inst x row
    $inst setLocation [expr {$left + $x}] [expr {$bottom + $row * $row_height}]
    $inst setPlacementStatus PLACED
    if {[[$inst getMaster] getName] in [list [lindex $tie_low 0] [lindex $tie_high 0]]} continue
    set name [$inst getName]
    lassign [$inst getLocation] inst_x inst_y
    lappend rows_text [format "%-22s %-16s %10.2f %10.2f  %s" $name [[$inst getMaster] getName] \
      [ord::dbu_to_microns $inst_x] [ord::dbu_to_microns $inst_y] [dict get $tie_text $name]]
  }
  puts [format "spares: %s, %d cells and %d ties around (%.1f, %.1f) um, the centre of %d cells under %s" \
    $group [expr {[llength $members] - $ties}] $ties [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y] \
    $count $prefix]
}

# Join the supplies and protect the gates and ties
global_connect
set_dont_touch [get_cells $touch_names]

# Report the spares
set header [format "%-22s %-16s %10s %10s  %s" name master x_um y_um ties]
set handle [open $report_dir/spares.txt w]
puts $handle "# Spare cells before legalization, lower-left corners; ties named <cell>_tie_<pin>, l low and h high, flop clocks by net"
puts $handle $header
puts $header
foreach line $rows_text {
  puts $handle $line
  puts $line
}
close $handle
puts "spares: wrote $report_dir/spares.txt"
