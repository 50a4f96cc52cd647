# Implementation flow from synthesis to GDS and the hand-off views, and the checks on them. Tool
# commands come from tools/tools.mk, and each stage leaves a DEF in the block's build folder,
# build/flow for the base and build/flow8 for the derivative (or FLOW_DIR).

DESIGN_NAME := $(BLOCK)
FLOW_DIR ?= $(BUILD)/flow$(BLOCK_SUFFIX)
FLOW_RESULTS := $(FLOW_DIR)/results/asap7/$(DESIGN_NAME)/base
FLOW_REPORTS := $(FLOW_DIR)/reports
# Scan chains in shift order, as the restitch after the tree leaves them
FLOW_CHAIN_REPORT := $(FLOW_REPORTS)/asap7/$(DESIGN_NAME)/base/scan_chains.txt
FLOW_CONFIG := $(CURDIR)/$(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["flow"]["config"])')
SYNTH_NETLIST := $(FLOW_DIR)/synth/$(DESIGN_NAME).v
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# The period that every stage aims at, as the block's layout settings give it. Make reads them
# with their includes, as the stock flow does, so that a block's own setting wins.
FLOW_PERIOD_PS := $(shell printf 'include $$(DESIGN_CONFIG)\n$$(info $$(CLK_CORE_PERIOD_PS))\nnone:\n\t@:\n' | \
	MAKEFLAGS= $(MAKE) --no-print-directory -s -f - DESIGN_CONFIG=$(FLOW_CONFIG) none)
ifeq ($(strip $(FLOW_PERIOD_PS)),)
$(error no CLK_CORE_PERIOD_PS in $(FLOW_CONFIG) or the files that it includes)
endif

# Kept out of every stage: the platform's own list, and DFFHQx4, which has no scan twin
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The stock flow, with its synthesis step taken as done. Make then never rebuilds from the
# netlist on its own, so the floorplan target starts from a fresh copy.
STOCK_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(abspath $(FLOW_DIR)) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" $(PNR_MAKE_VARS) \
	-o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# Settings that the scripts outside the stock flow read
FAST_TIMING_LIBS := $(subst _SS_,_FF_,$(SYNTH_LIBS))
TYPICAL_TIMING_LIBS := $(subst _SS_,_TT_,$(SYNTH_LIBS))
FLOW_FILES_ENV = FLOW_HOME=$(FLOW_HOME) TIMING_LIBS="$(SYNTH_LIBS)" FAST_TIMING_LIBS="$(FAST_TIMING_LIBS)" \
	FLOW_RESULTS=$(abspath $(FLOW_RESULTS)) FLOW_REPORTS=$(abspath $(FLOW_REPORTS)) \
	SDC_FILE=$(CURDIR)/constraints/func.sdc
FLOW_ENV = $(FLOW_FILES_ENV) CLK_CORE_PERIOD_PS=$(FLOW_PERIOD_PS)

# $(call stage_timing,STAGE,PARASITICS): setup and hold of a stage at the flow's period and at
# sign-off's
define stage_timing
	$(FLOW_ENV) STAGE=$(1) PARASITICS=$(2) \
		$(call pnr_script,flow/report_timing.tcl,$(FLOW_REPORTS)/$(1)_timing_flow.log)
	$(FLOW_FILES_ENV) STAGE=$(1) PARASITICS=$(2) CLK_CORE_PERIOD_PS= \
		$(call pnr_script,flow/report_timing.tcl,$(FLOW_REPORTS)/$(1)_timing_signoff.log)
	grep -h "^timing:" $(FLOW_REPORTS)/$(1)_timing_flow.log $(FLOW_REPORTS)/$(1)_timing_signoff.log
endef

# $(call stage_def,STAGE,DEF): the stage's database as DEF
define stage_def
	$(FLOW_ENV) STAGE=$(1) DEF_OUT=$(abspath $(2)).tmp \
		$(call pnr_script,flow/write_def.tcl,$(FLOW_REPORTS)/$(1)_def.log)
	mv $(2).tmp $(2)
endef

FLOORPLAN_SCRIPTS := $(FLOW_CONFIG) flow/config.mk flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
	flow/pdn.tcl flow/bumps.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := $(FLOW_CONFIG) flow/config.mk flow/clock_gates.tcl flow/scan_stitch.tcl
CTS_SCRIPTS := flow/cts.mk flow/cts_prepare.tcl flow/cts_finish.tcl flow/scan_restitch.tcl tools/tools.mk
ROUTE_SCRIPTS := flow/route.mk flow/route_margins.tcl
FINAL_SCRIPTS := flow/final.mk flow/final_layers.tcl

.PHONY: synth floorplan place cts grt route final gds views early equiv check-floorplan check-floorplan-routed \
	check-skew check-slvt picture supply-points

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk $(FLOW_CONFIG) $(DESIGN_JSON)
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

$(FLOW_DIR)/place.def: $(FLOW_DIR)/floorplan.def $(PLACE_SCRIPTS) flow/checks.tcl
	$(STOCK_FLOW) clean_place
	$(STOCK_FLOW) place
	$(FLOW_ENV) STAGE=3_place \
		$(call pnr_script,flow/checks.tcl,$(FLOW_REPORTS)/place_checks.log)
	$(call stage_timing,3_place,placement)
	$(call stage_def,3_place,$@)

# Clock tree: the core tree from the middle of the south edge with its gates at the centre, the
# ring tree in the south-west corner, the SRAMs on the register tree, then timing repair
cts: $(FLOW_DIR)/cts.def

$(FLOW_DIR)/cts.def: $(FLOW_DIR)/place.def $(CTS_SCRIPTS) constraints/func.sdc
	$(STOCK_FLOW) clean_cts
	$(STOCK_FLOW) cts
	$(call stage_timing,4_cts,placement)
	$(call stage_def,4_cts,$@)

# Global route with its repairs. Congestion and timing are judged here, before detailed routing.
grt: $(FLOW_DIR)/grt.def

$(FLOW_DIR)/grt.def: $(FLOW_DIR)/cts.def $(ROUTE_SCRIPTS)
	$(STOCK_FLOW) clean_route
	$(STOCK_FLOW) grt
	grep -h "GRT-0096\|overflow" $(FLOW_DIR)/logs/asap7/$(DESIGN_NAME)/base/5_1_grt.log | tail -n 4
	$(call stage_timing,5_1_grt,global_route)
	$(call stage_def,5_1_grt,$@)

# Detailed route, antenna repair and fill cells
route: $(FLOW_DIR)/route.def

$(FLOW_DIR)/route.def: $(FLOW_DIR)/grt.def $(ROUTE_SCRIPTS)
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.*
	$(STOCK_FLOW) route
	$(call stage_timing,5_route,extracted)
	$(call stage_def,5_route,$@)

# Final database, extraction, the flow's final report and the GDS
final gds: $(FLOW_DIR)/final.def

# After the finish, a hold round on the routed layout: each endpoint that keeps less than the
# round's hold margin at the fast corner (ECO_HOLD_MARGIN_PS, in the flow's extraction) gets
# delay buffers one at a time. It is the steppings' round (eco/round.tcl) at the sign-off period with no setup margin,
# so that it mends hold only. Global route reads the long wires from the scan_in pins slower
# than extraction does, so a hold miss there shows only once the layout is routed. A round that
# touches nothing leaves the finish's files as they are.
FINAL_HOLD_ENV = $(call eco_env,$(DESIGN_NAME),revision A hold round,,0,$(FLOW_RESULTS),$(FLOW_RESULTS))

$(FLOW_DIR)/final.def: $(FLOW_DIR)/route.def $(FINAL_SCRIPTS) eco/round.tcl
	$(STOCK_FLOW) clean_finish
	$(STOCK_FLOW) finish
	rm -f $(FLOW_RESULTS)/unchanged
	$(FINAL_HOLD_ENV) $(call pnr_script,eco/round.tcl,$(FLOW_REPORTS)/hold_round.log)
	grep -h "^eco:" $(FLOW_REPORTS)/hold_round.log
	if [ -f $(FLOW_RESULTS)/unchanged ]; then rm $(FLOW_RESULTS)/unchanged; else $(STOCK_FLOW) do-6_report do-gds; fi
	$(call stage_timing,6_final,extracted)
	$(call stage_def,6_final,$@)

# Hand-off views of the final layout at its revision's period (VIEW_PERIOD_PS, empty for the
# base's 980 ps): netlist, parasitics, GDS, constraints of each mode, abstract LEF, a timing model
# of each mode at each corner, and the scan chains in shift order for the chip's test flow (one
# line a cell: chain, instance, flop or latch). The files and the timing library are named VIEW_FILE_NAME (the
# block's name unless a revision gives its own); the cell keeps the block's name.
VIEWS_DIR := $(FLOW_DIR)/views
VIEW_PERIOD_PS ?=
VIEW_FILE_NAME ?= $(DESIGN_NAME)
VIEW_ENV = $(FLOW_FILES_ENV) CLK_CORE_PERIOD_PS=$(VIEW_PERIOD_PS) VIEW_NAME=$(VIEW_FILE_NAME)
VIEW_LIBS_slow = $(SYNTH_LIBS)
VIEW_LIBS_typical = $(TYPICAL_TIMING_LIBS)
VIEW_LIBS_fast = $(FAST_TIMING_LIBS)
# Timing models of the functional mode keep the names of earlier releases (<name>_<corner>.lib);
# those of the shift mode carry it (<name>_shift_<corner>.lib, library <name>_shift)
VIEW_MODE_TAG_func :=
VIEW_MODE_TAG_shift := _shift

views: $(VIEWS_DIR)/$(VIEW_FILE_NAME).lef

$(VIEWS_DIR)/$(VIEW_FILE_NAME).lef: $(FLOW_DIR)/final.def flow/write_views.tcl constraints/func.sdc constraints/shift.sdc
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS_DIR)/$(VIEW_FILE_NAME).v
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS_DIR)/$(VIEW_FILE_NAME).spef
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/$(VIEW_FILE_NAME).gds
	cp $(FLOW_CHAIN_REPORT) $(VIEWS_DIR)/$(VIEW_FILE_NAME)_scan_chains.txt
	$(foreach mode,func shift,sed '/^set_driving_cell/d' constraints/$(mode).sdc > $(VIEWS_DIR)/$(mode)_without_drivers.sdc &&) true
	$(foreach mode,func shift,$(foreach corner,slow typical fast,$(VIEW_ENV) VIEW=liberty VIEW_LIBS="$(VIEW_LIBS_$(corner))" \
		VIEW_NAME=$(VIEW_FILE_NAME)$(VIEW_MODE_TAG_$(mode)) VIEW_SDC=$(abspath $(VIEWS_DIR))/$(mode)_without_drivers.sdc \
		VIEW_OUT=$(abspath $(VIEWS_DIR))/$(VIEW_FILE_NAME)$(VIEW_MODE_TAG_$(mode))_$(corner).lib \
		$(call pnr_script,flow/write_views.tcl,$(VIEWS_DIR)/liberty$(VIEW_MODE_TAG_$(mode))_$(corner).log) &&)) true
	$(foreach mode,func shift,$(VIEW_ENV) VIEW=sdc VIEW_LIBS="$(SYNTH_LIBS)" VIEW_SDC=$(CURDIR)/constraints/$(mode).sdc \
		VIEW_OUT=$(abspath $(VIEWS_DIR))/$(VIEW_FILE_NAME)_$(mode).sdc \
		$(call pnr_script,flow/write_views.tcl,$(VIEWS_DIR)/sdc_$(mode).log) &&) true
	$(VIEW_ENV) VIEW=lef VIEW_LIBS="$(SYNTH_LIBS)" VIEW_OUT=$(abspath $@).tmp \
		$(call pnr_script,flow/write_views.tcl,$(VIEWS_DIR)/lef.log)
	mv $@.tmp $@

# Constraints and taps of the placed design, by sign-off's early run
early: $(FLOW_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def --out $(BUILD)/signoff/early$(BLOCK_SUFFIX)

# Equivalence of the placed netlist with the RTL
equiv: $(FLOW_DIR)/equiv/placed.v
	$(call equivalence,$(abspath $(RTL_FILES)),$(FLOW_DIR)/equiv/placed.v,$(FLOW_DIR)/synth/stages,$(FLOW_DIR)/equiv/job)

$(FLOW_DIR)/equiv/placed.v: $(FLOW_DIR)/place.def flow/write_netlist.tcl
	mkdir -p $(dir $@)
	$(FLOW_ENV) STAGE=3_place NETLIST_OUT=$(abspath $@) \
		$(call pnr_script,flow/write_netlist.tcl,$(FLOW_DIR)/equiv/write_netlist.log)

# Floorplan and scan targets on the placed design, against the block's own settings
check-floorplan: $(FLOW_DIR)/place.def
	$(FLOW_ENV) DEF_IN=$(abspath $(FLOW_DIR)/place.def) FLOW_SETTINGS=$(FLOW_CONFIG) \
		openroad -no_splash -exit scripts/check_floorplan.tcl

# The same targets on the routed layout, whose chains the restitch after the tree has ordered
# anew; fill and decap cells take no part in its utilization
check-floorplan-routed: $(FLOW_DIR)/final.def
	$(FLOW_ENV) DEF_IN=$(abspath $(FLOW_DIR)/final.def) FLOW_SETTINGS=$(FLOW_CONFIG) \
		openroad -no_splash -exit scripts/check_floorplan.tcl

# Supply points of the block's bumps, for the [power] sources of its sign-off configuration
supply-points: $(FLOW_DIR)/floorplan.def scripts/supply_points.tcl
	DEF_IN=$(abspath $<) FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit scripts/supply_points.tcl \
		> $(FLOW_REPORTS)/supply_points.log 2>&1 || { tail -n 5 $(FLOW_REPORTS)/supply_points.log; exit 1; }
	grep '^sources\|^    \[\|^\]' $(FLOW_REPORTS)/supply_points.log

# Core skew at every corner and SLVT share, on the routed layout. Each check must print its
# PASS line; a crash or a missing report fails it.
check-skew: $(FLOW_DIR)/final.def
	for corner in SS TT FF; do \
		DEF_IN=$(abspath $<) CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
			openroad -no_splash -exit scripts/clock_skew.tcl > $(FLOW_REPORTS)/clock_skew_$$corner.log 2>&1; \
		grep -h "^clock_skew:" $(FLOW_REPORTS)/clock_skew_$$corner.log; \
		grep -q "^clock_skew: PASS" $(FLOW_REPORTS)/clock_skew_$$corner.log || exit 1; \
	done

check-slvt: $(FLOW_DIR)/final.def
	DEF_IN=$(abspath $<) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_splash -exit scripts/slvt_share.tcl > $(FLOW_REPORTS)/slvt_share.log 2>&1; \
	grep -h "^slvt_share:" $(FLOW_REPORTS)/slvt_share.log; \
	grep -q "^slvt_share: PASS" $(FLOW_REPORTS)/slvt_share.log

# Pictures of the placed and the routed design for the documents
picture: runs/placed$(BLOCK_SUFFIX).png runs/routed$(BLOCK_SUFFIX).png

runs/placed$(BLOCK_SUFFIX).png: $(FLOW_DIR)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF_IN=$(abspath $(FLOW_DIR)/place.def) \
		PICTURE_RESOLUTION=0.24 PICTURE_OUT=$(abspath $@) \
		openroad -no_splash -exit flow/picture.tcl > $(FLOW_REPORTS)/picture.log 2>&1

runs/routed$(BLOCK_SUFFIX).png: $(FLOW_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF_IN=$(abspath $(FLOW_DIR)/final.def) \
		PICTURE_RESOLUTION=0.24 PICTURE_OUT=$(abspath $@) \
		openroad -no_splash -exit flow/picture.tcl > $(FLOW_REPORTS)/picture_routed.log 2>&1
