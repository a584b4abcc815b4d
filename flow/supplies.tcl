# buffers and resized cells of the last step join the supply nets
# global_connect skips cells kept from repair, so the forwarded clock's cells are released for it.
set forward_cells [get_cells {u_tx/u_clk_out/u_delay u_tx/u_clk_out/u_buffer}]
unset_dont_touch $forward_cells
global_connect
set_dont_touch $forward_cells
