# setup and hold slack of every timing endpoint of the final database under one SDC, at one corner
# The hand-off SDC check (make check-handoff-sdc) runs this once with the project's SDC and once with the hand-off
# SDC that flow/handoff_sdc.tcl wrote from it, each in a session of its own, and compares the tables with
# flow/compare_slacks.tcl. The session is set up as flow/handoff_sdc.tcl sets up the one that writes the SDC.
# OpenSTA's list of endpoints follows the order in which constraints arrive: the project's SDC times the layout
# before its last constraints (to choose reference pins), and the hand-off SDC holds them all at once, so the lists
# differ by pins that one session counts as path ends, such as the pins that case analysis blocks. With ALSO set to
# the table of another session, this session adds the slacks of that table's pins too, so that the compared tables
# hold the same pins.
foreach name {CORNER DATABASE SPEF SDC VIEWS PDK_ROOT TABLE} {
  if {![info exists ::env($name)]} {
    error "input $name is not set"
  }
}
foreach name {DATABASE SPEF SDC} {
  if {![file exists $::env($name)]} {
    error "input $name $::env($name) is missing"
  }
}
set sram_views [glob -nocomplain $::env(VIEWS)/sky130_sram_*_8.lib]
if {[llength $sram_views] != 2} {
  error "found [llength $sram_views] SRAM views in $::env(VIEWS), not 2"
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$::env(CORNER).lib
foreach view $sram_views {
  read_liberty $view
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set file [open $::env(TABLE) w]
puts $file "# endpoint, setup slack (ns), hold slack (ns): $::env(SDC) at $::env(CORNER)"
set count 0
set written {}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  puts $file "$name [get_property $pin slack_max] [get_property $pin slack_min]"
  dict set written $name 1
  incr count
}
set added 0
if {[info exists ::env(ALSO)] && $::env(ALSO) ne ""} {
  set other [open $::env(ALSO)]
  foreach line [split [read $other] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set name [lindex $line 0]
    if {[dict exists $written $name]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {![llength $object]} {
      set object [get_ports -quiet $name]
    }
    if {[llength $object] != 1} {
      error "pin $name of $::env(ALSO) is not in the design"
    }
    puts $file "$name [get_property $object slack_max] [get_property $object slack_min]"
    dict set written $name 1
    incr added
  }
  close $other
}
close $file
if {!$count} {
  error "no timing endpoints under $::env(SDC)"
}
puts "endpoint slacks: $count endpoints under $::env(SDC) at $::env(CORNER), and $added pins of the other table"
