# timing model of the block, one Liberty view per corner, and its check against the flat netlist
# Each session loads one corner and runs on two threads, so corners may run side by side with make -j.
# The models are built before the sign-off run, which compares the committed models with them, so their parasitics
# come from a sign-off extraction of their own (signoff run --only parasitics), which has its own folder.
MODEL_DIR ?= build/model
MODEL_DATABASE ?= $(RESULTS)/6_final.odb
# The flat view reads the hand-off's netlist, which holds every instance of the layout: the flow's 6_final.v lacks
# the antenna diodes that the SPEF names, and read_spef then refuses it.
MODEL_NETLIST ?= build/handoff/iex_top.v
EXTRACTION := build/signoff/extraction
MODEL_PARASITICS ?= $(EXTRACTION)/parasitics
MODEL_LEF ?= $(MODEL_DIR)/iex_top.lef
MODEL_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
MODELS := $(foreach corner,$(MODEL_CORNERS),$(MODEL_DIR)/iex_top_$(corner).lib)
MODEL_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
MODEL_STA := sta -no_init -no_splash -threads 2 -exit
MODEL_INPUTS := DATABASE=$(MODEL_DATABASE) VIEWS=$(WORK)/views PDK_ROOT=$(PDK_ROOT)
LINK_CHECK := $(MODEL_DIR)/link_check
LINK_TIMING_DOC ?= doc/link_timing.rst

.PHONY: extraction timing-model check-link-model check-link-model-fault link-timing

$(MODEL_NETLIST):
	@echo "FAIL $@ is missing: make handoff writes it"; exit 1

# The run empties its folder, and the SPEF of every corner is checked for afterwards.
$(EXTRACTION)/extraction.stamp: $(MODEL_DATABASE)
	mkdir -p $(dir $(EXTRACTION))
	signoff run signoff/iex.toml --only parasitics --out $(EXTRACTION) > $(EXTRACTION).log 2>&1 || \
		{ tail -n 20 $(EXTRACTION).log; exit 1; }
	for corner in $(MODEL_CORNERS); do test -s $(MODEL_PARASITICS)/$$corner.spef || \
		{ echo "FAIL the extraction wrote no $$corner.spef"; exit 1; }; done
	touch $@

extraction: $(EXTRACTION)/extraction.stamp

timing-model: $(MODELS)

.SECONDARY: $(foreach corner,$(MODEL_CORNERS),$(MODEL_DIR)/shift/iex_top_$(corner).lib)

# scan_clk reaches the registers in shift mode only, so each corner's model takes its insertion from a shift-mode
# session.
$(MODEL_DIR)/shift/iex_top_%.lib: $(MODEL_DATABASE) $(EXTRACTION)/extraction.stamp constraints/iex_shift.sdc \
		flow/timing_model.tcl $(VIEWS)
	mkdir -p $(@D)
	CORNER=$* MODE=shift SPEF=$(MODEL_PARASITICS)/$*.spef SDC=constraints/iex_shift.sdc MODEL=$@ $(MODEL_INPUTS) \
		$(MODEL_OPENROAD) flow/timing_model.tcl > $(@:.lib=.log)

$(MODEL_DIR)/iex_top_%.lib: $(MODEL_DIR)/shift/iex_top_%.lib $(MODEL_DATABASE) $(EXTRACTION)/extraction.stamp \
		constraints/iex_func.sdc flow/timing_model.tcl $(VIEWS)
	CORNER=$* MODE=func SPEF=$(MODEL_PARASITICS)/$*.spef SDC=constraints/iex_func.sdc SHIFT_MODEL=$< MODEL=$@ \
		$(MODEL_INPUTS) $(MODEL_OPENROAD) flow/timing_model.tcl > $(@:.lib=.log)
	tail -n 1 $(@:.lib=.log)

# abstract view for the check, where no other is given
$(MODEL_DIR)/iex_top.lef: $(MODEL_DATABASE)
	mkdir -p $(@D)
	echo "read_db $(MODEL_DATABASE); write_abstract_lef -bloat_occupied_layers $@" > $(MODEL_DIR)/abstract_lef.tcl
	$(MODEL_OPENROAD) $(MODEL_DIR)/abstract_lef.tcl > $(MODEL_DIR)/abstract_lef.log

# figures of the flat netlist with sign-off's parasitics, and of the model as a macro in an empty top
$(LINK_CHECK)/flat_%.txt: $(MODEL_NETLIST) $(EXTRACTION)/extraction.stamp flow/check_link_model.tcl $(VIEWS)
	mkdir -p $(@D)
	VIEW=flat CORNER=$* NETLIST=$(MODEL_NETLIST) SPEF=$(MODEL_PARASITICS)/$*.spef VIEWS=$(WORK)/views \
		PDK_ROOT=$(PDK_ROOT) FIGURES=$@ $(MODEL_STA) flow/check_link_model.tcl > $(@:.txt=.log) || \
		{ grep FAIL $(@:.txt=.log); rm -f $@; exit 1; }

LINK_MODEL_INPUTS := TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef LEF=$(MODEL_LEF) \
	PDK_ROOT=$(PDK_ROOT) VIEW=model

check-link-model: $(MODELS) $(MODEL_LEF) $(foreach corner,$(MODEL_CORNERS),$(LINK_CHECK)/flat_$(corner).txt)
	status=0; \
	for corner in $(MODEL_CORNERS); do \
		CORNER=$$corner MODEL=$(MODEL_DIR)/iex_top_$$corner.lib FLAT_FIGURES=$(LINK_CHECK)/flat_$$corner.txt \
			FIGURES=$(LINK_CHECK)/model_$$corner.txt $(LINK_MODEL_INPUTS) $(MODEL_OPENROAD) flow/check_link_model.tcl \
			> $(LINK_CHECK)/model_$$corner.log || status=1; \
		grep -E "^(FAIL|link model)" $(LINK_CHECK)/model_$$corner.log; \
	done; exit $$status

# The check must fail on a copy of the slow model whose rx_data[5] setup on the rising edge is 0.1 ns smaller, on
# one that has lost tx_data[9]'s arc from the falling edge, and on the model as write_timing_model leaves it,
# with the tx_clk edges that the forwarded clock never makes.
LINK_FAULTS := $(LINK_CHECK)/faults
LINK_FAULT_CHECK := CORNER=ss_100C_1v60 FLAT_FIGURES=$(LINK_CHECK)/flat_ss_100C_1v60.txt $(LINK_MODEL_INPUTS) \
	$(MODEL_OPENROAD) flow/check_link_model.tcl
check-link-model-fault: $(MODEL_DIR)/iex_top_ss_100C_1v60.lib $(MODEL_LEF) $(LINK_CHECK)/flat_ss_100C_1v60.txt
	mkdir -p $(LINK_FAULTS)
	awk '/^    pin\(/ { pin = /"rx_data\[5\]"/ } pin && /timing_type : setup_rising;/ { arc = 1 } \
		arc && /rise_constraint/ { table = 1 } \
		table && /values/ { split($$0, part, "\""); sub(part[2], sprintf("%.5f", part[2] - 0.1)); arc = table = 0 } \
		{ print }' $< > $(LINK_FAULTS)/shifted_arc.lib
	test "$$(diff $< $(LINK_FAULTS)/shifted_arc.lib | grep -c '^> *values')" = 1
	! MODEL=$(LINK_FAULTS)/shifted_arc.lib FIGURES=$(LINK_FAULTS)/shifted_arc.txt $(LINK_FAULT_CHECK) \
		> $(LINK_FAULTS)/shifted_arc.log
	grep -q "FAIL west.setup.rising.rx_data\[5\].rise: model .* difference +0\." $(LINK_FAULTS)/shifted_arc.log
	awk '/^    pin\(/ { pin = /"tx_data\[9\]"/ } pin && /^      timing\(\) {/ { arc = $$0; held = 1; next } \
		held { arc = arc "\n" $$0; if (/^      }/) { held = 0; if (arc !~ /falling_edge/) print arc }; next } \
		{ print }' $< > $(LINK_FAULTS)/lost_arc.lib
	test "$$(diff $< $(LINK_FAULTS)/lost_arc.lib | grep -c 'timing_type : falling_edge')" = 1
	! MODEL=$(LINK_FAULTS)/lost_arc.lib FIGURES=$(LINK_FAULTS)/lost_arc.txt $(LINK_FAULT_CHECK) \
		> $(LINK_FAULTS)/lost_arc.log
	grep -q "FAIL the model gives no figure east.falling.tx_data\[9\].rise" $(LINK_FAULTS)/lost_arc.log
	! MODEL=$(<:.lib=_raw.lib) FIGURES=$(LINK_FAULTS)/raw.txt $(LINK_FAULT_CHECK) > $(LINK_FAULTS)/raw.log
	grep -q "FAIL the model view gives tx_clk a rise from rx_clk's falling edge" $(LINK_FAULTS)/raw.log
	@echo "planted faults: the link model check fails as it must"

# the link timing table of the integration notes, from the flat figures of every corner
# The table says that the model matches these figures, so it is written only after the check has passed.
link-timing: check-link-model flow/link_timing.tcl
	tclsh flow/link_timing.tcl $(LINK_TIMING_DOC) $(foreach corner,$(MODEL_CORNERS),$(LINK_CHECK)/flat_$(corner).txt)
