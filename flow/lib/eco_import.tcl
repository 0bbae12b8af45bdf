# Routed ECO top from its spliced DEF

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set eco_dir [file normalize $::env(ECO_DIR)]

# Read the views and the DEF
read_lef $tech_lef
read_lef $cell_lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
foreach lef $extra_lefs {
  read_lef $lef
}
read_def $eco_dir/eco.def
set block_db [ord::get_db_block]

# Set the dont_touch flags of the edited database again, which a DEF does not carry
set handle [open $eco_dir/dont_touch.txt]
set cells 0
set nets 0
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line kind name
  if {$kind eq "cell"} {
    set object [$block_db findInst $name]
    incr cells
  } else {
    set object [$block_db findNet $name]
    incr nets
  }
  if {$object eq "NULL"} {
    error "eco_import: no $kind $name in eco.def"
  }
  $object setDoNotTouch 1
}
close $handle
if {$cells == 0} {
  error "eco_import: no dont_touch cell listed"
}
puts "eco_import: dont_touch set again on $cells cells and $nets nets"
write_db $eco_dir/eco.odb
puts "eco_import: wrote $eco_dir/eco.odb"
