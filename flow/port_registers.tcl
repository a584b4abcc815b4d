set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

source [file join [file dirname [info script]] ports.tcl]

proc move_to {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# west capture flops and their input buffers beside the rx pins
# Each lane then has the same short path from its pin, which keeps the capture delays of the lanes alike. The flops
# go to the core's edge with their buffers, since the buffers that repair adds later push them east, and a scan
# flop 6 um in ended 30.7 um from its pin.
foreach term [$block getBTerms] {
  if {![string match rx_data* [$term getName]] && [$term getName] ne "rx_sweep"} {
    continue
  }
  set y [pin_centre [$term getName]]
  foreach inst [port_cone [$term getNet] 1] {
    move_to $inst [$core xMin] $y
  }
}

# east DDR stages beside the tx pins, and the output register one stage further in
foreach term [$block getBTerms] {
  if {![string match tx_* [$term getName]]} {
    continue
  }
  set y [pin_centre [$term getName]]
  set stage [port_cone [$term getNet] 0]
  foreach inst $stage {
    set x [expr {[$core xMax] - ([is_register $inst] ? 20 : 6) * $dbu}]
    move_to $inst $x $y
    if {![is_register $inst]} {
      continue
    }
    set data [[$inst findITerm D] getNet]
    foreach feeder [port_cone $data 0] {
      if {$feeder ni $stage} {
        move_to $feeder [expr {[$core xMax] - ([is_register $feeder] ? 45 : 30) * $dbu}] $y
      }
    }
  }
}
