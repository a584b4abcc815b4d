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

# a buffer at each SRAM output pin
# A macro output may drive 27.56 fF, and a first register across the channel already exceeds that with its wire.
# Each dout pin with loads gets a buffer just outside the macro's halo on the face that the pin lies on, and the
# buffer drives the rest of the net.
set dout_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set clearance [expr {10 * $dbu}]
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] < 2} {
      continue
    }
    set net [$iterm getNet]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set faces [list [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $clearance}] $y] \
      [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $clearance}] $y] \
      [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $clearance}]] \
      [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $clearance}]]]
    lassign [lindex [lsort -real -index 0 $faces] 0] distance bx by

    set name [regsub -all {[][/]} "[$inst getName]_[[$iterm getMTerm] getName]" _]
    set buffer [odb::dbInst_create $block $dout_buffer ${name}_buffer]
    set output [odb::dbNet_create $block ${name}_buffered]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $output
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    move_to $buffer $bx $by
    incr buffered
  }
}
puts "SRAM outputs: $buffered buffers"
