# slew repair at the slow corner, after the clock tree and before hold repair
# After the flow's own repair, 544 pins of the built tree's database were over the 0.5 ns limit at ss, up to 1.17 ns
# on the coefficient ROMs' decode gates. repair_design at ss alone took 19 of them for violations.
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(VIEWS)/sky130_sram_*_8.lib] {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] padding.tcl]
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_bleeder_1}
estimate_parasitics -placement

source [file join [file dirname [info script]] slew_repair.tcl]
puts "slew: [llength [slew_violators]] pins over the limit before repair"

# The routed wires load the nets more than the placement estimate, so repair aims 30% under the limit.
repair_design -slew_margin 30 -cap_margin 10

raise_slew_drivers slew

source [file join [file dirname [info script]] clock_split.tcl]
source [file join [file dirname [info script]] scan_clk_split.tcl]

detailed_placement
check_placement
global_connect
estimate_parasitics -placement
puts "slew: [llength [slew_violators]] pins over the limit after repair"
report_check_types -max_slew -violators -max_count 20
write_db $::env(OUTPUT)
