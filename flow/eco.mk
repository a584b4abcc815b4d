# ECO on the routed database
# The ECO reads the router's filled database, 5_3_fillcell.odb, which stays as it is, and its result takes the place
# of 5_route.odb, which the finish stage reads.
.PHONY: eco

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb flow/eco.tcl
	DATABASE=$< OUTPUT=$@ $(OPENROAD) flow/eco.tcl > $(LOGS)/5_4_eco.log
	grep "^eco:" $(LOGS)/5_4_eco.log
	cp $@ $(RESULTS)/5_route.odb

eco: route
	$(MAKE) --no-print-directory $(RESULTS)/5_4_eco.odb
