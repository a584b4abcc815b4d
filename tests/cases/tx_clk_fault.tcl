read_db $::env(DATABASE)
set block [ord::get_db_block]

# tx_clk late at its output buffer, so that every lane switches early
set buffer [[[[$block findBTerm tx_clk] getNet] getFirstOutput] getInst]
set input [$buffer findITerm A]
set net [$input getNet]
set delay [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1] fault_tx_clk_delay]
set delayed [odb::dbNet_create $block fault_tx_clk_delay_net]
$input disconnect
$input connect $delayed
[$delay findITerm A] connect $net
[$delay findITerm X] connect $delayed
set box [$buffer getBBox]
$delay setLocation [$box xMin] [$box yMin]
$delay setPlacementStatus PLACED

write_db $::env(FAULT_DATABASE)
