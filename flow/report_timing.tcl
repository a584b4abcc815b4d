set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(VIEWS)/sky130_sram_*_8.lib] {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# slow corner, by path group
# The east lanes are timed against tx_clk, whose latency exists only once the rx_clk tree is built.
report_checks -path_delay max -group_path_count 1 -format end
report_tns
report_wns
report_checks -path_delay max -path_group core_clk -fields {slew cap fanout} -digits 3
