# east ECO on the routed database: the forwarded clock's output stage and the slow clock leaves
# Sign-off of the layout of commit e13c500 found two faults that the earlier stages leave:
#   - placement put the forwarded clock's xor2_4 (u_tx/u_clk_out/u_out_xor) 54 um from the clkbuf_1 that drives it,
#     which the east stages keep from repair, so that the xor's input reached 0.544 ns of slew at ss and tx_clk came
#     late enough that 16 east lanes switched more than 0.6 ns before it;
#   - one leaf of the rx_clk tree drove 15 falling-edge flops of u_tx spread over 375 um, whose clock pins reached
#     199.6 ps of slew at tt against the 150 ps limit.
# This stage, on the extracted typical-corner parasitics of the routed wires (STEP=extract of flow/eco_slew.tcl):
#   - moves the forwarded clock's xor, with the tie cell that holds its other input, beside the clkbuf_1 that drives
#     it, where the two lie more than XOR_REACH um apart;
#   - gives every clock leaf whose clock pins exceed CLOCK_SLEW_TARGET ns at tt a second buffer of the same cell: the
#     sinks are cut in two at the median of their x, and each buffer goes to the centroid of its half;
#   - legalizes the moved and new cells with every other cell locked, and leaves their nets without wires for the
#     route step of flow/eco_slew.tcl.

foreach name {DATABASE SPEF SDC VIEWS PDK_ROOT PLATFORM_DIR OUTPUT} {
  if {![info exists ::env($name)] || ($name ne "OUTPUT" && ![file exists $::env($name)])} {
    error "eco east: input $name is missing"
  }
}
foreach name {XOR_REACH CLOCK_SLEW_TARGET} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "eco east: $name is not set to a number"
  }
}

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib [glob $::env(VIEWS)/sky130_sram_*_8.lib] {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
sta::redirect_string_begin
read_spef $::env(SPEF)
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
  error "eco east: read_spef does not match the database: [lindex [split $messages \n] 0]"
}
# Nets that this stage changes are estimated from placement.
est::set_parasitics_src placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] padding.tcl]

proc um {dbu} {
  return [expr {$dbu / double($::micron)}]
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] - x y
  return [list $x $y]
}

proc input_iterms {net} {
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# the worst slew over pins, in ns
proc worst_slew {iterms} {
  set worst 0.0
  foreach iterm $iterms {
    set pin [get_pins -quiet [$iterm getName]]
    if {![llength $pin]} {
      error "eco east: STA has no pin [$iterm getName]"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "eco east: no slew at [$iterm getName]"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc cell_states {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# A moved cell keeps wires to its old pins, and they go. A new net has no wires.
proc unroute_changed {block cells} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $cell} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return $changed
}

# east stages
# Each lane's xor is driven by a flop, the forwarded clock's by the clkbuf_1 that stands in for one, the weakest
# driver of the 18 stages, so only that stage's wire is judged. Moving a lane's xor toward its flop would make that
# lane switch earlier, and the lanes already switch before tx_clk at ss. The distances of every stage are logged.
set far_xors {}
set stages 0
foreach inst [$block getInsts] {
  if {![string match u_tx/*/u_out_xor [$inst getName]]} {
    continue
  }
  incr stages
  set input [$inst findITerm A]
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco east: nothing drives [$input getName]"
  }
  lassign [iterm_point $driver] dx dy
  lassign [iterm_point $input] ax ay
  set reach [expr {abs($ax - $dx) + abs($ay - $dy)}]
  set slew [worst_slew [list $input]]
  puts [format "eco east: %s/A %.1f um from %s, %.3f ns of slew at tt" [$inst getName] [um $reach] \
    [[$driver getInst] getName] $slew]
  if {[$inst getName] eq "u_tx/u_clk_out/u_out_xor" && $reach > $::env(XOR_REACH) * $micron} {
    lappend far_xors $inst
  }
}
if {$stages != 18} {
  error "eco east: found $stages east stage xors, not 18"
}

# clock leaves over the target: clock nets driven by a clock buffer whose loads are all register clock pins
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]] ||
      ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    set pin [get_pins -quiet [$iterm getName]]
    if {![llength $pin] || ![get_property $pin is_register_clock]} {
      set sinks {}
      break
    }
    lappend sinks $iterm
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set slew [worst_slew $sinks]
  if {$slew > $::env(CLOCK_SLEW_TARGET)} {
    lappend leaves [list $net $sinks $slew]
  }
}
puts "eco east: [llength $far_xors] forwarded clock xor over $::env(XOR_REACH) um from its driver,\
  [llength $leaves] clock leaves over $::env(CLOCK_SLEW_TARGET) ns at tt"
if {![llength $far_xors] && ![llength $leaves]} {
  puts "eco east: nothing to change"
  file copy -force $::env(DATABASE) $::env(OUTPUT)
  exit
}

set cells [cell_states $block]
set moved {}
remove_fillers
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.1
global_route -start_incremental

# Each far xor goes to its driver's row, beside the driver on the side that faces the xor's output load, and the
# tie cell that holds its other input follows it, where it holds that input alone.
foreach inst $far_xors {
  set driver_inst [[[$inst findITerm A] getNet] getFirstOutput]
  set driver_inst [$driver_inst getInst]
  set box [$driver_inst getBBox]
  lassign [iterm_point [lindex [input_iterms [[$inst findITerm X] getNet]] 0]] lx ly
  set east_side [expr {$lx >= [$box xMax]}]
  set width [[$inst getMaster] getWidth]
  set x [expr {$east_side ? [$box xMax] : [$box xMin] - $width}]
  $inst setLocation $x [$box yMin]
  $inst setOrient [$driver_inst getOrient]
  lappend moved $inst
  set tie [[[$inst findITerm B] getNet] getFirstOutput]
  if {$tie ne "NULL" && [[[$tie getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1" &&
      [llength [[$tie getNet] getITerms]] == 2} {
    set tie_inst [$tie getInst]
    set tx [expr {$east_side ? $x + $width : $x - [[$tie_inst getMaster] getWidth]}]
    $tie_inst setLocation $tx [$box yMin]
    $tie_inst setOrient [$driver_inst getOrient]
    lappend moved $tie_inst
  }
}

proc centroid {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [iterm_point $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {round($sx / double([llength $iterms]))}] [expr {round($sy / double([llength $iterms]))}]]
}

proc by_x {a b} {
  return [expr {[lindex [iterm_point $a] 0] - [lindex [iterm_point $b] 0]}]
}

# Each slow leaf is cut at the median x of its sinks. The east half moves to a new buffer of the same cell on the
# same input net, and each buffer goes to the centroid of its half.
foreach leaf $leaves {
  lassign $leaf net sinks slew
  set driver [$net getFirstOutput]
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  set input [lindex [lsearch -all -inline -not -exact [lmap iterm [$buffer getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}}] ""] 0]
  set sorted [lsort -command by_x $sinks]
  set half [expr {[llength $sorted] / 2}]
  set west [lrange $sorted 0 [expr {$half - 1}]]
  set east [lrange $sorted $half end]
  set name [$net getName]
  set clone [odb::dbInst_create $block $master [$buffer getName]_east]
  set piece [odb::dbNet_create $block ${name}_east]
  $piece setSigType CLOCK
  [$clone findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$clone findITerm [[$driver getMTerm] getName]] connect $piece
  foreach iterm $east {
    $iterm disconnect
    $iterm connect $piece
  }
  foreach inst [list $buffer $clone] group [list $west $east] {
    lassign [centroid $group] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend moved $inst
  }
  foreach wired [list $net [$input getNet]] {
    if {[$wired getWire] ne "NULL"} {
      odb::dbWire_destroy [$wired getWire]
    }
  }
  lassign [iterm_point [lindex $east 0]] split_x
  puts [format "eco east: %s, %d sinks at %.1f ps, cut at x %.1f um into %d and %d, new buffer %s" $name \
    [llength $sinks] [expr {$slew * 1e3}] [um $split_x] [llength $west] [llength $east] [$clone getName]]
}

# Only the moved and new cells are legalized: every other placed cell is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental
global_connect
puts "eco east: [unroute_changed $block $cells] cells added or moved"
foreach inst $moved {
  lassign [$inst getLocation] x y
  puts [format "eco east: %s at (%.1f, %.1f)" [$inst getName] [um $x] [um $y]]
}

# figures on the placement estimate of the changed nets
foreach inst $far_xors {
  set input [$inst findITerm A]
  set driver [[$input getNet] getFirstOutput]
  lassign [iterm_point $driver] dx dy
  lassign [iterm_point $input] ax ay
  puts [format "eco east: %s/A %.1f um from %s, %.3f ns of slew at tt, estimated" [$inst getName] \
    [um [expr {abs($ax - $dx) + abs($ay - $dy)}]] [[$driver getInst] getName] [worst_slew [list $input]]]
}
foreach leaf $leaves {
  set net [lindex $leaf 0]
  foreach wired [list $net [$block findNet [$net getName]_east]] {
    set sinks [input_iterms $wired]
    puts [format "eco east: %s, %d sinks at %.1f ps at tt, estimated" [$wired getName] [llength $sinks] \
      [expr {[worst_slew $sinks] * 1e3}]]
  }
}
write_db $::env(OUTPUT)
