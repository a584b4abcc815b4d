# hold repair in one mode
# Functional mode is repaired at the fast corner alone. With both corners in one session the flow's repair mixes
# the corners' clock latencies at the reference pins of the register port's budgets, and it left the reg_clk
# inputs 0.57 ns short of hold at the fast corner. In shift mode every tree runs on scan_clk, the trees' insertion
# delays differ most at the slow corner, and no generated clock is defined, so both corners are loaded.
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
if {$::env(MODE) eq "func"} {
  read_liberty $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
  foreach lib [glob $::env(VIEWS)/sky130_sram_*_8_fast.lib] {
    read_liberty $lib
  }
} else {
  define_corners slow fast
  read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
  foreach lib [glob $::env(VIEWS)/sky130_sram_*_8.lib] {
    read_liberty -corner slow $lib
  }
  foreach lib [glob $::env(VIEWS)/sky130_sram_*_8_fast.lib] {
    read_liberty -corner fast $lib
  }
}
read_db $::env(DATABASE)
# Port budgets count from the mean clock arrival at the port registers, which the constraints take from the built
# tree only when told that it exists.
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] padding.tcl]
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_bleeder_1}
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

# In shift mode the tester ignores the east outputs, and a hold buffer there would sit in tx_clk's forwarded path
# or between a lane's xor and its pin, which must match tx_clk in func mode. Their nets stay as they are.
# The nets between a stage's xor and its pin are found by walking back through the buffers that placement put
# on the way.
if {$::env(MODE) eq "shift"} {
  set east_nets [get_nets -of_objects [get_pins -of_objects [get_cells {u_tx/u_clk_out/* u_tx/u_frame_out/* \
    u_tx/g_lane*.u_data_out/*}]]]
  set_dont_touch $east_nets
  set port_nets {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {![string match tx_* [$term getName]]} {
      continue
    }
    set net [$term getNet]
    while {$net ne "NULL"} {
      lappend port_nets $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [string match */u_out_xor [[$driver getInst] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  foreach net $port_nets {
    $net setDoNotTouch 1
  }
}

repair_timing -hold -hold_margin 0.1 -verbose
if {$::env(MODE) eq "shift"} {
  unset_dont_touch $east_nets
  foreach net $port_nets {
    $net setDoNotTouch 0
  }
}
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $::env(OUTPUT)
