# slew repair on the global routes, then antenna repair
# The global routes are longer than the placement estimate: after the flow's own repair, about 200 pins were over
# the 0.5 ns limit at ss, on SRAM input nets, long scan-in nets and the ROMs' decode gates. repair_design takes the
# global routes' parasitics, the drivers that it leaves go up in strength, and the changed nets are routed again.
# The margin of 30% leaves room for the diodes that antenna repair adds afterwards. In this OpenROAD,
# repair_design after repair_antennas in one session stops on EST-0104 (inconsistent parasitics state), so slew
# repair comes first.
source [file join [file dirname [info script]] slew_repair.tcl]
estimate_parasitics -global_routing
puts "slew at global route: [llength [slew_violators]] pins over the limit before repair"
repair_design -slew_margin 30 -cap_margin 10
raise_slew_drivers "slew at global route"
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew.rpt

# antenna repair on the global routes
# The ratio margin keeps nets that detailed routing lengthens under the rule.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
puts "slew at global route: [llength [slew_violators]] pins over the limit after repair and diodes"
report_check_types -max_slew -violators -max_count 20
