# slew ECO on the routed database
# The routed wires and the diodes that antenna repair adds after the global-route slew repair load some nets past the
# 0.5 ns limit: at global route, one SRAM address net into u_hold0 carried 55 diodes over 416 um. This stage finds
# the pins over the limit at ss on the routed wires, repairs them with repair_design and stronger drivers, places
# the new and resized cells, and routes only the nets that changed. Three sessions, since extraction reorders the
# stored wires and detailed routing then reads some of them as diagonal segments (DRT-1010):
#   STEP=extract  extracts the routed database at ss with maximum RC and writes SPEF;
#   STEP=repair   repairs on those parasitics and writes the database with the changed nets unrouted;
#   STEP=hold     repairs hold at ff in one mode, on the parasitics of the same extraction at ff;
#   STEP=route    routes the changed nets, repairs their antennas and fills;
#   STEP=clock    routes the clock nets of the tree's non-default rule again, without the rule.

proc filler_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      incr count
    }
  }
  return $count
}

# nets of the pins that stopped an earlier attempt on DRT-1231 (flow/eco_route.sh), routed afresh
proc unroute_pins {block} {
  if {![info exists ::env(UNROUTE_PINS)] || ![file exists $::env(UNROUTE_PINS)]} {
    return
  }
  set file [open $::env(UNROUTE_PINS)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  foreach name $names {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "eco slew: no instance for pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    set nets [list [$iterm getNet]]

    # On an SRAM the error moved from pin to pin along the edge, one attempt each, so the nets of the macro's
    # signal pins within 60 um of the named one are routed afresh with it.
    if {[[$inst getMaster] isBlock]} {
      set reach [expr {60 * [$block getDbUnitsPerMicron]}]
      set box [$iterm getBBox]
      foreach other [$inst getITerms] {
        set net [$other getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [lsearch -exact $nets $net] >= 0} {
          continue
        }
        set other_box [$other getBBox]
        if {abs([$other_box xMin] - [$box xMin]) <= $reach && abs([$other_box yMin] - [$box yMin]) <= $reach} {
          lappend nets $net
        }
      }
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco slew: [$net getName] of $name routed afresh"
    }
  }
}

if {$::env(STEP) eq "extract"} {
  read_db $::env(DATABASE)
  define_process_corner -ext_model_index 0 $::env(CORNER)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF)
  exit
}

# clock nets of the tree's non-default rule, routed again as plain nets
# The route step's detailed routing reroutes neighbours of the changed nets, the tree's clock nets among them, and
# 36 of the 82 nets that carry the tree's non-default rule came out in pieces that sign-off's extraction does not
# join ("no or partial parasitics"). This step takes the rule off every such net, removes their wires, routes the
# whole design globally again for their guides, and lets detailed routing route them, with two rounds of antenna
# repair at most.
if {$::env(STEP) eq "clock"} {
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  set_routing_layers -signal met1-met4 -clock met3-met4
  set_global_routing_layer_adjustment met1 0.35
  set_global_routing_layer_adjustment met2 0.2
  set_global_routing_layer_adjustment met3 0.0
  set_global_routing_layer_adjustment met4 0.1
  source [file join [file dirname [info script]] padding.tcl]
  set count 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr count
    }
  }
  puts "eco slew: $count nets lose their rule and wires"
  remove_fillers
  unroute_pins $block
  global_route -congestion_iterations 30
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_clock_drc.rpt -verbose 1
  set rounds 0
  while {[check_antennas] && $rounds < 2} {
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_clock_drc.rpt -verbose 1
    incr rounds
  }
  set antennas [check_antennas]
  set violations [drt::detailed_route_num_drvs]
  puts "eco slew: clock nets routed again, $violations routing violations, $antennas antenna violations, $rounds rounds"
  # The placement is checked before the fill, which may abut conb_1 inside its padding. A cell inside conb_1's
  # padding is reported and left to sign-off's DRC, which judges the npc.2 rule that the padding keeps.
  if {[catch {check_placement -verbose} message]} {
    puts "eco slew: check_placement: $message"
  }
  filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
  global_connect
  write_db $::env(OUTPUT)
  if {$violations || $antennas} {
    error "eco slew: the routing has violations"
  }
  exit
}

if {$::env(STEP) eq "route"} {
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  if {[filler_count $block]} {
    puts "eco slew: no cell changed, routing kept"
    file copy -force $::env(DATABASE) $::env(OUTPUT)
    exit
  }
  set_routing_layers -signal met1-met4 -clock met3-met4
  global_connect
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
      if {![llength [$net getGuides]]} {
        error "eco slew: [$net getName] has neither wires nor global routes"
      }
    }
  }
  puts "eco slew: $unrouted nets to route"

  # Detailed routing keeps every existing wire and routes the nets without wires. Antenna repair gets two rounds,
  # each of which routes again.
  set start [clock seconds]
  unroute_pins $block
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_slew_drc.rpt -verbose 1
  set rounds 0
  while {[check_antennas] && $rounds < 2} {
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_slew_drc.rpt -verbose 1
    incr rounds
  }
  puts "eco slew: detailed routing took [expr {[clock seconds] - $start}] s, with $rounds rounds of antenna repair"
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_slew_antennas.log]
  set violations [drt::detailed_route_num_drvs]
  puts "eco slew: $violations routing violations, $antennas antenna violations"
  if {![design_is_routed -verbose]} {
    error "eco slew: nets left unrouted"
  }
  filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
  check_placement
  global_connect
  write_db $::env(OUTPUT)
  # The clock step after the slew ECO's routing routes again and repairs antennas, so ANTENNAS_LEFT=1 leaves
  # antenna violations to it. The split stage's routing has no such step after it.
  set antennas_left [expr {[info exists ::env(ANTENNAS_LEFT)] && $::env(ANTENNAS_LEFT)}]
  if {$violations || ($antennas && !$antennas_left)} {
    error "eco slew: the routing has violations"
  }
  exit
}

if {$::env(STEP) ni {repair hold}} {
  error "eco slew: unknown STEP $::env(STEP)"
}

# repair at ss, and hold repair at ff, on the routed wires' parasitics
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
if {$::env(STEP) eq "repair"} {
  read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
  foreach lib [glob $::env(VIEWS)/sky130_sram_*_8.lib] {
    read_liberty $lib
  }
} else {
  read_liberty $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
  foreach lib [glob $::env(VIEWS)/sky130_sram_*_8_fast.lib] {
    read_liberty $lib
  }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
read_spef $::env(SPEF)
# Nets that the repair changes are estimated from placement.
est::set_parasitics_src placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] slew_repair.tcl]
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_bleeder_1}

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

# legalization of the changed cells, their global routes, and the east stages released
proc end_routes {kept} {
  detailed_placement
  check_placement
  global_route -end_incremental
  global_connect
  foreach object $kept {
    $object setDoNotTouch 0
  }
}

proc start_routes {} {
  set_routing_layers -signal met1-met4 -clock met3-met4
  set_global_routing_layer_adjustment met1 0.35
  set_global_routing_layer_adjustment met2 0.2
  set_global_routing_layer_adjustment met3 0.0
  set_global_routing_layer_adjustment met4 0.1
  global_route -start_incremental
}

# hold at ff, after the slew repair
# The global-route slew repair strengthens paths that hold repair had already padded: sign-off of the routed
# database of commit cd4a010 found u_rx/rise_data[11] to u_rx/wr_word[23] 0.136 ns short at ff, through two wire
# buffers that repair added there. Each mode gets a session of its own, with the margin of HOLD_MARGIN.
if {$::env(STEP) eq "hold"} {
  set before [sta::worst_slack_cmd min]
  puts [format "eco slew: %s hold at ff %.3f ns before repair" $::env(MODE) [expr {$before * 1e9}]]
  if {$before >= $::env(HOLD_MARGIN) * 1e-9} {
    file copy -force $::env(DATABASE) $::env(OUTPUT)
    exit
  }
  report_checks -path_delay min -group_path_count 5 -format end
  set kept [keep_east]
  set cells [cell_states $block]
  remove_fillers
  start_routes
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
  end_routes $kept
  puts "eco slew: $::env(MODE) hold, [unroute_changed $block $cells] cells added, resized or moved"
  puts [format "eco slew: %s hold at ff %.3f ns after repair, setup at ff %.3f ns" $::env(MODE) \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::worst_slack_cmd max] * 1e9}]]
  write_db $::env(OUTPUT)
  exit
}

set before [slew_violators]
puts "eco slew: [llength $before] pins over the limit at ss on the routed wires"
report_check_types -max_slew -violators -max_count 40
if {![llength $before]} {
  file copy -force $::env(DATABASE) $::env(OUTPUT)
  exit
}
report_worst_slack -max
report_worst_slack -min

set kept [keep_east]
set cells [cell_states $block]

# global routes follow each change, with the routing capacity and layers of the global-route stage
remove_fillers
start_routes
repair_design -slew_margin 10 -cap_margin 5
raise_slew_drivers "eco slew"

# Nets that stay over the limit, and nets that break the antenna rule on the routed wires, are long wires whose
# loads, diodes included, gather at the far end. Each such net over 200 um from its driver to its loads' centroid
# is cut into pieces of at most 250 um by a chain of buf_8 on the straight line between them, and every load moves
# to the last piece.
set split_nets {}
foreach pin [slew_violators] {
  set object [get_pins -quiet $pin]
  if {[llength $object]} {
    set net [sta::sta_to_db_net [get_nets -of_objects $object]]
    dict set split_nets [$net getName] $net
  }
}
set antenna_report $::env(OUTPUT).antennas
check_antennas -report_file $antenna_report
set file [open $antenna_report]
foreach line [split [read $file] \n] {
  if {[regexp {^Net: (\S+)$} $line -> name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco slew: antenna report names net $name, which the database lacks"
    }
    dict set split_nets $name $net
  }
}
close $file
set split_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set micron [$block getDbUnitsPerMicron]
set split 0
dict for {name net} $split_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [[$driver getInst] isDoNotTouch]} {
    continue
  }
  lassign [$driver getAvgXY] - dx dy
  set loads {}
  set sx 0
  set sy 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend loads $iterm
  }
  if {![llength $loads] || [llength [$net getBTerms]]} {
    continue
  }
  set cx [expr {$sx / [llength $loads]}]
  set cy [expr {$sy / [llength $loads]}]
  set reach [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($micron)}]
  if {$reach < 200} {
    continue
  }
  set pieces [expr {int(ceil($reach / 250.0))}]
  set previous $net
  for {set k 1} {$k < $pieces} {incr k} {
    set buffer [odb::dbInst_create $block $split_master ${name}_split_$k]
    $buffer setLocation [expr {round($dx + ($cx - $dx) * $k / double($pieces))}] \
      [expr {round($dy + ($cy - $dy) * $k / double($pieces))}]
    $buffer setPlacementStatus PLACED
    set piece [odb::dbNet_create $block ${name}_piece_$k]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $piece
    set previous $piece
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts [format "eco slew: %s, %.0f um to %d loads, cut into %d pieces" $name $reach [llength $loads] $pieces]
  incr split
}
puts "eco slew: $split nets cut"
end_routes $kept

puts "eco slew: [unroute_changed $block $cells] cells added, resized or moved"
puts "eco slew: [llength [slew_violators]] pins over the limit after repair, the changed nets estimated from placement"
report_check_types -max_slew -violators -max_count 20
write_db $::env(OUTPUT)
