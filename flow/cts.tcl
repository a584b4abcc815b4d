# Each macro clock pin was taken off before the tree was built. It goes back at leaf depth, on a buffer of its own
# beside the pin, fed from the net above the nearest leaf below the drivers that its property names. The long wire
# to the pin then hangs on a tree buffer, not on the registers' leaf.
proc leaf_nets_below {inst} {
  set leaves {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set leaf 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[[[$load getInst] getMaster] isBlock]} {
        continue
      }
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      if {[get_property $pin is_register_clock]} {
        set leaf 1
      } else {
        lappend leaves {*}[leaf_nets_below [$load getInst]]
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      return [$iterm getNet]
    }
  }
}

set block [ord::get_db_block]
set macro_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set property [odb::dbStringProperty_find $inst clock_leaf_$name]
    if {$property == "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    foreach driver [$property getValue] {
      foreach net [leaf_nets_below [$block findInst $driver]] {
        set box [[[$net getFirstOutput] getInst] getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$nearest == "" || $distance < $best} {
          set nearest $net
          set best $distance
        }
      }
    }
    if {$nearest == ""} {
      error "no leaf net for [$inst getName]/$name"
    }

    # beside the pin, just outside the macro edge that it lies on
    set macro [$inst getBBox]
    set margin [expr {10 * [$block getDbUnitsPerMicron]}]
    set edges [list [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $margin}] $y] \
      [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $margin}] $y] \
      [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $margin}]] \
      [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $margin}]]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance bx by
    set core [$block getCoreArea]
    set bx [expr {min(max($bx, [$core xMin]), [$core xMax] - $margin)}]
    set by [expr {min(max($by, [$core yMin]), [$core yMax] - $margin)}]

    set buffer [odb::dbInst_create $block $macro_buffer [regsub -all {/} [$inst getName] _]_${name}_leaf]
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [input_net [[$nearest getFirstOutput] getInst]]
    set net [odb::dbNet_create $block [$buffer getName]]
    [$buffer findITerm X] connect $net
    $iterm connect $net
    odb::dbProperty_destroy $property
    puts "[$inst getName]/$name beside the leaf [$nearest getName]"
  }
}
global_connect

# Port budgets count from the mean clock arrival at the port registers, which exists once the tree is built,
# so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(IEX_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
