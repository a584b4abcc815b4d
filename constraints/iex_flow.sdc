# functional constraints, read by every stage of the flow
# The flow copies this file into its results, so the functional file is found through IEX_CONSTRAINTS.
source $::env(IEX_CONSTRAINTS)/iex_func.sdc

# scan enable
# The flow leaves scan_en free, so that the shift paths from each scan flop to the next are timed in the
# functional trees and get hold repair. Sign-off holds scan_en by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
# The tester holds scan_en for the whole of each mode, so no path from it is timed.
set_input_delay 0.0 -clock core_clk [get_ports scan_en]
set_false_path -from [get_ports scan_en]
