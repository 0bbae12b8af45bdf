# Slew, load and fanout of the ECO's nets

# Read the flat session in the functional mode
set flat_read_only 1
set ::env(MODE) func
source [file join [file dirname [info script]] flat_timing.tcl]
set slew_limit [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 2.5074}]
set fanout_limit [expr {[info exists ::env(FANOUT_LIMIT)] ? $::env(FANOUT_LIMIT) : 8}]

# Collect the nets that the edit list taps, routes again or makes
if {![info exists ::env(EDITS)] || ![file readable $::env(EDITS)]} {
  puts "FAIL  no edit list (EDITS)"
  exit 1
}
set handle [open $::env(EDITS)]
set nets {}
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] in {eco_tap eco_reroute eco_new_net}} {
    lappend nets [list [lindex $line 0] [lindex $line 1]]
  }
}
close $handle
if {[llength $nets] == 0} {
  puts "FAIL  no net in $::env(EDITS)"
  exit 1
}

# Report each net and judge its slew and fanout
set failed 0
puts [format "%-22s %-10s %7s %10s %10s" net kind fanout "load pF" "slew ns"]
foreach item $nets {
  lassign $item kind name
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts "FAIL  $name is not in the netlist"
    incr failed
    continue
  }
  set scratch [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] eco_nets_[pid].txt]
  report_net -digits 4 [get_full_name $net] > $scratch
  set handle [open $scratch]
  set report [read $handle]
  close $handle
  file delete $scratch
  if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $report -> low high]
      || ![regexp {Number of loads: (\d+)} $report -> loads]} {
    puts "FAIL  report_net of $name not read"
    incr failed
    continue
  }
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set value [get_property $pin slew_max]
    if {![string is double -strict $value]} {
      puts "FAIL  no slew at [get_full_name $pin]"
      incr failed
      continue
    }
    set slew [expr {max($slew, $value)}]
  }
  puts [format "%-22s %-10s %7d %10.4f %10.3f" $name [string range $kind 4 end] $loads $high $slew]
  if {$slew > $slew_limit || $loads > $fanout_limit} {
    puts "FAIL  $name: slew $slew ns (limit $slew_limit), fanout $loads (limit $fanout_limit)"
    incr failed
  }
}
# Report the new flop's data and reset checks
set checked {}
set handle [open $::env(EDITS)]
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] ne "eco_connect" || [lindex $line 2] ni {D RESET_B}} continue
  set pin [get_pins -quiet [lindex $line 1]/[lindex $line 2]]
  lappend checked $pin [lindex $line 2]
}
close $handle

# Add the D pins of the registers whose next state the ECO changes
set handle [open $::env(EDITS)]
set text [read $handle]
close $handle
if {![regexp -line {next state changed \[(.*)\]$} $text -> changed]} {
  puts "FAIL  no changed registers named in $::env(EDITS)"
  exit 1
}
set top_cells [get_cells -quiet *]
foreach name [string map {' "" , ""} $changed] {
  set cells {}
  foreach cell $top_cells {
    if {[string first "${name}\$" [get_full_name $cell]] == 0} {
      lappend cells $cell
    }
  }
  if {[llength $cells] == 1} {
    lappend checked [get_pins [get_full_name $cells]/D] D
  } elseif {$name ne "trig_out_any"} {
    puts "FAIL  register $name has [llength $cells] cells"
    incr failed
  }
}
foreach {pin kind} $checked {
  if {$pin eq ""} {
    puts "FAIL  a pin of the new flop is missing"
    incr failed
    continue
  }
  set late [get_property $pin slack_max]
  set early [get_property $pin slack_min]
  set checks [expr {$kind eq "D" ? "setup and hold" : "recovery and removal"}]
  if {![string is double -strict $late] || ![string is double -strict $early] || $late < 0 || $early < 0} {
    puts "FAIL  [get_full_name $pin]: $checks slack $late and $early ns"
    incr failed
    continue
  }
  puts [format "%-30s %s slack %.3f and %.3f ns" [get_full_name $pin] $checks $late $early]
}

if {$failed} {
  puts "ECO_NETS FAIL: $failed of [llength $nets] nets"
  exit 1
}
puts "ECO_NETS PASS: [llength $nets] nets within slew $slew_limit ns and fanout $fanout_limit, corner $corner"
