# Timing ECO rounds on the routed revision A database, one folder for each stepping: stepping B
# at 943 ps and stepping C at 869 ps, each followed by the final report, the GDS and the views
# of its database. Revision A's RTL and scripts stay as they are. The same round (eco/round.tcl)
# also ends revision A's final stage, as its hold round.

ECO_HOLD_CELL := BUFx2_ASAP7_75t_R
ECO_LIMIT_PCT := 3

# Hold margin of every round, at the fast corner in the flow's timing. Sign-off reads hold up to
# 4.8 ps lower than the flow on the released layouts, and a hold buffer's rerouting costs up to
# 0.2 ps, so an endpoint mended to 15 ps keeps the 10 ps allowance for a chip top in sign-off.
# The derivation stands in the plan's stepping section.
ECO_HOLD_MARGIN_PS ?= 15

# Stepping B: 40 ps of setup keeps it about as far from failing as revision A is at 980 ps, for
# a handful of instances.
ECO_B_DIR := $(BUILD)/flow$(BLOCK_SUFFIX)_b
ECO_B_PERIOD_PS := 943
ECO_B_SETUP_MARGIN_PS ?= 40

# Stepping C: the setup margin is derived in the plan's stepping section from the gap between
# the flow's timing and sign-off's on register paths, and from the cost of rerouting.
ECO_C_DIR := $(BUILD)/flow$(BLOCK_SUFFIX)_c
ECO_C_PERIOD_PS := 869
ECO_C_SETUP_MARGIN_PS ?= 1
ECO_C_CORE_HALF_NS := 0.4345

ECO_STEPPINGS := B C
ECO_USE_B := stepping B
ECO_USE_C := stepping C

# $(call eco_env,LEVEL,USE,PERIOD_PS,SETUP_MARGIN_PS,BASE_RESULTS,ECO_RESULTS)
eco_env = $(FLOW_FILES_ENV) ECO_LEVEL=$(1) ECO_USE="$(2)" CLK_CORE_PERIOD_PS=$(3) ECO_SETUP_MARGIN_PS=$(4) \
	ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) BASE_RESULTS=$(abspath $(5)) ECO_RESULTS=$(abspath $(6)) \
	ECO_LIMIT_PCT=$(ECO_LIMIT_PCT) ECO_DONT_USE="$(FLOW_DONT_USE)" ECO_HOLD_CELL=$(ECO_HOLD_CELL)

# The stepping B views of the base keep the names of release 1.0 (fornax_lnk.*, in their own
# folder). Every other stepping's views carry its letter (fornax_lnk8_b.*, fornax_lnk_c.*), so
# that they can't be taken for a revision A view.
ECO_VIEW_NAME_B := $(if $(BLOCK_SUFFIX),$(DESIGN_NAME)_b,$(DESIGN_NAME))
ECO_VIEW_NAME_C := $(DESIGN_NAME)_c

# A round that changes nothing leaves revision A's final files as they are, copied unchanged.
# The comparison below only shows that the copy is whole: the round's own count of touched
# instances is what stands in for the sign-off's frozen check, which refuses a start equal to
# the final layout.
define eco_stepping
ECO_$(1)_RESULTS := $$(ECO_$(1)_DIR)/results/asap7/$$(DESIGN_NAME)/base
ECO_$(1)_LEVEL := $$(DESIGN_NAME)_$(shell echo $(1) | tr A-Z a-z)

$$(ECO_$(1)_DIR)/final.def: $$(FLOW_DIR)/final.def eco/round.tcl eco/eco.mk
	rm -rf $$(ECO_$(1)_DIR)
	mkdir -p $$(ECO_$(1)_RESULTS) $$(ECO_$(1)_DIR)/reports $$(ECO_$(1)_DIR)/synth
	cp $$(SYNTH_NETLIST) $$(ECO_$(1)_DIR)/synth/
	mkdir -p $$(dir $$(ECO_$(1)_DIR)/$$(FLOW_CHAIN_REPORT:$$(FLOW_DIR)/%=%))
	cp $$(FLOW_CHAIN_REPORT) $$(ECO_$(1)_DIR)/$$(FLOW_CHAIN_REPORT:$$(FLOW_DIR)/%=%)
	$$(call eco_env,$$(ECO_$(1)_LEVEL),$$(ECO_USE_$(1)),$$(ECO_$(1)_PERIOD_PS),$$(ECO_$(1)_SETUP_MARGIN_PS),$$(FLOW_RESULTS),$$(ECO_$(1)_RESULTS)) \
		$$(call pnr_script,eco/round.tcl,$$(ECO_$(1)_DIR)/reports/round_1.log)
	grep -h "^eco:" $$(ECO_$(1)_DIR)/reports/round_1.log | grep -v ", \(resized\|moved\|added\|Vt swap\|sizing\|hold at\) "
	if [ -f $$(ECO_$(1)_RESULTS)/unchanged ]; then \
		for kind in odb def gds spef v sdc; do cp $$(FLOW_RESULTS)/6_final.$$$$kind $$(ECO_$(1)_RESULTS)/; done; \
		cmp $$(FLOW_RESULTS)/6_final.def $$(ECO_$(1)_RESULTS)/6_final.def && echo "eco: final DEF equals revision A's"; \
	else \
		cp $$(FLOW_RESULTS)/1_synth.v $$(FLOW_RESULTS)/1_2_yosys.v $$(FLOW_RESULTS)/1_2_yosys.sdc $$(ECO_$(1)_RESULTS)/ && \
		$$(MAKE) --no-print-directory -j1 -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$$(FLOW_CONFIG) \
			WORK_HOME=$$(abspath $$(ECO_$(1)_DIR)) DONT_USE_CELLS="$$(FLOW_DONT_USE)" $$(PNR_MAKE_VARS) \
			do-6_report do-gds; \
	fi
	$$(MAKE) --no-print-directory FLOW_DIR=$$(ECO_$(1)_DIR) ECO_REPORT_PERIOD_PS=$$(ECO_$(1)_PERIOD_PS) eco-report
endef
# A sub-make that points FLOW_DIR at a stepping's folder (for its report, views and checks)
# leaves these rules out, so that they don't meet the flow's own rule for that folder.
ifeq ($(FLOW_DIR),$(BUILD)/flow$(BLOCK_SUFFIX))
$(foreach stepping,$(ECO_STEPPINGS),$(eval $(call eco_stepping,$(stepping))))
endif

# Stepping B keeps its old target names; stepping C's carry a -c
.PHONY: eco eco-views eco-checks eco-c eco-c-views eco-c-checks
eco: $(ECO_B_DIR)/final.def
eco-c: $(ECO_C_DIR)/final.def

# Setup and hold of a stepping's database at the flow's period, at revision A's, and at its own
# where that differs, and its DEF
.PHONY: eco-report
eco-report:
	$(call stage_timing,6_final,extracted)
ifneq ($(ECO_REPORT_PERIOD_PS),$(FLOW_PERIOD_PS))
	$(FLOW_FILES_ENV) STAGE=6_final PARASITICS=extracted CLK_CORE_PERIOD_PS=$(ECO_REPORT_PERIOD_PS) \
		$(call pnr_script,flow/report_timing.tcl,$(FLOW_REPORTS)/6_final_timing_$(ECO_REPORT_PERIOD_PS).log)
	grep -h "^timing:" $(FLOW_REPORTS)/6_final_timing_$(ECO_REPORT_PERIOD_PS).log
endif
	$(call stage_def,6_final,$(FLOW_DIR)/final.def)

# Hand-off views, skew and SLVT share of a stepping's database
eco-views: $(ECO_B_DIR)/final.def
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_B_DIR) VIEW_PERIOD_PS=$(ECO_B_PERIOD_PS) \
		VIEW_FILE_NAME=$(ECO_VIEW_NAME_B) -o $(ECO_B_DIR)/final.def views

eco-c-views: $(ECO_C_DIR)/final.def
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_C_DIR) VIEW_PERIOD_PS=$(ECO_C_PERIOD_PS) \
		VIEW_FILE_NAME=$(ECO_VIEW_NAME_C) -o $(ECO_C_DIR)/final.def views

# Each stepping's layout is held to the floorplan and scan targets too, as revision A's is: its
# SRAMs, taps and clock gates fixed among them
eco-checks: $(ECO_B_DIR)/final.def
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_B_DIR) -o $(ECO_B_DIR)/final.def check-skew check-slvt \
		check-floorplan-routed

# Stepping C also measures its idle power at 869 ps, on its own netlist and parasitics
eco-c-checks: $(ECO_C_DIR)/final.def
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_C_DIR) -o $(ECO_C_DIR)/final.def check-skew check-slvt \
		check-floorplan-routed
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_C_DIR) CHECK_DIR=$(BUILD)/checks$(BLOCK_SUFFIX)_c \
		POWER_PERIOD_PS=$(ECO_C_PERIOD_PS) POWER_CORE_HALF_NS=$(ECO_C_CORE_HALF_NS) -o $(ECO_C_DIR)/final.def idle-power

# Setup paths of the revision A database at a period (START_PERIOD_PS), in the flow's timing:
# every endpoint under START_SLACK_PS, with its kind, unit and cells, in build/start<block>/
START_PERIOD_PS ?= 869
START_SLACK_PS ?= 60
START_DIR := $(BUILD)/start$(BLOCK_SUFFIX)
START_SPEF ?=
START_TAG ?= $(START_PERIOD_PS)

.PHONY: eco-start
eco-start: $(FLOW_DIR)/final.def
	mkdir -p $(START_DIR)
	$(FLOW_FILES_ENV) CLK_CORE_PERIOD_PS=$(START_PERIOD_PS) BASE_RESULTS=$(abspath $(FLOW_RESULTS)) \
		START_SLACK_PS=$(START_SLACK_PS) START_SPEF=$(START_SPEF) START_OUT=$(abspath $(START_DIR))/paths_$(START_TAG).tsv \
		$(call pnr_script,eco/start_point.tcl,$(START_DIR)/paths_$(START_TAG).log)
	grep -h "^start:" $(START_DIR)/paths_$(START_TAG).log

# Picture of the stepping C layout, with the cells that its round changed marked
.PHONY: eco-c-picture
eco-c-picture: runs/routed$(BLOCK_SUFFIX)_c.png

runs/routed$(BLOCK_SUFFIX)_c.png: $(ECO_C_DIR)/final.def flow/picture.tcl scripts/mark_picture.py
	grep -h "^eco: " $(ECO_C_DIR)/reports/round_1.log | sed -n 's/^eco: [^,]*, \(resized\|added\|moved\) \([^ ]*\) .*$$/\2/p' \
		| sort -u > $(ECO_C_DIR)/reports/changed_cells.txt
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF_IN=$(abspath $(ECO_C_DIR)/final.def) \
		PICTURE_RESOLUTION=0.24 PICTURE_OUT=$(abspath $(ECO_C_DIR))/reports/routed.png \
		PICTURE_MARKS=$(abspath $(ECO_C_DIR))/reports/changed_cells.txt \
		openroad -no_splash -exit flow/picture.tcl > $(ECO_C_DIR)/reports/picture.log 2>&1 \
		|| { tail -n 20 $(ECO_C_DIR)/reports/picture.log; exit 1; }
	$(PYTHON) scripts/mark_picture.py --image $(ECO_C_DIR)/reports/routed.png \
		--marks $(ECO_C_DIR)/reports/routed.png.marks --output $@

# Hold endpoints of a routed database (FLOW_DIR) at both corners, in the flow's timing as a round
# reads it, at HOLD_PERIOD_PS (empty: revision A's 980 ps): every endpoint under HOLD_SLACK_PS,
# with the flow's extraction or, where HOLD_SPEF_DIR names a sign-off run's parasitics folder,
# with sign-off's. Written to build/hold<block>/, for the comparison with sign-off's timing
# (scripts/hold_gap.py).
HOLD_PERIOD_PS ?=
HOLD_SLACK_PS ?= 60
HOLD_SPEF_DIR ?=
HOLD_TAG ?= $(notdir $(FLOW_DIR))_$(if $(HOLD_SPEF_DIR),signoff_spef,flow)
HOLD_DIR := $(BUILD)/hold$(BLOCK_SUFFIX)

.PHONY: eco-hold-points
eco-hold-points:
	$(call need_files,eco-hold-points,$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef)
	mkdir -p $(HOLD_DIR)
	$(FLOW_FILES_ENV) CLK_CORE_PERIOD_PS=$(HOLD_PERIOD_PS) BASE_RESULTS=$(abspath $(FLOW_RESULTS)) \
		HOLD_SLACK_PS=$(HOLD_SLACK_PS) HOLD_SPEF_DIR=$(if $(HOLD_SPEF_DIR),$(abspath $(HOLD_SPEF_DIR))) \
		HOLD_OUT=$(abspath $(HOLD_DIR))/$(HOLD_TAG).tsv \
		$(call pnr_script,eco/hold_points.tcl,$(HOLD_DIR)/$(HOLD_TAG).log)
	grep -h "^hold points:" $(HOLD_DIR)/$(HOLD_TAG).log
