# Slow and fast analysis corners

define_corners slow fast
read_liberty -corner slow $lib_slow
read_liberty -corner fast $lib_fast
foreach sram $srams {
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}
foreach lib $extra_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_slow.lib _fast.lib} $lib]
}

# Scale the platform's wire capacitance to max and min RC
# The kit's extraction rules are nominal, and sign-off spreads their capacitance by 12% each way, so the
# estimates before extraction follow the same spread.
set handle [open $platform_dir/setRC.tcl]
set rc_lines [split [read $handle] "\n"]
close $handle
# A block may set layer resistances and capacitances that extraction of its own routing gave, at the nominal
# corner.
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach line $rc_lines {
    if {[regexp {^(set_(?:layer|wire)_rc .*-capacitance )(\S+)(.*)$} $line -> head capacitance tail]} {
      eval "$head[expr {$capacitance * $scale}]$tail -corner $corner"
    } elseif {[regexp {^set_(layer|wire)_rc } $line]} {
      eval "$line -corner $corner"
    }
  }
  set_block_layer_rc $platform_dir $scale $corner
  if {[info exists signal_wire_rc]} {
    set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] \
      -capacitance [expr {[lindex $signal_wire_rc 1] * $scale}] -corner $corner
  }
}

# Report a stage at both corners
proc report_stage {stage report_dir} {
  set setup_wns [sta::worst_slack -scene slow -max]
  set setup_tns [sta::total_negative_slack -scene slow -max]
  set hold_wns [sta::worst_slack -scene fast -min]
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set summary [format "%s: setup WNS %.3f ns TNS %.3f ns at slow, hold WNS %.3f ns at fast, %d instances, %.0f um2" \
    $stage $setup_wns $setup_tns $hold_wns $cells $area]
  puts $summary
  set handle [open $report_dir/${stage}_timing.txt w]
  puts $handle $summary
  close $handle
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report_dir/${stage}_timing.txt
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report_dir/${stage}_timing.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/${stage}_timing.txt
  foreach scene {slow fast} {
    report_clock_latency -scenes $scene -digits 3 >> $report_dir/${stage}_timing.txt
  }
}

# Repair hold with the given buffers only
# Every other buffer is barred for this step, because the resizer would otherwise pick the buffer with the
# best delay per area rather than the delay cells
proc repair_hold_with {buffers margin percent} {
  set barred {}
  foreach cell [get_lib_cells -quiet {*/sg13g2_buf_*}] {
    if {[get_name $cell] ni $buffers} {
      lappend barred $cell
    }
  }
  set_dont_use $barred
  repair_timing -hold -hold_margin $margin -max_buffer_percent $percent
  unset_dont_use $barred
}
