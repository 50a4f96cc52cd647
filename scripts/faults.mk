# Deliberate faults that sign-off plants in a copy of the project and its build ([[fault]] in each
# block's sign-off configuration), and the checks that must catch them. The files come from the
# flow's variables, so that the entries name no build folder: `make BLOCK=NAME fault-...`.

.PHONY: fault-slvt-everywhere fault-split-clock-vt fault-cut-scan-chain fault-ungated-clocks \
	fault-base-outline fault-sram-placed check-slvt-as-built check-skew-as-built check-floorplan-as-built \
	check-floorplan-routed-as-built

fault-slvt-everywhere:
	sh tests/faults/slvt_everywhere.sh $(FLOW_DIR)/final.def

fault-split-clock-vt:
	sh tests/faults/split_clock_vt.sh $(FLOW_DIR)/final.def

fault-cut-scan-chain:
	sh tests/faults/cut_scan_chain.sh $(FLOW_RESULTS)/6_final.v

fault-ungated-clocks:
	sh tests/faults/ungated_clocks.sh $(FLOW_RESULTS)/6_final.v

# The derivative placed in the base's outline, in a scratch folder beside its own
fault-base-outline:
	sh tests/faults/base_outline.sh $(FLOW_DIR)_base_outline $(FLOW_DIR)/place.def

fault-sram-placed:
	sh tests/faults/sram_placed.sh $(FLOW_DIR)/final.def

# The checks on a layout that a fault has edited, which make must not build again
check-slvt-as-built:
	$(MAKE) --no-print-directory -o $(FLOW_DIR)/final.def check-slvt

check-skew-as-built:
	$(MAKE) --no-print-directory -o $(FLOW_DIR)/final.def check-skew

check-floorplan-as-built:
	$(MAKE) --no-print-directory -o $(FLOW_DIR)/place.def check-floorplan

check-floorplan-routed-as-built:
	$(MAKE) --no-print-directory -o $(FLOW_DIR)/final.def check-floorplan-routed
