# antenna repair on the global routes
# The ratio margin keeps nets that detailed routing lengthens under the rule.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# slew repair on the global routes
# The diodes load the nets that they sit on, and the global routes are longer than the placement estimate: after
# antenna repair, 85 pins were over the 0.5 ns limit at ss, on a scan-in net with 24 diodes, on SRAM input nets and
# on the ROMs' decode gates. repair_design takes the global routes' parasitics with a margin, the drivers that it
# leaves go up in strength, and the changed nets are routed again, with a further round of antenna repair for them.
source [file join [file dirname [info script]] slew_repair.tcl]
estimate_parasitics -global_routing
puts "slew at global route: [llength [slew_violators]] pins over the limit before repair"
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
raise_slew_drivers "slew at global route"
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew.rpt
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
estimate_parasitics -global_routing
puts "slew at global route: [llength [slew_violators]] pins over the limit after repair"
report_check_types -max_slew -violators -max_count 20
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
