# Port budgets count from the mean clock arrival at the port registers, which exists once the tree is built,
# so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(IEX_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
