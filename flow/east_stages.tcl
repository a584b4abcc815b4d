# east DDR stages
# The 18 stages (16 lanes, tx_frame and the forwarded tx_clk) must switch alike, since each lane is timed
# against tx_clk within 0.6 ns. Buffers that repair put between a stage's flops, its xor and its port go,
# every stage gets the same xor and output buffer, and the cells and nets are kept from later repair.
set block [ord::get_db_block]

proc single_input {inst} {
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      lappend inputs $term
    }
  }
  return $inputs
}

# The forwarded clock's own cells stand in for a lane flop and stay.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {[string match u_tx/u_clk_out/* [$inst getName]]} {
    return 0
  }
  return [expr {[string match sky130_fd_sc_hd__buf_* $master] || [string match sky130_fd_sc_hd__clkbuf_* $master] ||
    [string match sky130_fd_sc_hd__clkdlybuf* $master] || [string match sky130_fd_sc_hd__dlygate* $master] ||
    [string match sky130_fd_sc_hd__dlymetal* $master]}]
}

# buffers on a net back to the first driver that is not a buffer
proc buffers_behind {net} {
  set found {}
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
    lappend found [$driver getInst]
    set net [[lindex [single_input [$driver getInst]] 0] getNet]
  }
  return $found
}

set stages {}
set removed {}
set output_buffers {}
foreach term [$block getBTerms] {
  if {![string match tx_* [$term getName]]} {
    continue
  }
  set chain [buffers_behind [$term getNet]]
  if {![llength $chain]} {
    error "no output buffer drives [$term getName]"
  }
  lappend output_buffers [lindex $chain 0]
  lappend removed {*}[lrange $chain 1 end]
  set xor [[[[[lindex $chain end] findITerm A] getNet] getFirstOutput] getInst]
  if {![string match */u_out_xor [$xor getName]]} {
    error "[$term getName] is not driven through an output xor but [$xor getName]"
  }
  set stage [string range [$xor getName] 0 end-[string length /u_out_xor]]
  lappend stages $stage
  foreach pin {A B} {
    lappend removed {*}[buffers_behind [[$xor findITerm $pin] getNet]]
  }
}
if {[llength $stages] != 18} {
  error "found [llength $stages] east stages, not 18"
}

if {[llength $removed]} {
  remove_buffers {*}[lmap inst $removed {$inst getName}]
}
puts "east stages: [llength $removed] buffers removed"

foreach inst $output_buffers {
  replace_cell [$inst getName] sky130_fd_sc_hd__buf_6
}
foreach stage $stages {
  replace_cell $stage/u_out_xor sky130_fd_sc_hd__xor2_4
}
detailed_placement

foreach stage $stages {
  set_dont_touch [get_cells $stage/u_out_xor]
  set_dont_touch [get_nets -of_objects [get_pins $stage/u_out_xor/*]]
}

set_dont_touch [get_cells {u_tx/u_clk_out/u_delay u_tx/u_clk_out/u_buffer}]
foreach inst $output_buffers {
  set_dont_touch [get_cells [$inst getName]]
}
