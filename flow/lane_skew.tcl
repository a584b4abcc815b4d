set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "lane skew: [llength $::failures] failures at $::corner"
    exit 1
  }
  puts "lane skew: every lane within the limits at $::corner on both edges"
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

# inputs, one corner a session
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner eq ""} {
  fail "input CORNER is missing"
  finish
}
foreach name {DATABASE SDC VIEWS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "input $name is missing"
  }
}
if {[info exists ::env(SPEF)] && ![file exists $::env(SPEF)]} {
  fail "input SPEF $::env(SPEF) is missing"
}
set cell_library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {![file exists $cell_library]} {
  fail "no cell library for corner $corner"
}
set sram_views [glob -nocomplain $::env(VIEWS)/sky130_sram_*_8.lib]
if {[llength $sram_views] != 2} {
  fail "found [llength $sram_views] SRAM views in $::env(VIEWS), not 2"
}
if {[info exists ::env(TABLE)]} {
  file delete $::env(TABLE)
}
if {[llength $failures]} {
  finish
}

# design
# The SRAMs have a typical view only, which the constraints derate.
read_liberty $cell_library
foreach view $sram_views {
  read_liberty $view
}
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

# tx_clk is measured here as rx_clk's arrival at the tx_clk pin, through whatever cells drive it, so its
# generated clock is removed. A forwarded clock built of two flops and an xor is not unate, and OpenSTA's source
# latency of the generated clock would then take either flop's path for either edge of the pin.
delete_generated_clock [get_clocks tx_clk]

# parasitics
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set basis "extracted parasitics"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set basis "placement parasitics (estimate)"
  puts "parasitics: no SPEF given, estimate_parasitics -placement used, so every figure below is an estimate"
}
puts "corner $corner, $::env(DATABASE), $basis"

# arrivals at every pin
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set clock [sta::find_clock rx_clk]
set edge_time [dict create ^ [ns [$clock time rise]] v [ns [$clock time fall]]]

# arrivals of one rx_clk edge at a pin, as clock or as data, with their starts and paths
proc arrivals {pin edge side kinds {transitions {rise fall}}} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach transition $transitions {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) rx_clk ([v^]) (.*)$} [$path tag] -> tag_edge rest]} {
          continue
        }
        set kind [expr {[string match "(clock *" $rest] ? "clock" : [string match "clk_src *" $rest] ? "data" : ""}]
        if {$tag_edge ne $edge || $kind ni $kinds} {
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

# last pin that two paths from the rx_clk pin share
proc common_pin {first second} {
  set common ""
  foreach one $first other $second {
    if {$one ne $other} {
      break
    }
    set common $one
  }
  return $common
}

# The clock path that two launches share cannot be late for one and early for the other, so its late minus early
# arrival at the last shared pin is given back, as common path pessimism removal does.
proc crpr_credit {late_pins early_pins edge} {
  set common [common_pin $late_pins $early_pins]
  if {$common eq ""} {
    return 0.0
  }
  set pin [sta::find_pin $common]
  set credit ""
  foreach transition {rise fall} {
    set late [arrivals $pin $edge max clock $transition]
    set early [arrivals $pin $edge min clock $transition]
    if {[llength $late] && [llength $early]} {
      set difference [expr {[dict get [extreme $late max arrival] arrival] - [dict get [extreme $early min arrival] arrival]}]
      set credit [expr {$credit eq "" ? $difference : min($credit, $difference)}]
    }
  }
  return [expr {$credit eq "" ? 0.0 : $credit}]
}

proc spread {rows name} {
  foreach column {2 3} label {late early} {
    set sorted [lsort -real -index $column $rows]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set spread [expr {[lindex $high $column] - [lindex $low $column]}]
    if {$spread > $::west_limit} {
      fail [format "west %s %s %s spread %.3f ns > %.1f ns (%s %.3f, %s %.3f)" $::corner $name $label $spread \
        $::west_limit [lindex $high 1] [lindex $high $column] [lindex $low 1] [lindex $low $column]]
    } else {
      puts [format "PASS west %s %s %s spread %.3f ns <= %.1f ns" $::corner $name $label $spread $::west_limit]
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
puts ""
puts "west: capture delay = data delay from the lane's pin to D - rx_clk delay from its pin to CLK"
puts "both from the edge at the pin, driving cell of the constraints included"
puts "late = late data - early clock, early = early data - late clock, ns"
puts "reference = centre of the lanes' range, limit: spread across the lanes at most $west_limit ns"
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
      foreach record [concat [arrivals $data_pin ^ $data_side data] [arrivals $data_pin v $data_side data]] {
        if {[dict get $record start_pin] eq $lane} {
          lappend data [expr {[dict get $record arrival] - [dict get $record start]}]
        }
      }
      set clock {}
      foreach record [arrivals $clock_pin $edge $clock_side clock] {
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
  spread $rows $name
  lappend both {*}$rows
}

# The AFE trims one phase for both edges, so all capture flops together are held to the limit as well.
if {[llength $both]} {
  spread $both "both edges"
}

# east switching times
# A lane's rising flop is paired with the tx_clk rise and its falling flop with the fall. Each pair is measured
# from the same rx_clk edge, and the lane's rise and fall at the pin are both taken.
puts ""
puts "east: switching time at the lane's pin - the tx_clk edge at its pin, both launched by the same rx_clk edge"
puts "late = late lane - early tx_clk, early = early lane - late tx_clk, common clock path credited, ns"
puts "reference = the tx_clk edge, limit: every lane's rise and fall within +/-$east_limit ns"
set tx_clk [port_pin tx_clk]
set table {}
foreach {edge name} $edges {
  set transition [expr {$edge eq "^" ? "rise" : "fall"}]
  set reference {}
  foreach side {max min} {
    set records [arrivals $tx_clk $edge $side {clock data} $transition]
    if {[llength $records]} {
      dict set reference $side [extreme $records $side arrival]
    }
  }
  if {[dict size $reference] < 2} {
    fail "east $corner $name: no path from rx_clk's $name edge to a tx_clk $transition at its pin"
    continue
  }

  # tx_clk stage, traced back from its pin to the clock path that it shares with the first lane
  set first [extreme [arrivals [port_pin [lindex $east_lanes 0]] $edge max data] max arrival]
  set shared [expr {$first eq "" ? {} : [dict get $first pins]}]
  set chain {}
  set tx_clk_pins [dict get $reference max pins]
  foreach pin [lrange $tx_clk_pins [expr {[lsearch -exact $tx_clk_pins [common_pin $tx_clk_pins $shared]] + 1}] end-1] {
    if {[instance_of $pin] ni $chain} {
      lappend chain [instance_of $pin]
    }
  }
  set time [dict get $edge_time $edge]
  puts ""
  puts "east $corner, $name edge"
  puts [format "  tx_clk %s %.3f ns late, %.3f ns early after rx_clk at its pin, from %s through %s" $transition \
    [expr {[dict get $reference max arrival] - $time}] [expr {[dict get $reference min arrival] - $time}] \
    [common_pin $tx_clk_pins $shared] [join $chain ", "]]
  set other [expr {$edge eq "^" ? "v" : "^"}]
  if {[llength [arrivals $tx_clk $other max {clock data} $transition]]} {
    puts "  the timer also reaches a tx_clk $transition from rx_clk's other edge, which this report leaves out"
  }
  puts [format "  %-12s %-44s %10s %10s %10s %10s %10s %10s" lane flop rise-late rise-early fall-late fall-early \
    worst-late worst-early]
  set misses 0
  foreach lane $east_lanes {
    set pin [port_pin $lane]
    set offsets {}
    foreach pin_transition {rise fall} {
      set late [extreme [arrivals $pin $edge max data $pin_transition] max arrival]
      set early [extreme [arrivals $pin $edge min data $pin_transition] min arrival]
      if {$late eq "" || $early eq ""} {
        fail "east $corner $name $lane: no $pin_transition at the pin from rx_clk's $name edge"
        continue
      }
      set flop [instance_of [dict get $late start_pin]]
      dict set offsets $pin_transition late [expr {[dict get $late arrival] - [dict get $reference min arrival]
        - [crpr_credit [dict get $late pins] [dict get $reference min pins] $edge]}]
      dict set offsets $pin_transition early [expr {[dict get $early arrival] - [dict get $reference max arrival]
        + [crpr_credit [dict get $reference max pins] [dict get $early pins] $edge]}]
    }
    if {[dict size $offsets] < 2} {
      incr misses
      dict set table $lane $edge {}
      continue
    }
    set worst_late rise
    set worst_early rise
    if {[dict get $offsets fall late] > [dict get $offsets rise late]} {
      set worst_late fall
    }
    if {[dict get $offsets fall early] < [dict get $offsets rise early]} {
      set worst_early fall
    }
    set late_offset [dict get $offsets $worst_late late]
    set early_offset [dict get $offsets $worst_early early]
    puts [format "  %-12s %-44s %+10.3f %+10.3f %+10.3f %+10.3f %+10.3f %+10.3f" $lane $flop \
      [dict get $offsets rise late] [dict get $offsets rise early] [dict get $offsets fall late] \
      [dict get $offsets fall early] $late_offset $early_offset]
    dict set table $lane $edge [list $late_offset $early_offset]
    if {$late_offset > $east_limit} {
      fail [format "east %s %s %s switches %.3f ns after tx_clk (%s at the pin), limit %.1f ns" $corner $name $lane \
        $late_offset $worst_late $east_limit]
      incr misses
    }
    if {$early_offset < -$east_limit} {
      fail [format "east %s %s %s switches %.3f ns before tx_clk (%s at the pin), limit %.1f ns" $corner $name $lane \
        [expr {-$early_offset}] $worst_early $east_limit]
      incr misses
    }
  }
  if {$misses == 0} {
    puts [format "PASS east %s %s every lane within +/-%.1f ns of tx_clk" $corner $name $east_limit]
  }
}

# table for the run record, in reStructuredText
if {[info exists ::env(TABLE)]} {
  set file [open $::env(TABLE) w]
  fconfigure $file -encoding utf-8
  puts $file ".. written by flow/lane_skew.tcl from $::env(DATABASE), $basis"
  puts $file ""
  puts $file ".. list-table:: East lanes against tx_clk at the pins, $corner (ns)"
  puts $file "   :header-rows: 1"
  puts $file ""
  set headings [list Lane "Rising, late" "Rising, early" "Falling, late" "Falling, early" "Within \u00b1$east_limit ns"]
  foreach heading $headings {
    puts $file "   [expr {$heading eq "Lane" ? "* -" : "  -"}] $heading"
  }
  foreach lane $east_lanes {
    puts $file "   * - $lane"
    set within yes
    foreach {edge name} $edges {
      set values [expr {[dict exists $table $lane $edge] ? [dict get $table $lane $edge] : {}}]
      if {![llength $values]} {
        set values {none none}
        set within no
      } else {
        lassign $values late early
        if {$late > $east_limit || $early < -$east_limit} {
          set within no
        }
        set values [list [format %+.3f $late] [format %+.3f $early]]
      }
      foreach value $values {
        puts $file "     - $value"
      }
    }
    puts $file "     - $within"
  }
  puts $file ""
  close $file
}

finish
