export DESIGN_NAME = iex_top
export DESIGN_NICKNAME = iex
export PLATFORM = sky130hd

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
VIEWS := $(WORK_HOME)/views
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# synthesis
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/iex_flow.sdc
export IEX_CONSTRAINTS = $(PROJECT_ROOT)/constraints
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# the sine table is a 7,680-bit ROM, which becomes logic
export SYNTH_MEMORY_MAX_BITS = 8192

# SRAMs, with run-time views made by the project's Makefile
export ADDITIONAL_LEFS = $(foreach macro,$(SRAMS),$(VIEWS)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAMS),$(VIEWS)/$(macro).lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(foreach macro,$(SRAMS),$(VIEWS)/$(macro)_fast.lib)

# floorplan
-include $(WORK_HOME)/outline.mk
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl

# scan: scan twins after the floorplan, chains stitched by location after the rough placement
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/port_registers.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/padding.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/supplies.tcl

# clock tree
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts.tcl
export IEX_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.15

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/antenna.tcl
# The flow's own antenna repair at global route is left out: flow/antenna.tcl repairs slew first and the antennas
# after, since repair_design after repair_antennas in one session stops on EST-0104.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
