set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(VIEWS)/sky130_sram_*_8.lib] {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set failures {}

proc check_master {inst master} {
  if {[[$inst getMaster] getName] ne $master} {
    lappend ::failures "[$inst getName] is [[$inst getMaster] getName], not $master"
  }
}

# constraints, with every object query required to find something
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::all_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::all_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::failures "COMMAND $args matches nothing"
    }
    return $found
  }]
}
source $::env(SDC)

# endpoints, unclocked registers, ports without delays, loops and generated clocks
# Inputs that drive nothing yet (the scan inputs before stitching) and the forwarded clock's own port are exempt.
set exempt {}
foreach term [$block getBTerms] {
  if {[$term getIoType] eq "INPUT" && [llength [[$term getNet] getITerms]] == 0} {
    lappend exempt [$term getName]
  }
}
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    lappend exempt {*}[get_name [$clock sources]]
  }
}
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects {}
  foreach object [lrange $error 1 end] {
    if {$object ni $exempt} {
      lappend objects $object
    }
  }
  if {[llength $objects]} {
    lappend failures "[lindex $error 0] $objects"
  }
}

# macros: placed, locked, inside the core, apart, flipped only in y
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro [$inst getName] is [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# clock gates and muxes as the RTL instantiates them
set clock_cells 0
foreach inst [$block getInsts] {
  if {[string match *_cg/u_gate [$inst getName]]} {
    check_master $inst sky130_fd_sc_hd__sdlclkp_4
    incr clock_cells
  } elseif {[string match *_mux/u_mux [$inst getName]]} {
    check_master $inst sky130_fd_sc_hd__mux2_4
    incr clock_cells
  }
}
if {$clock_cells != 9} {
  lappend failures "$clock_cells clock gates and muxes, not 9"
}

# supplies: every supply pin on its net, and each net in one piece
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net: $message"
  }
}

foreach failure [lsort -unique $failures] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "placement check: [llength [lsort -unique $failures]] failures"
  exit 1
}
puts "placement check: constraints, macros and supplies clean"
