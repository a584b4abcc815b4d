# slew repair at the slow corner, after the clock tree and before hold repair
# After the flow's own repair, 544 pins of the built tree's database were over the 0.5 ns limit at ss, up to 1.17 ns
# on the coefficient ROMs' decode gates. repair_design at ss alone took 19 of them for violations.
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(VIEWS)/sky130_sram_*_8.lib] {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] padding.tcl]
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_bleeder_1}
estimate_parasitics -placement

proc slew_violators {} {
  sta::with_output_to_variable report {report_check_types -max_slew -violators -max_count 100000}
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
puts "slew: [llength [slew_violators]] pins over the limit before repair"

# The routed wires load the nets more than the placement estimate, so repair aims 30% under the limit.
repair_design -slew_margin 30 -cap_margin 10

# Repair leaves some gates that drive a few loads nearby, such as the ROMs' nor2_1 decode gates. Their drivers go up
# one drive strength at a time, to at most four times their own.
for {set pass 0} {$pass < 3} {incr pass} {
  set drivers {}
  foreach pin [slew_violators] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -quiet $pin]] -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  set resized 0
  dict for {name cell} $drivers {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock] ||
        ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} [[$inst getMaster] getName] -> base drive]} {
      continue
    }
    foreach stronger {2 4 8 12 16} {
      if {$stronger > $drive && $stronger <= 4 * $drive && [$db findMaster ${base}_$stronger] ne "NULL"} {
        replace_cell $cell ${base}_$stronger
        incr resized
        break
      }
    }
  }
  puts "slew: pass $pass, $resized drivers up one strength"
  if {!$resized} {
    break
  }
}

source [file join [file dirname [info script]] clock_split.tcl]

detailed_placement
check_placement
global_connect
estimate_parasitics -placement
puts "slew: [llength [slew_violators]] pins over the limit after repair"
report_check_types -max_slew -violators -max_count 20
write_db $::env(OUTPUT)
