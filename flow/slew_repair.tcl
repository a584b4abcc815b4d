# slew repair procedures, shared by the slew stage after the clock tree (flow/slew.tcl) and the one on the global
# routes (flow/antenna.tcl)

# pins over their slew limit at any loaded corner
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

# Repair leaves some gates that drive a few loads nearby, such as the ROMs' decode gates, some of them of the
# smallest drive (_0). Their drivers go up one drive strength at a time, to at most four times their own, or to _2
# from _0. Kept cells, macros and ports are left alone. Returns the number of cells resized.
proc raise_slew_drivers {label {passes 3}} {
  set db [ord::get_db]
  set total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set drivers {}
    foreach pin [slew_violators] {
      set object [get_pins -quiet $pin]
      if {![llength $object]} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $object] -filter "direction==output"] {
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
      foreach stronger {1 2 4 8 12 16} {
        if {$stronger > $drive && $stronger <= max(4 * $drive, 2) && [$db findMaster ${base}_$stronger] ne "NULL"} {
          replace_cell $cell ${base}_$stronger
          incr resized
          break
        }
      }
    }
    puts "$label: pass $pass, $resized drivers up one strength"
    incr total $resized
    if {!$resized} {
      break
    }
  }
  return $total
}
