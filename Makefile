FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

WORK := build/flow
VARIANT ?= base
RESULTS := $(WORK)/results/sky130hd/iex/$(VARIANT)
LOGS := $(WORK)/logs/sky130hd/iex/$(VARIANT)
REPORTS := $(WORK)/reports/sky130hd/iex/$(VARIANT)
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
VIEWS := $(foreach macro,$(SRAMS),$(WORK)/views/$(macro).lef $(WORK)/views/$(macro).lib $(WORK)/views/$(macro)_fast.lib)

# Yosys's abc hangs where TERM is unset and TMPDIR is long.
ORFS := env TMPDIR=/tmp TERM=xterm $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=8 \
	OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
	OPENSTA_EXE=$(shell command -v sta)
OPENROAD := openroad -no_init -no_splash -threads 8 -exit

.PHONY: all ci ci-function picture picture-final bench views synth floorplan place cts hold route gds sources timing early check-place check-floorplan \
	check-faults check-scan check-formal check-formal-fault check-tree-faults signoff handoff checks clock-report lane-skew \
	utilization scan-shift reset-fourstate gate-latency clean-flow mutant-rtl check-mutant-proofs check-mutant-proofs-fault \
	check-bench-fault \
	sram-margin sram-margin-fault check-reset-crossings check-reset-crossings-fault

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

# slew repair at the slow corner, then hold repair in each mode, on the clock tree stage's database
# Functional mode is repaired at the fast corner alone, because the flow's repair runs with both corners loaded,
# which mixes their clock latencies at the reference pins of the port budgets. Shift mode follows at both corners.
# The repaired database takes the place of 4_cts.odb.
HOLD_SETUP := IEX_CONSTRAINTS=$(CURDIR)/constraints VIEWS=$(WORK)/views PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	PDK_ROOT=$(PDK_ROOT)
$(RESULTS)/4_2_hold.stamp: $(RESULTS)/4_1_cts.odb flow/slew.tcl flow/slew_repair.tcl flow/clock_split.tcl \
		flow/scan_clk_split.tcl flow/hold.tcl \
		constraints/iex_func.sdc constraints/iex_flow.sdc constraints/iex_shift.sdc
	DATABASE=$(RESULTS)/4_1_cts.odb OUTPUT=$(RESULTS)/4_2_slew.odb SDC=constraints/iex_flow.sdc \
		$(HOLD_SETUP) $(OPENROAD) flow/slew.tcl > $(LOGS)/4_2_slew.log
	grep "^slew:" $(LOGS)/4_2_slew.log
	MODE=func DATABASE=$(RESULTS)/4_2_slew.odb OUTPUT=$(RESULTS)/4_2_hold_func.odb SDC=constraints/iex_flow.sdc \
		$(HOLD_SETUP) $(OPENROAD) flow/hold.tcl > $(LOGS)/4_2_hold_func.log
	grep "worst slack" $(LOGS)/4_2_hold_func.log
	MODE=shift DATABASE=$(RESULTS)/4_2_hold_func.odb OUTPUT=$(RESULTS)/4_cts.odb SDC=constraints/iex_shift.sdc \
		$(HOLD_SETUP) $(OPENROAD) flow/hold.tcl > $(LOGS)/4_2_hold_shift.log
	grep "worst slack" $(LOGS)/4_2_hold_shift.log
	touch $@

hold: cts
	$(MAKE) --no-print-directory $(RESULTS)/4_2_hold.stamp

route: hold
	$(ORFS) route

gds: eco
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
	grep -q "FAIL signal net .* uses met5" $(WORK)/faults/check_floorplan.log
	! DATABASE=$(WORK)/faults/floorplan.odb SDC=tests/cases/constraint_fault.sdc VIEWS=$(WORK)/views \
		$(OPENROAD) flow/check_place.tcl > $(WORK)/faults/check_place.log
	grep -q "FAIL macro u_hold1/u_macro is R90" $(WORK)/faults/check_place.log
	grep -q "FAIL get_pins u_fifo/u_level_sync/meta\*/D matches nothing" $(WORK)/faults/check_place.log
	DATABASE=$(RESULTS)/3_place.odb FAULT_DATABASE=$(WORK)/faults/scan.odb \
		$(OPENROAD) tests/cases/scan_fault.tcl > $(WORK)/faults/build_scan.log
	! DATABASE=$(WORK)/faults/scan.odb $(OPENROAD) flow/check_scan.tcl > $(WORK)/faults/check_scan.log
	grep -q "FAIL chain 0 crosses from u_core_clk_mux to u_rx_west_mux" $(WORK)/faults/check_scan.log
	grep -q "FAIL chain 1 has falling-edge" $(WORK)/faults/check_scan.log
	grep -q "FAIL chain 2 ends on the synchronizer stage .*/meta" $(WORK)/faults/check_scan.log
	grep -q "FAIL core_clk chains of" $(WORK)/faults/check_scan.log
	grep -q "FAIL SCE of .* is not on scan_en" $(WORK)/faults/check_scan.log
	DATABASE=$(RESULTS)/3_place.odb FAULT_DATABASE=$(WORK)/faults/utilization.odb \
		$(OPENROAD) tests/cases/utilization_fault.tcl > $(WORK)/faults/build_utilization.log
	! DATABASE=$(WORK)/faults/utilization.odb SYNTH_STAT=$(REPORTS)/synth_stat.txt \
		$(OPENROAD) flow/utilization.tcl > $(WORK)/faults/utilization.log
	grep -q "FAIL final utilization" $(WORK)/faults/utilization.log
	DATABASE=$(RESULTS)/3_place.odb FAULT_DATABASE=$(WORK)/faults/outline.odb \
		$(OPENROAD) tests/cases/outline_fault.tcl > $(WORK)/faults/build_outline.log
	! DATABASE=$(WORK)/faults/outline.odb SYNTH_STAT=$(REPORTS)/synth_stat.txt \
		$(OPENROAD) flow/utilization.tcl > $(WORK)/faults/outline.log
	grep -q "FAIL core aspect ratio 3.00 to 1 is outside 2.4 to 2.6" $(WORK)/faults/outline.log
	@echo "planted faults: the floorplan, constraint, scan, utilization and outline checks fail as they must"

# Both project reports on the clock tree must fail on a database with planted delays.
check-tree-faults: cts
	mkdir -p $(WORK)/faults
	DATABASE=$(RESULTS)/4_cts.odb FAULT_DATABASE=$(WORK)/faults/lanes.odb \
		$(OPENROAD) tests/cases/lane_fault.tcl > $(WORK)/faults/build_lanes.log
	! DATABASE=$(WORK)/faults/lanes.odb SDC=constraints/iex_func.sdc VIEWS=$(WORK)/views CORNER=ss_100C_1v60 \
		$(OPENROAD) flow/lane_skew.tcl > $(WORK)/faults/lane_skew.log
	grep -q "FAIL west ss_100C_1v60 rising late spread" $(WORK)/faults/lane_skew.log
	grep -q "FAIL east ss_100C_1v60 rising tx_data\[7\] switches" $(WORK)/faults/lane_skew.log
	DATABASE=$(RESULTS)/4_cts.odb FAULT_DATABASE=$(WORK)/faults/tx_clk.odb \
		$(OPENROAD) tests/cases/tx_clk_fault.tcl > $(WORK)/faults/build_tx_clk.log
	! DATABASE=$(WORK)/faults/tx_clk.odb SDC=constraints/iex_func.sdc VIEWS=$(WORK)/views CORNER=ss_100C_1v60 \
		$(OPENROAD) flow/lane_skew.tcl > $(WORK)/faults/lane_skew_tx_clk.log
	grep -q "tx_clk rise .* through .*fault_tx_clk_delay" $(WORK)/faults/lane_skew_tx_clk.log
	grep -q "FAIL east ss_100C_1v60 rising tx_data\[0\] switches .* before tx_clk" $(WORK)/faults/lane_skew_tx_clk.log
	@echo "planted faults: the lane skew report fails as it must"

check-scan: place
	DATABASE=$(RESULTS)/3_place.odb $(OPENROAD) flow/check_scan.tcl

# proof of the east lanes' edge pairing, which the timing exceptions rest on
FORMAL := build/formal
check-formal:
	sby -f --prefix $(FORMAL)/east_pairing tests/formal/east_pairing.sby

# The proof must fail with the falling-edge flop on the rising edge, and with tx_clk inverted.
check-formal-fault:
	mkdir -p $(FORMAL)/fault $(FORMAL)/clock_fault
	sed 's/\.CLK_N   (clk),/.CLK_N   (!clk),/' rtl/iex_ddr_out.sv > $(FORMAL)/fault/iex_ddr_out.sv
	grep -q 'CLK_N   (!clk)' $(FORMAL)/fault/iex_ddr_out.sv
	sed 's#^rtl/iex_ddr_out.sv#iex_ddr_out.sv $(FORMAL)/fault/iex_ddr_out.sv#' tests/formal/east_pairing.sby \
		> $(FORMAL)/fault/east_pairing.sby
	! sby -f --prefix $(FORMAL)/fault/east_pairing $(FORMAL)/fault/east_pairing.sby prove > $(FORMAL)/fault/sby.log
	grep -q "DONE (FAIL" $(FORMAL)/fault/sby.log
	sed "s/\.B (1'b0)/.B (1'b1)/" rtl/iex_clock_forward.sv > $(FORMAL)/clock_fault/iex_clock_forward.sv
	grep -q "\.B (1'b1)" $(FORMAL)/clock_fault/iex_clock_forward.sv
	sed 's#^rtl/iex_clock_forward.sv#iex_clock_forward.sv $(FORMAL)/clock_fault/iex_clock_forward.sv#' \
		tests/formal/east_pairing.sby > $(FORMAL)/clock_fault/east_pairing.sby
	! sby -f --prefix $(FORMAL)/clock_fault/east_pairing $(FORMAL)/clock_fault/east_pairing.sby prove \
		> $(FORMAL)/clock_fault/sby.log
	grep -q "DONE (FAIL" $(FORMAL)/clock_fault/sby.log
	@echo "planted faults: the east pairing proof fails as it must"

# proofs that five mutants of sign-off's draw, which the bench does not catch, change no output, or for
# timing_sweep only how early the status bit sweep_seen rises; timing_pairs proves the pairing of the timing
# loop's edges that timing_sweep takes as given
# Each miter holds the RTL against a copy with exactly that mutant, which the miter's .sby file reads from
# $(MITERS)/rtl. A counterexample, an undecided proof or a time-out fails the target.
MITERS := build/mutant_miters
MITER_NAMES := east_root detector_reset core_seen rx_run timing_sweep timing_pairs

mutant-rtl:
	mkdir -p $(MITERS)/rtl
	sed -e 's/^module iex_top #(/module iex_top_mutant #(/' \
		-e "/^  iex_clock_mux u_rx_east_mux (/,/^  );/s/(test_mode),/(1'b0),/" rtl/iex_top.sv > $(MITERS)/rtl/east_root.sv
	sed -e 's/^module iex_cp_detector (/module iex_cp_detector_mutant (/' \
		-e "/^      lag_second_middle <= '0;$$/d" \
		-e '/^      lag_second_middle <= lag_second_factor \* lagged_q_middle;$$/d' \
		-e 's/^  logic               lag_subtract;$$/&\n\n  always_ff @(posedge clk) begin/' \
		-e 's/@(posedge clk) begin$$/&\n    lag_second_middle <= lag_second_factor * lagged_q_middle;\n  end/' \
		rtl/iex_cp_detector.sv > $(MITERS)/rtl/detector_reset.sv
	sed -e 's/^module iex_reset_sync (/module iex_reset_sync_mutant (/' \
		-e "/^      meta <= 1'b[01];$$/d" \
		-e "s/^  \/\/ scan drives every reset from its pin/  always_ff @(posedge clk) begin\n    meta <= 1'b1;\n  end\n\n&/" \
		rtl/iex_reset_sync.sv > $(MITERS)/rtl/core_seen.sv
	sed -e 's/^module iex_rx #(/module iex_rx_mutant #(/' \
		-e "s/^  assign run_next = !accepted ? '0 : (run == RUN_BITS'(RUN_FULL)) ? run : run + 1'b1;$$/  assign run_next = !accepted ? '0 : ((run == RUN_BITS'(RUN_FULL)) ? run : run + 1'b1) | RUN_BITS'(64);/" \
		rtl/iex_rx.sv > $(MITERS)/rtl/rx_run.sv
	sed -e 's/^module iex_timing_loop #(/module iex_timing_loop_mutant #(/' \
		-e "/^      sweep_seen <= 1'b0;$$/d" -e '/^      sweep_seen <= sweep_seen || stream_sweep;$$/d' \
		-e 's/^  \/\/ decision at the last sample of the peak bin/  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      sweep_seen <= 1'"'"'b0;\n    end else if (!phase) begin\n      sweep_seen <= sweep_seen || stream_sweep;\n    end\n  end\n\n&/' \
		rtl/iex_timing_loop.sv > $(MITERS)/rtl/timing_sweep.sv
	test "$$(diff rtl/iex_top.sv $(MITERS)/rtl/east_root.sv | grep -c "^> *.select   (1'b0),")" = 1
	test "$$(diff rtl/iex_cp_detector.sv $(MITERS)/rtl/detector_reset.sv | grep -c '^[<>] .*lag_second_middle <=')" = 3
	test "$$(diff rtl/iex_reset_sync.sv $(MITERS)/rtl/core_seen.sv | grep -c '^[<>] .*meta <= ')" = 3
	test "$$(diff rtl/iex_rx.sv $(MITERS)/rtl/rx_run.sv | grep -c "^> .* | RUN_BITS'(64);$$")" = 1
	test "$$(grep -c '^ *sweep_seen <= ' $(MITERS)/rtl/timing_sweep.sv)" = 2
	test "$$(diff rtl/iex_timing_loop.sv $(MITERS)/rtl/timing_sweep.sv | grep -c '^[<>]')" = 10
	test "$$(diff rtl/iex_timing_loop.sv $(MITERS)/rtl/timing_sweep.sv | grep -c '^> .*else if (!phase) begin')" = 1

check-mutant-proofs: mutant-rtl
	status=0; \
	for miter in $(MITER_NAMES); do \
		sby -f --prefix $(MITERS)/$$miter tests/formal/miter_$$miter.sby prove > $(MITERS)/$$miter.log 2>&1; \
		grep -q "DONE (PASS, rc=0)" $(MITERS)/$$miter.log && echo "PASS $$miter" || { echo "FAIL $$miter"; status=1; }; \
	done; exit $$status

# Each miter must fail on a counterexample with its planted fault: a change that does reach an output, for
# core_seen the assumption on test_mode left out, for rx_run bit 5 set in place of bit 6, for timing_sweep a
# sweep_seen that falls again, and for timing_pairs the assumption on scan_en left out.
check-mutant-proofs-fault: mutant-rtl
	sed "/^  iex_clock_mux u_rx_east_mux (/,/^  );/s/(1'b0),/(1'b1),/" $(MITERS)/rtl/east_root.sv \
		> $(MITERS)/rtl/east_root_fault.sv
	sed -e 's/^module iex_cp_detector (/module iex_cp_detector_mutant (/' -e "/^        tag\[stage\] <= '0;$$/d" \
		rtl/iex_cp_detector.sv > $(MITERS)/rtl/detector_reset_fault.sv
	sed "s/ | RUN_BITS'(64);$$/ | RUN_BITS'(32);/" $(MITERS)/rtl/rx_run.sv > $(MITERS)/rtl/rx_run_fault.sv
	sed 's/^      sweep_seen <= sweep_seen || stream_sweep;$$/      sweep_seen <= stream_sweep;/' \
		$(MITERS)/rtl/timing_sweep.sv > $(MITERS)/rtl/timing_sweep_fault.sv
	grep -q "select   (1'b1)," $(MITERS)/rtl/east_root_fault.sv
	! grep -q "tag\[stage\] <= '0;" $(MITERS)/rtl/detector_reset_fault.sv
	grep -q " | RUN_BITS'(32);$$" $(MITERS)/rtl/rx_run_fault.sv
	grep -q '^      sweep_seen <= stream_sweep;$$' $(MITERS)/rtl/timing_sweep_fault.sv
	status=0; \
	for miter in $(MITER_NAMES); do \
		sby -f --prefix $(MITERS)/$$miter tests/formal/miter_$$miter.sby fault > $(MITERS)/$${miter}_fault.log 2>&1; \
		grep -q "DONE (FAIL, rc=2)" $(MITERS)/$${miter}_fault.log && echo "planted fault: $$miter fails as it must" || \
			{ echo "FAIL $$miter shows no counterexample with its planted fault"; status=1; }; \
	done; exit $$status

# setup at the slow corner, with placement parasitics
timing: place
	DATABASE=$(RESULTS)/3_place.odb SDC=constraints/iex_func.sdc VIEWS=$(WORK)/views $(OPENROAD) flow/report_timing.tcl \
		> $(REPORTS)/3_place_timing.rpt
	grep -A14 "group core_clk" $(REPORTS)/3_place_timing.rpt

early: place
	signoff run signoff/iex.toml --early $(RESULTS)/3_place.odb --out build/signoff/iex.early

bench:
	signoff run signoff/iex.toml --only lock,design,bench --out build/signoff/bench

# the reference model's own tests, the testbench, its coverage and the mutants
ci-function:
	python3 -m unittest discover -s model/tests
	python3 model/make_cases.py --check
	signoff run signoff/iex.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci: ci-function check-bench-fault check-reset-crossings check-reset-crossings-fault check-formal check-formal-fault \
	check-place early check-floorplan check-scan check-faults

# The bench's threshold_idle case on a planted fault in the detector's metric (two too high on every sample), which
# only that case's largest idle bin shows: the bench, built with Verilator on a copy of the RTL with the fault, must
# fail the case with an output word that differs from the model's, and the same build of the RTL as it is must pass.
check-bench-fault:
	python3 tests/bench_fault.py --patch tests/cases/metric_carry_fault.patch --case threshold_idle \
		--expect 'slot [0-9]+: port [0-9a-fx]+, model' --out build/bench_fault/metric_carry

# reset assertions into holding flops that the reset does not clear, on the elaborated RTL
check-reset-crossings:
	mkdir -p build/reset_crossings
	python3 tests/reset_crossings.py --report build/reset_crossings/report.txt | tail -n 2

# The first fault restores the register file's reset structure of release 1.0, in which reg_rst_n set the core's
# acknowledge at once and so reached the configuration registers' load enable. The second restores the port of
# release 1.1, in which rx_rst_n and core_rst_n cleared a read's STATUS fields and set its config_pending at once,
# between reg_clk edges.
check-reset-crossings-fault:
	rm -rf build/reset_crossings/fault && mkdir -p build/reset_crossings/fault
	cp -r rtl design.json build/reset_crossings/fault/
	patch -s -p1 -d build/reset_crossings/fault < tests/cases/reset_crossings_fault.patch
	! python3 tests/reset_crossings.py --rtl-dir build/reset_crossings/fault > build/reset_crossings/fault/check.log
	grep -q "FAIL: reg_rst_n reaches threshold\[0\]" build/reset_crossings/fault/check.log
	grep -q "FAIL: rx_rst_n reaches u_regs.status_capture" build/reset_crossings/fault/check.log
	grep -q "FAIL: core_rst_n reaches reg_rdata" build/reset_crossings/fault/check.log
	grep "crossings into holding flops" build/reset_crossings/fault/check.log
	rm -rf build/reset_crossings/port_fault && mkdir -p build/reset_crossings/port_fault
	cp -r rtl design.json build/reset_crossings/port_fault/
	patch -s -p1 -d build/reset_crossings/port_fault < tests/cases/reset_crossings_port_fault.patch
	! python3 tests/reset_crossings.py --rtl-dir build/reset_crossings/port_fault > build/reset_crossings/port_fault/check.log
	grep -q "FAIL: rx_rst_n reaches reg_rdata\[8\] through u_regs.rdata_status" build/reset_crossings/port_fault/check.log
	grep -q "FAIL: core_rst_n reaches reg_rdata\[3\] through core_rst_n, u_reg_core_rst_sync.release_n" \
		build/reset_crossings/port_fault/check.log
	grep "crossings into holding flops" build/reset_crossings/port_fault/check.log

# placement view for the README
picture: place
	PICTURE_DB=$(RESULTS)/3_place.odb PICTURE_FILE=$(CURDIR)/runs/layout_place.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/picture.tcl

picture-final: gds
	PICTURE_DB=$(RESULTS)/6_final.odb PICTURE_FILE=$(CURDIR)/runs/layout_final.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/picture.tcl

# sign-off, then the project's own checks on the final database with sign-off's parasitics
# The hand-off views, the timing models among them, are built first, since sign-off compares the committed views
# with them. Sign-off and the checks both run to the end, and the target fails if either does.
PARASITICS := build/signoff/iex/parasitics
CHECKS := build/checks
JOBS ?= 8
CORNER_SPEFS := SPEF_SLOW=$(PARASITICS)/ss_100C_1v60.spef SPEF_FAST=$(PARASITICS)/ff_n40C_1v95.spef \
	SPEF_TYPICAL=$(PARASITICS)/tt_025C_1v80.spef

signoff: gds handoff
	status=0; signoff run signoff/iex.toml || status=1; $(MAKE) --no-print-directory checks || status=1; exit $$status

checks:
	mkdir -p $(CHECKS)
	status=0; \
	for check in clock-report lane-skew utilization scan-shift reset-fourstate check-handoff-sdc sram-margin gate-latency; do \
		$(MAKE) --no-print-directory $$check > $(CHECKS)/$$check.log 2>&1 && echo "PASS $$check" || { echo "FAIL $$check"; status=1; }; \
	done; exit $$status

clock-report:
	DATABASE=$(RESULTS)/6_final.odb SDC=constraints/iex_func.sdc VIEWS=$(WORK)/views $(CORNER_SPEFS) \
		$(OPENROAD) flow/clock_report.tcl

# one corner per session with its own parasitics, and the corners' tables together in one file for the run record
LANE_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
lane-skew:
	rm -rf $(CHECKS)/lane_skew $(CHECKS)/lane_skew.txt
	mkdir -p $(CHECKS)/lane_skew
	status=0; \
	for corner in $(LANE_CORNERS); do \
		DATABASE=$(RESULTS)/6_final.odb SDC=constraints/iex_func.sdc VIEWS=$(WORK)/views CORNER=$$corner \
			SPEF=$(PARASITICS)/$$corner.spef TABLE=$(CHECKS)/lane_skew/$$corner.txt \
			$(OPENROAD) flow/lane_skew.tcl || status=1; \
	done; \
	cat $(foreach corner,$(LANE_CORNERS),$(CHECKS)/lane_skew/$(corner).txt) > $(CHECKS)/lane_skew.txt || status=1; \
	exit $$status

utilization:
	DATABASE=$(RESULTS)/6_final.odb SYNTH_STAT=$(REPORTS)/synth_stat.txt $(OPENROAD) flow/utilization.tcl

scan-shift:
	python3 tests/scan_shift.py $(RESULTS)/6_final.v --chains $(RESULTS)/scan_chains.txt --out $(CHECKS)/scan_shift

# latency at eight core_clk phases, with delays from sign-off's parasitics at the slow and fast corners
gate-latency:
	mkdir -p $(CHECKS)/gate_latency
	DATABASE=$(RESULTS)/6_final.odb SDC=constraints/iex_func.sdc VIEWS=$(WORK)/views \
		SPEF_SLOW=$(PARASITICS)/ss_100C_1v60.spef SPEF_FAST=$(PARASITICS)/ff_n40C_1v95.spef \
		SDF_SLOW=$(CHECKS)/gate_latency/slow.sdf SDF_FAST=$(CHECKS)/gate_latency/fast.sdf $(OPENROAD) flow/write_sdf.tcl
	python3 tests/gate_latency.py $(RESULTS)/6_final.v --sdf-slow $(CHECKS)/gate_latency/slow.sdf \
		--sdf-fast $(CHECKS)/gate_latency/fast.sdf --out $(CHECKS)/gate_latency --jobs $(JOBS)

# worst slack out of and into each SRAM macro in both modes, against the margins that the typical-only macro views
# call for (flow/sram_margin.tcl), one mode and corner a session
SRAM_CORNERS := ss_100C_1v60 ff_n40C_1v95
SRAM_MARGIN = DATABASE=$(RESULTS)/6_final.odb VIEWS=$(WORK)/views PDK_ROOT=$(PDK_ROOT) \
	openroad -no_init -no_splash -threads 4 -exit flow/sram_margin.tcl
sram-margin:
	rm -rf $(CHECKS)/sram_margin $(CHECKS)/sram_margin.txt
	mkdir -p $(CHECKS)/sram_margin
	status=0; \
	for mode in func shift; do for corner in $(SRAM_CORNERS); do \
		MODE=$$mode CORNER=$$corner SDC=constraints/iex_$$mode.sdc SPEF=$(PARASITICS)/$$corner.spef \
			TABLE=$(CHECKS)/sram_margin/$${mode}_$$corner.txt $(SRAM_MARGIN) \
			> $(CHECKS)/sram_margin/$${mode}_$$corner.log 2>&1 || status=1; \
		grep -E '^(FAIL|sram margin:)' $(CHECKS)/sram_margin/$${mode}_$$corner.log || status=1; \
	done; done; \
	cat $(foreach mode,func shift,$(foreach corner,$(SRAM_CORNERS),$(CHECKS)/sram_margin/$(mode)_$(corner).txt)) \
		> $(CHECKS)/sram_margin.txt || status=1; \
	exit $$status

# planted fault: 2.5 ns of setup uncertainty on core_clk takes the read paths of the hold macros below their margin
# of 0.4 ns at ss, and the check has to fail on them
sram-margin-fault:
	mkdir -p $(CHECKS)/sram_margin_fault
	{ cat constraints/iex_func.sdc; echo 'set_clock_uncertainty -setup 2.5 [get_clocks core_clk]'; } \
		> $(CHECKS)/sram_margin_fault/fault.sdc
	! MODE=func CORNER=ss_100C_1v60 SDC=$(CHECKS)/sram_margin_fault/fault.sdc SPEF=$(PARASITICS)/ss_100C_1v60.spef \
		TABLE=$(CHECKS)/sram_margin_fault/fault.txt $(SRAM_MARGIN) > $(CHECKS)/sram_margin_fault/fault.log 2>&1
	grep -q '^FAIL u_hold2/u_macro out setup: worst slack' $(CHECKS)/sram_margin_fault/fault.log
	grep '^sram margin: ' $(CHECKS)/sram_margin_fault/fault.log

reset-fourstate:
	python3 tests/reset_fourstate.py $(RESULTS)/6_final.v --out $(CHECKS)/reset_fourstate

clean-flow:
	rm -rf $(WORK)

include flow/eco.mk flow/model.mk flow/handoff.mk flow/reports.mk
