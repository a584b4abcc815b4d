# rows stop 8 um short of every macro, which is the keep-out ring of the SRAMs
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 8 -halo_width_y 8
