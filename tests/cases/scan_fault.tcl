read_db $::env(DATABASE)
set block [ord::get_db_block]

proc inputs {inst} {
  set found {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      lappend found $term
    }
  }
  return $found
}

# the pin that drives a net through buffers, and the buffer input nearest to it
proc origin {net} {
  set sink NULL
  while {[$net getFirstOutput] ne "NULL"} {
    set term [$net getFirstOutput]
    set cell [$term getInst]
    if {[llength [inputs $cell]] != 1 || [[$cell getMaster] isSequential]} {
      return [list $term $sink]
    }
    set sink [lindex [inputs $cell] 0]
    set net [$sink getNet]
  }
  return [list NULL $sink]
}

# flops of a chain, tail first
proc chain {index} {
  set flops {}
  lassign [origin [[[ord::get_db_block] findBTerm scan_out\[$index\]] getNet]] term
  while {$term ne "NULL"} {
    set flop [$term getInst]
    lappend flops $flop
    lassign [origin [[$flop findITerm SCD] getNet]] term
  }
  return $flops
}

proc relink {flop net} {
  set pin [$flop findITerm SCD]
  $pin disconnect
  $pin connect $net
}

# Take a flop out of its chain and hang it after the tail of a chain.
proc move_to_tail {flop successor index} {
  relink $successor [[$flop findITerm SCD] getNet]
  lassign [origin [[[ord::get_db_block] findBTerm scan_out\[$index\]] getNet]] tail sink
  if {$sink eq "NULL"} {
    error "scan_out\[$index\] has no output buffer"
  }
  relink $flop [$tail getNet]
  $sink disconnect
  $sink connect [[$flop findITerm Q] getNet]
}

# the links into the 21st flops of the west rx_clk chain and the first core_clk chain swapped
set west [lreverse [chain 0]]
set core [lreverse [chain 3]]
set west_net [[[lindex $west 20] findITerm SCD] getNet]
relink [lindex $west 20] [[[lindex $core 20] findITerm SCD] getNet]
relink [lindex $core 20] $west_net

# the east chain's head, a falling-edge flop, moved to its tail
set east [lreverse [chain 1]]
move_to_tail [lindex $east 0] [lindex $east 1] 1

# a synchronizer's first stage moved to the tail of the reg_clk chain
set register [lreverse [chain 2]]
set position [lsearch -glob [lmap flop $register {$flop getName}] */meta*]
move_to_tail [lindex $register $position] [lindex $register $position+1] 2

# one flop of the second core_clk chain moved to the third
set second [lreverse [chain 4]]
move_to_tail [lindex $second 10] [lindex $second 11] 5

# a scan enable on test_mode
set flop [lindex [chain 6] 20]
[$flop findITerm SCE] disconnect
[$flop findITerm SCE] connect [[$block findBTerm test_mode] getNet]

write_db $::env(FAULT_DATABASE)
