read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc check {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures [uplevel 1 [list subst $message]]
  }
}

# flow settings
set settings {}
set config [open $::env(CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
check {[dict get $settings MIN_ROUTING_LAYER] eq "met1"} {signals start on [dict get $settings MIN_ROUTING_LAYER], not met1}
check {[dict get $settings MAX_ROUTING_LAYER] eq "met4"} {signals reach [dict get $settings MAX_ROUTING_LAYER], not met4}

# outline and utilization
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set macro_area 0.0
set cell_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master getType] ne "CORE_SPACER"} {
    set placed_area [expr {$placed_area + $area}]
  }
}
set aspect [expr {$core_width / $core_height}]
set utilization [expr {100.0 * $placed_area / $core_area}]
puts [format "core %.1f x %.1f um, aspect %.2f, macros %.0f um2, cells %.0f um2, utilization %.1f%%" \
  $core_width $core_height $aspect $macro_area $cell_area $utilization]

# The outline is sized at 46% from the synthesized area, so placement can only add to that.
set report [open $::env(SYNTH_STAT)]
regexp {Chip area for top module '\\iex_top': ([0-9.]+)} [read $report] -> synthesized_area
close $report
set start [expr {100.0 * $synthesized_area / $core_area}]
puts [format "starting utilization %.1f%%" $start]
check {abs($start - 46.0) <= 1.0} {starting utilization [format %.1f $start]% is not 46%}

# The core is 2.5 to 1 unless the hold-buffer column needs more height: two macros, a 138 um channel between
# them, 40 um at the edges and up to 6.9 um of alignment each. Aligning the top edge adds at most 30 um.
set hold_height 0.0
foreach inst [$block getInsts] {
  if {[string match u_hold0/* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set hold_height [um [[$inst getMaster] getHeight]]
  }
}
set column_height [expr {2 * $hold_height + 138.0 + 2 * 40.0 + 2 * 6.9}]
set planned_height [expr {max(sqrt($synthesized_area / 0.46 / 2.5), $column_height)}]
check {$core_height >= $planned_height && $core_height <= $planned_height + 30.0} \
  {core height [format %.1f $core_height] um is not the planned [format %.1f $planned_height] um}
check {$aspect >= 2.4 && $aspect <= 2.6} {aspect [format %.2f $aspect] is not about 2.5 to 1}
check {$utilization <= 60.0} {utilization [format %.1f $utilization]% leaves no room for the tree and repair}

# macros: place, orientation, channels and top edges
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set srams [lindex [split [$inst getName] /] end-1] $inst
  }
}
proc edges {name} {
  set box [[dict get $::srams $name] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] left bottom right top
set middle [expr {($left + $right) / 2}]
set plan {u_lag_lo R0 u_lag_hi R0 u_branch MX u_movsum MX u_histogram MX u_hold0 R0 u_hold1 MX u_hold2 R0}
foreach {name orientation} $plan {
  check {[dict exists $srams $name]} {$name is missing}
  if {![dict exists $srams $name]} {
    continue
  }
  set inst [dict get $srams $name]
  check {[$inst getOrient] eq $orientation} {$name is [$inst getOrient], not $orientation}
  check {[$inst getPlacementStatus] in {LOCKED FIRM}} {$name is [$inst getPlacementStatus]}
  lassign [edges $name] x0 y0 x1 y1
  # Macros clear of the core's edges have their top edge on the routing tile grid.
  if {[string match u_hold* $name] || $name eq "u_branch"} {
    set offset [expr {fmod($y1 + 0.005, 6.9) - 0.005}]
    check {abs($offset) < 0.01} {$name has its top edge [format %.2f $offset] um above the 6.9 um grid}
  }
  switch -glob $name {
    u_lag_* {
      check {abs($y1 - $top) < 0.01 && $x1 < $middle} {$name is not in the north row, west half}
    }
    u_branch {
      check {$y0 - $bottom >= 40.0 && $x1 < $middle} {$name is not in the south row over a 40 um channel}
    }
    u_movsum - u_histogram {
      check {abs($y0 - $bottom) < 0.01 && $x1 < $middle} {$name is not in the south row, west half}
    }
    u_hold0 - u_hold1 {
      check {$x0 > $middle && $right - $x1 >= 79.5} {$name is not in the east column beside an 80 um strip}
    }
    u_hold2 {
      check {$x0 > $middle && $y0 - $bottom >= 40.0} {$name is not in the south row's east half over a 40 um channel}
    }
  }
}
if {[dict exists $srams u_hold2]} {
  lassign [edges u_hold0] - y0 - y1
  lassign [edges u_hold1] - y2 - y3
  lassign [edges u_hold2] - y4 - y5
  lassign [edges u_hold0] x0 - - -
  lassign [edges u_hold2] - - x5 -
  check {$y0 - $bottom >= 40.0 && $top - $y3 >= 40.0} {hold-buffer edge channels are under 40 um}
  check {$y2 - $y1 >= 138.0} {the read channel between u_hold0 and u_hold1 is under 138 um}
  check {abs($y4 - $y0) < 0.01 && $x0 - $x5 >= 89.69} {u_hold2 does not stand beside u_hold0, 89.7 um west of it}
}

# keep-outs: no cell in a macro's halo, and a soft blockage in each channel between row macros
set halo [expr {8.0 * $dbu}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict for {name sram} $srams {
    set keep [$sram getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend failures "[$inst getName] lies in the halo of $name"
    }
  }
}
foreach {west east} {u_lag_lo u_lag_hi u_branch u_movsum u_movsum u_histogram u_hold2 u_hold0} {
  lassign [edges $west] - - channel_left -
  lassign [edges $east] channel_right - - -
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [um [$box xMin]] <= $channel_left + 0.01 && [um [$box xMax]] >= $channel_right - 0.01} {
      set covered 1
    }
  }
  check {$covered} {no soft blockage between $west and $east}
}

# pins by edge, on the signal layers
set die [$block getDieArea]
set sides {rx_* west tx_* east reg_* north core_* south scan_* south test_mode south}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set at ""
      if {[$box xMin] == [$die xMin]} { set at west }
      if {[$box xMax] == [$die xMax]} { set at east }
      if {[$box yMin] == [$die yMin]} { set at south }
      if {[$box yMax] == [$die yMax]} { set at north }
      check {$at eq $side} {pin $name is on the [expr {$at eq "" ? "inside" : $at}] edge, not $side}
      check {$layer in {met2 met3}} {pin $name is on $layer}
    }
  }
}

# port registers: the west capture flops within 30 um of their pins, the east DDR stages in the 80 um strip
source [file join [file dirname [info script]] ports.tcl]
set die_right [um [$die xMax]]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[string match rx_data* $name] || $name eq "rx_sweep"} {
    set pin_y [um [pin_centre $name]]
    foreach inst [port_cone [$term getNet] 1] {
      if {[is_register $inst]} {
        set box [$inst getBBox]
        set distance [expr {hypot(([um [$box xMin]] + [um [$box xMax]]) / 2, ([um [$box yMin]] + [um [$box yMax]]) / 2 - $pin_y)}]
        check {$distance <= 30.0} {[$inst getName] is [format %.1f $distance] um from pin $name}
      }
    }
  } elseif {[string match tx_* $name]} {
    foreach inst [port_cone [$term getNet] 0] {
      if {[is_register $inst]} {
        check {[um [[$inst getBBox] xMin]] >= $right - 80.0} {[$inst getName] is outside the east strip}
      }
    }
  }
}

# routing layers: signal wires no higher than met4, met5 for supplies only
# The layers of a wire's paths and vias, from its decoder; a via counts with both of its layers.
proc wire_layers {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]} {
      dict set layers [[$decoder getLayer] getName] 1
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      dict set layers [[$via getBottomLayer] getName] 1
      dict set layers [[$via getTopLayer] getName] 1
    }
  }
  return [dict keys $layers]
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach layer [wire_layers $wire] {
    check {$layer ne "met5"} {signal net [$net getName] uses met5}
  }
}

foreach failure [lsort -unique $failures] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "floorplan check: [llength [lsort -unique $failures]] failures"
  exit 1
}
puts "floorplan check: outline, macros, keep-outs, pins and layers as planned"
