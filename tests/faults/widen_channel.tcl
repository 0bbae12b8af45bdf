# Deliberate test bug: move partition 2 10 um east, so the channel west of it is 40 um wide

set path [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/acq_top/final.odb"}]
read_db $path
set block_db [ord::get_db_block]
set partition [$block_db findInst u_ch2]
if {$partition eq "NULL"} {
  puts "widen_channel: u_ch2 not found"
  exit 1
}
lassign [$partition getLocation] x y
set status [$partition getPlacementStatus]
$partition setPlacementStatus PLACED
$partition setLocation [expr {$x + 10 * [$block_db getDbUnitsPerMicron]}] $y
$partition setPlacementStatus $status
write_db $path
puts "widen_channel: u_ch2 moved 10 um east"
