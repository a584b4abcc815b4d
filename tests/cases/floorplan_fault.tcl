read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a rotated hold-buffer macro
set sram [$block findInst u_hold1/u_macro]
$sram setPlacementStatus PLACED
$sram setOrient R90

# the forwarded clock on the north edge
place_pin -pin_name tx_clk -layer met2 -location [list 2000 [expr {[[$block getDieArea] yMax] / double($dbu)}]] \
  -pin_size {0.28 1.0} -force_to_die_boundary

# a cell in the halo of u_hold0, and no keep-outs in the channels
set hold [[$block findInst u_hold0/u_macro] getBBox]
set cell [$block findInst u_tx_clear_sync/meta\$_DFF_P_]
$cell setLocation [expr {[$hold xMin] - 2 * $dbu}] [$hold yMin]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# a signal wire on met5, which carries the grid only
set net [[$block findInst u_tx_clear_sync/meta\$_DFF_P_] findITerm Q]
set net [$net getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer met5] ROUTED
$encoder addPoint [expr {[$hold xMin] - 20 * $dbu}] [$hold yMin]
$encoder addPoint [expr {[$hold xMin] - 10 * $dbu}] [$hold yMin]
$encoder end

write_db $::env(FAULT_DATABASE)
