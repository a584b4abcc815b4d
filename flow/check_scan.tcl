read_db $::env(DATABASE)
set block [ord::get_db_block]
set failures {}

proc inputs {inst} {
  set found {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      lappend found $term
    }
  }
  return $found
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[llength [inputs $inst]] == 1 && [$master isCoreAutoPlaceable] && ![$master isSequential]}]
}

proc is_inverter {inst} {
  return [string match *inv* [[$inst getMaster] getName]]
}

proc name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc label {term} {
  return "[name [$term getInst]]/[[$term getMTerm] getName]"
}

# What drives a net, through buffers and inverters: {pin ITERM inversions}, {port NAME inversions} or {open "" 0}
proc origin {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set term [$net getFirstOutput]
    if {$term eq "NULL"} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          return [list port [$port getName] $inversions]
        }
      }
      break
    }
    set inst [$term getInst]
    if {![is_buffer $inst]} {
      return [list pin $term $inversions]
    }
    incr inversions [is_inverter $inst]
    set net [[lindex [inputs $inst] 0] getNet]
  }
  return [list open "" $inversions]
}

# root mux and active edge of a flop's clock, through buffers, inverters and clock gates
proc clock_of {inst} {
  set pin [$inst findITerm CLK]
  set falling 0
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK_N]
    set falling 1
  }
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set term [$net getFirstOutput]
    if {$term eq "NULL"} {
      break
    }
    set cell [$term getInst]
    set root [lindex [split [$cell getName] /] 0]
    if {$root in {u_rx_west_mux u_rx_east_mux u_reg_clk_mux u_core_clk_mux}} {
      return [list $root $falling]
    }
    if {[$cell findITerm GCLK] ne "NULL"} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_buffer $cell]} {
      set falling [expr {$falling ^ [is_inverter $cell]}]
      set net [[lindex [inputs $cell] 0] getNet]
    } else {
      break
    }
  }
  return [list none $falling]
}

# flops
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$inst findITerm GCLK] ne "NULL"} {
    continue
  }
  set name [name $inst]
  if {[$inst findITerm SCD] eq "NULL"} {
    lappend failures "$name is a [$master getName], not a scan flop"
    continue
  }
  lassign [origin [[$inst findITerm SCE] getNet]] kind from inversions
  if {$kind ne "port" || $from ne "scan_en" || $inversions % 2} {
    lappend failures "SCE of $name is not on scan_en"
  }
  dict set flops $inst [clock_of $inst]
  if {[lindex [dict get $flops $inst] 0] eq "none"} {
    lappend failures "the clock of $name reaches no clock mux"
  }
}

# chains, traced back from each scan_out through the SCD pins
set trees {u_rx_west_mux u_rx_east_mux u_reg_clk_mux u_core_clk_mux u_core_clk_mux u_core_clk_mux u_core_clk_mux
  u_core_clk_mux}
set chained {}
set lengths {}
set inverting 0
for {set index 0} {$index < 8} {incr index} {
  set chain {}
  set tree [lindex $trees $index]
  lassign [origin [[$block findBTerm scan_out\[$index\]] getNet]] kind from inversions
  while {$kind eq "pin"} {
    set inst [$from getInst]
    if {![dict exists $flops $inst] || [[$from getMTerm] getName] ne "Q"} {
      lappend failures "chain $index runs into [label $from], not the Q of a scan flop"
      break
    }
    if {[dict exists $chained $inst]} {
      lappend failures "chain $index joins chain [dict get $chained $inst] at [name $inst]"
      break
    }
    dict set chained $inst $index
    set chain [linsert $chain 0 $inst]
    set inverting [expr {$inverting + $inversions % 2}]
    lassign [origin [[$inst findITerm SCD] getNet]] kind from inversions
  }
  if {$kind eq "open"} {
    lappend failures "chain $index starts at an undriven scan input"
  } elseif {$kind eq "port" && $from ne "scan_in\[$index\]"} {
    lappend failures "chain $index starts at $from, not scan_in\[$index\]"
  }
  set inverting [expr {$inverting + $inversions % 2}]
  if {![llength $chain]} {
    lappend failures "scan_out\[$index\] has no chain"
    lappend lengths 0
    continue
  }

  lassign [dict get $flops [lindex $chain 0]] root
  if {$root ne $tree} {
    lappend failures "chain $index starts on the $root tree, not $tree"
  }
  set previous ""
  set rising ""
  foreach inst $chain {
    lassign [dict get $flops $inst] root falling
    if {$previous ne "" && $root ne [lindex [dict get $flops $previous] 0]} {
      lappend failures "chain $index crosses from [lindex [dict get $flops $previous] 0] to $root at\
        [name $previous] -> [name $inst]"
    }
    if {$falling && $rising ne ""} {
      lappend failures "chain $index has falling-edge [name $inst] after rising-edge [name $rising]"
    }
    if {!$falling && $rising eq ""} {
      set rising $inst
    }
    set previous $inst
  }
  if {[string match */meta* [name $previous]]} {
    lappend failures "chain $index ends on the synchronizer stage [name $previous]"
  }
  if {$previous ne "" && [$previous findITerm RESET_B] eq "NULL" && [$previous findITerm SET_B] eq "NULL"} {
    lappend failures "chain $index ends on [name $previous], which reset does not clear"
  }
  lappend lengths [llength $chain]
  puts [format "chain %d: %4d flops, %2d falling-edge, %s -> %s" $index [llength $chain] \
    [llength [lsearch -all [lmap inst $chain {lindex [dict get $flops $inst] 1}] 1]] \
    [name [lindex $chain 0]] [name [lindex $chain end]]]
}

foreach inst [dict keys $flops] {
  if {![dict exists $chained $inst]} {
    lappend failures "[name $inst] is on no chain"
  }
}
set core [lrange $lengths 3 7]
if {[tcl::mathfunc::max {*}$core] - [tcl::mathfunc::min {*}$core] > 1} {
  lappend failures "core_clk chains of [join $core {, }] flops differ by more than one"
}
puts "scan: [dict size $flops] flops, [tcl::mathop::+ {*}$lengths] on chains, $inverting links invert"

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "scan check: [llength $failures] failures"
  exit 1
}
puts "scan check: eight chains from scan_in to scan_out, one tree each, falling edges first, core chains balanced"
