# Implementation flow: synthesis, floorplan and placement, and the checks on them. Tool commands
# come from tools/tools.mk, and each stage leaves a DEF in build/flow.

DESIGN_NAME := fornax_lnk
FLOW_DIR := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_DIR)/results/asap7/$(DESIGN_NAME)/base
FLOW_REPORTS := $(FLOW_DIR)/reports
FLOW_CONFIG := $(CURDIR)/flow/config.mk
SYNTH_NETLIST := $(FLOW_DIR)/synth/$(DESIGN_NAME).v
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The period that every stage aims at, as the layout settings give it
FLOW_PERIOD_PS := $(shell sed -n 's/^export CLK_CORE_PERIOD_PS = //p' flow/config.mk)

# Kept out of every stage: the platform's own list, and DFFHQx4, which has no scan twin
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The stock flow, with its synthesis step taken as done. Make then never rebuilds from the
# netlist on its own, so the floorplan target starts from a fresh copy.
STOCK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(abspath $(FLOW_DIR)) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" $(PNR_MAKE_VARS) \
	-o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# Settings that the scripts outside the stock flow read
FLOW_ENV = FLOW_HOME=$(FLOW_HOME) TIMING_LIBS="$(SYNTH_LIBS)" FLOW_RESULTS=$(abspath $(FLOW_RESULTS)) \
	FLOW_REPORTS=$(abspath $(FLOW_REPORTS)) SDC_FILE=$(CURDIR)/constraints/func.sdc \
	CLK_CORE_PERIOD_PS=$(FLOW_PERIOD_PS)

FLOORPLAN_SCRIPTS := flow/config.mk flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
	flow/pdn.tcl flow/bumps.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/config.mk flow/clock_gates.tcl flow/scan_stitch.tcl

.PHONY: synth floorplan place early equiv check-floorplan picture

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk flow/config.mk design.json
	$(call synthesize,$(RTL_FILES),constraints/func.sdc,$(FLOW_DIR)/synth)

# Floorplan: outline, SRAMs, pins, taps, grid and scan flops
floorplan: $(FLOW_DIR)/floorplan.def

$(FLOW_DIR)/floorplan.def: $(SYNTH_NETLIST) constraints/func.sdc $(FLOORPLAN_SCRIPTS)
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_synth.v
	cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc
	$(STOCK_FLOW) clean_floorplan
	$(STOCK_FLOW) floorplan
	$(FLOW_ENV) STAGE=2_floorplan DEF_OUT=$(abspath $@).tmp \
		$(call pnr_script,flow/write_def.tcl,$(FLOW_REPORTS)/floorplan_def.log)
	mv $@.tmp $@

# Placement: global placement, scan stitching, repair and detailed placement
place: $(FLOW_DIR)/place.def

$(FLOW_DIR)/place.def: $(FLOW_DIR)/floorplan.def $(PLACE_SCRIPTS) flow/checks.tcl flow/report_timing.tcl
	$(STOCK_FLOW) clean_place
	$(STOCK_FLOW) place
	$(FLOW_ENV) STAGE=3_place \
		$(call pnr_script,flow/checks.tcl,$(FLOW_REPORTS)/place_checks.log)
	$(FLOW_ENV) STAGE=3_place \
		$(call pnr_script,flow/report_timing.tcl,$(FLOW_REPORTS)/place_timing.log)
	grep -h "^timing:" $(FLOW_REPORTS)/place_timing.log
	$(FLOW_ENV) STAGE=3_place DEF_OUT=$(abspath $@).tmp \
		$(call pnr_script,flow/write_def.tcl,$(FLOW_REPORTS)/place_def.log)
	mv $@.tmp $@

# Constraints and taps of the placed design, by sign-off's early run
early: $(FLOW_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def --out $(BUILD)/signoff/early

# Equivalence of the placed netlist with the RTL
equiv: $(FLOW_DIR)/equiv/placed.v
	$(call equivalence,$(abspath $(RTL_FILES)),$(FLOW_DIR)/equiv/placed.v,$(FLOW_DIR)/synth/stages,$(FLOW_DIR)/equiv/job)

$(FLOW_DIR)/equiv/placed.v: $(FLOW_DIR)/place.def flow/write_netlist.tcl
	mkdir -p $(dir $@)
	$(FLOW_ENV) STAGE=3_place NETLIST_OUT=$(abspath $@) \
		$(call pnr_script,flow/write_netlist.tcl,$(FLOW_DIR)/equiv/write_netlist.log)

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/place.def
	$(FLOW_ENV) DEF_IN=$(abspath $(FLOW_DIR)/place.def) \
		openroad -no_splash -exit scripts/check_floorplan.tcl

# Picture of the placed design for the documents
picture: runs/placed.png

runs/placed.png: $(FLOW_DIR)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF_IN=$(abspath $(FLOW_DIR)/place.def) \
		PICTURE_RESOLUTION=0.24 PICTURE_OUT=$(abspath $@) \
		openroad -no_splash -exit flow/picture.tcl > $(FLOW_REPORTS)/picture.log 2>&1
