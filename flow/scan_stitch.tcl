set block [ord::get_db_block]

# ORFS skips its rough placement when every pin is placed, and the chains are ordered by location. The pins are
# placed here, so this placement takes them into account.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  global_placement -density $::env(PLACE_DENSITY)
}

proc scan_inputs {inst} {
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      lappend inputs $term
    }
  }
  return $inputs
}

proc scan_is_buffer {inst} {
  return [expr {[llength [scan_inputs $inst]] == 1 && [[$inst getMaster] isCoreAutoPlaceable] \
    && ![[$inst getMaster] isSequential]}]
}

# root mux and active edge of a flop's clock, through buffers, inverters and clock gates
proc scan_clock {inst} {
  set pin [$inst findITerm CLK]
  set falling 0
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK_N]
    set falling 1
  }
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set root [lindex [split [$cell getName] /] 0]
    if {$root in {u_rx_west_mux u_rx_east_mux u_reg_clk_mux u_core_clk_mux}} {
      return [list $root $falling]
    }
    if {[$cell findITerm GCLK] ne "NULL"} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[scan_is_buffer $cell]} {
      if {[string match *inv* [[$cell getMaster] getName]]} {
        set falling [expr {!$falling}]
      }
      set net [[lindex [scan_inputs $cell] 0] getNet]
    } else {
      break
    }
  }
  error "scan_stitch: the clock of [$inst getName] reaches no clock mux"
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split the flops {inst x y} into regions of the given sizes by cuts across the longer side.
proc scan_split {flops sizes} {
  if {[llength $sizes] == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $flops]
  set half [expr {[llength $sizes] / 2}]
  set first [tcl::mathop::+ {*}[lrange $sizes 0 $half-1]]
  return [concat [scan_split [lrange $sorted 0 $first-1] [lrange $sizes 0 $half-1]] \
    [scan_split [lrange $sorted $first end] [lrange $sizes $half end]]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

# A path through the flops {inst x y ...} from the start point: nearest neighbour first, then 2-opt until no
# reversal shortens it.
proc scan_path {flops start_x start_y} {
  set path {}
  set last [list start $start_x $start_y]
  while {[llength $flops]} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $flops {
      set distance [scan_distance $last $flop]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set last [lindex $flops $best]
    lappend path $last
    set flops [lreplace $flops $best $best]
  }

  set path [linsert $path 0 [list start $start_x $start_y]]
  set count [llength $path]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      set a [lindex $path $i]
      set b [lindex $path $i+1]
      set ab [scan_distance $a $b]
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        set c [lindex $path $j]
        set change [expr {[scan_distance $a $c] - $ab}]
        if {$j < $count - 1} {
          set d [lindex $path $j+1]
          set change [expr {$change + [scan_distance $b $d] - [scan_distance $c $d]}]
        }
        if {$change < 0} {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path $i+1 $j]] [lrange $path $j+1 end]]
          set b [lindex $path $i+1]
          set ab [scan_distance $a $b]
          set improved 1
        }
      }
    }
  }
  return [lrange $path 1 end]
}

# A chain ends on a flop that reset clears, so that scan_out is known once reset has acted in functional
# mode, and never on a synchronizer's first stage.
proc scan_tail_allowed {inst} {
  if {[string match */meta* [$inst getName]]} {
    return 0
  }
  return [expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}]
}

# Falling-edge flops lead the chain.
proc scan_chain {flops scan_in} {
  lassign [scan_port_centre $scan_in] x y
  set falling [scan_path [lsearch -all -inline -index 3 $flops 1] $x $y]
  if {[llength $falling]} {
    lassign [lindex $falling end] inst x y
  }
  set chain [concat $falling [scan_path [lsearch -all -inline -index 3 $flops 0] $x $y]]
  set tail [lindex $chain end]
  if {![scan_tail_allowed [lindex $tail 0]]} {
    for {set position [expr {[llength $chain] - 2}]} {$position >= 0} {incr position -1} {
      set flop [lindex $chain $position]
      if {[scan_tail_allowed [lindex $flop 0]] && [lindex $flop 3] == [lindex $tail 3]} {
        set chain [concat [lreplace $chain $position $position] [list $flop]]
        break
      }
    }
  }
  return [lmap flop $chain {lindex $flop 0}]
}

proc scan_connect {pin net} {
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
}

proc scan_output_net {inst} {
  set pin [$inst findITerm Q]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$pin getNet]
}

# The RTL ties scan_out low, maybe through an output buffer. The tie goes, and the tail drives the buffer, or a new
# one where there is none.
proc scan_drive_port {port tail} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set buffer_input NULL
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[llength [scan_inputs $cell]] == 0 && [[$cell getMaster] isCoreAutoPlaceable]} {
      $driver disconnect
      set used 0
      foreach term [$cell getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $cell
      }
      break
    }
    if {![scan_is_buffer $cell] || [string match *inv* [[$cell getMaster] getName]]} {
      error "scan_stitch: $port is driven by [$cell getName], not by a tie"
    }
    set buffer_input [lindex [scan_inputs $cell] 0]
    set net [$buffer_input getNet]
  }
  if {$buffer_input eq "NULL"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] \
      "[string map {[ _ ] {}} $port]_buffer"]
    [$buffer findITerm X] connect [[$block findBTerm $port] getNet]
    set buffer_input [$buffer findITerm A]
    if {[$tail isPlaced]} {
      $buffer setLocation {*}[$tail getLocation]
      $buffer setPlacementStatus PLACED
    }
  }
  set old [$buffer_input getNet]
  scan_connect $buffer_input [scan_output_net $tail]
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

# flops by tree
set trees {u_rx_west_mux {} u_rx_east_mux {} u_reg_clk_mux {} u_core_clk_mux {}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$inst findITerm GCLK] ne "NULL"} {
    continue
  }
  if {[$inst findITerm SCD] eq "NULL"} {
    error "scan_stitch: [$inst getName] is a [$master getName], not a scan flop"
  }
  lassign [scan_clock $inst] root falling
  dict lappend trees $root [list $inst {*}[scan_centre $inst] $falling]
}

# chains 0 to 2 take one tree each, and chains 3 to 7 split core_clk's flops into compact regions, west to east
set chains [list [dict get $trees u_rx_west_mux] [dict get $trees u_rx_east_mux] [dict get $trees u_reg_clk_mux]]
set core [dict get $trees u_core_clk_mux]
set sizes [lmap part {0 1 2 3 4} {expr {[llength $core] / 5 + ($part < [llength $core] % 5)}}]
set centres {}
foreach region [scan_split $core $sizes] {
  set centre [expr {[tcl::mathop::+ {*}[lmap flop $region {lindex $flop 1}]] / double([llength $region])}]
  lappend centres [list $centre $region]
}
foreach centre [lsort -real -index 0 $centres] {
  lappend chains [lindex $centre 1]
}

# stitch
set scan_enable [$block findNet scan_en]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# scan chains written by flow/scan_stitch.tcl, in shift order: the first flop takes scan_in"
puts $report "# chain position edge instance, with the names of the written netlist"
set index 0
foreach flops $chains {
  set chain [scan_chain $flops scan_in\[$index\]]
  set previous [[$block findBTerm scan_in\[$index\]] getNet]
  set position 0
  set length 0
  lassign [scan_port_centre scan_in\[$index\]] x y
  foreach inst $chain {
    scan_connect [$inst findITerm SCD] $previous
    scan_connect [$inst findITerm SCE] $scan_enable
    set previous [scan_output_net $inst]
    set edge [expr {[lindex [scan_clock $inst] 1] ? "fall" : "rise"}]
    puts $report "$index $position $edge [string map {\\ {}} [$inst getName]]"
    incr position
    lassign [scan_centre $inst] next_x next_y
    incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  scan_drive_port scan_out\[$index\] [lindex $chain end]
  puts [format "scan_stitch: chain %d, %d flops, %.0f um from scan_in to the tail" $index [llength $chain] \
    [expr {double($length) / [$block getDbUnitsPerMicron]}]]
  incr index
}
close $report
