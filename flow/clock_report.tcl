# Clock latency is taken from the clock port to each sink pin at face value, without the derates of the
# constraints, which the timing budgets count apart from skew.
set targets {
  core_clk {} 0.6 3.5
  rx_clk {u_rx/rise_* u_rx/fall_*} 0.5 3.0
}
set corners {slow fast typical}

# design and corners, unless a session has them loaded
# OpenSTA takes a library of one name only once, so the typical corner reads renamed copies of the SRAM views.
if {[ord::get_db_block] == "NULL"} {
  set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
  set copies [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_report_[pid]]
  file mkdir $copies
  define_corners {*}$corners
  read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
  read_liberty -corner typical $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib
  foreach lib [glob $::env(VIEWS)/sky130_sram_*_8.lib] {
    read_liberty -corner slow $lib
    read_liberty -corner fast [file rootname $lib]_fast.lib
    set in [open $lib]
    set text [read $in]
    close $in
    set copy [file join $copies [file tail [file rootname $lib]]_typical.lib]
    set out [open $copy w]
    puts -nonewline $out [regsub {^library \(([^)]*)\)} $text {library (\1_typical)}]
    close $out
    read_liberty -corner typical $copy
  }
  file delete -force $copies
  read_db $::env(DATABASE)
  read_sdc $::env(SDC)
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
}
set_propagated_clock [all_clocks]
unset_timing_derate

# parasitics
foreach corner $corners {
  set variable SPEF_[string toupper $corner]
  if {[info exists ::env($variable)] && $::env($variable) != ""} {
    read_spef -corner $corner $::env($variable)
    puts "$corner: parasitics from $::env($variable)"
  } else {
    set estimate 1
  }
}
if {[info exists estimate]} {
  estimate_parasitics -placement
  puts "corners without SPEF: placement parasitics (estimate_parasitics -placement)"
}

# The sinks of a clock are the register and macro clock pins reached from its port through any cell.
proc clock_sinks {port} {
  set block [ord::get_db_block]
  set sinks {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {$nets != {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# the edge at the pin that launches or captures, from the cell's clock-to-output or setup arcs
proc active_edge {pin} {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  set port [get_property $pin lib_pin_name]
  set key [get_name $cell]/$port
  if {[info exists ::active_edges($key)]} {
    return $::active_edges($key)
  }
  foreach arc_set [$cell timing_arc_sets] {
    if {[regexp {(\S+) -> \S+$} [$arc_set full_name] all from] && $from == $port
        && ([$arc_set role] == "Reg Clk to Q" || [$arc_set role] == "setup")} {
      set ::active_edges($key) [[lindex [$arc_set timing_arcs] 0] from_edge_name]
      return $::active_edges($key)
    }
  }
  error "no clock arc at [get_full_name $pin]"
}

# latency of the active edge from the clock edge at the port that causes it
proc latency {pin clock corner} {
  set edge [string index [active_edge $pin] 0]
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set latency ""
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock (\\^|v)\\) r (\\S+) f (\\S+)" $line all source rise fall]} {
      set range $fall
      if {$edge == "r"} {
        set range $rise
      }
      if {[regexp {:(-?[0-9.]+)$} $range all late]} {
        set value $late
        if {$source == "v"} {
          set value [expr {$late - $half}]
        }
        if {$latency == "" || $value > $latency} {
          set latency $value
        }
      }
    }
  }
  return $latency
}

set failures 0
if {[info exists ::env(CLOCK_LISTING)]} {
  set listing [open $::env(CLOCK_LISTING) w]
}
foreach {clock patterns skew_target insertion_target} $targets {
  set sinks {}
  foreach pin [clock_sinks [get_name [get_property [get_clocks $clock] sources]]] {
    set name [get_property [get_cells -of_objects $pin] full_name]
    set match [expr {$patterns == {}}]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {$match} {
      lappend sinks $pin
    }
  }
  if {$sinks == {}} {
    puts "FAIL $clock has no sinks"
    incr failures
    continue
  }
  foreach corner $corners {
    set low ""
    set high ""
    foreach pin $sinks {
      set value [latency $pin $clock $corner]
      if {$value == ""} {
        puts "FAIL $clock $corner no arrival at [get_full_name $pin]"
        incr failures
        continue
      }
      if {[info exists listing]} {
        puts $listing [format "%s %s %s %.4f" $clock $corner [get_full_name $pin] $value]
      }
      if {$low == "" || $value < $low} {
        set low $value
        set low_pin [get_full_name $pin]
      }
      if {$high == "" || $value > $high} {
        set high $value
        set high_pin [get_full_name $pin]
      }
    }
    set skew [expr {$high - $low}]
    puts [format "%s %s: %d sinks, latency min %.3f ns (%s), max %.3f ns (%s), skew %.3f ns, insertion %.3f ns" \
      $clock $corner [llength $sinks] $low $low_pin $high $high_pin $skew $high]
    foreach {figure value target} [list skew $skew $skew_target insertion $high $insertion_target] {
      if {$value > $target} {
        puts [format "FAIL %s %s %s %.3f ns above %.1f ns" $clock $corner $figure $value $target]
        incr failures
      } else {
        puts [format "PASS %s %s %s %.3f ns within %.1f ns" $clock $corner $figure $value $target]
      }
    }
  }
}
if {[info exists listing]} {
  close $listing
}
if {$failures} {
  puts "clock report: $failures targets missed"
  exit 1
}
