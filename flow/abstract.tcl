read_db $::env(DATABASE)
set block [ord::get_db_block]

# abstract view
# Every layer that holds a shape of the block is obstructed over the whole outline, so that no wire of the parent
# level passes over the block, where the timing model and the SPEF would miss its coupling. The pins keep their
# exact shapes, and the supply pins hold every met4 and met5 strap.
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# final netlist, every instance of the layout with its supply pins
write_verilog -include_pwr_gnd $::env(NETLIST)

# simulation netlist
# Cells without a signal pin (fill, decaps, taps) and antenna diodes are left out. Well-tap level shifters share
# the tap class, so the class alone does not decide.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {(!$signals && ![$master isBlock]) || [$master getType] eq "CORE_ANTENNACELL"} {
      dict set physical [$master getName] 0
    }
  }
}
write_verilog -remove_cells [dict keys $physical] $::env(SIMULATION_NETLIST)

set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $physical $name]} {
    dict incr physical $name
  } else {
    incr kept
  }
}
dict for {name count} $physical {
  if {$count} {
    puts "simulation netlist: $count instances of $name left out"
  }
}
puts "simulation netlist: $kept of [llength [$block getInsts]] instances"
