foreach name {DATABASE LEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL input $name is missing"
    exit 1
  }
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set failures {}

proc check {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures [uplevel 1 [list subst $message]]
  }
}

# LEF microns to database units, on the database grid
proc to_dbu {value} {
  set scaled [expr {$value * $::dbu}]
  set rounded [expr {round($scaled)}]
  check {abs($scaled - $rounded) < 1e-6} {coordinate $value is off the grid of [expr {1.0 / $::dbu}] um}
  return $rounded
}

proc edges {shapes} {
  set found {}
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if {$x1 == 0} {
      lappend found west
    }
    if {$x2 == $::width} {
      lappend found east
    }
    if {$y1 == 0} {
      lappend found south
    }
    if {$y2 == $::height} {
      lappend found north
    }
  }
  return [lsort -unique $found]
}

# shapes of one list that the other lacks, counted as a multiset
proc missing {shapes others} {
  set count {}
  foreach shape $others {
    dict incr count $shape
  }
  set result {}
  foreach shape $shapes {
    if {[dict exists $count $shape] && [dict get $count $shape] > 0} {
      dict incr count $shape -1
    } else {
      lappend result $shape
    }
  }
  return $result
}

proc sample {shapes} {
  set text [join [lmap shape [lrange $shapes 0 2] {
    lassign $shape layer x1 y1 x2 y2
    format "%s (%.3f %.3f) (%.3f %.3f)" $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {double($value) / $::dbu}}]
  }] ", "]
  if {[llength $shapes] > 3} {
    append text " and [expr {[llength $shapes] - 3}] more"
  }
  return $text
}

# LEF, every line
# A line that fits no statement of its block fails the check, so a statement this reader does not know is never
# passed over.
set number {-?[0-9]+(?:\.[0-9]+)?}
set lef_pins {}
set obstructions {}
set lef_units ""
set macro ""
set foreign ""
set class ""
set origin {0 0}
set size ""
set size_text ""
set context library
set file [open $::env(LEF)]
set lines [split [read $file] \n]
close $file
set line_number 0
foreach line $lines {
  incr line_number
  set text [regsub -all {\s+} [string trim $line] " "]
  if {$text eq ""} {
    continue
  }
  set parsed 1
  switch $context {
    library {
      if {[regexp {^VERSION [0-9.]+ ;$} $text] || $text eq {BUSBITCHARS "[]" ;} || $text eq {DIVIDERCHAR "/" ;}} {
      } elseif {$text eq "UNITS"} {
        set context units
      } elseif {$macro eq "" && [regexp {^MACRO (\S+)$} $text -> macro]} {
        set context macro
      } elseif {$text eq "END LIBRARY"} {
        set context end
      } else {
        set parsed 0
      }
    }
    units {
      if {[regexp "^DATABASE MICRONS ($number) ;$" $text -> lef_units]} {
      } elseif {$text eq "END UNITS"} {
        set context library
      } else {
        set parsed 0
      }
    }
    macro {
      if {[regexp "^FOREIGN (\\S+) ($number) ($number) ;$" $text -> name x y]} {
        set foreign [list $name [to_dbu $x] [to_dbu $y]]
      } elseif {[regexp {^CLASS (.+) ;$} $text -> class]} {
      } elseif {[regexp "^ORIGIN ($number) ($number) ;$" $text -> x y]} {
        set origin [list [to_dbu $x] [to_dbu $y]]
      } elseif {[regexp "^SIZE ($number) BY ($number) ;$" $text -> x y]} {
        set size [list [to_dbu $x] [to_dbu $y]]
        set size_text "$x BY $y"
      } elseif {[regexp {^PIN (\S+)$} $text -> pin]} {
        check {![dict exists $lef_pins $pin]} {pin $pin appears twice in the LEF}
        dict set lef_pins $pin {direction "" use "" shapes {}}
        set layer ""
        set context pin
      } elseif {$text eq "OBS"} {
        set layer ""
        set context obstruction
      } elseif {$text eq "END $macro"} {
        set context library
      } else {
        set parsed 0
      }
    }
    pin {
      if {[regexp {^DIRECTION (.+) ;$} $text -> value]} {
        dict set lef_pins $pin direction $value
      } elseif {[regexp {^USE (\S+) ;$} $text -> value]} {
        dict set lef_pins $pin use $value
      } elseif {$text eq "PORT"} {
        set context port
      } elseif {$text eq "END $pin"} {
        set context macro
      } else {
        set parsed 0
      }
    }
    port -
    obstruction {
      if {[regexp {^LAYER (\S+) ;$} $text -> layer]} {
      } elseif {$layer ne "" && [regexp "^RECT ($number) ($number) ($number) ($number) ;$" $text -> x1 y1 x2 y2]} {
        set shape [list $layer [to_dbu [expr {min($x1, $x2)}]] [to_dbu [expr {min($y1, $y2)}]] \
          [to_dbu [expr {max($x1, $x2)}]] [to_dbu [expr {max($y1, $y2)}]]]
        if {$context eq "port"} {
          dict with lef_pins $pin {
            lappend shapes $shape
          }
        } else {
          dict lappend obstructions $layer [lrange $shape 1 end]
        }
      } elseif {$text eq "END"} {
        set context [expr {$context eq "port" ? "pin" : "macro"}]
      } else {
        set parsed 0
      }
    }
    end {
      set parsed 0
    }
  }
  check {$parsed} {unparsed line $line_number of the LEF: $text}
}
check {$context eq "end"} {the LEF ends in its $context block, before END LIBRARY}
check {$lef_units ne ""} {the LEF gives no database units}

# outline
set name [$block getName]
check {$macro eq $name} {the LEF holds macro '$macro', not $name}
check {$class eq "BLOCK"} {class '$class' is not BLOCK}
check {$foreign eq [list $name 0 0]} {FOREIGN is '$foreign', not $name at 0 0}
check {$origin eq {0 0}} {ORIGIN is $origin, not 0 0}
set outline [format "%.3f BY %.3f" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
check {$size eq [list $width $height]} {SIZE '$size_text' differs from the die, $outline}
puts "outline $outline um"

# ports of the design, with their shapes measured from the die corner
set edge_layers {}
set port_count 0
set signal_count 0
foreach term [$block getBTerms] {
  set pin [$term getName]
  incr port_count
  set shapes {}
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
        [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  set supply [expr {[$term getSigType] in {POWER GROUND}}]
  if {!$supply} {
    incr signal_count
  }
  if {![dict exists $lef_pins $pin]} {
    lappend failures "[expr {$supply ? {supply} : {signal}}] port $pin has no pin in the LEF"
    continue
  }
  set lef_pin [dict get $lef_pins $pin]
  set lef_shapes [dict get $lef_pin shapes]
  check {[dict get $lef_pin direction] eq [$term getIoType]} \
    {pin $pin is [dict get $lef_pin direction] in the LEF and [$term getIoType] in the database}
  check {[dict get $lef_pin use] eq [$term getSigType]} \
    {pin $pin is for [dict get $lef_pin use] use in the LEF and [$term getSigType] in the database}
  set extra [missing $lef_shapes $shapes]
  set absent [missing $shapes $lef_shapes]
  check {![llength $extra]} {pin $pin: [llength $extra] shapes in the LEF that the database lacks, [sample $extra]}
  check {![llength $absent]} {pin $pin: [llength $absent] shapes of the database missing from the LEF, [sample $absent]}
  if {!$supply} {
    set edge [edges $lef_shapes]
    check {[llength $edge] == 1} {pin $pin touches the edges '$edge' in the LEF, not exactly one}
    check {$edge eq [edges $shapes]} {pin $pin is on the '$edge' edge in the LEF and '[edges $shapes]' in the database}
    foreach shape $lef_shapes {
      dict incr edge_layers "[join $edge] [lindex $shape 0]"
    }
  }
}
foreach pin [dict keys $lef_pins] {
  check {[$block findBTerm $pin] ne "NULL"} {LEF pin $pin is no port of the design}
}
dict for {key count} $edge_layers {
  puts "signal pins on the $key: $count shapes"
}
puts "ports: $port_count in the database, $signal_count of them signals, [dict size $lef_pins] pins in the LEF"

# supply pins
# Each supply net must have a port, and every strap of the net must lie inside one of the port's shapes.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set terms [$net getBTerms]
  check {[llength $terms]} {supply net [$net getName] has no port}
  set shapes {}
  foreach term $terms {
    set pin [$term getName]
    if {[dict exists $lef_pins $pin]} {
      lappend shapes {*}[dict get $lef_pins $pin shapes]
    }
  }
  set layers {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] eq "STRIPE"} {
        lappend straps [list [[$sbox getTechLayer] getName] [expr {[$sbox xMin] - [$die xMin]}] \
          [expr {[$sbox yMin] - [$die yMin]}] [expr {[$sbox xMax] - [$die xMin]}] [expr {[$sbox yMax] - [$die yMin]}]]
      }
    }
  }
  set covered 0
  foreach strap $straps {
    lassign $strap layer x1 y1 x2 y2
    foreach shape $shapes {
      lassign $shape shape_layer left bottom right top
      if {$shape_layer eq $layer && $left <= $x1 && $bottom <= $y1 && $right >= $x2 && $top >= $y2} {
        incr covered
        break
      }
    }
  }
  foreach shape $shapes {
    dict incr layers [lindex $shape 0]
  }
  check {[llength $straps]} {supply net [$net getName] has no straps}
  check {$covered == [llength $straps]} \
    {[expr {[llength $straps] - $covered}] of [llength $straps] straps of [$net getName] lie outside its LEF pin}
  puts "supply [$net getName] ([$net getSigType]): pin shapes $layers, [llength $straps] straps, $covered inside the pin"
}

# obstructions
# Every layer that carries a wire or strap of the block must be obstructed over the whole outline.
set occupied {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$step in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
        dict set occupied [[$decoder getLayer] getName] 1
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        dict set occupied [[$sbox getTechLayer] getName] 1
      }
    }
  }
}
foreach layer [dict keys $occupied] {
  check {[dict exists $obstructions $layer] && [list 0 0 $width $height] in [dict get $obstructions $layer]} \
    {$layer carries wires of the block, and its obstruction does not cover the outline}
}
dict for {layer rectangles} $obstructions {
  check {[[ord::get_db_tech] findLayer $layer] ne "NULL"} {obstruction on $layer, which the technology lacks}
  foreach rectangle $rectangles {
    lassign $rectangle x1 y1 x2 y2
    check {$x1 >= 0 && $y1 >= 0 && $x2 <= $width && $y2 <= $height} {obstruction $layer $rectangle leaves the outline}
  }
  puts "obstruction $layer: [llength $rectangles] rectangles"
}
puts "layers with wires of the block: [lsort [dict keys $occupied]]"

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "LEF check: [llength $failures] failures"
  exit 1
}
puts "LEF check: outline, every port's pin with its layer, shapes and edge, supply straps and obstructions match"
