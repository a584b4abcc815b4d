FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

WORK := build/flow
RESULTS := $(WORK)/results/sky130hd/iex/base
LOGS := $(WORK)/logs/sky130hd/iex/base
REPORTS := $(WORK)/reports/sky130hd/iex/base
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
VIEWS := $(foreach macro,$(SRAMS),$(WORK)/views/$(macro).lef $(WORK)/views/$(macro).lib $(WORK)/views/$(macro)_fast.lib)

# Yosys's abc hangs where TERM is unset and TMPDIR is long.
ORFS := env TMPDIR=/tmp TERM=xterm $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(WORK) FLOW_VARIANT=base NUM_CORES=8 \
	OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
	OPENSTA_EXE=$(shell command -v sta)
OPENROAD := openroad -no_init -no_splash -threads 8 -exit

.PHONY: all ci ci-function picture bench views synth floorplan place cts route gds sources timing early check-place check-floorplan \
	check-faults signoff clean-flow

all: place

# run-time SRAM views: Liberty without the 0.04 ns pin slew limit, LEF with gate areas for the antenna rule
# The typical view serves both corners, and OpenSTA takes a library of the same name only once.
views: $(VIEWS)

$(WORK)/views/%_fast.lib: $(WORK)/views/%.lib
	sed '1s/^library (\(.*\))/library (\1_fast)/' $< > $@

$(WORK)/views/%.lib: $(SRAM_VIEWS)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(WORK)/views/%.lef: $(SRAM_VIEWS)/lef/%.lef
	mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# flow stages
synth: $(VIEWS)
	$(ORFS) synth

# A new outline makes the floorplan stale.
$(WORK)/outline.mk: $(RESULTS)/1_synth.odb flow/outline.tcl
	RESULTS_DIR=$(RESULTS) OUTLINE_FILE=$@ $(OPENROAD) flow/outline.tcl > $(LOGS)/outline.log
	tail -n 3 $(LOGS)/outline.log
	rm -f $(RESULTS)/2_*

floorplan: synth $(WORK)/outline.mk
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

gds: route
	$(ORFS) finish

# feed points of the power grid for the sign-off drop analysis
sources: floorplan
	DATABASE=$(RESULTS)/2_floorplan.odb SOURCES_FILE=signoff/iex.sources.toml $(OPENROAD) flow/power_sources.tcl

# checks
check-place: place
	DATABASE=$(RESULTS)/3_place.odb SDC=constraints/iex_func.sdc VIEWS=$(WORK)/views $(OPENROAD) flow/check_place.tcl

check-floorplan: place
	DATABASE=$(RESULTS)/3_place.odb CONFIG=flow/config.mk SYNTH_STAT=$(REPORTS)/synth_stat.txt \
		$(OPENROAD) flow/check_floorplan.tcl

# Both checks must fail on a floorplan and constraints with planted faults.
check-faults: place
	mkdir -p $(WORK)/faults
	DATABASE=$(RESULTS)/3_place.odb FAULT_DATABASE=$(WORK)/faults/floorplan.odb \
		$(OPENROAD) tests/cases/floorplan_fault.tcl > $(WORK)/faults/build.log
	! DATABASE=$(WORK)/faults/floorplan.odb CONFIG=flow/config.mk SYNTH_STAT=$(REPORTS)/synth_stat.txt \
		$(OPENROAD) flow/check_floorplan.tcl > $(WORK)/faults/check_floorplan.log
	grep -q "FAIL u_hold1 is R90" $(WORK)/faults/check_floorplan.log
	grep -q "FAIL pin tx_clk is on the north edge" $(WORK)/faults/check_floorplan.log
	grep -q "lies in the halo of u_hold0" $(WORK)/faults/check_floorplan.log
	grep -q "FAIL no soft blockage" $(WORK)/faults/check_floorplan.log
	! DATABASE=$(WORK)/faults/floorplan.odb SDC=tests/cases/constraint_fault.sdc VIEWS=$(WORK)/views \
		$(OPENROAD) flow/check_place.tcl > $(WORK)/faults/check_place.log
	grep -q "FAIL macro u_hold1/u_macro is R90" $(WORK)/faults/check_place.log
	grep -q "FAIL get_pins u_fifo/u_level_sync/meta\*/D matches nothing" $(WORK)/faults/check_place.log
	@echo "planted faults: both checks fail as they must"

# setup at the slow corner, with placement parasitics
timing: place
	DATABASE=$(RESULTS)/3_place.odb SDC=constraints/iex_func.sdc VIEWS=$(WORK)/views $(OPENROAD) flow/report_timing.tcl \
		> $(REPORTS)/3_place_timing.rpt
	grep -A14 "group core_clk" $(REPORTS)/3_place_timing.rpt

early: place
	signoff run signoff/iex.toml --early $(RESULTS)/3_place.odb --out build/signoff/iex.early

bench:
	signoff run signoff/iex.toml --only lock,design,bench --out build/signoff/bench

# testbench, coverage of the reference model's own tests, and the mutants
ci-function:
	python3 -m unittest discover -s model/tests
	python3 model/make_cases.py --check
	signoff run signoff/iex.toml --only lock,design,bench,mutants --out build/signoff/ci

ci: ci-function check-place early check-floorplan check-faults

# placement view for the README
picture: place
	PICTURE_DB=$(RESULTS)/3_place.odb PICTURE_FILE=$(CURDIR)/runs/layout_place.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/picture.tcl

signoff: gds
	signoff run signoff/iex.toml

clean-flow:
	rm -rf $(WORK)
