# Deliberate test bug: turn bank 1 to R90 in the placed partition

read_db build/acq_channel/place.odb
set turned 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {g_bank\\\[1\\\]*u_macro} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    incr turned
  }
}
if {$turned != 1} {
  puts "rotate_bank: bank 1 not found"
  exit 1
}
write_db build/acq_channel/place.odb
puts "rotate_bank: bank 1 turned to R90"
