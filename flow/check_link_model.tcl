set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "link model: [llength $::failures] failures at $::corner"
    exit 1
  }
  if {$::view eq "flat"} {
    puts "link model: every figure of the flat netlist found at $::corner"
  } else {
    puts "link model: every figure of the model within $::tolerance ns of the flat netlist at $::corner"
  }
  exit 0
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# lanes and ports
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits $name\[$bit\]
  }
  return $bits
}
set west_lanes [list {*}[bus rx_data 12] rx_sweep]
set east_lanes [list {*}[bus tx_data 16] tx_frame]
# reg_addr[1:0] is ignored, so no register reads it.
set reg_inputs [list reg_req reg_write {*}[lrange [bus reg_addr 8] 2 end] {*}[bus reg_wdata 32]]
set reg_outputs [list reg_ack {*}[bus reg_rdata 32]]
set insertion_clocks {core_clk reg_clk scan_clk}
set edges {^ rising v falling}

# Both views are timed by the same delay calculation under the conditions that the model was written in, so
# what remains is the interpolation of the model's load tables at the 10 fF load, a few picoseconds. 0.01 ns
# allows for that and is below 2% of the 0.55 ns that each side of the east window keeps after uncertainty.
set tolerance 0.01

# figures that the model must give, in both views
set expected {}
foreach lane $west_lanes {
  foreach check {setup hold} {
    foreach name {rising falling} {
      foreach transition {rise fall} {
        lappend expected west.$check.$name.$lane.$transition
      }
    }
  }
}
foreach lane $east_lanes {
  foreach name {rising falling} {
    foreach transition {rise fall} {
      lappend expected east.$name.$lane.$transition
    }
  }
}
lappend expected tx_clk.rising tx_clk.falling
foreach port $reg_inputs {
  foreach check {setup hold} {
    foreach transition {rise fall} {
      lappend expected reg.$check.$port.$transition
    }
  }
}
foreach port $reg_outputs {
  foreach transition {rise fall} {
    lappend expected reg.out.$port.$transition
  }
}
foreach clock $insertion_clocks {
  foreach transition {rise fall} {
    foreach side {min max} {
      lappend expected insertion.$clock.$transition.$side
    }
  }
}

# inputs, one corner and one view a session
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : ""}]
set inputs(flat) {NETLIST SPEF VIEWS}
set inputs(model) {MODEL LEF TECH_LEF FLAT_FIGURES}
if {$corner eq "" || $view ni {flat model}} {
  fail "inputs CORNER and VIEW (flat or model) are missing"
  finish
}
foreach name $inputs($view) {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "input $name is missing"
  }
}
if {![info exists ::env(FIGURES)]} {
  fail "input FIGURES is missing"
}
if {$view eq "flat"} {
  set cell_library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  if {![file exists $cell_library]} {
    fail "no cell library for corner $corner"
  }
}
if {[llength $failures]} {
  finish
}
file delete $::env(FIGURES)
suppress_msg 1010

# flat netlist with sign-off's parasitics
# The SRAMs have a typical view only.
if {$view eq "flat"} {
  read_liberty $cell_library
  foreach library [glob $::env(VIEWS)/sky130_sram_*_8.lib] {
    read_liberty $library
  }
  read_verilog $::env(NETLIST)
  link_design iex_top
  sta::redirect_string_begin
  read_spef $::env(SPEF)
  set messages [string trim [sta::redirect_string_end]]
  if {$messages ne ""} {
    fail "read_spef does not match the netlist: [lindex [split $messages \n] 0]"
    finish
  }
  set source [list netlist $::env(NETLIST) parasitics $::env(SPEF)]
}

# model as a macro in an empty top
# The top's ports take the names of the macro's LEF pins, so that one set of constraints serves both views.
if {$view eq "model"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(LEF)
  read_liberty $::env(MODEL)
  set master [[ord::get_db] findMaster iex_top]
  if {$master eq "NULL"} {
    fail "$::env(LEF) has no macro iex_top"
    finish
  }
  set lef_pins {}
  set directions {}
  set bits {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [string tolower [$term getIoType]]
    dict set lef_pins [$term getName] $direction
    regexp {^([^\[]+)(?:\[(\d+)\])?$} [$term getName] -> bus bit
    dict set directions $bus $direction
    if {$bit ne ""} {
      dict lappend bits $bus $bit
    }
  }
  set declarations {}
  set connections {}
  dict for {bus direction} $directions {
    set range ""
    if {[dict exists $bits $bus]} {
      set range "\[[tcl::mathfunc::max {*}[dict get $bits $bus]]:[tcl::mathfunc::min {*}[dict get $bits $bus]]\] "
    }
    lappend declarations "  $direction $range$bus;"
    lappend connections "    .$bus ($bus)"
  }
  set wrapper [file rootname $::env(FIGURES)]_top.v
  set file [open $wrapper w]
  puts $file "module iex_link ([join [dict keys $directions] {, }]);"
  puts $file [join $declarations \n]
  puts $file ""
  puts $file "  iex_top u_block ("
  puts $file [join $connections ",\n"]
  puts $file "  );"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design iex_link
  set source [list model $::env(MODEL) lef $::env(LEF)]

  # pins of the LEF against the Liberty
  set instance [sta::find_instance u_block]
  set liberty_pins {}
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin liberty_port] ne "NULL"} {
      dict set liberty_pins [sta::get_name [$pin port]] [sta::pin_direction $pin]
    }
  }
  $pins finish
  dict for {name direction} $lef_pins {
    if {![dict exists $liberty_pins $name]} {
      fail "LEF pin $name is not in the model"
    } elseif {[dict get $liberty_pins $name] ne $direction} {
      fail "pin $name is an $direction in the LEF and an [dict get $liberty_pins $name] in the model"
    }
  }
  dict for {name direction} $liberty_pins {
    if {![dict exists $lef_pins $name]} {
      fail "model pin $name is not in the LEF"
    }
  }
}

# link constraints, the same in both views
# write_timing_model leaves the derates out of every arc, and the model is written from an ideal edge at each pin,
# so both views are first timed without derates and without a driving cell.
create_clock -name rx_clk -period 32.552 [get_ports rx_clk]
set_clock_uncertainty -setup 1.0 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.5 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]
create_clock -name core_clk -period 12.5 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en scan_clk}]
set_load 0.010 [all_outputs]
set west_ports [get_ports $west_lanes]
set_input_delay -clock rx_clk -max 12.276 $west_ports
set_input_delay -clock rx_clk -min 4.0 $west_ports
set_input_delay -clock rx_clk -clock_fall -max 12.276 -add_delay $west_ports
set_input_delay -clock rx_clk -clock_fall -min 4.0 -add_delay $west_ports
set_input_delay -clock reg_clk -max 20.0 [get_ports $reg_inputs]
set_input_delay -clock reg_clk -min 0.0 [get_ports $reg_inputs]
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set figures {}

# west and north inputs, the worst slack of each data transition at each capture edge
proc input_slacks {ports clock stems} {
  foreach port $ports {
    foreach transition {rise fall} {
      foreach {check side} {setup max hold min} {
        set worst {}
        foreach end [find_timing_paths -${transition}_from [get_ports $port] -path_delay $side -group_path_count 1000 \
                       -endpoint_path_count 8] {
          if {[sta::get_name [$end target_clk]] ne $clock} {
            continue
          }
          set edge [[$end target_clk_edge] transition]
          set slack [ns [$end slack]]
          if {![dict exists $worst $edge] || $slack < [dict get $worst $edge]} {
            dict set worst $edge $slack
          }
        }
        dict for {edge slack} $worst {
          if {![dict exists $stems $edge]} {
            fail "$port is captured on the [dict get $::edges $edge] edge of $clock"
            continue
          }
          dict set ::figures [format [dict get $stems $edge] $check].$port.$transition $slack
        }
      }
    }
  }
}
input_slacks $west_lanes rx_clk {^ west.%s.rising v west.%s.falling}
input_slacks $reg_inputs reg_clk {^ reg.%s}

# the extreme arrival at a pin from one edge of a clock at its port, as clock or as data, with the path's pins
proc arrival {pin clock edge transition side} {
  set found {}
  set time [ns [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]]
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp "^\\S+ \\S+ \[v^\]$side $clock (\[v^\]) (\\(clock|clk_src)" [$path tag] -> tag_edge]} {
        continue
      }
      set delay [expr {[ns [$path arrival]] - $time}]
      if {$tag_edge eq $edge && (![dict size $found] ||
                                 ($side eq "max" ? $delay > [dict get $found delay] : $delay < [dict get $found delay]))} {
        set found [dict create delay $delay pins [lreverse [lmap item [$path pins] {sta::get_full_name $item}]]]
      }
    }
    $paths finish
  }
  return $found
}

proc port_pin {name} {
  return [sta::get_port_pin_error port [get_ports $name]]
}

proc late_delay {port clock edge transition} {
  set found [arrival [port_pin $port] $clock $edge $transition max]
  return [expr {[dict size $found] ? [dict get $found delay] : ""}]
}

# tx_clk, each edge from the same rx_clk edge
foreach {edge name} $edges transition {rise fall} other {fall rise} {
  set delay [late_delay tx_clk rx_clk $edge $transition]
  if {$delay eq ""} {
    fail "no tx_clk $transition from rx_clk's $name edge"
  } else {
    dict set figures tx_clk.$name $delay
  }
  if {[late_delay tx_clk rx_clk $edge $other] ne ""} {
    set message "the $view view gives tx_clk a $other from rx_clk's $name edge"
    if {$view eq "model"} {
      fail $message
    } else {
      puts "note: $message, through a path that the forwarded clock never takes"
    }
  }
}

# register port outputs, late, from the rising edge of reg_clk
foreach port $reg_outputs {
  foreach transition {rise fall} {
    set delay [late_delay $port reg_clk ^ $transition]
    if {$delay ne ""} {
      dict set figures reg.out.$port.$transition $delay
    }
  }
}

# east lanes against tx_clk
# The model holds a single delay for each arc, so each lane is compared with tx_clk on that delay.
foreach lane $east_lanes {
  foreach {edge name} $edges {
    if {![dict exists $figures tx_clk.$name]} {
      continue
    }
    foreach transition {rise fall} {
      set delay [late_delay $lane rx_clk $edge $transition]
      if {$delay ne ""} {
        dict set figures east.$name.$lane.$transition [expr {$delay - [dict get $figures tx_clk.$name]}]
      }
    }
  }
}

# east window of the model in a top that times tx_clk as a generated clock, as the constraints do
# Each lane's offset must come out as the model's arcs give it, which fails where tx_clk can be traced through
# an edge that it never makes.
if {$view eq "model"} {
  create_generated_clock -name tx_clk -source [get_ports rx_clk] -divide_by 1 [get_ports tx_clk]
  set_propagated_clock [get_clocks tx_clk]
  set_clock_uncertainty 0.05 [get_clocks tx_clk]
  set east_ports [get_ports $east_lanes]
  set_output_delay -clock tx_clk -max -0.6 $east_ports
  set_output_delay -clock tx_clk -min 0.6 $east_ports
  set_output_delay -clock tx_clk -clock_fall -max -0.6 -add_delay $east_ports
  set_output_delay -clock tx_clk -clock_fall -min 0.6 -add_delay $east_ports
  set_multicycle_path 0 -setup -rise_from [get_clocks rx_clk] -rise_to [get_clocks tx_clk]
  set_multicycle_path 0 -setup -fall_from [get_clocks rx_clk] -fall_to [get_clocks tx_clk]
  set_false_path -rise_from [get_clocks rx_clk] -fall_to [get_clocks tx_clk]
  set_false_path -fall_from [get_clocks rx_clk] -rise_to [get_clocks tx_clk]
  foreach lane $east_lanes {
    set worst {}
    foreach end [find_timing_paths -to [get_ports $lane] -path_delay max -group_path_count 10 -endpoint_path_count 8] {
      set name [dict get $edges [[$end target_clk_edge] transition]]
      set offset [expr {0.55 - [ns [$end slack]]}]
      if {![dict exists $worst $name] || $offset > [dict get $worst $name]} {
        dict set worst $name $offset
      }
    }
    foreach name {rising falling} {
      set arcs {}
      foreach transition {rise fall} {
        if {[dict exists $figures east.$name.$lane.$transition]} {
          lappend arcs [dict get $figures east.$name.$lane.$transition]
        }
      }
      if {![dict exists $worst $name] || ![llength $arcs]} {
        fail "east $name $lane: no offset from the generated tx_clk"
      } elseif {abs([dict get $worst $name] - [tcl::mathfunc::max {*}$arcs]) > $tolerance} {
        fail [format "east %s %s: the generated tx_clk gives %+.3f ns, the model's arcs %+.3f ns" $name $lane \
          [dict get $worst $name] [tcl::mathfunc::max {*}$arcs]]
      }
    }
  }
}

# clock insertion in the flat netlist, from the pin to the registers
# scan_clk reaches the registers in shift mode only, so it is measured with test_mode and scan_en high.
proc insertion {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 5
  set report [sta::redirect_string_end]
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^\s*$|^-+$|^\s+min\s+max$} $line] || $line eq "Clock $clock"} {
      continue
    }
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set section [expr {$from eq $to ? $from : ""}]
      continue
    }
    if {[regexp {^(-?\d+\.\d+) +(-?\d+\.\d+) latency$} $line -> early late]} {
      if {$section ne ""} {
        dict set ::figures insertion.$clock.$section.min $early
        dict set ::figures insertion.$clock.$section.max $late
      }
      continue
    }
    if {[regexp {^0\.00000 +0\.00000 source latency$} $line] || [regexp {^(-?\d+\.\d+) +network latency \S+$} $line] ||
        [regexp {^ +(-?\d+\.\d+) (network latency \S+|skew)$} $line]} {
      continue
    }
    fail "unparsed line in the latency report of $clock: $line"
  }
}

if {$view eq "flat"} {
  insertion core_clk
  insertion reg_clk
  set_case_analysis 1 [get_ports {test_mode scan_en}]
  unset_case_analysis [get_ports scan_clk]
  create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_clk]
  insertion scan_clk
  set_case_analysis 0 [get_ports {test_mode scan_en scan_clk}]
}

# clock insertion in the model, as its clock pins give it
# A top reports the insertion of a macro's clock pin only where a check refers to it, and no check refers to
# scan_clk in functional mode, so the model's own clock pins are read. Each pin carries one pair for the
# registers that it reaches upright and one for those that it reaches inverted, and the upright pair is taken.
if {$view eq "model"} {
  set file [open $::env(MODEL)]
  set lines [split [read $file] \n]
  close $file
  foreach clock $insertion_clocks {
    set first [lsearch -exact $lines "    pin(\"$clock\") \{"]
    if {$first < 0} {
      fail "the model has no pin $clock"
      continue
    }
    set last [lsearch -start $first -exact $lines "    \}"]
    foreach line [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] {
      if {[regexp {^ +timing\(\) \{$} $line]} {
        lassign {} sense side transition
        continue
      }
      if {[regexp {^ +(direction : input|clock : true|capacitance : \d+\.\d+);$} $line] || [regexp {^ +\}$} $line]} {
        continue
      }
      if {[regexp {^ +timing_sense : (positive|negative)_unate;$} $line -> sense] ||
          [regexp {^ +timing_type : (min|max)_clock_tree_path;$} $line -> side] ||
          [regexp {^ +cell_(rise|fall)\(scalar\) \{$} $line -> transition]} {
        continue
      }
      if {[regexp {^ +values\("(-?\d+\.\d+)"\);$} $line -> value]} {
        if {$sense eq "positive"} {
          dict set figures insertion.$clock.$transition.$side $value
        }
        continue
      }
      fail "unparsed line in the model's pin $clock: $line"
    }
  }
}

# sign-off conditions in the flat netlist, for the link timing table
# Every input is driven by sky130_fd_sc_hd__buf_4, and the derates of the functional constraints apply.
if {$view eq "flat"} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
  input_slacks $west_lanes rx_clk {^ signoff.west.%s.rising v signoff.west.%s.falling}
  foreach {edge name} $edges transition {rise fall} {
    set delay [late_delay tx_clk rx_clk $edge $transition]
    if {$delay ne ""} {
      dict set figures signoff.tx_clk.$name $delay
    }
  }
}

# east window of the flat netlist, late lane against early tx_clk and early lane against late tx_clk
# The clock path that a lane and tx_clk share cannot be late for one and early for the other, so its spread at
# the last shared pin is given back, as common path pessimism removal does.
proc shared_spread {first second edge} {
  set common ""
  foreach one $first other $second {
    if {$one ne $other} {
      break
    }
    set common $one
  }
  if {$common eq ""} {
    return 0.0
  }
  set spread ""
  foreach transition {rise fall} {
    set late [arrival [sta::find_pin $common] rx_clk $edge $transition max]
    set early [arrival [sta::find_pin $common] rx_clk $edge $transition min]
    if {[dict size $late] && [dict size $early]} {
      set difference [expr {[dict get $late delay] - [dict get $early delay]}]
      set spread [expr {$spread eq "" ? $difference : min($spread, $difference)}]
    }
  }
  return [expr {$spread eq "" ? 0.0 : $spread}]
}

if {$view eq "flat"} {
  foreach {edge name} $edges transition {rise fall} {
    set tx_late [arrival [port_pin tx_clk] rx_clk $edge $transition max]
    set tx_early [arrival [port_pin tx_clk] rx_clk $edge $transition min]
    if {![dict size $tx_late] || ![dict size $tx_early]} {
      fail "no tx_clk $transition from rx_clk's $name edge under sign-off conditions"
      continue
    }
    foreach lane $east_lanes {
      foreach lane_transition {rise fall} {
        set lane_late [arrival [port_pin $lane] rx_clk $edge $lane_transition max]
        set lane_early [arrival [port_pin $lane] rx_clk $edge $lane_transition min]
        if {![dict size $lane_late] || ![dict size $lane_early]} {
          fail "east $name $lane: no $lane_transition under sign-off conditions"
          continue
        }
        set late [expr {[dict get $lane_late delay] - [dict get $tx_early delay]
          - [shared_spread [dict get $lane_late pins] [dict get $tx_early pins] $edge]}]
        set early [expr {[dict get $lane_early delay] - [dict get $tx_late delay]
          + [shared_spread [dict get $tx_late pins] [dict get $lane_early pins] $edge]}]
        set key signoff.window.late.$name.$lane
        if {![dict exists $figures $key] || $late > [dict get $figures $key]} {
          dict set figures $key $late
        }
        set key signoff.window.early.$name.$lane
        if {![dict exists $figures $key] || $early < [dict get $figures $key]} {
          dict set figures $key $early
        }
      }
    }
  }
}

# figures
set file [open $::env(FIGURES) w]
puts $file "# corner $corner"
puts $file "# view $view"
foreach {key value} $source {
  puts $file "# $key $value"
}
dict for {name value} $figures {
  puts $file [format "%s\t%.5f" $name $value]
}
close $file
puts "figures: [dict size $figures] in $::env(FIGURES)"

# figures of a view, read back
proc read_figures {path} {
  set found {}
  set file [open $path]
  foreach line [split [string trimright [read $file] \n] \n] {
    if {[regexp {^# (\w+) (.*)$} $line -> key value]} {
      dict set found header $key $value
    } elseif {[regexp {^(\S+)\t(-?\d+\.\d+)$} $line -> name value]} {
      dict set found figures $name $value
    } else {
      fail "unparsed line in $path: $line"
    }
  }
  close $file
  return $found
}

if {$view eq "flat"} {
  foreach name $expected {
    if {![dict exists $figures $name]} {
      fail "the flat netlist gives no figure $name"
    }
  }
  finish
}

# model against the flat netlist
set flat [read_figures $::env(FLAT_FIGURES)]
set model [read_figures $::env(FIGURES)]
if {![dict exists $flat header corner] || [dict get $flat header corner] ne $corner} {
  fail "$::env(FLAT_FIGURES) is not of corner $corner"
}
puts "flat: [dict get $flat header]"
puts "model: [dict get $model header]"
set worst {}
foreach name $expected {
  set group [lindex [split $name .] 0]
  foreach {label figures_of} [list "flat netlist" $flat model $model] {
    if {![dict exists $figures_of figures $name]} {
      fail "the $label gives no figure $name"
    }
  }
  if {![dict exists $flat figures $name] || ![dict exists $model figures $name]} {
    continue
  }
  set difference [expr {[dict get $model figures $name] - [dict get $flat figures $name]}]
  if {abs($difference) > $tolerance} {
    fail [format "%s: model %.3f ns, flat netlist %.3f ns, difference %+.3f ns" $name \
      [dict get $model figures $name] [dict get $flat figures $name] $difference]
  }
  if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 1])} {
    dict set worst $group [list $name $difference]
  }
}
puts ""
puts "largest difference, model less flat netlist, by group (ns)"
dict for {group record} $worst {
  puts [format "  %-10s %+.4f  %s" $group [lindex $record 1] [lindex $record 0]]
}
puts ""
puts "both views without derates and with an ideal edge at each pin, as the model was written"
finish
