proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" || [$inst findITerm CLK_N] ne "NULL"}]
}

# The cells between a port and the registers that it meets first, those registers included. Forward from an
# input, backward from an output.
proc port_cone {net forward} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {$forward ? ![$term isInputSignal] : ![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {$inst in $found} {
        continue
      }
      lappend found $inst
      if {[is_register $inst]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $found
}

proc pin_centre {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
