# clock leaves that reach far
# Clock tree synthesis hung groups of sinks of the rx_clk east branch up to 500 um from their buffer, which left 221 ps
# of slew at eight clock pins at tt against 150 ps. On that branch, two or more sinks over 150 um from their buffer
# get a clkbuf_8 of their own, one for those west and one for those east of it, at their centroid.
set split_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set split_reach [expr {150 * [$block getDbUnitsPerMicron]}]
set split_nets {}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} {
    dict set split_nets [$net getName] $net
  }
}
set split 0
dict for {name net} $split_nets {
  set driver [$net getFirstOutput]
  if {![string match *rx_clk_east_leaf* $name] || $driver eq "NULL" ||
      ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] - dx dy
  set sides {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] isDoNotTouch]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    if {abs($x - $dx) + abs($y - $dy) > $split_reach} {
      dict lappend sides [expr {$x < $dx ? "west" : "east"}] $iterm
    }
  }
  dict for {side iterms} $sides {
    if {[llength $iterms] < 2} {
      continue
    }
    set sx 0
    set sy 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] - x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set buffer [odb::dbInst_create $block $split_master ${name}_${side}_split]
    $buffer setLocation [expr {round($sx / [llength $iterms])}] [expr {round($sy / [llength $iterms])}]
    $buffer setPlacementStatus PLACED
    set split_net [odb::dbNet_create $block ${name}_${side}]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $split_net
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "clock split: [llength $iterms] sinks of $name $side of its buffer on a clkbuf_8 of their own"
    incr split
  }
}
