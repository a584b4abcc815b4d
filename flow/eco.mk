# ECO on the routed database
# The ECO reads the router's filled database, 5_3_fillcell.odb, which stays as it is. The first stage renames nets
# that share a name with a cell (flow/eco.tcl), the second repairs slew on the routed wires (flow/eco_slew.tcl), and
# the third cuts the nets still over the slew target along their routed paths (flow/eco_split.tcl), and the fourth
# moves an east stage's xor beside its driver and splits clock leaves over the clock slew target (flow/eco_east.tcl).
# The last result takes the place of 5_route.odb, which the finish stage reads.
.PHONY: eco

ECO_RCX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb flow/eco.tcl
	DATABASE=$< OUTPUT=$@ $(OPENROAD) flow/eco.tcl > $(LOGS)/5_4_eco.log
	grep "^eco:" $(LOGS)/5_4_eco.log

ECO_RCX_RULES_FAST := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
ECO_HOLD_MARGIN ?= 0.03
# The clock step of the second closure run ran at 12 threads, and detailed routing's result can follow the count.
ECO_CLOCK_OPENROAD := openroad -no_init -no_splash -threads 12 -exit

$(RESULTS)/5_5_eco_slew.odb: $(RESULTS)/5_4_eco.odb flow/eco_slew.tcl flow/eco_route.sh flow/slew_repair.tcl flow/padding.tcl \
		constraints/iex_func.sdc constraints/iex_flow.sdc constraints/iex_shift.sdc $(VIEWS)
	STEP=extract CORNER=ss DATABASE=$< SPEF=$(RESULTS)/5_5_eco_slew.spef RCX_RULES=$(ECO_RCX_RULES) \
		$(OPENROAD) flow/eco_slew.tcl > $(LOGS)/5_5_eco_slew_extract.log
	STEP=extract CORNER=ff DATABASE=$< SPEF=$(RESULTS)/5_5_eco_slew_fast.spef RCX_RULES=$(ECO_RCX_RULES_FAST) \
		$(OPENROAD) flow/eco_slew.tcl > $(LOGS)/5_5_eco_slew_extract_fast.log
	STEP=repair DATABASE=$< SPEF=$(RESULTS)/5_5_eco_slew.spef OUTPUT=$(RESULTS)/5_5_eco_slew_repair.odb \
		SDC=constraints/iex_flow.sdc $(HOLD_SETUP) $(OPENROAD) flow/eco_slew.tcl > $(LOGS)/5_5_eco_slew_repair.log
	grep "^eco slew:" $(LOGS)/5_5_eco_slew_repair.log
	STEP=hold MODE=func HOLD_MARGIN=$(ECO_HOLD_MARGIN) DATABASE=$(RESULTS)/5_5_eco_slew_repair.odb \
		SPEF=$(RESULTS)/5_5_eco_slew_fast.spef OUTPUT=$(RESULTS)/5_5_eco_slew_func.odb SDC=constraints/iex_flow.sdc \
		$(HOLD_SETUP) $(OPENROAD) flow/eco_slew.tcl > $(LOGS)/5_5_eco_slew_hold_func.log
	grep "^eco slew:" $(LOGS)/5_5_eco_slew_hold_func.log
	STEP=hold MODE=shift HOLD_MARGIN=$(ECO_HOLD_MARGIN) DATABASE=$(RESULTS)/5_5_eco_slew_func.odb \
		SPEF=$(RESULTS)/5_5_eco_slew_fast.spef OUTPUT=$(RESULTS)/5_5_eco_slew_shift.odb SDC=constraints/iex_shift.sdc \
		$(HOLD_SETUP) $(OPENROAD) flow/eco_slew.tcl > $(LOGS)/5_5_eco_slew_hold_shift.log
	grep "^eco slew:" $(LOGS)/5_5_eco_slew_hold_shift.log
	flow/eco_route.sh $(LOGS)/5_5_eco_slew_route.log env STEP=route ANTENNAS_LEFT=1 \
		DATABASE=$(RESULTS)/5_5_eco_slew_shift.odb OUTPUT=$(RESULTS)/5_5_eco_slew_routed.odb REPORTS_DIR=$(REPORTS) \
		$(OPENROAD) flow/eco_slew.tcl
	grep "^eco slew:" $(LOGS)/5_5_eco_slew_route.log
	flow/eco_route.sh $(LOGS)/5_5_eco_slew_clock.log env STEP=clock DATABASE=$(RESULTS)/5_5_eco_slew_routed.odb \
		OUTPUT=$@ REPORTS_DIR=$(REPORTS) $(ECO_CLOCK_OPENROAD) flow/eco_slew.tcl
	grep "^eco slew:" $(LOGS)/5_5_eco_slew_clock.log
	rm -f $(RESULTS)/5_5_eco_slew*.spef $(RESULTS)/5_5_eco_slew_repair.odb $(RESULTS)/5_5_eco_slew_func.odb \
		$(RESULTS)/5_5_eco_slew_shift.odb $(RESULTS)/5_5_eco_slew_routed.odb

# Sign-off's extraction read some pins up to a few per cent slower than this stage's, hence a target under 0.5 ns.
ECO_SLEW_TARGET ?= 0.47
ECO_SPLIT := SLEW_TARGET=$(ECO_SLEW_TARGET) SPLIT_LENGTH=400 SPLIT_MIN=300 CLUSTER=60

$(RESULTS)/5_6_eco_split.odb: $(RESULTS)/5_5_eco_slew.odb flow/eco_split.tcl flow/eco_slew.tcl flow/eco_route.sh flow/slew_repair.tcl \
		flow/padding.tcl constraints/iex_func.sdc constraints/iex_flow.sdc $(VIEWS)
	STEP=extract CORNER=ss DATABASE=$< SPEF=$(RESULTS)/5_6_eco_split.spef RCX_RULES=$(ECO_RCX_RULES) \
		$(OPENROAD) flow/eco_slew.tcl > $(LOGS)/5_6_eco_split_extract.log
	DATABASE=$< SPEF=$(RESULTS)/5_6_eco_split.spef OUTPUT=$(RESULTS)/5_6_eco_split_placed.odb \
		SDC=constraints/iex_flow.sdc $(ECO_SPLIT) $(HOLD_SETUP) $(OPENROAD) flow/eco_split.tcl > $(LOGS)/5_6_eco_split.log
	grep "^eco split:" $(LOGS)/5_6_eco_split.log
	flow/eco_route.sh $(LOGS)/5_6_eco_split_route.log env STEP=route DATABASE=$(RESULTS)/5_6_eco_split_placed.odb \
		OUTPUT=$@ REPORTS_DIR=$(REPORTS) $(OPENROAD) flow/eco_slew.tcl
	grep "^eco slew:" $(LOGS)/5_6_eco_split_route.log
	rm -f $(RESULTS)/5_6_eco_split.spef $(RESULTS)/5_6_eco_split_placed.odb

ECO_RCX_RULES_TYPICAL := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
# Sign-off judges clock pins at tt against 150 ps; the target leaves room for its own extraction. The forwarded
# clock's clkbuf_1 stays where its xor lies within 10 um. The route step's routing can leave an antenna violation
# on a neighbour that it reroutes (a trial on 5_4_eco.odb left one on a scan_clk branch after two rounds of
# repair); the clock step of flow/eco_slew.tcl, whose global route and two rounds of repair follow, then takes it.
ECO_EAST := CLOCK_SLEW_TARGET=0.13 XOR_REACH=10 LEAF_GAP=60

$(RESULTS)/5_7_eco_east.odb: $(RESULTS)/5_6_eco_split.odb flow/eco_east.tcl flow/eco_slew.tcl flow/eco_route.sh flow/padding.tcl \
		constraints/iex_func.sdc $(VIEWS)
	STEP=extract CORNER=tt DATABASE=$< SPEF=$(RESULTS)/5_7_eco_east.spef RCX_RULES=$(ECO_RCX_RULES_TYPICAL) \
		$(OPENROAD) flow/eco_slew.tcl > $(LOGS)/5_7_eco_east_extract.log
	DATABASE=$< SPEF=$(RESULTS)/5_7_eco_east.spef OUTPUT=$(RESULTS)/5_7_eco_east_placed.odb \
		SDC=constraints/iex_func.sdc $(ECO_EAST) $(HOLD_SETUP) $(OPENROAD) flow/eco_east.tcl > $(LOGS)/5_7_eco_east.log
	grep "^eco east:" $(LOGS)/5_7_eco_east.log
	if grep -q "^eco east: nothing to change" $(LOGS)/5_7_eco_east.log; then \
		cp $< $@; \
	else \
		flow/eco_route.sh $(LOGS)/5_7_eco_east_route.log env STEP=route ANTENNAS_LEFT=1 \
			DATABASE=$(RESULTS)/5_7_eco_east_placed.odb OUTPUT=$(RESULTS)/5_7_eco_east_routed.odb \
			REPORTS_DIR=$(REPORTS) $(OPENROAD) flow/eco_slew.tcl && \
		grep "^eco slew:" $(LOGS)/5_7_eco_east_route.log && \
		if grep -q "^eco slew: 0 routing violations, 0 antenna violations" $(LOGS)/5_7_eco_east_route.log; then \
			cp $(RESULTS)/5_7_eco_east_routed.odb $@; \
		else \
			flow/eco_route.sh $(LOGS)/5_7_eco_east_clock.log env STEP=clock DATABASE=$(RESULTS)/5_7_eco_east_routed.odb \
				OUTPUT=$@ REPORTS_DIR=$(REPORTS) $(ECO_CLOCK_OPENROAD) flow/eco_slew.tcl && \
			grep "^eco slew:" $(LOGS)/5_7_eco_east_clock.log; \
		fi; \
	fi
	rm -f $(RESULTS)/5_7_eco_east.spef $(RESULTS)/5_7_eco_east_placed.odb $(RESULTS)/5_7_eco_east_routed.odb

eco: route
	$(MAKE) --no-print-directory $(RESULTS)/5_7_eco_east.odb
	cmp -s $(RESULTS)/5_7_eco_east.odb $(RESULTS)/5_route.odb || cp $(RESULTS)/5_7_eco_east.odb $(RESULTS)/5_route.odb
