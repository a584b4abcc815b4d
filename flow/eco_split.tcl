# route-following cuts of the nets over the slew target on the routed database
# Sign-off of the run of record of commit 549e197 found five pins over the 0.5 ns limit at ss, on three nets. Each
# runs from a cell north of a south-row SRAM (u_hold0, u_hold2) to an SRAM data pin, or to a cell in the strip under
# the macro. The straight-line cut of flow/eco_slew.tcl put its buffers where the line crosses the macro, and
# legalization moved them to the macro's north and south edges, so that the piece between them still ran around the
# macro through the channel beside it: 1,047 um on met1 and met2 for scan_in_7_route_2_1_piece_1 (0.632 ns at the
# load). This stage cuts such nets along the path that their wires take, not along a straight line:
#   - it finds the pins over SLEW_TARGET ns at ss on the routed wires' parasitics (STEP=extract of flow/eco_slew.tcl);
#   - a net whose loads lie within CLUSTER um of their centroid, and whose routed path from the driver to them is
#     longer than SPLIT_MIN um, is cut into pieces of at most SPLIT_LENGTH um by buf_8 placed on that path, each moved
#     along the path out of any macro, and every load moves to the last piece;
#   - the drivers of the other nets go up one strength (flow/slew_repair.tcl);
#   - the changed cells are legalized, and their nets are left without wires for the route step of flow/eco_slew.tcl.
# The procedures that keep the east stages and find the changed cells are the same as in flow/eco_slew.tcl, which
# stays as it is, so that the database of its stage stands.

set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(VIEWS)/sky130_sram_*_8.lib] {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
read_spef $::env(SPEF)
# Nets that this stage changes are estimated from placement.
est::set_parasitics_src placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] slew_repair.tcl]
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_bleeder_1}

foreach name {SLEW_TARGET SPLIT_LENGTH SPLIT_MIN CLUSTER} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "eco split: $name is not set to a number"
  }
}
set split_length [expr {$::env(SPLIT_LENGTH) * $micron}]
set split_min [expr {$::env(SPLIT_MIN) * $micron}]
set cluster [expr {$::env(CLUSTER) * $micron}]

# The target lies under the limit of the constraints, since sign-off extracts the wires again and reads some pins a
# few per cent slower than this stage's extraction.
set_max_transition $::env(SLEW_TARGET) [current_design]
set before [slew_violators]
puts "eco split: [llength $before] pins over $::env(SLEW_TARGET) ns at ss on the routed wires"
report_check_types -max_slew -violators -max_count 60
if {![llength $before]} {
  file copy -force $::env(DATABASE) $::env(OUTPUT)
  exit
}

# The east stages' cells and nets stay as built, as in flow/hold.tcl.
proc keep_east {} {
  set east_cells [get_cells {u_tx/u_clk_out/* u_tx/u_frame_out/* u_tx/g_lane*.u_data_out/*}]
  set east_nets [concat [get_nets -of_objects [get_pins -of_objects $east_cells]] [get_nets {tx_*}]]
  set kept {}
  foreach object [concat [lmap cell $east_cells {sta::sta_to_db_inst $cell}] [lmap net $east_nets {sta::sta_to_db_net $net}]] {
    if {$object ne "NULL" && ![$object isDoNotTouch]} {
      lappend kept $object
      $object setDoNotTouch 1
    }
  }
  return $kept
}

proc cell_states {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# A resized or moved cell can keep wires to its old pins, and they go. A new net has no wires.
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

# The routed wire as a graph: a node for each point "x,y" of its paths, whatever the layer, since a via joins two
# layers at one point, and an edge for each piece of a segment between the nodes that lie on it, weighted by its
# length. A path may start in the middle of another's segment (a T junction), so every segment is cut at each node
# on it. The router also joins two paths through a cell's pin, such as a diode's, so the nodes on each pin of the net
# are joined as well.
proc wire_graph {net} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set nodes {}
  set segments {}
  set last {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      dict set nodes "$x,$y" [list $x $y]
      if {$last ne {} && $last ne [list $x $y]} {
        lappend segments [list {*}$last $x $y]
      }
      set last [list $x $y]
    }
  }
  set graph {}
  foreach node [dict keys $nodes] {
    dict set graph $node {}
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set on {}
    dict for {node point} $nodes {
      lassign $point x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend on $node
      }
    }
    foreach a [lrange $on 0 end-1] b [lrange $on 1 end] {
      lassign [dict get $nodes $a] ax ay
      lassign [dict get $nodes $b] bx by
      set length [expr {abs($bx - $ax) + abs($by - $ay)}]
      dict lappend graph $a [list $b $length]
      dict lappend graph $b [list $a $length]
    }
  }
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    set on {}
    dict for {node point} $nodes {
      lassign $point x y
      if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1) &&
          ($x - $x0) * ($y1 - $y0) == ($y - $y0) * ($x1 - $x0)} {
        lappend on [list [expr {abs($x - $x0) + abs($y - $y0)}] $node]
      }
    }
    set on [lsort -integer -index 0 $on]
    foreach a [lrange $on 0 end-1] b [lrange $on 1 end] {
      set length [expr {[lindex $b 0] - [lindex $a 0]}]
      if {$length > 0} {
        dict lappend graph [lindex $a 1] [list [lindex $b 1] $length]
        dict lappend graph [lindex $b 1] [list [lindex $a 1] $length]
      }
    }
  }
  return $graph
}

proc nearest_node {graph x y} {
  set best {}
  set best_distance {}
  foreach node [dict keys $graph] {
    lassign [split $node ,] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# the shortest path between two nodes, as a list of nodes, or an empty list if the wire does not join them
proc shortest_path {graph from to} {
  set distance [dict create $from 0]
  set previous {}
  set open [list $from]
  set done {}
  while {[llength $open]} {
    set best [lindex $open 0]
    foreach node $open {
      if {[dict get $distance $node] < [dict get $distance $best]} {
        set best $node
      }
    }
    set open [lsearch -all -inline -not -exact $open $best]
    if {$best eq $to} {
      break
    }
    dict set done $best 1
    foreach edge [dict get $graph $best] {
      lassign $edge node length
      if {[dict exists $done $node]} {
        continue
      }
      set through [expr {[dict get $distance $best] + $length}]
      if {![dict exists $distance $node]} {
        lappend open $node
        dict set distance $node $through
        dict set previous $node $best
      } elseif {$through < [dict get $distance $node]} {
        dict set distance $node $through
        dict set previous $node $best
      }
    }
  }
  if {![dict exists $distance $to]} {
    return {}
  }
  set path [list $to]
  set node $to
  while {$node ne $from} {
    set node [dict get $previous $node]
    set path [linsert $path 0 $node]
  }
  return $path
}

proc path_length {path} {
  set length 0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    lassign [split $a ,] ax ay
    lassign [split $b ,] bx by
    set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
  }
  return $length
}

# the point at a distance along the path, clamped to its ends
proc path_point {path at} {
  set walked 0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    lassign [split $a ,] ax ay
    lassign [split $b ,] bx by
    set step [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$step > 0 && $walked + $step >= $at} {
      set f [expr {max(0.0, ($at - $walked) / double($step))}]
      return [list [expr {round($ax + ($bx - $ax) * $f)}] [expr {round($ay + ($by - $ay) * $f)}]]
    }
    set walked [expr {$walked + $step}]
  }
  return [split [lindex $path end] ,]
}

# Wires on met1 and met2 pass beside the macros, often within a micron of their edges; a cut placed there is
# legalized onto the nearest row outside the macro. A point inside a macro lies under a met3 or met4 wire, and its
# cut would be moved to whichever edge is nearest, so such points are avoided.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc in_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# the point on the path nearest to a distance along it that lies outside every macro, searched in steps of 1 um up
# to 300 um either way; empty if there is none
proc free_point {path at length} {
  set step $::micron
  for {set k 0} {$k <= 300} {incr k} {
    foreach sign {1 -1} {
      set d [expr {$at + $sign * $k * $step}]
      if {$d <= 0 || $d >= $length} {
        continue
      }
      lassign [path_point $path $d] x y
      if {![in_macro $x $y]} {
        return [list $x $y]
      }
    }
  }
  return {}
}

set nets {}
foreach pin $before {
  set object [get_pins -quiet $pin]
  if {[llength $object]} {
    set net [sta::sta_to_db_net [get_nets -of_objects $object]]
    dict set nets [$net getName] $net
  }
}

set kept [keep_east]
set cells [cell_states $block]
remove_fillers
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.1
global_route -start_incremental

set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set width [$master getWidth]
set height [$master getHeight]
set cut 0
dict for {name net} $nets {
  set driver [$net getFirstOutput]
  set wire [$net getWire]
  if {$driver eq "NULL" || $wire eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" ||
      [llength [$net getBTerms]] || [[$driver getInst] isDoNotTouch]} {
    puts "eco split: $name left to the driver step (port, kept, unrouted or no driver)"
    continue
  }
  set loads {}
  set sx 0
  set sy 0
  set kept_load 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend loads $iterm
      if {[[$iterm getInst] isDoNotTouch]} {
        set kept_load 1
      }
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
      }
    }
  }
  # A kept load, such as the delay cell at the scan_clk input of the east root mux, cannot be moved to a piece.
  if {$kept_load} {
    puts "eco split: $name left to the driver step (kept load)"
    continue
  }
  set cx [expr {round($sx / double([llength $loads]))}]
  set cy [expr {round($sy / double([llength $loads]))}]
  set spread 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] - x y
    set spread [expr {max($spread, abs($x - $cx) + abs($y - $cy))}]
  }
  if {$spread > $cluster} {
    puts [format "eco split: %s left to the driver step, %d loads spread over %.0f um" $name [llength $loads] \
      [expr {$spread / double($micron)}]]
    continue
  }
  set graph [wire_graph $net]
  lassign [$driver getAvgXY] - dx dy
  set path [shortest_path $graph [nearest_node $graph $dx $dy] [nearest_node $graph $cx $cy]]
  set length [path_length $path]
  if {![llength $path] || $length < $split_min} {
    puts [format "eco split: %s left to the driver step, routed path %.0f um" $name [expr {$length / double($micron)}]]
    continue
  }
  # Antenna diodes sit by the loads and weigh on the last piece: u_hold1/u_macro/din0[14] reached 0.547 ns at ss
  # behind 375 um and 55 diodes, so a net with diodes gets one more piece.
  set pieces [expr {int(ceil($length / double($split_length))) + ($diodes ? 1 : 0)}]
  set points {}
  for {set k 1} {$k < $pieces} {incr k} {
    set point [free_point $path [expr {$length * $k / double($pieces)}] $length]
    if {$point eq {}} {
      break
    }
    lappend points $point
  }
  if {[llength $points] != $pieces - 1} {
    puts "eco split: $name left to the driver step, no free place on its path for a cut"
    continue
  }
  set previous $net
  set k 0
  foreach point $points {
    incr k
    lassign $point x y
    set buffer [odb::dbInst_create $block $master ${name}_cut_$k]
    $buffer setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $buffer setPlacementStatus PLACED
    set piece [odb::dbNet_create $block ${name}_cut_piece_$k]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $piece
    set previous $piece
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  odb::dbWire_destroy $wire
  puts [format "eco split: %s, routed path %.0f um to %d loads (%d diodes), cut into %d pieces at %s" $name \
    [expr {$length / double($micron)}] [llength $loads] $diodes $pieces \
    [join [lmap point $points {format "(%.1f, %.1f)" [expr {[lindex $point 0] / double($micron)}] \
      [expr {[lindex $point 1] / double($micron)}]}] " "]]
  incr cut
}
puts "eco split: $cut nets cut along their routed paths"
raise_slew_drivers "eco split" 1

detailed_placement
check_placement
global_route -end_incremental
global_connect
foreach object $kept {
  $object setDoNotTouch 0
}
puts "eco split: [unroute_changed $block $cells] cells added, resized or moved"
set after [slew_violators]
puts "eco split: [llength $after] pins over $::env(SLEW_TARGET) ns after the cuts, the changed nets estimated from placement"
report_check_types -max_slew -violators -max_count 20
foreach pin $before {
  if {[llength [get_pins -quiet $pin]]} {
    report_checks -through [get_pins $pin] -format end
  }
}
write_db $::env(OUTPUT)
