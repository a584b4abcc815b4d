# run records of the lane skew and gate-level latency checks
# The records name the database and the commit it was built from. RUN_COMMIT defaults to the checkout's.
RUN_COMMIT ?= $(shell git describe --always --dirty)
RUN_DATABASE ?= $(RESULTS)/6_final.odb
RUN_TABLES := python3 tests/run_tables.py

.PHONY: run-tables lane-skew-table gate-latency-table check-run-tables-fault

run-tables: lane-skew-table gate-latency-table

# make checks saves the output of make lane-skew as $(CHECKS)/lane-skew.log, which holds the west capture delays
lane-skew-table:
	$(RUN_TABLES) lane-skew --log $(CHECKS)/lane-skew.log --tables $(CHECKS)/lane_skew --limits signoff/iex.limits.toml \
		--database $(RUN_DATABASE) --commit $(RUN_COMMIT) --out runs/lane_skew.rst

gate-latency-table:
	$(RUN_TABLES) gate-latency --summary $(CHECKS)/gate_latency/summary.json --netlist $(RESULTS)/6_final.v \
		--database $(RUN_DATABASE) --commit $(RUN_COMMIT) --out runs/gate_latency.rst

# planted faults in copies of the checks' outputs: a west spread and an east offset beyond the limits, a missing lane,
# an unparsed line, a missing corner, a word latency of 1,407 and a missing phase
# Each run must fail with its own message, and the records with a miss must still be written with the miss marked.
RUN_TABLES_FAULT := $(CHECKS)/run_tables_fault
LANE_FAULT := $(RUN_TABLES) lane-skew --limits signoff/iex.limits.toml --database $(RUN_DATABASE) --commit planted
check-run-tables-fault:
	rm -rf $(RUN_TABLES_FAULT)
	mkdir -p $(RUN_TABLES_FAULT)
	for fault in west east lane line corner; do cp -r $(CHECKS)/lane_skew $(RUN_TABLES_FAULT)/$$fault || exit 1; done

	awk '/^west ss_100C_1v60, rising edge$$/ { section = 1 } section && $$1 == "rx_data[3]" { sub(/-?[0-9]+\.[0-9]+/, "-1.455"); section = 0 } { print }' \
		$(CHECKS)/lane-skew.log > $(RUN_TABLES_FAULT)/west.log
	! $(LANE_FAULT) --log $(RUN_TABLES_FAULT)/west.log --tables $(RUN_TABLES_FAULT)/west --out $(RUN_TABLES_FAULT)/west.rst \
		> $(RUN_TABLES_FAULT)/west.txt
	grep -q "^MISS west ss_100C_1v60 rising late spread" $(RUN_TABLES_FAULT)/west.txt
	grep -q "^- west ss_100C_1v60 rising late spread" $(RUN_TABLES_FAULT)/west.rst

	sed -i '/^   \* - tx_data\[7\]$$/{n;s/.*/     - +0.912/}' $(RUN_TABLES_FAULT)/east/ss_100C_1v60.txt
	! $(LANE_FAULT) --log $(CHECKS)/lane-skew.log --tables $(RUN_TABLES_FAULT)/east --out $(RUN_TABLES_FAULT)/east.rst \
		> $(RUN_TABLES_FAULT)/east.txt
	grep -q "^MISS east ss_100C_1v60 rising tx_data\[7\] late +0.912" $(RUN_TABLES_FAULT)/east.txt
	grep -A 6 "^   \* - tx_data\[7\]$$" $(RUN_TABLES_FAULT)/east.rst | head -7 | grep -q "^     - no$$"

	sed -i '/^   \* - tx_frame$$/,+5d' $(RUN_TABLES_FAULT)/lane/tt_025C_1v80.txt
	! $(LANE_FAULT) --log $(CHECKS)/lane-skew.log --tables $(RUN_TABLES_FAULT)/lane --out $(RUN_TABLES_FAULT)/lane.rst \
		> $(RUN_TABLES_FAULT)/lane.txt
	grep -q "^FAULT east tt_025C_1v80 tx_frame: missing from the table" $(RUN_TABLES_FAULT)/lane.txt

	echo "     + 0.100" >> $(RUN_TABLES_FAULT)/line/ff_n40C_1v95.txt
	! $(LANE_FAULT) --log $(CHECKS)/lane-skew.log --tables $(RUN_TABLES_FAULT)/line --out $(RUN_TABLES_FAULT)/line.rst \
		> $(RUN_TABLES_FAULT)/line.txt
	grep -q "^FAULT .*ff_n40C_1v95.txt line [0-9]* not understood" $(RUN_TABLES_FAULT)/line.txt

	rm $(RUN_TABLES_FAULT)/corner/ff_n40C_1v95.txt
	! $(LANE_FAULT) --log $(CHECKS)/lane-skew.log --tables $(RUN_TABLES_FAULT)/corner --out $(RUN_TABLES_FAULT)/corner.rst \
		> $(RUN_TABLES_FAULT)/corner.txt
	grep -q "^FAULT table of ff_n40C_1v95 not read" $(RUN_TABLES_FAULT)/corner.txt

	python3 -c 'import json, sys; summary = json.load(open(sys.argv[1])); summary["runs"][0]["latencies"]["5"] = 1407; \
		summary["runs"] = [run for run in summary["runs"] if run["phase"] != 7]; json.dump(summary, open(sys.argv[2], "w"))' \
		$(CHECKS)/gate_latency/summary.json $(RUN_TABLES_FAULT)/summary.json
	! $(RUN_TABLES) gate-latency --summary $(RUN_TABLES_FAULT)/summary.json --netlist $(RESULTS)/6_final.v \
		--database $(RUN_DATABASE) --commit planted --out $(RUN_TABLES_FAULT)/gate.rst > $(RUN_TABLES_FAULT)/gate.txt
	grep -q "^MISS [a-z]* phase [0-7] slot 5: latency 1407" $(RUN_TABLES_FAULT)/gate.txt
	grep -q "^FAULT [a-z]* phase 7: no run" $(RUN_TABLES_FAULT)/gate.txt
	grep -q "1,407 (slots 5)" $(RUN_TABLES_FAULT)/gate.rst
	@echo "PASS check-run-tables-fault: every planted fault failed the generator with its message"
