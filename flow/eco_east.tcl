# east ECO on the routed database: the forwarded clock's driver and the slow clock leaves
# The east stages keep the forwarded clock's xor2_4 (u_tx/u_clk_out/u_out_xor) and the clkbuf_1 (u_buffer) that
# drives it from repair, and placement can put them far apart, so that slew at the xor's input makes tx_clk late
# against the lanes. The xor cannot come nearer, because the east corner is full of output buffers and antenna
# diodes, and with the other cells locked legalization puts it back on its own site. A rx_clk leaf can also drive
# flops spread over several hundred um, whose clock pins then exceed the 150 ps limit at tt.
# This stage, on the extracted typical-corner parasitics of the routed wires (STEP=extract of flow/eco_slew.tcl):
#   - makes the forwarded clock's clkbuf_1 a clkbuf_2 where its xor lies more than XOR_REACH um away (clkbuf_4 does
#     not fit in place);
#   - cuts every clock leaf whose clock pins exceed CLOCK_SLEW_TARGET ns at tt into clusters of sinks within LEAF_GAP
#     um of each other, each with a buffer of the leaf's cell at its centroid, because a cut in two at the median x
#     of the sinks can leave a half whose sinks still lie far apart;
#   - legalizes the resized and new cells with every other cell locked, and leaves their nets without wires for the
#     route step of flow/eco_slew.tcl.
# The procedures that find the changed cells are the same as in flow/eco_slew.tcl and flow/eco_split.tcl, which stay
# as they are, so that the databases of their stages stand.

foreach name {DATABASE SPEF SDC VIEWS PDK_ROOT PLATFORM_DIR OUTPUT} {
  if {![info exists ::env($name)] || ($name ne "OUTPUT" && ![file exists $::env($name)])} {
    error "eco east: input $name is missing"
  }
}
foreach name {XOR_REACH CLOCK_SLEW_TARGET LEAF_GAP} {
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
# driver of the 18 stages, so only that stage's wire is judged. The distances of every stage are logged.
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
    if {[[[$driver getInst] getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_1"} {
      error "eco east: the forwarded clock's xor is driven by [[[$driver getInst] getMaster] getName], not clkbuf_1"
    }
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
puts "eco east: [llength $far_xors] forwarded clock xor over $::env(XOR_REACH) um from its clkbuf_1,\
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

# The forwarded clock's clkbuf_1 becomes a clkbuf_2 in place. The east stages keep it from repair, so its flag is
# lifted for the swap and set again.
set db [ord::get_db]
foreach inst $far_xors {
  set buffer [[[$inst findITerm A] getNet] getFirstOutput]
  set buffer [$buffer getInst]
  $buffer setDoNotTouch 0
  if {![$buffer swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_2]]} {
    error "eco east: [$buffer getName] cannot take clkbuf_2"
  }
  $buffer setDoNotTouch 1
  lappend moved $buffer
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

# clusters of sinks by single linkage: two sinks within gap (database units, Manhattan) share a cluster
proc sink_clusters {sinks gap} {
  set points [lmap iterm $sinks {iterm_point $iterm}]
  set count [llength $sinks]
  set label {}
  for {set k 0} {$k < $count} {incr k} {
    lappend label $k
  }
  set changed 1
  while {$changed} {
    set changed 0
    for {set a 0} {$a < $count} {incr a} {
      lassign [lindex $points $a] ax ay
      for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
        lassign [lindex $points $b] bx by
        if {abs($ax - $bx) + abs($ay - $by) <= $gap && [lindex $label $a] != [lindex $label $b]} {
          set low [expr {min([lindex $label $a], [lindex $label $b])}]
          lset label $a $low
          lset label $b $low
          set changed 1
        }
      }
    }
  }
  set clusters {}
  foreach iterm $sinks name $label {
    dict lappend clusters $name $iterm
  }
  return [dict values $clusters]
}

# Each slow leaf is cut into clusters of sinks that lie within LEAF_GAP um of each other. The leaf's own buffer
# keeps the largest cluster, each other cluster gets a new buffer of the same cell on the same input net, and every
# buffer goes to the centroid of its cluster.
foreach leaf $leaves {
  lassign $leaf net sinks slew
  set driver [$net getFirstOutput]
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  set input [lindex [lsearch -all -inline -not -exact [lmap iterm [$buffer getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}}] ""] 0]
  set clusters [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} \
    [sink_clusters $sinks [expr {$::env(LEAF_GAP) * $micron}]]]
  set name [$net getName]
  set buffers [list $buffer]
  for {set k 1} {$k < [llength $clusters]} {incr k} {
    set clone [odb::dbInst_create $block $master [$buffer getName]_part_$k]
    set piece [odb::dbNet_create $block ${name}_part_$k]
    $piece setSigType CLOCK
    [$clone findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$clone findITerm [[$driver getMTerm] getName]] connect $piece
    foreach iterm [lindex $clusters $k] {
      $iterm disconnect
      $iterm connect $piece
    }
    lappend buffers $clone
  }
  foreach inst $buffers cluster $clusters {
    lassign [centroid $cluster] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend moved $inst
  }
  foreach wired [list $net [$input getNet]] {
    if {[$wired getWire] ne "NULL"} {
      odb::dbWire_destroy [$wired getWire]
    }
  }
  puts [format "eco east: %s, %d sinks at %.1f ps, cut into clusters of %s sinks" $name [llength $sinks] \
    [expr {$slew * 1e3}] [join [lmap cluster $clusters {llength $cluster}] ", "]]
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
puts "eco east: [unroute_changed $block $cells] cells added, resized or moved"
foreach inst $moved {
  lassign [$inst getLocation] x y
  puts [format "eco east: %s at (%.1f, %.1f)" [$inst getName] [um $x] [um $y]]
}

# The slew at the xor's input on the extracted wires of the old route, with the new driver
foreach inst $far_xors {
  set input [$inst findITerm A]
  puts [format "eco east: %s/A at %.3f ns of slew at tt with %s, on the old route's wires" [$inst getName] \
    [worst_slew [list $input]] [[[[[$input getNet] getFirstOutput] getInst] getMaster] getName]]
}
write_db $::env(OUTPUT)
