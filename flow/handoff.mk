# hand-off views from the final database
# The timing models come from the timing-model target, and the SPEFs from its sign-off extraction. The SDCs are
# written with the reference pins that the project's SDCs choose on this layout, resolved at the typical corner.
HANDOFF ?= build/handoff
MODEL_DIR ?= build/model
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

.PHONY: handoff check-lef check-lef-fault check-handoff-sdc check-handoff-sdc-fault

CHECK_LEF = DATABASE=$(RESULTS)/6_final.odb LEF=$(HANDOFF)/iex_top.lef $(OPENROAD) flow/check_lef.tcl

handoff: gds timing-model
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF) $(LOGS)
	DATABASE=$(RESULTS)/6_final.odb LEF=$(HANDOFF)/iex_top.lef NETLIST=$(HANDOFF)/iex_top.v \
		SIMULATION_NETLIST=$(HANDOFF)/iex_top_simulation.v $(OPENROAD) flow/abstract.tcl > $(LOGS)/handoff.log
	grep "simulation netlist" $(LOGS)/handoff.log
	$(CHECK_LEF)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/iex_top.gds
	for mode in func shift; do \
		CORNER=tt_025C_1v80 MODE=$$mode DATABASE=$(RESULTS)/6_final.odb SPEF=$(MODEL_PARASITICS)/tt_025C_1v80.spef \
			SDC=constraints/iex_$$mode.sdc VIEWS=$(WORK)/views PDK_ROOT=$(PDK_ROOT) OUTPUT=$(HANDOFF)/iex_$$mode.sdc \
			$(OPENROAD) flow/handoff_sdc.tcl > $(LOGS)/handoff_sdc_$$mode.log || { tail -n 5 $(LOGS)/handoff_sdc_$$mode.log; exit 1; }; \
		tail -n 1 $(LOGS)/handoff_sdc_$$mode.log; \
	done
	for corner in $(HANDOFF_CORNERS); do \
		cp $(MODEL_PARASITICS)/$$corner.spef $(HANDOFF)/iex_top_$$corner.spef || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
		cp $(MODEL_DIR)/iex_top_$$corner.lib $(HANDOFF)/iex_top_$$corner.lib || exit 1; \
	done

check-lef:
	$(CHECK_LEF)

# The check must fail on copies of the LEF with one pin moved 0.46 um along its edge, without the ground pin, with
# another outline and with a statement that it does not read.
LEF_FAULTS := $(WORK)/faults/lef
check-lef-fault:
	mkdir -p $(LEF_FAULTS)
	awk '/^  PIN tx_data\[3\]$$/ { pin = 1 } pin && !moved && /^ *RECT / { $$3 = sprintf("%.3f", $$3 + 0.46); \
		$$5 = sprintf("%.3f", $$5 + 0.46); moved = 1 } { print }' $(HANDOFF)/iex_top.lef > $(LEF_FAULTS)/shifted.lef
	awk '/^  PIN / { held = ""; ground = 0; inside = 1 } inside { held = held $$0 "\n"; ground += /USE GROUND ;/; \
		if ($$0 ~ /^  END /) { inside = 0; if (!ground) printf "%s", held }; next } { print }' \
		$(HANDOFF)/iex_top.lef > $(LEF_FAULTS)/ground.lef
	sed 's/^  SIZE \([0-9.]*\) BY/  SIZE 1000 BY/' $(HANDOFF)/iex_top.lef > $(LEF_FAULTS)/size.lef
	sed 's/^  CLASS BLOCK ;$$/&\n  SYMMETRY X Y ;/' $(HANDOFF)/iex_top.lef > $(LEF_FAULTS)/statement.lef
	test "$$(diff $(HANDOFF)/iex_top.lef $(LEF_FAULTS)/shifted.lef | grep -c '^> *RECT ')" = 1
	test "$$(diff $(HANDOFF)/iex_top.lef $(LEF_FAULTS)/ground.lef | grep -c '^< *USE GROUND ;')" = 1
	test "$$(diff $(HANDOFF)/iex_top.lef $(LEF_FAULTS)/size.lef | grep -c '^> *SIZE 1000 BY')" = 1
	test "$$(diff $(HANDOFF)/iex_top.lef $(LEF_FAULTS)/statement.lef | grep -c '^> *SYMMETRY X Y ;')" = 1
	! DATABASE=$(RESULTS)/6_final.odb LEF=$(LEF_FAULTS)/shifted.lef $(OPENROAD) flow/check_lef.tcl \
		> $(LEF_FAULTS)/shifted.log
	grep -q "FAIL pin tx_data\[3\]: 1 shapes in the LEF that the database lacks" $(LEF_FAULTS)/shifted.log
	grep -q "FAIL pin tx_data\[3\]: 1 shapes of the database missing from the LEF" $(LEF_FAULTS)/shifted.log
	! DATABASE=$(RESULTS)/6_final.odb LEF=$(LEF_FAULTS)/ground.lef $(OPENROAD) flow/check_lef.tcl \
		> $(LEF_FAULTS)/ground.log
	grep -q "FAIL supply port .* has no pin in the LEF" $(LEF_FAULTS)/ground.log
	grep -q "FAIL [0-9]* of [0-9]* straps of .* lie outside its LEF pin" $(LEF_FAULTS)/ground.log
	! DATABASE=$(RESULTS)/6_final.odb LEF=$(LEF_FAULTS)/size.lef $(OPENROAD) flow/check_lef.tcl \
		> $(LEF_FAULTS)/size.log
	grep -q "FAIL SIZE '1000 BY .*' differs from the die" $(LEF_FAULTS)/size.log
	! DATABASE=$(RESULTS)/6_final.odb LEF=$(LEF_FAULTS)/statement.lef $(OPENROAD) flow/check_lef.tcl \
		> $(LEF_FAULTS)/statement.log
	grep -q "FAIL unparsed line [0-9]* of the LEF: SYMMETRY X Y ;" $(LEF_FAULTS)/statement.log
	@echo "planted faults: the LEF check fails as it must"

# The hand-off SDCs must time the final database as the project's SDCs do: every endpoint's setup and hold slack at
# the corner that resolved them, within 1 ps, in both modes. Each table comes from a session of its own: the
# project's SDC, then the hand-off SDC with the first table's pins added, then the project's SDC again with the
# second table's pins added (flow/endpoint_slacks.tcl says why), and the last two are compared.
HANDOFF_SDC_CHECK := build/checks/handoff_sdc
ENDPOINT_SLACKS = CORNER=tt_025C_1v80 DATABASE=$(RESULTS)/6_final.odb SPEF=$(MODEL_PARASITICS)/tt_025C_1v80.spef \
	VIEWS=$(WORK)/views PDK_ROOT=$(PDK_ROOT) $(MODEL_OPENROAD) flow/endpoint_slacks.tcl
check-handoff-sdc:
	rm -rf $(HANDOFF_SDC_CHECK)
	mkdir -p $(HANDOFF_SDC_CHECK)
	status=0; \
	for mode in func shift; do \
		table=$(HANDOFF_SDC_CHECK)/$$mode; \
		SDC=constraints/iex_$$mode.sdc TABLE=$${table}_project_first.txt ALSO= $(ENDPOINT_SLACKS) \
			> $${table}_project_first.log || { tail -n 3 $${table}_project_first.log; exit 1; }; \
		SDC=$(HANDOFF)/iex_$$mode.sdc TABLE=$${table}_handoff.txt ALSO=$${table}_project_first.txt $(ENDPOINT_SLACKS) \
			> $${table}_handoff.log || { tail -n 3 $${table}_handoff.log; exit 1; }; \
		SDC=constraints/iex_$$mode.sdc TABLE=$${table}_project.txt ALSO=$${table}_handoff.txt $(ENDPOINT_SLACKS) \
			> $${table}_project.log || { tail -n 3 $${table}_project.log; exit 1; }; \
		tclsh flow/compare_slacks.tcl $${table}_project.txt $${table}_handoff.txt 0.001 > $${table}_compare.log || status=1; \
		echo "$$mode: $$(tail -n 1 $${table}_compare.log)"; \
	done; exit $$status

# The check must fail on a hand-off SDC of the functional mode whose first output delay on reg_ack is 0.5 ns
# larger, and on a table that lacks an endpoint. It runs after check-handoff-sdc, whose tables it reuses.
check-handoff-sdc-fault:
	sed '0,/^set_output_delay 22.0000 \(.*\) \[get_ports {reg_ack}\]$$/s//set_output_delay 22.5000 \1 [get_ports {reg_ack}]/' \
		$(HANDOFF)/iex_func.sdc > $(HANDOFF_SDC_CHECK)/fault_delay.sdc
	test "$$(diff $(HANDOFF)/iex_func.sdc $(HANDOFF_SDC_CHECK)/fault_delay.sdc | grep -c '^> set_output_delay 22.5000 ')" = 1
	SDC=$(HANDOFF_SDC_CHECK)/fault_delay.sdc TABLE=$(HANDOFF_SDC_CHECK)/fault_delay.txt \
		ALSO=$(HANDOFF_SDC_CHECK)/func_project.txt $(ENDPOINT_SLACKS) > $(HANDOFF_SDC_CHECK)/fault_delay.log
	! tclsh flow/compare_slacks.tcl $(HANDOFF_SDC_CHECK)/func_project.txt $(HANDOFF_SDC_CHECK)/fault_delay.txt 0.001 \
		> $(HANDOFF_SDC_CHECK)/fault_delay_compare.log
	grep -q "^FAIL reg_ack setup slack" $(HANDOFF_SDC_CHECK)/fault_delay_compare.log
	sed '2d' $(HANDOFF_SDC_CHECK)/func_handoff.txt > $(HANDOFF_SDC_CHECK)/fault_missing.txt
	! tclsh flow/compare_slacks.tcl $(HANDOFF_SDC_CHECK)/func_project.txt $(HANDOFF_SDC_CHECK)/fault_missing.txt 0.001 \
		> $(HANDOFF_SDC_CHECK)/fault_missing_compare.log
	grep -q "is an endpoint under the project's SDC only" $(HANDOFF_SDC_CHECK)/fault_missing_compare.log
	@echo "planted faults: the hand-off SDC check fails as it must"
