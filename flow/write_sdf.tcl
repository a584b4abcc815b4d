set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# corners
# The SRAMs have a typical view only, so the slow corner takes it as it is and the fast corner its fast copy.
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach sram $srams {
  read_liberty -corner slow $::env(VIEWS)/$sram.lib
  read_liberty -corner fast $::env(VIEWS)/${sram}_fast.lib
}

read_db $::env(DATABASE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# extracted parasitics
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

write_sdf -scene slow -include_typ -digits 4 -no_timestamp $::env(SDF_SLOW)
write_sdf -scene fast -include_typ -digits 4 -no_timestamp $::env(SDF_FAST)
