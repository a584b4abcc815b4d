# worst setup and hold slack of the paths out of and into each SRAM macro, in one mode at one corner
# The macros have a Liberty view at tt only, which the constraints derate by 10%. doc/integration.rst, section
# "SRAM timing views", estimates from the kit's cells how far the macros' real delays may lie outside the derated
# view, and asks for margins beyond the reported slack: 0.4 ns of setup slack at ss and 0.13 ns of hold slack at ff
# on a path out of a macro, and 0.1 ns of setup slack at ss on a path into one. This session reports, for each
# macro, the worst slack through its read-data pins and at its inputs, and fails where a margin that applies at its
# corner is not met, or where a macro has no timed path of a kind. Hold into a macro is reported but not judged,
# since the estimate gives no figure for it.
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "sram margin: [llength $::failures] failures in $::env(MODE) mode at $::env(CORNER)"
    exit 1
  }
  puts "sram margin: every SRAM path keeps its margin in $::env(MODE) mode at $::env(CORNER)"
  exit 0
}

foreach name {CORNER MODE DATABASE SDC SPEF VIEWS PDK_ROOT TABLE} {
  if {![info exists ::env($name)]} {
    puts "FAIL input $name is not set"
    exit 1
  }
}
foreach name {DATABASE SDC SPEF} {
  if {![file exists $::env($name)]} {
    fail "input $name $::env($name) is missing"
  }
}
set corner $::env(CORNER)
set cell_library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {![file exists $cell_library]} {
  fail "no cell library for corner $corner"
}
set sram_views [glob -nocomplain $::env(VIEWS)/sky130_sram_*_8.lib]
if {[llength $sram_views] != 2} {
  fail "found [llength $sram_views] SRAM views in $::env(VIEWS), not 2"
}
file delete $::env(TABLE)
if {[llength $failures]} {
  finish
}

# the margins that apply at this corner, in ns: setup at the slow corner, hold at the fast one
# Keys are kind (out: through a read-data pin; in: ending at a macro input) and check.
set margins {}
switch -glob $corner {
  ss_* {
    dict set margins out setup 0.4
    dict set margins in setup 0.1
  }
  ff_* {
    dict set margins out hold 0.13
  }
  default {
    fail "corner $corner is neither slow (ss) nor fast (ff)"
    finish
  }
}

read_liberty $cell_library
foreach view $sram_views {
  read_liberty $view
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the macros and their pins
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] != 8} {
  fail "found [llength $macros] SRAM macros in $::env(DATABASE), not 8"
  finish
}

# worst slack of the paths through or to the given pins; an empty string where no path is timed
proc worst_slack {kind pins delay} {
  if {$kind eq "out"} {
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  set where ""
  foreach end $ends {
    set slack [$end slack]
    # an unconstrained path reports a slack of about 1e30
    if {$slack > 1e-3} {
      continue
    }
    set slack [expr {$slack * 1e9}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where "[get_full_name [[$end path] pin]]"
    }
  }
  return [list $worst $where]
}

set table [open $::env(TABLE) w]
puts $table "# macro, kind (out: from read data; in: to an input), check, worst slack (ns), margin (ns), endpoint"
puts $table "# $::env(MODE) mode at $corner, $::env(SDC), $::env(SPEF)"
foreach macro [lsort $macros] {
  set out_pins [get_pins -quiet $macro/dout*]
  set in_pins {}
  foreach pin [get_pins -quiet $macro/*] {
    if {[get_property $pin direction] eq "input" && ![string match clk* [get_property $pin lib_pin_name]]} {
      lappend in_pins $pin
    }
  }
  if {![llength $out_pins] || ![llength $in_pins]} {
    fail "$macro: [llength $out_pins] read-data pins and [llength $in_pins] input pins found"
    continue
  }
  foreach kind {out in} {
    set pins [expr {$kind eq "out" ? $out_pins : $in_pins}]
    foreach {check delay} {setup max hold min} {
      lassign [worst_slack $kind $pins $delay] worst where
      set margin [expr {[dict exists $margins $kind $check] ? [dict get $margins $kind $check] : "-"}]
      if {$worst eq ""} {
        fail "$macro $kind $check: no constrained path"
        puts $table "$macro $kind $check none $margin -"
        continue
      }
      puts $table [format "%s %s %s %.3f %s %s" $macro $kind $check $worst $margin $where]
      if {$margin ne "-" && $worst < $margin} {
        fail [format "%s %s %s: worst slack %.3f ns, below the margin of %s ns (%s)" $macro $kind $check $worst \
          $margin $where]
      }
    }
  }
}
close $table
finish
