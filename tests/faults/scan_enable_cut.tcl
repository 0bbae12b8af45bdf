# Deliberate test bug: one scan flop of the partition has its scan enable tied low

set path [expr {$argc ? [lindex $argv 0] : "build/acq_channel/final.v"}]
set handle [open $path]
set netlist [read $handle]
close $handle
if {![regexp -indices {sg13g2_sdfrbpq_\d [^;]*?\.SCE\(([^)]+)\)} $netlist -> enable]} {
  puts "scan_enable_cut: no scan flop in $path"
  exit 1
}
set netlist [string replace $netlist {*}$enable "1'b0"]
set handle [open $path w]
puts -nonewline $handle $netlist
close $handle
puts "scan_enable_cut: the first scan flop in $path ignores scan_en"
