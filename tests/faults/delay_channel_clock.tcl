# Deliberate test bug: partition 1's clock pin passes a delay cell that the other channels lack

set path [expr {$argc ? [lindex $argv 0] : "build/acq_top/final.v"}]
set handle [open $path]
set netlist [read $handle]
close $handle
if {![regexp -indices {acq_channel u_ch1 \([^;]*?\.ch_clk\(([^)]+)\)} $netlist -> clock]} {
  puts "delay_channel_clock: no ch_clk connection of u_ch1 in $path"
  exit 1
}
set net [string trim [string range $netlist {*}$clock]]
set netlist [string replace $netlist {*}$clock fault_clock]
set delay "  wire fault_clock;\n  sg13g2_dlygate4sd3_1 fault_delay (.A($net ), .X(fault_clock));\nendmodule"
set netlist [regsub {endmodule\s*$} $netlist $delay]
set handle [open $path w]
puts $handle $netlist
close $handle
puts "delay_channel_clock: u_ch1/ch_clk now behind a delay cell on $net"
