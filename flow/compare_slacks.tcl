# compares two endpoint slack tables of flow/endpoint_slacks.tcl, endpoint by endpoint
# usage: tclsh flow/compare_slacks.tcl PROJECT_TABLE HANDOFF_TABLE TOLERANCE_NS
# Every endpoint must appear in both tables, with setup and hold slacks within the tolerance, or both unconstrained
# (INF). Each difference is printed as a FAIL line, and the exit status is 1 if there is any.
lassign $argv project handoff tolerance
if {$tolerance eq "" || ![string is double -strict $tolerance]} {
  puts "FAIL usage: compare_slacks.tcl PROJECT_TABLE HANDOFF_TABLE TOLERANCE_NS"
  exit 1
}

proc read_table {path} {
  set table {}
  set file [open $path]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 3} {
      puts "FAIL unparsed line $number of $path: $line"
      exit 1
    }
    lassign $line pin setup hold
    foreach value [list $setup $hold] {
      if {![string is double -strict $value]} {
        puts "FAIL unparsed slack '$value' on line $number of $path"
        exit 1
      }
    }
    dict set table $pin [list $setup $hold]
  }
  close $file
  if {![dict size $table]} {
    puts "FAIL $path holds no endpoint"
    exit 1
  }
  return $table
}

proc finite {value} {
  return [expr {[string toupper $value] ni {INF -INF}}]
}

proc differs {a b tolerance} {
  if {![finite $a] || ![finite $b]} {
    return [expr {[string toupper $a] ne [string toupper $b]}]
  }
  return [expr {abs($a - $b) > $tolerance}]
}

set ours [read_table $project]
set theirs [read_table $handoff]
set failures 0
set worst 0.0
dict for {pin slacks} $ours {
  if {![dict exists $theirs $pin]} {
    puts "FAIL $pin is an endpoint under the project's SDC only"
    incr failures
    continue
  }
  foreach kind {setup hold} a $slacks b [dict get $theirs $pin] {
    if {[differs $a $b $tolerance]} {
      puts "FAIL $pin $kind slack $a ns under the project's SDC, $b ns under the hand-off SDC"
      incr failures
    } elseif {[finite $a] && [finite $b]} {
      set worst [expr {max($worst, abs($a - $b))}]
    }
  }
}
dict for {pin slacks} $theirs {
  if {![dict exists $ours $pin]} {
    puts "FAIL $pin is an endpoint under the hand-off SDC only"
    incr failures
  }
}
if {$failures} {
  puts "handoff sdc check: $failures differences"
  exit 1
}
puts [format "handoff sdc check: %d endpoints, setup and hold slacks equal within %.4f ns (largest difference %.4f ns)" \
  [dict size $ours] $tolerance $worst]
