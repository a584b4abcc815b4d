set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "lane skew: [llength $::failures] failures"
    exit 1
  }
  puts "lane skew: every lane within the limits at every corner and edge"
  exit 0
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

proc port_pin {name} {
  return [sta::get_port_pin_error port [get_ports $name]]
}

proc instance_of {pin_name} {
  return [get_full_name [[sta::find_pin $pin_name] instance]]
}

# inputs
foreach name {DATABASE SDC VIEWS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "input $name is missing"
  }
}
set spef_variables {slow SPEF_SLOW fast SPEF_FAST typical SPEF_TYPICAL}
set spef_files {}
foreach {corner variable} $spef_variables {
  if {[info exists ::env($variable)]} {
    if {[file exists $::env($variable)]} {
      dict set spef_files $corner $::env($variable)
    } else {
      fail "input $variable $::env($variable) is missing"
    }
  }
}
if {[dict size $spef_files] > 0 && [dict size $spef_files] < 3} {
  fail "parasitics are given for [dict keys $spef_files] only"
}
if {[llength $failures]} {
  finish
}

# libraries, one set per corner
# OpenSTA keeps one library of a name, so each corner reads its own run-time copy of the SRAM views.
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corners {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95 typical sky130_fd_sc_hd__tt_025C_1v80}
set scratch [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] lane_skew.[pid]]
file mkdir $scratch
define_corners {*}[dict keys $corners]
dict for {corner library} $corners {
  read_liberty -corner $corner $cell_libs/$library.lib
  foreach view [glob $::env(VIEWS)/sky130_sram_*_8.lib] {
    set name [file rootname [file tail $view]]
    set source [open $view]
    set text [read $source]
    close $source
    regsub {library\s*\(\s*[^)\s]+\s*\)} $text "library (${name}_$corner)" text
    set copy [open $scratch/${name}_$corner.lib w]
    puts -nonewline $copy $text
    close $copy
    read_liberty -corner $corner $scratch/${name}_$corner.lib
  }
}
file delete -force $scratch

read_db $::env(DATABASE)
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  fail "$unplaced instances of $::env(DATABASE) are not placed"
  finish
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# tx_clk is measured here as the data that it is. Its generated clock is removed, so the tx_clk stage carries
# arrivals from rx_clk like every lane. OpenSTA's source latency of the generated clock would take either
# flop's path for either edge of the pin, because the stage's xor is not unate.
delete_generated_clock [get_clocks tx_clk]

# parasitics
if {[dict size $spef_files] == 3} {
  dict for {corner file} $spef_files {
    read_spef -corner $corner $file
  }
  set basis "extracted parasitics"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set basis "placement parasitics (estimate)"
  puts "parasitics: no SPEF given, estimate_parasitics -placement used, so every figure below is an estimate"
}

# arrivals at every pin
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set clock [sta::find_clock rx_clk]
set edge_time [dict create ^ [ns [$clock time rise]] v [ns [$clock time fall]]]

# arrivals of one rx_clk edge at a pin, with their starts and paths
proc arrivals {pin corner edge side kind {transitions {rise fall}}} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach transition $transitions {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) [v^](?:min|max) rx_clk ([v^]) (.*)$} [$path tag] -> tag_corner tag_edge rest]} {
          continue
        }
        set tag_kind [expr {[string match "(clock *" $rest] ? "clock" : [string match "clk_src *" $rest] ? "data" : ""}]
        if {$tag_corner ne $corner || $tag_edge ne $edge || $tag_kind ne $kind} {
          continue
        }
        set start [$path start_path]
        lappend found [dict create arrival [ns [$path arrival]] start [ns [$start arrival]] \
          start_pin [get_full_name [$start pin]] \
          pins [lreverse [lmap item [$path pins] {get_full_name $item}]]]
      }
      $paths finish
    }
  }
  return $found
}

proc extreme {records side key} {
  set best ""
  foreach record $records {
    if {$best eq "" || ($side eq "max" ? [dict get $record $key] > [dict get $best $key] :
                                         [dict get $record $key] < [dict get $best $key])} {
      set best $record
    }
  }
  return $best
}

# The clock path that two launches share cannot be late for one and early for the other, so its late minus early
# arrival at the last shared pin is given back, as common path pessimism removal does.
proc crpr_credit {late_pins early_pins corner edge} {
  set common ""
  foreach late $late_pins early $early_pins {
    if {$late ne $early} {
      break
    }
    set common $late
  }
  if {$common eq ""} {
    return 0.0
  }
  set pin [sta::find_pin $common]
  set credit ""
  foreach transition {rise fall} {
    set late [arrivals $pin $corner $edge max clock $transition]
    set early [arrivals $pin $corner $edge min clock $transition]
    if {[llength $late] && [llength $early]} {
      set difference [expr {[dict get [extreme $late max arrival] arrival] - [dict get [extreme $early min arrival] arrival]}]
      set credit [expr {$credit eq "" ? $difference : min($credit, $difference)}]
    }
  }
  return [expr {$credit eq "" ? 0.0 : $credit}]
}

proc spread {rows corner name} {
  foreach column {2 3} label {late early} {
    set sorted [lsort -real -index $column $rows]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set spread [expr {[lindex $high $column] - [lindex $low $column]}]
    if {$spread > $::west_limit} {
      fail [format "west %s %s %s spread %.3f ns > %.1f ns (%s %.3f, %s %.3f)" $corner $name $label $spread \
        $::west_limit [lindex $high 1] [lindex $high $column] [lindex $low 1] [lindex $low $column]]
    } else {
      puts [format "PASS west %s %s %s spread %.3f ns <= %.1f ns" $corner $name $label $spread $::west_limit]
    }
  }
}

# lanes and limits
set west_lanes {rx_data[0] rx_data[1] rx_data[2] rx_data[3] rx_data[4] rx_data[5] rx_data[6] rx_data[7] rx_data[8]
  rx_data[9] rx_data[10] rx_data[11] rx_sweep}
set east_lanes {tx_data[0] tx_data[1] tx_data[2] tx_data[3] tx_data[4] tx_data[5] tx_data[6] tx_data[7] tx_data[8]
  tx_data[9] tx_data[10] tx_data[11] tx_data[12] tx_data[13] tx_data[14] tx_data[15] tx_frame}
set edges {^ rising v falling}
set west_limit 0.8
set east_limit 0.6

# west capture flops, by the rx_clk edge of each lane's endpoints
set captures {}
foreach lane $west_lanes {
  foreach end [find_timing_paths -from [get_ports $lane] -path_delay max -group_path_count 100 -endpoint_path_count 1] {
    set edge [[$end target_clk_edge] transition]
    dict lappend captures $edge [list $lane [$end pin] [[$end target_clk_path] pin]]
  }
  foreach {edge name} $edges {
    if {![dict exists $captures $edge] || [lsearch -exact -index 0 [dict get $captures $edge] $lane] < 0} {
      fail "west $lane reaches no $name-edge capture flop"
    }
  }
}

# west capture delays
puts "west: capture delay = data delay from the lane's pin to D - rx_clk delay from its pin to CLK"
puts "both from the edge at the pin, driving cell of the constraints included"
puts "late = late data - early clock, early = early data - late clock, ns, $basis"
puts "reference = centre of the lanes' range, limit: spread across the lanes at most $west_limit ns"
dict for {corner library} $corners {
  set both {}
  foreach {edge name} $edges {
    if {![dict exists $captures $edge]} {
      continue
    }
    set rows {}
    foreach capture [dict get $captures $edge] {
      lassign $capture lane data_pin clock_pin
      set flop [get_full_name [$data_pin instance]]
      set values {}
      foreach {label data_side clock_side} {late max min early min max} {
        set data {}
        foreach record [concat [arrivals $data_pin $corner ^ $data_side data] [arrivals $data_pin $corner v $data_side data]] {
          if {[dict get $record start_pin] eq $lane} {
            lappend data [expr {[dict get $record arrival] - [dict get $record start]}]
          }
        }
        set clock {}
        foreach record [arrivals $clock_pin $corner $edge $clock_side clock] {
          lappend clock [expr {[dict get $record arrival] - [dict get $record start]}]
        }
        if {![llength $data] || ![llength $clock]} {
          fail "west $corner $name $lane: no $label path to $flop"
          continue
        }
        set data [tcl::mathfunc::$data_side {*}$data]
        set clock [tcl::mathfunc::$clock_side {*}$clock]
        dict set values $label [expr {$data - $clock}]
      }
      if {[dict size $values] == 2} {
        lappend rows [list $lane $flop [dict get $values late] [dict get $values early]]
      }
    }
    if {![llength $rows]} {
      continue
    }
    puts ""
    puts "west $corner, $name edge"
    puts [format "  %-12s %-40s %8s %8s %9s %9s" lane flop late early late-ref early-ref]
    set reference {}
    foreach column {2 3} {
      set values [lmap row $rows {lindex $row $column}]
      lappend reference [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2}]
    }
    foreach row $rows {
      lassign $row lane flop late early
      puts [format "  %-12s %-40s %8.3f %8.3f %+9.3f %+9.3f" $lane $flop $late $early \
        [expr {$late - [lindex $reference 0]}] [expr {$early - [lindex $reference 1]}]]
    }
    puts [format "  %-12s %-40s %8.3f %8.3f" reference "" {*}$reference]
    spread $rows $corner $name
    lappend both {*}$rows
  }

  # The AFE trims one phase for both edges, so all capture flops together are held to the limit as well.
  if {[llength $both]} {
    spread $both $corner "both edges"
  }
}

# east switching times
puts ""
puts "east: switching time at the lane's pin - the tx_clk edge at its pin, both launched by the same rx_clk edge"
puts "late = late lane - early tx_clk, early = early lane - late tx_clk, common clock path credited, ns, $basis"
puts "reference = the tx_clk edge, limit: every lane within +/-$east_limit ns"
set tx_clk [port_pin tx_clk]
dict for {corner library} $corners {
  foreach {edge name} $edges {
    set transition [expr {$edge eq "^" ? "rise" : "fall"}]
    set reference {}
    foreach side {max min} {
      set records [arrivals $tx_clk $corner $edge $side data $transition]
      if {[llength $records]} {
        dict set reference $side [extreme $records $side arrival]
      }
    }
    if {[dict size $reference] < 2} {
      fail "east $corner $name: no path from rx_clk to the tx_clk pin"
      continue
    }
    puts ""
    puts "east $corner, $name edge"
    puts [format "  %-12s %-44s %8s %8s %9s %9s" lane flop late early late-ref early-ref]
    set time [dict get $edge_time $edge]
    puts [format "  %-12s %-44s %8.3f %8.3f" tx_clk [instance_of [dict get $reference max start_pin]] \
      [expr {[dict get $reference max arrival] - $time}] [expr {[dict get $reference min arrival] - $time}]]
    set misses 0
    foreach lane $east_lanes {
      set late [extreme [arrivals [port_pin $lane] $corner $edge max data] max arrival]
      set early [extreme [arrivals [port_pin $lane] $corner $edge min data] min arrival]
      if {$late eq "" || $early eq ""} {
        fail "east $corner $name $lane: no path from rx_clk's $name edge to the pin"
        incr misses
        continue
      }
      set flop [instance_of [dict get $late start_pin]]
      set late_offset [expr {[dict get $late arrival] - [dict get $reference min arrival]
        - [crpr_credit [dict get $late pins] [dict get $reference min pins] $corner $edge]}]
      set early_offset [expr {[dict get $early arrival] - [dict get $reference max arrival]
        + [crpr_credit [dict get $reference max pins] [dict get $early pins] $corner $edge]}]
      puts [format "  %-12s %-44s %8.3f %8.3f %+9.3f %+9.3f" $lane $flop [expr {[dict get $late arrival] - $time}] \
        [expr {[dict get $early arrival] - $time}] $late_offset $early_offset]
      if {$late_offset > $east_limit} {
        fail [format "east %s %s %s switches %.3f ns after tx_clk, limit %.1f ns" $corner $name $lane $late_offset $east_limit]
        incr misses
      }
      if {$early_offset < -$east_limit} {
        fail [format "east %s %s %s switches %.3f ns before tx_clk, limit %.1f ns" $corner $name $lane [expr {-$early_offset}] $east_limit]
        incr misses
      }
    }
    if {$misses == 0} {
      puts [format "PASS east %s %s every lane within +/-%.1f ns of tx_clk" $corner $name $east_limit]
    }
  }
}

finish
