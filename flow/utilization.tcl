foreach name {DATABASE SYNTH_STAT} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL input $name is missing"
    exit 1
  }
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set failures {}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc check {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures [uplevel 1 [list subst $message]]
  }
}

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$core_width / $core_height}]
puts [format "core %.2f x %.2f um, %.3f mm2" $core_width $core_height [expr {$core_area / 1e6}]]
puts [format "die %.2f x %.2f um, aspect %.2f to 1" $die_width $die_height [expr {$die_width / $die_height}]]

# area by kind
# Fill and decap cells are spacers in the kit's LEF, and taps are well taps.
set macro_area 0.0
set cell_area 0.0
set cell_count 0
set other_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
    set other_area [expr {$other_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
check {$unplaced == 0} {$unplaced instances are not placed}

# planned outline
set report [open $::env(SYNTH_STAT)]
set found [regexp {Chip area for top module '\\iex_top': ([0-9.]+)} [read $report] -> synthesized_area]
close $report
if {!$found} {
  puts "FAIL no chip area in $::env(SYNTH_STAT)"
  exit 1
}
set planned_height [expr {sqrt($synthesized_area / 0.46 / 2.5)}]
puts [format "planned core at 2.5 to 1 and 46%%: %.2f x %.2f um" [expr {2.5 * $planned_height}] $planned_height]

# die margins, the same on opposite sides and in whole sites and rows
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [$core xMax]}]] \
  [um [expr {[$core yMin] - [$die yMin]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
puts [format "die margins west %.2f, east %.2f, south %.2f, north %.2f um" {*}$margins]
lassign $margins west east south north
check {abs($west - $east) < 0.005 && abs($south - $north) < 0.005} {die margins are not symmetric}
foreach margin $margins pitch {0.46 0.46 2.72 2.72} {
  set steps [expr {$margin / $pitch}]
  check {$margin > 0.0 && abs($steps - round($steps)) < 0.01} {die margin [format %.2f $margin] um is off the $pitch um grid}
}

# utilization
set start [expr {100.0 * $synthesized_area / $core_area}]
set final [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free_density [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "macros %.3f mm2, standard cells %d of %.3f mm2, fill, decap and taps %.3f mm2" [expr {$macro_area / 1e6}] \
  $cell_count [expr {$cell_area / 1e6}] [expr {$other_area / 1e6}]]
puts [format "starting utilization %.1f%% (synthesized cells and macros over the core)" $start]
puts [format "final utilization %.1f%% (standard cells and macros over the core)" $final]
puts [format "standard-cell density of the free area %.1f%% (standard cells over the core less the macros)" $free_density]
puts [format "core aspect ratio %.2f to 1 (core width over core height, west to east)" $aspect]

# limits
check {abs($start - 46.0) <= 1.0} {starting utilization [format %.1f $start]% is not 46%}
check {$final <= 68.0} {final utilization [format %.1f $final]% is above 68%}
check {$aspect >= 2.4 && $aspect <= 2.6} {core aspect ratio [format %.2f $aspect] to 1 is outside 2.4 to 2.6}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "utilization: [llength $failures] failures"
  exit 1
}
puts "utilization: outline and utilization as planned"
