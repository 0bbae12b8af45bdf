# Channel clock trunk wiring rule

# Width and spacing of the trunk rule per layer, in um
# Metal2 to Metal5 take twice the width and spacing, which halves their resistance. TopMetal1 and TopMetal2
# keep their width and take twice the spacing: their resistance is already under a twentieth of Metal2's,
# and a wider wire would only add plate capacitance.
set trunk_rule_name channel_trunk
set trunk_rule_layers {
  Metal1 {0.16 0.18}
  Metal2 {0.40 0.42}
  Metal3 {0.40 0.42}
  Metal4 {0.40 0.42}
  Metal5 {0.40 0.42}
  TopMetal1 {1.64 3.28}
  TopMetal2 {2.00 4.00}
}

proc apply_trunk_rule {} {
  set block_db [ord::get_db_block]
  set tech [ord::get_db_tech]

  # Create the rule once
  set rule [$block_db findNonDefaultRule $::trunk_rule_name]
  if {$rule eq "NULL"} {
    set rule [odb::dbTechNonDefaultRule_create $block_db $::trunk_rule_name]
    dict for {layer_name sizes} $::trunk_rule_layers {
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "trunk rule: no layer $layer_name"
      }
      lassign $sizes width spacing
      set layer_rule [odb::dbTechLayerRule_create $rule $layer]
      $layer_rule setWidth [ord::microns_to_dbu $width]
      $layer_rule setSpacing [ord::microns_to_dbu $spacing]
    }
    puts "trunk rule: created $::trunk_rule_name"
  }

  # Find each channel's trunk: the nets into its chtrunk buffers
  set nets {}
  for {set channel 0} {$channel < 4} {incr channel} {
    set count 0
    for {set index 0} {1} {incr index} {
      set buffer [$block_db findInst chtrunk_${channel}_$index]
      if {$buffer eq "NULL"} break
      set net [[$buffer findITerm A] getNet]
      if {$net eq "NULL"} {
        error "trunk rule: chtrunk_${channel}_$index has no input net"
      }
      lappend nets $net
      incr count
    }
    if {$count == 0} {
      error "trunk rule: ch_clk$channel has no trunk buffers"
    }
  }

  # Assign the rule and report each net
  foreach net $nets {
    $net setNonDefaultRule $rule
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    set driver [$net getFirstOutput]
    set driver_name [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
    puts "trunk rule: [$net getName] from $driver_name to [join $loads {, }]"
  }
  puts "trunk rule: $::trunk_rule_name on [llength $nets] trunk nets"
  return [llength $nets]
}
