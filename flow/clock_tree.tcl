source [file join [file dirname [info script]] padding.tcl]

# geometry
proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc iterm_point {iterm} {
  return [inst_point [$iterm getInst]]
}

proc sink_point {iterm} {
  if {![is_macro $iterm]} {
    return [iterm_point $iterm]
  }
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centroid {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set n [llength $points]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# A point inside a macro or its halo moves to the nearest free edge, so that legalization stays local.
proc macro_boxes {} {
  set halo 8.0
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
        [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
    }
  }
  return $boxes
}

proc free_point {point} {
  set core [[ord::get_db_block] getCoreArea]
  set cx0 [expr {[microns [$core xMin]] + 5.0}]
  set cy0 [expr {[microns [$core yMin]] + 5.0}]
  set cx1 [expr {[microns [$core xMax]] - 5.0}]
  set cy1 [expr {[microns [$core yMax]] - 5.0}]
  lassign $point x y
  set x [expr {min(max($x, $cx0), $cx1)}]
  set y [expr {min(max($y, $cy0), $cy1)}]
  foreach box $::iex_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    foreach move [lsort -real -index 0 $moves] {
      lassign $move distance mx my
      if {$mx > $cx0 && $mx < $cx1 && $my > $cy0 && $my < $cy1} {
        set x $mx
        set y $my
        break
      }
    }
  }
  return [list $x $y]
}

# netlist edits
proc place_inst {inst point} {
  lassign [free_point $point] x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

proc signal_mterm {master direction} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == $direction} {
      return [$mterm getName]
    }
  }
}

proc new_net {name} {
  set block [ord::get_db_block]
  set base $name
  set n 1
  while {[$block findNet $name] != "NULL" || [$block findInst $name] != "NULL"} {
    set name ${base}_$n
    incr n
  }
  return [odb::dbNet_create $block $name]
}

proc new_inst {master name} {
  set block [ord::get_db_block]
  set base $name
  set n 1
  # A net and a cell of one name can't both stand in the netlist.
  while {[$block findInst $name] != "NULL" || [$block findNet $name] != "NULL"} {
    set name ${base}_$n
    incr n
  }
  return [odb::dbInst_create $block $master $name]
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# A buffer at each point in turn, from the net to the loads, each output on a new net that the trunk rule covers.
proc buffer_chain {net points loads master name} {
  set in_pin [signal_mterm $master INPUT]
  set out_pin [signal_mterm $master OUTPUT]
  set index 0
  foreach point $points {
    set buffer [new_inst $master ${name}_$index]
    place_inst $buffer $point
    [$buffer findITerm $in_pin] connect $net
    set net [new_net ${name}_$index]
    [$buffer findITerm $out_pin] connect $net
    lappend ::iex_trunk_nets $net
    incr index
  }
  move_loads $loads $net
  return $net
}

# points every step along a path that runs west or east first, then north or south
proc route_points {from to step} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $step)) - 1}]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    set d [expr {$length * $i / ($count + 1)}]
    if {$d <= abs($x1 - $x0)} {
      lappend points [list [expr {$x0 + ($x1 > $x0 ? $d : -$d)}] $y0]
    } else {
      set d [expr {$d - abs($x1 - $x0)}]
      lappend points [list $x1 [expr {$y0 + ($y1 > $y0 ? $d : -$d)}]]
    }
  }
  return $points
}

proc port_point {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [$bterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# port buffer and test mux beside the pin
proc buffer_port {port master move_loads} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads $iterm
  }
  set inward [free_point [port_point $port]]
  set net [buffer_chain $net [list $inward] $loads $master ${port}_port]
  if {$move_loads} {
    foreach iterm $loads {
      place_inst [$iterm getInst] $inward
    }
  }
  return $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

proc load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc is_macro {iterm} {
  return [[[$iterm getInst] getMaster] isBlock]
}

proc is_register_clock {iterm} {
  return [expr {![is_macro $iterm] && [get_property [pin_of $iterm] is_register_clock]}]
}

# a clock pin that does not clock a register belongs to a clock gate
proc is_gate_clock {iterm} {
  set pin [pin_of $iterm]
  return [expr {![is_macro $iterm] && [get_property $pin is_clock] && ![get_property $pin is_register_clock]}]
}

# the mux on a clock path is the cell that scan_clk also reaches
proc is_test_mux {iterm scan_net} {
  foreach other [[$iterm getInst] getITerms] {
    if {[$other getNet] == $scan_net} {
      return 1
    }
  }
  return 0
}

# Each macro clock pin leaves the tree, and its property names the leaf drivers that may take it back.
proc take_off_macro {iterm drivers} {
  set inst [$iterm getInst]
  set name clock_leaf_[[$iterm getMTerm] getName]
  set property [odb::dbStringProperty_find $inst $name]
  if {$property != "NULL"} {
    odb::dbProperty_destroy $property
  }
  odb::dbStringProperty_create $inst $name [join $drivers " "]
  $iterm disconnect
}

# Registers behind an inverter join the leaf of their group with the inverter moved beside them.
proc inverter_loads {iterm pattern} {
  set inst [$iterm getInst]
  set net [output_net $inst]
  if {$net == "NULL" || [get_property [pin_of $iterm] is_clock]} {
    return {}
  }
  set loads [load_iterms $net]
  foreach load $loads {
    if {![is_register_clock $load] || ![string match $pattern [[$load getInst] getName]]} {
      return {}
    }
  }
  return $loads
}

proc output_pin {inst} {
  return [get_pins [$inst getName]/[signal_mterm [$inst getMaster] OUTPUT]]
}

# A leaf buffer that arrives early gets padding buffers ahead of it while a whole stage fits into the gap, and then
# the smaller cell of its family that comes nearest the latest leaf, less a margin for its slower slew. Parasitics
# stay as estimated until the end.
proc balance {leaves pad_master slew_limit} {
  set db [ord::get_db]
  set latest 0.0
  foreach leaf $leaves {
    set latest [expr {max($latest, [get_property [output_pin $leaf] arrival_max_rise])}]
  }
  set in_pin [signal_mterm $pad_master INPUT]
  foreach leaf $leaves {
    set pin [output_pin $leaf]
    set input [$leaf findITerm [signal_mterm [$leaf getMaster] INPUT]]
    while {$latest - [get_property $pin arrival_max_rise] > $::iex_pad_delay} {
      set pad [new_inst $pad_master [$leaf getName]_pad]
      set point [inst_point $leaf]
      $pad setLocation [dbu [lindex $point 0]] [dbu [lindex $point 1]]
      $pad setPlacementStatus PLACED
      [$pad findITerm $in_pin] connect [$input getNet]
      set net [new_net [$pad getName]]
      [$pad findITerm [signal_mterm $pad_master OUTPUT]] connect $net
      $input disconnect
      $input connect $net
    }
    set original [$leaf getMaster]
    set best $original
    set best_arrival [get_property $pin arrival_max_rise]
    set family [regsub {_[0-9]+$} [$best getName] ""]
    set library [get_name [get_property [get_lib_cells -of_objects [get_cells [$leaf getName]]] library]]
    foreach cell [get_lib_cells $library/${family}_*] {
      set master [$db findMaster [get_name $cell]]
      if {[$master getWidth] >= [$original getWidth]} {
        continue
      }
      $leaf swapMaster $master
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival <= $latest - $::iex_size_margin && $arrival > $best_arrival && [get_property $pin slew_max] <= $slew_limit} {
        set best $master
        set best_arrival $arrival
      }
    }
    $leaf swapMaster $best
  }
}

# The root of a tree that the stock builder grows stands at the centre of its sinks, where the builder puts it
# anyway. A buffered route leads there from the driver of the net.
proc feed {net root segment master} {
  set start [inst_point [driver_inst $net]]
  set points [concat [list $start] [route_points $start [inst_point $root] $segment]]
  buffer_chain $net $points [list [$root findITerm [signal_mterm [$root getMaster] INPUT]]] $master [$root getName]_feed
}

proc leaf_driver {iterms master name} {
  set points {}
  foreach iterm $iterms {
    lappend points [sink_point $iterm]
  }
  set driver [new_inst $master $name]
  place_inst $driver [centroid $points]
  set net [new_net $name]
  [$driver findITerm [signal_mterm $master OUTPUT]] connect $net
  move_loads $iterms $net
  return $driver
}

# Sinks are {iterm x y}. A group splits at its median across its longer side until it has at most limit sinks
# and spans at most span microns.
proc split_group {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && $width + $height <= $span)} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_group [lrange $sorted $half end] $limit $span]]
}

# H-tree: from the centre of each box, one buffer for each branch to the centre of a half, which keeps every
# stage lightly loaded. Boxes without sinks are dropped. Returns {net centre sinks} for each tap.
proc htree {net box sinks tap_side segment master name} {
  lassign $box x0 y0 x1 y1
  set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  if {$width <= $tap_side && $height <= $tap_side} {
    return [list [list $net $centre $sinks]]
  }
  if {$width >= $height} {
    set xm [expr {($x0 + $x1) / 2}]
    set halves [list [list $x0 $y0 $xm $y1] [list $xm $y0 $x1 $y1]]
  } else {
    set ym [expr {($y0 + $y1) / 2}]
    set halves [list [list $x0 $y0 $x1 $ym] [list $x0 $ym $x1 $y1]]
  }
  set taps {}
  foreach half $halves side {0 1} {
    lassign $half hx0 hy0 hx1 hy1
    set inside {}
    foreach sink $sinks {
      set x [lindex $sink 1]
      set y [lindex $sink 2]
      if {$width >= $height} {
        set low [expr {$x < $xm}]
      } else {
        set low [expr {$y < $ym}]
      }
      if {$low != $side} {
        lappend inside $sink
      }
    }
    if {$inside == {}} {
      continue
    }
    set child [list [expr {($hx0 + $hx1) / 2}] [expr {($hy0 + $hy1) / 2}]]
    set branch [buffer_chain $net [concat [list $centre] [route_points $centre $child $segment]] {} $master \
      ${name}_$side]
    lappend taps {*}[htree $branch $half $inside $tap_side $segment $master ${name}_$side]
  }
  return $taps
}

set block [ord::get_db_block]
set db [ord::get_db]
# The forwarded clock's cells are kept from repair, and their clock input moves to the stage leaf here.
set forward_cells [get_cells {u_tx/u_clk_out/u_delay u_tx/u_clk_out/u_buffer}]
unset_dont_touch $forward_cells
set tree_buffer [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set leaf_buffer [$db findMaster sky130_fd_sc_hd__clkbuf_8]
set scan_buffer [$db findMaster sky130_fd_sc_hd__clkbuf_8]
# Ungated clusters hang on a buffer of about the clock gate's delay, so that they sit at the gated depth.
set free_buffer [$db findMaster sky130_fd_sc_hd__clkbuf_4]
set segment 900.0
# Taps of up to 900 um keep the H-tree at three levels over the 2.5 to 1 core. With 700 um it took a fourth, and
# core_clk insertion reached 3.62 ns at the slow corner.
set tap_side 900.0
# Each tap net feeds one clkbuf_16 for each group of its loads. With groups of four, a 900 um tap carried 33 of
# them, and that net alone took 0.65 ns at the slow corner.
set tap_limit 8
set tap_span 400.0
set cluster_limit 36
set cluster_span 250.0
set leaf_limit 12
set leaf_span 120.0
set leaf_nets {}
set ::iex_trunk_nets {}
set ::iex_macro_boxes [macro_boxes]

# clock ports and their test muxes
# scan_clk is no clock of the functional constraints, so its port is found by name.
set scan_net [buffer_port scan_clk $scan_buffer 0]
set muxes {}
foreach iterm [load_iterms $scan_net] {
  lappend muxes [$iterm getInst]
}

# core_clk
set core_root [buffer_port [get_property [get_property [get_clocks core_clk] sources] full_name] $tree_buffer 1]
set core_mux [[lindex [load_iterms $core_root] 0] getInst]
set core_net [output_net $core_mux]
# Macro clock pins are sinks like the registers, each at its own pin, so that every one gets a leaf of clkbuf_16
# beside it for the wire along the macro edge.
set sinks {}
foreach iterm [load_iterms $core_net] {
  if {[is_gate_clock $iterm]} {
    set gate [$iterm getInst]
    foreach load [load_iterms [output_net $gate]] {
      lappend sinks [list $load {*}[sink_point $load] [$gate getName]]
    }
  } else {
    lappend sinks [list $iterm {*}[sink_point $iterm] ""]
  }
}
# The H-tree spans the registers. Macro pins beyond them join the nearest tap.
set xs {}
set ys {}
foreach sink $sinks {
  if {![is_macro [lindex $sink 0]]} {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
}
set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
set centre [list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
# The mux stands at the centre of the H-tree, so that the port buffer drives the wire from the pin and the trunk
# needs no stage of its own.
place_inst $core_mux $centre
set taps [htree $core_net $box [lmap sink $sinks {lrange $sink 0 2}] $tap_side $segment $tree_buffer core_clk_tree]

# Each unit's registers at a tap form clusters, each under a clone of the unit's clock gate, or under a buffer for
# ungated registers. Inside a cluster one level of leaf buffers drives the registers. The tree builder's leaf trees
# would take two levels.
set unit_of [dict create]
foreach sink $sinks {
  dict set unit_of [lindex $sink 0] [lindex $sink 3]
}
set reused [dict create]
set leaves {}
set tap_index 0
foreach tap $taps {
  lassign $tap tap_net tap_centre tap_sinks
  set tap_loads {}
  set groups [dict create]
  foreach sink $tap_sinks {
    dict lappend groups [dict get $unit_of [lindex $sink 0]] $sink
  }
  dict for {unit group} $groups {
    foreach cluster [split_group $group $cluster_limit $cluster_span] {
      set buffers {}
      foreach leaf [split_group $cluster $leaf_limit $leaf_span] {
        set master $leaf_buffer
        if {[is_macro [lindex $leaf 0 0]]} {
          set master $tree_buffer
        }
        set buffer [leaf_driver [lmap sink $leaf {lindex $sink 0}] $master core_clk_leaf_$tap_index]
        lappend leaves $buffer
        lappend buffers [$buffer findITerm [signal_mterm $leaf_buffer INPUT]]
      }
      if {$unit == ""} {
        set driver [leaf_driver $buffers $free_buffer core_clk_cluster_$tap_index]
      } elseif {![dict exists $reused $unit]} {
        dict set reused $unit 1
        set driver [$block findInst $unit]
        place_inst $driver [centroid [lmap iterm $buffers {iterm_point $iterm}]]
        move_loads $buffers [output_net $driver]
      } else {
        set gate [$block findInst $unit]
        set driver [leaf_driver $buffers [$gate getMaster] ${unit}_$tap_index]
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal] && ![get_property [pin_of $iterm] is_clock]} {
            [$driver findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          }
        }
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && ([$iterm getNet] == "NULL" || [get_property [pin_of $iterm] is_clock])} {
          $iterm disconnect
          lappend tap_loads [list $iterm {*}[inst_point $driver]]
        }
      }
    }
  }
  set group_index 0
  foreach group [split_group $tap_loads $tap_limit $tap_span] {
    buffer_chain $tap_net [list $tap_centre] [lmap load $group {lindex $load 0}] $tree_buffer \
      core_clk_tap_${tap_index}_$group_index
    incr group_index
  }
  incr tap_index
}

# rx_clk west: capture flops on one leaf beside their pins, the rest of the branch on a tree of its own
set rx_net [buffer_port [get_property [get_property [get_clocks rx_clk] sources] full_name] $tree_buffer 1]
set west_mux [[lindex [load_iterms $rx_net] 0] getInst]
set west_net [output_net $west_mux]
set capture {}
set rest {}
foreach iterm [load_iterms $west_net] {
  set loads [inverter_loads $iterm u_rx/*]
  if {$loads != {}} {
    place_inst [$iterm getInst] [centroid [lmap load $loads {iterm_point $load}]]
    lappend capture $iterm
  } elseif {[is_test_mux $iterm $scan_net]} {
    set east_mux [$iterm getInst]
    set east_input $iterm
  } elseif {[is_register_clock $iterm] && [regexp {^u_rx/(rise|fall)_} [[$iterm getInst] getName]]} {
    lappend capture $iterm
  } else {
    lappend rest $iterm
  }
}
set capture_driver [leaf_driver $capture $tree_buffer rx_clk_capture]
[$capture_driver findITerm [signal_mterm $tree_buffer INPUT]] connect $west_net
set west_driver [leaf_driver $rest $tree_buffer rx_clk_west_leaf]
feed $west_net $west_driver $segment $tree_buffer
lappend leaf_nets [[output_net $west_driver] getName]

# rx_clk trunk along the middle band, and the east branch from the mux at its east end
set east_net [output_net $east_mux]
set east_sinks [load_iterms $east_net]
set east_points {}
foreach iterm $east_sinks {
  if {![is_macro $iterm]} {
    lappend east_points [iterm_point $iterm]
  }
}
set east_centre [centroid $east_points]
place_inst $east_mux $east_centre
set trunk_start [inst_point $west_mux]
buffer_chain $west_net [concat [list $trunk_start] [route_points $trunk_start $east_centre $segment]] [list $east_input] \
  $tree_buffer rx_clk_trunk
set stages {}
set rest {}
set east_macros {}
foreach iterm $east_sinks {
  set loads [inverter_loads $iterm u_tx/*_out*]
  if {$loads != {}} {
    place_inst [$iterm getInst] [centroid [lmap load $loads {iterm_point $load}]]
    lappend stages $iterm
  } elseif {[string match u_tx/*_out* [[$iterm getInst] getName]]} {
    lappend stages $iterm
  } elseif {[is_macro $iterm]} {
    lappend east_macros $iterm
  } else {
    lappend rest $iterm
  }
}
set stage_driver [leaf_driver $stages $tree_buffer rx_clk_stages]
[$stage_driver findITerm [signal_mterm $tree_buffer INPUT]] connect $east_net
set east_driver [leaf_driver $rest $tree_buffer rx_clk_east_leaf]
feed $east_net $east_driver $segment $tree_buffer
lappend leaf_nets [[output_net $east_driver] getName]
foreach iterm $east_macros {
  take_off_macro $iterm [list [$east_driver getName]]
}

# reg_clk
set reg_net [buffer_port [get_property [get_property [get_clocks reg_clk] sources] full_name] $tree_buffer 1]
set reg_mux [[lindex [load_iterms $reg_net] 0] getInst]
set reg_root [output_net $reg_mux]
set reg_driver [leaf_driver [load_iterms $reg_root] $tree_buffer reg_clk_leaf]
feed $reg_root $reg_driver $segment $tree_buffer
lappend leaf_nets [[output_net $reg_driver] getName]

# scan_clk: a buffered route to each test mux
# In shift mode the east branch reached its flops 0.81 ns (ss) and 0.44 ns (ff) before the mean arrival of
# scan_clk, and eight east lanes missed their shift-mode hold budget by up to 0.043 ns at ff. A delay cell of about
# a flop's clock-to-output at the east mux's scan_clk pin moves the branch toward the mean in shift mode alone.
set scan_start [inst_point [driver_inst $scan_net]]
set scan_delay_master [$db findMaster sky130_fd_sc_hd__clkdlybuf4s25_1]
foreach mux $muxes {
  foreach iterm [$mux getITerms] {
    if {[$iterm getNet] == $scan_net} {
      set name scan_clk_[regsub -all {/} [$mux getName] _]
      set route [buffer_chain $scan_net [route_points $scan_start [iterm_point $iterm] $segment] [list $iterm] \
        $scan_buffer $name]
      if {[$mux getName] eq "u_rx_east_mux/u_mux"} {
        buffer_chain $route [list [iterm_point $iterm]] [list $iterm] $scan_delay_master ${name}_delay
        lappend forward_cells [get_cells ${name}_delay_0]
      }
    }
  }
}

# test_mode and scan_en
# Both are static in each mode, yet test_mode reaches every tree root and reset synchronizer, and scan_en every
# scan flop. Each gets an H-tree of buf_8 from the pin over the box of its sinks and a buf_8 for each group of
# nearby sinks, in place of the buffers of earlier repair. A group of 20 scan enables within 120 um stays under
# the 0.5 ns slew limit at the slow corner. Branches without sinks are not built, so test_mode's tree holds only
# the paths to its sinks. The flow's constraints hold test_mode constant, so repair leaves that net as built here.
set static_buffer [$db findMaster sky130_fd_sc_hd__buf_8]
set clock_trunks $::iex_trunk_nets
foreach port {test_mode scan_en} {
  set net [[$block findBTerm $port] getNet]
  set repair_buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach load [load_iterms [lindex $nets 0]] {
      set inst [$load getInst]
      if {[string match sky130_fd_sc_hd__*buf_* [[$inst getMaster] getName]]} {
        lappend repair_buffers [$inst getName]
        lappend nets [output_net $inst]
      }
    }
    set nets [lrange $nets 1 end]
  }
  if {[llength $repair_buffers]} {
    remove_buffers {*}$repair_buffers
  }
  set net [[$block findBTerm $port] getNet]
  set sinks [lmap iterm [load_iterms $net] {list $iterm {*}[sink_point $iterm]}]
  set root [buffer_port $port $static_buffer 0]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
  set leaf_count 0
  foreach tap [htree $root $box $sinks 350.0 600.0 $static_buffer ${port}_tree] {
    lassign $tap tap_net tap_centre tap_sinks
    foreach group [split_group $tap_sinks 20 120.0] {
      set leaf [leaf_driver [lmap sink $group {lindex $sink 0}] $static_buffer ${port}_leaf]
      [$leaf findITerm [signal_mterm $static_buffer INPUT]] connect $tap_net
      incr leaf_count
    }
  }
  puts "$port: [llength $repair_buffers] repair buffers removed, [llength $sinks] sinks on $leaf_count leaf buffers"
}

# Each scan input drives the head of its chain, up to 2 mm from the pin, and the functional constraints hold it
# constant, so a buffered route leads there.
foreach term [$block getBTerms] {
  if {![string match scan_in* [$term getName]]} {
    continue
  }
  set net [$term getNet]
  set heads [load_iterms $net]
  set start [port_point [$term getName]]
  set points [concat [list [free_point $start]] [route_points $start [iterm_point [lindex $heads 0]] 600.0]]
  buffer_chain $net $points $heads $static_buffer [regsub -all {[][]} [$term getName] _]route
}
set ::iex_trunk_nets $clock_trunks

# trunk wiring at double width and spacing
if {[$block findNonDefaultRule clock_trunk] == "NULL"} {
  create_ndr -name clock_trunk -width {*2} -spacing {*2}
}
foreach net $::iex_trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

global_connect
set_dont_touch $forward_cells

# The enables of the cloned clock gates fan out across the die.
repair_design

# leaf balance
# The new cells are legalized first, since a leaf beside a macro pin can land far from it where no rows are. Output
# slews stay within slew_limit at the slow corner, about 0.1 ns at the typical one, which leaves room for the wire
# to the sinks.
set slew_limit 0.15
set ::iex_pad_delay 0.3
set ::iex_size_margin 0.05
detailed_placement
set_propagated_clock [get_clocks core_clk]
estimate_parasitics -placement
balance $leaves [$db findMaster sky130_fd_sc_hd__clkbuf_2] $slew_limit
estimate_parasitics -placement
unset_propagated_clock [get_clocks core_clk]

# The stock builder then grows only the trees of the rx_clk branches and of reg_clk, and leaves the rest as it is.
# Leaf clusters stay small, since east-branch registers spread along the read channel and a cluster 400 um wide
# slewed at 193 ps at the typical corner.
set cts_args [list -sink_clustering_enable -sink_clustering_max_diameter 60 -sink_clustering_size 16 -repair_clock_nets]
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
set ::env(CTS_ARGS) [concat $cts_args [list -clk_nets [join $leaf_nets " "]]]
