# Deliberate test bug: the partition's slow parasitics carry 20 times their capacitance

set path [expr {$argc ? [lindex $argv 0] : "build/acq_channel/final_slow.spef"}]
set handle [open $path]
set spef [read $handle]
close $handle
if {![regexp {\*C_UNIT (\S+) PF} $spef -> unit]} {
  puts "heavy_partition_parasitics: no capacitance unit in $path"
  exit 1
}
set scaled [regsub {\*C_UNIT \S+ PF} $spef "*C_UNIT [expr {20 * $unit}] PF"]
set handle [open $path w]
puts -nonewline $handle $scaled
close $handle
puts "heavy_partition_parasitics: $path capacitance scaled by 20"
