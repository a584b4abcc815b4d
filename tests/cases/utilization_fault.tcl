read_db $::env(DATABASE)
set block [ord::get_db_block]

# about 1.2 mm2 of flops that serve nothing, which lifts the final utilization past its ceiling
set master [[ord::get_db] findMaster sky130_fd_sc_hd__sdfbbn_2]
set core [$block getCoreArea]
for {set index 0} {$index < 30000} {incr index} {
  set inst [odb::dbInst_create $block $master fault_filler_$index]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}

write_db $::env(FAULT_DATABASE)
