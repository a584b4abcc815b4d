set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_replace: no net scan_en"
}

proc scan_twin {master} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?)(df(?:rtp|rtn|stp|xtp)_\d+)$} $master -> library enable flop]} {
    return ""
  }
  return "$library[expr {$enable eq "e" ? "se" : "s"}]$flop"
}

# flops to swap
# Clock gates and SRAMs stay as they are, and any other storage cell stops the flow.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$inst findITerm GCLK] ne "NULL" \
    || [$inst findITerm SCD] ne "NULL"} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin eq "" || [$db findMaster $twin] eq "NULL"} {
    error "scan_replace: [$inst getName] is a [$master getName], which has no scan twin"
  }
  lappend flops $inst
}

# The kit's scan flops have more pins than their plain twins, so odb cannot swap the master in place. Each flop
# is rebuilt under its own name with the same connections. That drops it from every constraint that names it (the
# synchronizer and handshake exceptions), so the constraints are written out first and read again afterwards.
set constraints [file tempfile constraints_path .sdc]
close $constraints
write_sdc $constraints_path

set added_area 0
foreach inst $flops {
  set name [$inst getName]
  set master [$inst getMaster]
  set twin [$db findMaster [scan_twin [$master getName]]]
  set connections {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      lappend connections [[$term getMTerm] getName] [$term getNet]
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  if {$status ne "NONE"} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
  [$inst findITerm SCE] connect $scan_enable
  # Each flop holds its own value in shift until the chains are stitched after the rough placement.
  set output [[$inst findITerm Q] getNet]
  if {$output ne "NULL"} {
    [$inst findITerm SCD] connect $output
  }

  set added_area [expr {$added_area + ([$twin getWidth] - [$master getWidth]) * [$master getHeight]}]
}

sta::clear_sta
read_sdc $constraints_path
file delete $constraints_path

puts [format "scan_replace: %d flops swapped to their scan twins, %.0f um2 added" \
  [llength $flops] [expr {double($added_area) / $dbu / $dbu}]]
