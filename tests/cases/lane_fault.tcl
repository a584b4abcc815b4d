read_db $::env(DATABASE)
set block [ord::get_db_block]
source [file join [file dirname [info script]] ../../flow/ports.tcl]

# a delay cell in front of one pin, beside its instance
proc insert_delay {iterm name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1] $name]
  set delayed [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $delayed
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delayed
  set box [[$iterm getInst] getBBox]
  $delay setLocation [$box xMin] [$box yMin]
  $delay setPlacementStatus PLACED
}

# west: rx_data[5] late at its rising-edge capture flop
foreach inst [port_cone [[$block findBTerm {rx_data[5]}] getNet] 1] {
  if {[is_register $inst] && [string match *rise* [$inst getName]]} {
    insert_delay [$inst findITerm D] fault_west_delay
  }
}

# east: tx_data[7] late at its output buffer
set driver [[[$block findBTerm {tx_data[7]}] getNet] getFirstOutput]
insert_delay [[$driver getInst] findITerm A] fault_east_delay

write_db $::env(FAULT_DATABASE)
