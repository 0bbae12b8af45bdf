# Clock insertion delay and skew

# Read the flat session in the functional mode
set flat_read_only 1
set ::env(MODE) func
source [file join [file dirname [info script]] flat_timing.tcl]
set corner_name [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set insertion_limits [dict create ch_clk 4.6 disp_clk 2.7]
set match_limit 0.3
set skew_limit 0.6

# Collect the arrival of the rising edge at each sink
# Arrivals are late ones with the 5% derate, and every sink of the block (flop or SRAM) clocks on a rising pin
proc sink_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set cell [get_cells -of_objects $pin]
    if {[string match *lgcp* [get_property $cell ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "FAIL  $clock reaches [get_full_name $pin] with no arrival ($arrival)"
      exit 1
    }
    lappend arrivals [get_full_name $pin] $arrival
  }
  return $arrivals
}
proc summary {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $sorted {
    set total [expr {$total + $value}]
  }
  return [list [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]]
}

# Measure every domain
set table {}
set channel_means {}
foreach clock {ch_clk0 ch_clk1 ch_clk2 ch_clk3 disp_clk apb_clk} {
  if {[get_clocks -quiet $clock] eq ""} { give_up "clock $clock is not defined" }
  set arrivals [sink_arrivals $clock]
  set all {}
  set inside {}
  set srams 0
  dict for {pin arrival} $arrivals {
    lappend all $arrival
    if {[regexp {^u_ch\d/} $pin]} {
      lappend inside $arrival
      if {[regexp {/[AB]_CLK$} $pin]} { incr srams }
    }
  }
  if {![llength $all]} { give_up "$clock reaches no register clock pin" }
  lassign [summary $all] low mean high
  set skew [expr {$high - $low}]
  set row [list $clock [llength $all] $low $mean $high $skew]
  if {[string match ch_clk* $clock]} {
    set channel [string index $clock end]
    set expected_prefix "u_ch$channel/"
    set stray [llength [lsearch -all -not -glob [lsearch -all -inline -regexp [dict keys $arrivals] {^u_ch\d/}] "$expected_prefix*"]]
    result [expr {[llength $inside] > 0 && $stray == 0 && $srams == 10}] \
      "$clock reaches partition $channel: [llength $inside] sinks, $srams SRAM clock pins, $stray in other partitions"
    lassign [summary $inside] inside_low inside_mean inside_high
    lappend row [expr {[llength $all] - [llength $inside]}] $inside_mean
    dict set channel_means $clock $mean
    result [expr {$high <= [dict get $insertion_limits ch_clk]}] \
      [format "%s insertion %.3f ns at most %.1f ns" $clock $high [dict get $insertion_limits ch_clk]]
  } elseif {[dict exists $insertion_limits $clock]} {
    result [expr {$high <= [dict get $insertion_limits $clock]}] \
      [format "%s insertion %.3f ns at most %.1f ns" $clock $high [dict get $insertion_limits $clock]]
  }
  result [expr {$skew <= $skew_limit}] [format "%s skew %.3f ns at most %.1f ns" $clock $skew $skew_limit]
  lappend table $row
}

# Compare the four channels' mean insertions
set means [dict values $channel_means]
set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
result [expr {[llength $means] == 4 && $spread <= $match_limit}] \
  [format "channel mean insertions within %.3f ns of each other (at most %.1f ns)" $spread $match_limit]

# Print and write the table
set lines [list "Clock insertion from the block pin, $corner_name corner, late arrivals with derate (ns)"]
lappend lines [format "%-9s %6s %7s %7s %7s %7s  %s" clock sinks min mean max skew "top sinks, partition mean"]
foreach row $table {
  lassign $row clock count low mean high skew top_count inside_mean
  set line [format "%-9s %6d %7.3f %7.3f %7.3f %7.3f" $clock $count $low $mean $high $skew]
  if {$top_count ne ""} {
    append line [format "  %d top, %.3f" $top_count $inside_mean]
  }
  lappend lines $line
}
set report $report_dir/clock_report_$corner_name.txt
set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
puts "clock_report: table in $report"

if {$failures} {
  puts "clock_report: $failures targets missed"
  exit 1
}
puts "clock_report: all insertion and skew targets met"
