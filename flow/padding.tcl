# conb_1 abutting some cells breaks the npc.2 spacing rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
