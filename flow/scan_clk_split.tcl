# scan_clk branches
# The scan_clk port buffer drives one net to the four clock muxes' scan_clk buffers, 400 to 800 um away along the
# south edge and up the middle, and the far ends saw 0.60 ns of slew at ss on the global routes. Each branch longer
# than 300 um gets a clkbuf_8 of its own at its midpoint, so the four branches keep alike delays.
set branch_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set branch_reach [expr {300 * [$block getDbUnitsPerMicron]}]
set port_buffer [$block findInst scan_clk_port_0]
if {$port_buffer eq "NULL"} {
  error "scan_clk split: no scan_clk_port_0"
}
set branch_net [[$port_buffer findITerm X] getNet]
lassign [[$port_buffer findITerm X] getAvgXY] - dx dy
set branches 0
foreach iterm [$branch_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set sink [$iterm getInst]
  if {![string match scan_clk_u_*_mux_u_mux_0 [$sink getName]]} {
    error "scan_clk split: [$sink getName] on [$branch_net getName] is not a clock mux's scan_clk buffer"
  }
  lassign [$iterm getAvgXY] - x y
  if {abs($x - $dx) + abs($y - $dy) <= $branch_reach} {
    continue
  }
  set name [$sink getName]_branch
  set buffer [odb::dbInst_create $block $branch_master $name]
  $buffer setLocation [expr {round(($x + $dx) / 2.0)}] [expr {round(($y + $dy) / 2.0)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm X] connect $net
  $iterm disconnect
  $iterm connect $net
  incr branches
}
if {[$branch_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$branch_net getWire]
}
if {$branches != 4} {
  error "scan_clk split: $branches branches over 300 um, not the four of the floorplan"
}
puts "scan_clk split: $branches branches with a clkbuf_8 at their midpoint"
