# Power grid

# Connect supplies and build the grid that the block defined
global_connect
pdngen

# Check each supply net and every supply pin
foreach net $grid_nets {
  check_power_grid -net $net
  puts "pdn: $net connected"
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "pdn: $unconnected supply pins unconnected"
}
puts "pdn: every supply pin connected"
