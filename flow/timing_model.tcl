set corner $::env(CORNER)
set mode $::env(MODE)
foreach name {DATABASE SPEF SDC VIEWS} {
  if {![file exists $::env($name)]} {
    error "input $name $::env($name) is missing"
  }
}

# design at one corner
# With several corners loaded, write_timing_model mixes their delays in the output arcs of every model, so each
# corner and mode gets a session of its own. The SRAMs have a typical view only.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach view [glob $::env(VIEWS)/sky130_sram_*_8.lib] {
  read_liberty $view
}
read_db $::env(DATABASE)
sta::redirect_string_begin
read_spef $::env(SPEF)
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
  error "read_spef does not match the database: [lindex [split $messages \n] 0]"
}

# constraints without the input driving cell
# The model is measured from an ideal edge at each pin. A driving cell would put the buffer's delay into every arc
# of the model, and the top adds the delay of its own driver again.
set file [open $::env(SDC)]
set lines [split [read $file] \n]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] != [llength $lines] - 1} {
  error "$::env(SDC) has [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines, not 1"
}
set model_sdc [file rootname $::env(MODEL)]_model.sdc
set file [open $model_sdc w]
puts $file [join $kept \n]
close $file
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# The model names the clock of each arc by the clock's pin, and tx_clk's pin is the output itself, so with the
# generated clock in place every tx_clk arc would refer to tx_clk. Without it, tx_clk is timed from rx_clk, and
# the top defines the generated clock again on its own tx_clk.
if {[llength [get_clocks -quiet tx_clk]]} {
  delete_generated_clock [get_clocks tx_clk]
}

# write_timing_model leaves the derates of the constraints out of every arc, so the model holds nominal delays
# and a top applies its own derates. Each arc holds one delay, the late one.
set raw [file rootname $::env(MODEL)]_raw.lib
write_timing_model -library_name iex_top_$corner -cell_name iex_top $raw
puts "model: $raw, corner $corner, mode $mode, from $::env(DATABASE) and $::env(SPEF)"
if {$mode ne "func"} {
  file rename -force $raw $::env(MODEL)
  exit
}

# groups of the written model
# The writer puts each group's closing brace alone at the group's own indent.
proc group_end {lines start} {
  regexp {^( *)} [lindex $lines $start] -> indent
  set end [lsearch -start $start -exact $lines "$indent\}"]
  if {$end < 0} {
    error "no end to the group at line [expr {$start + 1}]: [lindex $lines $start]"
  }
  return $end
}

proc pin_group {lines pin} {
  set start [lsearch -exact $lines "    pin(\"$pin\") \{"]
  if {$start < 0} {
    error "the model has no pin $pin"
  }
  return [list $start [group_end $lines $start]]
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

set lines [read_lines $raw]

# tx_clk
# The model cannot hold a forwarded clock as such. It has no generated clock, and it turns the path from rx_clk
# to tx_clk into a rising_edge and a falling_edge arc, like a register's, even where the path is combinational.
# The rising_edge arc also gets a fall and the falling_edge arc a rise, neither of which the forwarded clock
# makes, and a top that times tx_clk as a generated clock then takes a tx_clk rise from rx_clk's fall. Those two
# tables are removed, so each tx_clk edge follows the same rx_clk edge, as the interface specifies. The kept rise
# and fall are checked against the flat netlist by check_link_model.tcl.
lassign [pin_group $lines tx_clk] first last
set arcs [lsearch -all -exact [lrange $lines $first $last] "      timing() \{"]
if {[llength $arcs] != 2} {
  error "tx_clk has [llength $arcs] arcs in the model, not 2"
}
set tables {}
foreach offset $arcs {
  set start [expr {$first + $offset}]
  set end [group_end $lines $start]
  set arc [join [lrange $lines $start $end] \n]
  if {![regexp {related_pin : "rx_clk";} $arc] || ![regexp {timing_type : (rising|falling)_edge;} $arc -> edge]} {
    error "tx_clk arc at line [expr {$start + 1}] is not an edge arc from rx_clk"
  }
  set other [expr {$edge eq "rising" ? "fall" : "rise"}]
  foreach table [list cell_$other ${other}_transition] {
    set table_start [lsearch -start $start -regexp $lines "^        $table\\(\\w+\\) \\\{\$"]
    if {$table_start < 0 || $table_start > $end} {
      error "tx_clk $edge-edge arc has no $table"
    }
    lappend tables [list $table_start [group_end $lines $table_start]]
  }
}
foreach table [lsort -integer -decreasing -index 0 $tables] {
  set lines [lreplace $lines {*}$table]
}

# scan_clk
# scan_clk reaches the registers in shift mode only, so its insertion comes from the shift-mode model. In
# functional mode the pin carries no arc.
set shift_lines [read_lines $::env(SHIFT_MODEL)]
lassign [pin_group $shift_lines scan_clk] first last
set scan_clk [lrange $shift_lines $first $last]
set types [lsort -unique [regexp -all -inline {timing_type : \w+;} [join $scan_clk \n]]]
if {$types ne {{timing_type : max_clock_tree_path;} {timing_type : min_clock_tree_path;}} ||
    [lsearch -exact $scan_clk "      clock : true;"] < 0 || [lsearch -regexp $scan_clk related_pin] >= 0} {
  error "scan_clk in $::env(SHIFT_MODEL) is not a clock pin with its insertion alone"
}
lassign [pin_group $lines scan_clk] first last
if {[lsearch -exact [lrange $lines $first $last] "      timing() \{"] >= 0} {
  error "scan_clk has arcs in the functional model"
}
set lines [lreplace $lines $first $last {*}$scan_clk]

# provenance
set comment [lsearch -regexp $lines {^  comment +: "";$}]
if {$comment < 0} {
  error "the model has no empty comment attribute"
}
set lines [lreplace $lines $comment $comment \
  "  comment : \"generated by flow/timing_model.tcl (make timing-model) at $corner, functional mode, from $::env(DATABASE) and $::env(SPEF)\";"]

set file [open $::env(MODEL) w]
puts -nonewline $file [join $lines \n]
close $file
puts "model: $::env(MODEL)"
