# Synthesis

yosys -import
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Read the cell and SRAM views as black boxes
read_liberty -lib $lib_slow
foreach sram $srams {
  read_liberty -lib $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}

# Read the RTL, with hardened blocks as black boxes
set slang_args [list -D SYNTHESIS --top $block --ignore-assertions]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $block

# Clear the parameters that the reader records on black-box instances, since OpenSTA can't read them
foreach module $blackboxes {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# Elaborate and optimize flat
synth -flatten -top $block -run :fine
opt -purge
synth -top $block -run fine:check
opt -purge

# Name every flop after its register bit
splitnets
yosys rename -wire t:*DFF*

# Map flops, then logic for delay
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $lib_slow {*}$dont_use_args
opt

set abc_script $out_dir/abc.script
set handle [open $abc_script w]
puts $handle "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $handle
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell sg13g2_buf_4\nset_load 6.0"
close $handle
abc -script $abc_script -liberty $lib_slow -constr $constraint_file -D $clock_period_ps {*}$dont_use_args

# Tie constants and clean up
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Check and count
tee -o $report_dir/synth_check.txt check
check -assert -mapped
tee -o $report_dir/synth_stat.txt stat -liberty $lib_slow

# Sum cells and area without ABC's buffers and the ties
set handle [open $lib_slow]
set areas [dict create]
foreach {match name area} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?area\s*:\s*([0-9.]+)} [read $handle]] {
  dict set areas $name $area
}
close $handle
set handle [open $report_dir/synth_stat.txt]
set counts [dict create]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s+(\d+)\s+\S+\s+(sg13g2_\w+)\s*$} $line -> count name]} {
    dict set counts $name $count
  }
}
close $handle
set cells 0
set area 0.0
set buffers 0
set buffer_area 0.0
dict for {name count} $counts {
  set cell_area [expr {$count * [dict get $areas $name]}]
  if {[regexp {^sg13g2_(tiehi|tielo)$} $name]} continue
  if {[regexp {^sg13g2_buf_} $name]} {
    incr buffers $count
    set buffer_area [expr {$buffer_area + $cell_area}]
    continue
  }
  incr cells $count
  set area [expr {$area + $cell_area}]
}
set handle [open $report_dir/synth_cells.txt w]
puts $handle [format "cells %d\narea_um2 %.1f\nbuffers %d\nbuffer_area_um2 %.1f" $cells $area $buffers $buffer_area]
close $handle
puts [format "synth: %d cells, %.0f um2 without %d buffers (%.0f um2) and ties" $cells $area $buffers $buffer_area]

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
