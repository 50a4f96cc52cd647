# Stepping B: timing rounds on the routed base database at 943 ps, then the final report, the
# GDS and the views of the new database. The base's RTL and scripts stay as they are. Each block
# has its own stepping B folder: build/flow_b for the base and build/flow8_b for the derivative.

ECO_DIR := $(BUILD)/flow$(BLOCK_SUFFIX)_b
ECO_RESULTS := $(ECO_DIR)/results/asap7/$(DESIGN_NAME)/base
ECO_REPORTS := $(ECO_DIR)/reports
ECO_PERIOD_PS := 943

# A round acts only where a slack at 943 ps is under its margin. 40 ps of setup keeps stepping B
# about as far from failing as the base is at 980 ps, for a handful of instances. The 10 ps of
# hold is the base's allowance for timing inside a chip top.
ECO_SETUP_MARGIN_PS ?= 40
ECO_HOLD_MARGIN_PS ?= 10

ECO_HOLD_CELL := BUFx2_ASAP7_75t_R
ECO_ENV = $(FLOW_FILES_ENV) CLK_CORE_PERIOD_PS=$(ECO_PERIOD_PS) BASE_RESULTS=$(abspath $(FLOW_RESULTS)) \
	ECO_RESULTS=$(abspath $(ECO_RESULTS)) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) \
	ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_LIMIT_PCT=3 ECO_DONT_USE="$(FLOW_DONT_USE)" \
	ECO_HOLD_CELL=$(ECO_HOLD_CELL)
ECO_STOCK_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(abspath $(ECO_DIR)) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" $(PNR_MAKE_VARS)

.PHONY: eco

eco: $(ECO_DIR)/final.def

# A round that changes nothing leaves the base's final files as they are, copied unchanged. The
# comparison below only shows that the copy is whole: the round's own count of touched instances
# is what stands in for the sign-off's frozen check, which refuses a start equal to the final layout.
$(ECO_DIR)/final.def: $(FLOW_DIR)/final.def eco/stepping_b.tcl eco/eco.mk
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_DIR)/synth
	cp $(SYNTH_NETLIST) $(ECO_DIR)/synth/
	mkdir -p $(dir $(ECO_DIR)/$(FLOW_CHAIN_REPORT:$(FLOW_DIR)/%=%))
	cp $(FLOW_CHAIN_REPORT) $(ECO_DIR)/$(FLOW_CHAIN_REPORT:$(FLOW_DIR)/%=%)
	$(ECO_ENV) $(call pnr_script,eco/stepping_b.tcl,$(ECO_REPORTS)/round_1.log)
	grep -h "^eco:" $(ECO_REPORTS)/round_1.log
	if [ -f $(ECO_RESULTS)/unchanged ]; then \
		for kind in odb def gds spef v sdc; do cp $(FLOW_RESULTS)/6_final.$$kind $(ECO_RESULTS)/; done; \
		cmp $(FLOW_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def && echo "eco: final DEF equals the base's"; \
	else \
		cp $(FLOW_RESULTS)/1_synth.v $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/ && \
		$(ECO_STOCK_FLOW) do-6_report do-gds; \
	fi
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_DIR) eco-report

# Setup and hold of the new database at 943 ps and at 980 ps, and its DEF
.PHONY: eco-report
eco-report:
	$(call stage_timing,6_final,extracted)
	$(call stage_def,6_final,$(FLOW_DIR)/final.def)

# Hand-off views, skew and SLVT share of the stepping B database. The base's stepping B views keep
# the names of release 1.0 (fornax_lnk.*, in their own folder); the derivative's are named
# fornax_lnk8_b.*, so that they can't be taken for either revision A view.
ECO_VIEW_NAME := $(if $(BLOCK_SUFFIX),$(DESIGN_NAME)_b,$(DESIGN_NAME))

.PHONY: eco-views eco-checks
eco-views: $(ECO_DIR)/final.def
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_DIR) VIEW_PERIOD_PS=$(ECO_PERIOD_PS) \
		VIEW_FILE_NAME=$(ECO_VIEW_NAME) -o $(ECO_DIR)/final.def views

eco-checks: $(ECO_DIR)/final.def
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_DIR) -o $(ECO_DIR)/final.def check-skew check-slvt
