# Port slacks of a routed block

proc give_up {message} {
  puts "FAIL  $message"
  puts "port_slacks: stopped"
  exit 1
}

# Read the settings
foreach name {BLOCK MODE CORNER SDC LIST_OUT} {
  if {![info exists ::env($name)]} { give_up "$name is not set" }
}
set block $::env(BLOCK)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $::env(SDC)
set list_out $::env(LIST_OUT)
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
if {$block ni {acq_channel acq_top}} { give_up "block $block is acq_channel or acq_top" }
if {$corner ni {slow fast}} { give_up "corner $corner is slow or fast" }
puts "port_slacks: $block, mode $mode, corner $corner, constraints $sdc"

# Read the cells and SRAMs of the corner, and the partition's view at the top
set corner_views [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C]]
lassign [dict get $corner_views $corner] cell_view sram_view
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_view.lib]
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_view.lib
}
if {$block eq "acq_top"} {
  lappend libraries $build/acq_channel/views/acq_channel_$corner.lib
}
set inputs [concat $libraries [list $build/$block/final.v $build/$block/final_$corner.spef $sdc]]
foreach path $inputs {
  if {![file readable $path]} { give_up "$path is missing or unreadable" }
}
foreach library $libraries {
  read_liberty $library
}

# Link the routed netlist and read its parasitics
read_verilog $build/$block/final.v
link_design $block
read_spef $build/$block/final_$corner.spef

# Read the constraints as the tree is built
# SIGNOFF_SESSION reads them as sign-off does, with the helper that resolves each budget's reference pin
if {[info exists ::env(SIGNOFF_SESSION)] && $::env(SIGNOFF_SESSION)} {
  set ::clock_tree_built 1
}
read_sdc $sdc
set clocks [all_clocks]
if {[llength $clocks] == 0} { give_up "the constraints create no clock" }

# List the worst setup and hold slack through every port that is not a clock
set clock_ports {}
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set handle [open $list_out w]
set listed 0
set ports {}
foreach object [concat [all_inputs] [all_outputs]] {
  lappend ports [get_full_name $object]
}
foreach port [lsort -dictionary -unique $ports] {
  if {$port in $clock_ports} continue
  set object [get_ports $port]
  set setup [get_property $object slack_max]
  set hold [get_property $object slack_min]

  # List a port held by case analysis by its value, and an input that nothing reads as unread, because the
  # timer gives their pins a slack of paths it never times
  set value [sta::pin_case_logic_value [sta::get_port_pin_error port $object]]
  if {$value in {0 1}} {
    set setup constant_$value
    set hold constant_$value
  } elseif {[get_property $object direction] eq "input"} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction == input"]
    if {[llength $loads] == 0} {
      set setup unread
      set hold unread
    }
  }
  puts $handle [format "%s %s %s %s" $port [get_property $object direction] $setup $hold]
  incr listed
}
close $handle
if {$listed == 0} { give_up "no port listed" }
puts "port_slacks: listed $listed ports in $list_out"
