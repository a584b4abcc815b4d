source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] east_stages.tcl]

# routing capacity
# met1 holds the rails and most pin access, so the router keeps spare tracks there. The upper layers keep nearly
# all theirs: at 0.1 on met3 four tiles at the mouth of the channel between u_hold1 and u_hold2 overflowed by one
# track, with overall usage at 15%.
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.1
