# net names that a cell also has
# The clock-tree script named some nets after the buffers that drive them, and Verilog can't hold both. Each such
# net takes a suffix. Nothing in the layout changes.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    append new_name _1
  }
  $net rename $new_name
  incr renamed
}
puts "names: $renamed nets renamed"
write_db $::env(DATABASE)
# the final netlist without cells that have no signal pin (fill, taps, decaps)
# Antenna diodes stay, since the delays of the sign-off parasitics reach their pins.
set passive {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signals
      }
    }
    if {!$signals && ![$master isBlock]} {
      lappend passive [$master getName]
    }
  }
}
write_verilog -remove_cells $passive $::env(NETLIST)
