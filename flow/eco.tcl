read_db $::env(DATABASE)
set block [ord::get_db_block]

# nets that share a name with a cell
# A netlist can't hold both, and flow/cts.tcl names the net of each macro clock buffer after the buffer.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new ${name}_net
  set n 1
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    set new ${name}_net_$n
    incr n
  }
  $net rename $new
  puts "eco: net $name renamed $new"
  incr renamed
}
puts "eco: $renamed nets renamed"

write_db $::env(OUTPUT)
