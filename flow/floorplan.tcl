set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# SRAMs, by the wrapper that holds each one
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set srams [lindex [split [$inst getName] /] end-1] $inst
  }
}
set expected {u_lag_lo u_lag_hi u_branch u_movsum u_histogram u_hold0 u_hold1 u_hold2}
if {[lsort [dict keys $srams]] ne [lsort $expected]} {
  error "SRAMs [dict keys $srams] are not the planned $expected"
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Raises a macro's bottom edge by less than 6.9 um, so that its top edge lies on a multiple of 6.9 um, the global
# router's tile pitch. A tile row that the macro covers in part has almost no vertical capacity, and with the top
# edge 0.8 or 1.5 um above a tile edge every dout1 net of u_hold0 overflowed there by one track.
proc aligned_bottom {bottom height} {
  set offset [expr {fmod(fmod($bottom + $height, 6.9) + 6.9, 6.9)}]
  if {$offset > 0.005} {
    set bottom [expr {$bottom + 6.9 - $offset}]
  }
  return [expr {round($bottom * 200) / 200.0}]
}

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# The forwarded clock's delay cell and buffer stand in for a lane flop, and the floorplan's timing repair would
# remove them as buffers.
set_dont_touch [get_cells {u_tx/u_clk_out/u_delay u_tx/u_clk_out/u_buffer}]

# channel widths
# The hold buffer's read channel and the gap west of u_hold0 are whole tiles of the global router's 6.9 um grid
# (20 and 13). At 70 um and 60 um the global route overflowed by 133 tracks
# at the west mouth of the read channel, where u_hold2's dout1 wires turn east and the port 0 control of
# u_hold0 and the port 1 address of u_hold2 turn into the gap.
set gap 60.0
set column_strip 80.0
set column_channel 138.0
set hold_gap 89.7
set branch_channel 40.0
set south_channel 40.0

# north row, west half: the lag line, port 0 facing the middle band
set x [expr {$core_left + $gap}]
foreach name {u_lag_lo u_lag_hi} {
  set inst [dict get $srams $name]
  lassign [size_of $inst] width height
  place_sram $inst $x [expr {$core_top - $height}] R0
  set x [expr {$x + $width + $gap}]
}
set north_row_end [expr {$x - $gap}]

# south row, west half, flipped so that port 0 faces the middle band
# u_branch stands over a channel that holds its port 1 read registers.
set x [expr {$core_left + $gap}]
foreach name {u_branch u_movsum u_histogram} {
  set inst [dict get $srams $name]
  lassign [size_of $inst] width height
  if {$name eq "u_branch"} {
    set y [aligned_bottom [expr {$core_bottom + $branch_channel}] $height]
  } else {
    set y $core_bottom
  }
  place_sram $inst $x $y MX
  set x [expr {$x + $width + $gap}]
}
set south_row_end [expr {$x - $gap}]

# east: the hold buffer
# u_hold0 and u_hold2 stand side by side over the south edge channel with port 1 up, and u_hold1 stands over
# u_hold0, flipped, so that all three dout1 faces line the rx_clk read channel. Port 0 of u_hold0 and u_hold2
# faces the south edge channel, and that of u_hold1 the open core above it.
lassign [size_of [dict get $srams u_hold0]] hold_width hold_height
# The west and east edges of the hold-buffer macros lie on the tile grid too (the macro is 99 tiles wide), so
# that no tile column beside the gap is covered in part.
set column_left [expr {round(floor(($core_right - $column_strip - $hold_width) / 6.9) * 6.9 * 200) / 200.0}]
set hold_bottom [aligned_bottom [expr {$core_bottom + $south_channel}] $hold_height]
place_sram [dict get $srams u_hold0] $column_left $hold_bottom R0
set hold2_left [expr {round(($column_left - $hold_gap - $hold_width) * 200) / 200.0}]
place_sram [dict get $srams u_hold2] $hold2_left $hold_bottom R0
set read_bottom [expr {$hold_bottom + $hold_height}]
set hold1_bottom [aligned_bottom [expr {$read_bottom + $column_channel}] $hold_height]
place_sram [dict get $srams u_hold1] $column_left $hold1_bottom MX
if {$hold1_bottom + $hold_height > $core_top - $south_channel} {
  error "u_hold1 leaves less than $south_channel um to the north edge"
}
if {abs(fmod($column_left + 0.005, 6.9)) > 0.01 || abs(fmod($hold2_left + $hold_width + 0.005, 6.9)) > 0.01} {
  error "the hold-buffer macros' side edges are off the 6.9 um tile grid"
}
if {$hold2_left < $south_row_end + $gap} {
  error "u_hold2 overlaps the south row"
}

# keep-outs over the channels between macros in the north and south rows
proc soft_blockage {left bottom right top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setSoft
}
foreach pair {{u_lag_lo u_lag_hi} {u_branch u_movsum} {u_movsum u_histogram} {u_hold2 u_hold0}} {
  set west [[dict get $srams [lindex $pair 0]] getBBox]
  set east [[dict get $srams [lindex $pair 1]] getBBox]
  soft_blockage [expr {[$west xMax] / double($dbu)}] [expr {max([$west yMin], [$east yMin]) / double($dbu)}] \
    [expr {[$east xMin] / double($dbu)}] [expr {min([$west yMax], [$east yMax]) / double($dbu)}]
}

# pins
# Each group is centred on the logic that it serves, in bus order.
proc place_pin_row {names edge centre pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set start [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $start]; set layer met3; set size {1.0 0.3} }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $start]; set layer met3; set size {1.0 0.3} }
      south { set location [list $start 0]; set layer met2; set size {0.28 1.0} }
      north { set location [list $start [expr {[$die yMax] / double($dbu)}]]; set layer met2; set size {0.28 1.0} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# west: the AFE link at mid-height, rx_clk in the middle of its lanes
# The lanes stand 20 tracks apart, so that each capture pair and its buffers fit in the rows beside its pin.
set west_pins [concat rx_rst_n [lrange [bus rx_data 12] 0 5] rx_clk [lrange [bus rx_data 12] 6 end] rx_sweep]
place_pin_row $west_pins west [expr {($core_bottom + $core_top) / 2}] 13.6

# east: the range processor link at the mouth of the rx_clk read channel, tx_clk in the middle
set east_pins [concat tx_frame [lrange [bus tx_data 16] 0 7] tx_clk [lrange [bus tx_data 16] 8 end]]
set read_channel [expr {($read_bottom + $hold1_bottom) / 2}]
place_pin_row $east_pins east $read_channel 6.8

# north: the register port between the lag line and the hold buffer
set north_pins [concat reg_rst_n reg_clk reg_req reg_write [bus reg_addr 8] [bus reg_wdata 32] reg_ack [bus reg_rdata 32]]
place_pin_row $north_pins north [expr {($north_row_end + $column_left) / 2}] 4.6

# south: core_clk and the scan pins at the middle of the edge
set south_pins [concat [bus scan_in 8] test_mode scan_en core_clk scan_clk core_rst_n [bus scan_out 8]]
place_pin_row $south_pins south [expr {$die_right / 2}] 4.6
