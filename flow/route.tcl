source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] east_stages.tcl]

# routing capacity
# met1 holds the rails and most pin access, so the router keeps spare tracks there. The SRAM pins leave on
# met4 and drop to met2 in the one tile row that each macro face crosses, so the upper layers keep nearly all
# their tracks (met2 at 0.35 overflowed by one track along the faces of the hold buffer).
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
