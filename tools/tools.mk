# Tools of the implementation flow and their own commands. Included by the top Makefile ahead
# of flow/flow.mk, which holds the targets.

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
TOOL_THREADS := 8

FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM

# Slow corner, LVT first; the SRAM's view goes last because the first file sets the units
SYNTH_VTS := L R SL
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS), \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
	$(ASAP7_LIB_DIR)/fakeram_256x64.lib
SYNTH_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(SYNTH_VTS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7_DIR)/lef/fakeram_256x64.lef
SYNTH_EFFORT ?= medium

# $(call synthesize,RTL_FILES,SDC,OUT_DIR): netlist, reference and stages in OUT_DIR
define synthesize
	mkdir -p $(3)
	@echo "gatesyn: $(DESIGN_NAME) at $(FLOW_PERIOD_PS) ps, log in $(3)/synth.log"
	@DESIGN_NAME=$(DESIGN_NAME) SYNTH_RTL="$(1)" SYNTH_SDC=$(2) CLK_CORE_PERIOD_PS=$(FLOW_PERIOD_PS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(FLOW_DONT_USE)" \
	SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_EXE) --run-record $(3)/run.json tools/synth.tcl $(3) > $(3)/synth.log 2>&1 \
		|| { tail -n 30 $(3)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(3)/synth.log || true
endef

# The layout flow runs the stock scripts on the router's executable. Its tree builder spends
# skew on setup unless -max_skew bounds it; 50 ps leaves room under the 80 ps target for
# routing and for the other corners.
PNR_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 50
PNR_MAKE_VARS := OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) CTS_ARGS="$(PNR_CTS_ARGS)"

# $(call pnr_script,SCRIPT,LOG): a script of OpenROAD commands on the router's executable
define pnr_script
	$(PNR_EXE) -no_splash -threads $(TOOL_THREADS) -exit $(1) > $(2) 2>&1 \
		|| { tail -n 30 $(2); exit 1; }
endef

# Equivalence of the placed netlist against the RTL, with the scan outputs taken off both
# sides and scan_en held at 0. The checker refuses paths through symbolic links and inputs in
# its own folder, so it runs in the real folder with its inputs one level down.
EQUIV_WALL_S ?= 1500
EQUIV_RESET_CYCLES ?= 8

# $(call equivalence,RTL_FILES,NETLIST,STAGES,DIR)
define equivalence
	rm -rf $(4) && mkdir -p $(4)/in
	cp $(2) $(4)/in/netlist.v
	cp -r $(3) $(4)/in/stages
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
		--remove-port scan_out -o $(4)/in/reference.v $(1) > $(4)/reference.log 2>&1 \
		|| { tail -n 20 $(4)/reference.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: $(call yaml_list,$(SYNTH_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_ring']"; \
	  echo "control_rule: off"; \
	  echo "reset: {rst_core_n: 0, rst_ring_n: 0}"; \
	  echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(4)/job.yaml
	cd $$(realpath $(4)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -n 5 run.log; \
		if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

# Every tool that the build calls must be installed; a missing one fails the build
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE) poppy; do \
		command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# Simulator of the project's own checks: four states, cell models without their specify blocks
SIM_EXE ?= poppy

# $(call simulate,FILE_LIST,TOP,LOG,THREADS,OPTIONS): compile and run at once, plusargs in OPTIONS
define simulate
	$(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --threads $(4) --build-threads $(4) \
		-nospecify --timescale 1ns/1ps $(5) > $(3) 2>&1 \
		|| { tail -n 20 $(3); echo "simulation failed, log in $(3)"; exit 1; }
endef

# $(call sim_include,DIR): a folder that `include finds files in
sim_include = +incdir+$(1)
