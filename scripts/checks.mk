# Checks of our own beside sign-off: four-state reset, scan shift through every chain, idle power.
# The simulator is called through tools/tools.mk.

.PHONY: reset-sim scan-sim idle-power

CHECK_DIR := $(BUILD)/checks$(BLOCK_SUFFIX)
CHECK_THREADS := 4

# The benches simulate the base unless a define selects the derivative's top and cell count
CHECK_DEFINES := $(if $(filter fornax_lnk8,$(BLOCK)),+define+FORNAX_LNK8)

# Netlist and parasitics that the scan and power checks read, the final ones by default
CHECK_NETLIST ?= $(FLOW_RESULTS)/6_final.v
CHECK_SPEF ?= $(FLOW_RESULTS)/6_final.spef

# Cell models: the kit's, at their installed path
KIT_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := $(sort $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(KIT_MODEL_DIR)/empty.v
KIT_SEQ_MODEL := $(filter %_SEQ_RVT_TT_220101.v,$(KIT_MODELS))
CELL_FLAVOURS := $(CHECK_DIR)/cells/flavours.v
SRAM_MODEL := tb/fakeram_256x64_model.v
NETLIST_MODELS := $(KIT_MODELS) $(CELL_FLAVOURS) $(SRAM_MODEL)

# The kit models its RVT cells alone. LVT and SLVT cells have the same functions, so they get
# run-time copies under their own names, without the primitives that the RVT files define.
$(CELL_FLAVOURS): $(KIT_MODELS)
	@test -n "$(KIT_SEQ_MODEL)" || { echo "no sequential cell models in $(KIT_MODEL_DIR)"; exit 1; }
	mkdir -p $(dir $@)
	for flavour in L SL; do \
		for model in $(KIT_MODELS); do \
			sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model; \
		done; \
	done > $@.tmp
	mv $@.tmp $@

# $(call need_files,CHECK,FILES): a missing input fails the check
need_files = @for file in $(2); do test -f $$file || { echo "$(1): missing $$file"; exit 1; }; done

# Four-state reset: RTL, then a netlist
RESET_RTL ?= $(RTL_FILES)
RESET_NETLIST ?= $(SYNTH_NETLIST)
RESET_DIR := $(CHECK_DIR)/reset_sim

reset-sim: $(CELL_FLAVOURS)
	$(call need_files,reset-sim,$(RESET_RTL) $(RESET_NETLIST) $(SRAM_MODEL) $(KIT_SEQ_MODEL))
	rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)/rtl $(RESET_DIR)/netlist
	printf '%s\n' $(RESET_RTL) $(SRAM_MODEL) $(KIT_SEQ_MODEL) tests/reset_sim/reset_tb.v > $(RESET_DIR)/rtl/files.f
	printf '%s\n' $(NETLIST_MODELS) $(RESET_NETLIST) tests/reset_sim/reset_tb.v > $(RESET_DIR)/netlist/files.f
	$(call simulate,$(RESET_DIR)/rtl/files.f,reset_tb,$(RESET_DIR)/rtl/sim.log,$(CHECK_THREADS),$(CHECK_DEFINES))
	$(call simulate,$(RESET_DIR)/netlist/files.f,reset_tb,$(RESET_DIR)/netlist/sim.log,$(CHECK_THREADS),$(CHECK_DEFINES))
	@status=0; \
	for run in rtl netlist; do \
		echo "reset-sim, $$run:"; \
		grep -h "^ERROR" $(RESET_DIR)/$$run/sim.log | head -n 5; \
		grep -h "^checked\|^data outputs\|^RESET" $(RESET_DIR)/$$run/sim.log; \
		grep -q "^RESET PASS" $(RESET_DIR)/$$run/sim.log || status=1; \
	done; \
	exit $$status

# Scan shift: chain order from the layout's report, checked against the netlist
SCAN_NETLIST ?= $(CHECK_NETLIST)
SCAN_CHAIN_REPORT ?= $(FLOW_CHAIN_REPORT)
SCAN_DIR := $(CHECK_DIR)/scan_shift

scan-sim: $(CELL_FLAVOURS)
	$(call need_files,scan-sim,$(SCAN_NETLIST) $(SCAN_CHAIN_REPORT) $(SRAM_MODEL))
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(PYTHON) tests/scan_shift/scan_chains.py --report $(SCAN_CHAIN_REPORT) --netlist $(SCAN_NETLIST) \
		--top $(DESIGN_NAME) --output $(SCAN_DIR)/chains.vh
	printf '%s\n' $(NETLIST_MODELS) $(SCAN_NETLIST) tests/scan_shift/scan_tb.v > $(SCAN_DIR)/files.f
	$(call simulate,$(SCAN_DIR)/files.f,scan_tb,$(SCAN_DIR)/sim.log,$(CHECK_THREADS),$(call sim_include,$(SCAN_DIR)) $(CHECK_DEFINES))
	@grep -h "^chain\|^    first\|^SCAN" $(SCAN_DIR)/sim.log
	@grep -q "^SCAN PASS" $(SCAN_DIR)/sim.log

# Idle power at the typical corner, as sign-off's power check
POWER_NETLIST ?= $(CHECK_NETLIST)
POWER_SPEF ?= $(CHECK_SPEF)
POWER_DIR := $(CHECK_DIR)/idle_power
POWER_LIBS := $(foreach vt,L R SL, \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_TT_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_TT_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_TT_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib) \
	$(ASAP7_LIB_DIR)/fakeram_256x64.lib

# The two windows simulate side by side, two threads each, at revision A's period unless
# POWER_CORE_HALF_NS gives another.
POWER_PERIOD_PS ?=
POWER_CORE_HALF_NS ?=
POWER_PERIOD_ARG := $(if $(POWER_CORE_HALF_NS),+run_core_half_ns=$(POWER_CORE_HALF_NS))
POWER_PERIOD_ENV := $(if $(POWER_PERIOD_PS),CLK_CORE_PERIOD_PS=$(POWER_PERIOD_PS),env -u CLK_CORE_PERIOD_PS)

idle-power: $(CELL_FLAVOURS)
	$(call need_files,idle-power,$(POWER_NETLIST) $(POWER_SPEF) $(POWER_LIBS) $(SRAM_MODEL))
	rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	printf '%s\n' $(NETLIST_MODELS) $(POWER_NETLIST) tests/idle_power/idle_tb.v > $(POWER_DIR)/files.f
	( $(call simulate,$(POWER_DIR)/files.f,idle_tb,$(POWER_DIR)/full.log,2,$(CHECK_DEFINES) +window=full +vcd=$(POWER_DIR)/full.vcd $(POWER_PERIOD_ARG)) ) & full=$$!; \
	( $(call simulate,$(POWER_DIR)/files.f,idle_tb,$(POWER_DIR)/idle.log,2,$(CHECK_DEFINES) +window=idle +vcd=$(POWER_DIR)/idle.vcd $(POWER_PERIOD_ARG)) ) & idle=$$!; \
	wait $$full || exit 1; wait $$idle || exit 1
	@for window in full idle; do \
		grep -h "^dictionary\|window\|^ERROR\|^IDLE_TB" $(POWER_DIR)/$$window.log; \
		grep -q "^IDLE_TB PASS" $(POWER_DIR)/$$window.log || exit 1; \
	done
	jobs=""; \
	for window in full idle; do \
		$(PYTHON) tests/idle_power/saif_from_vcd.py --vcd $(POWER_DIR)/$$window.vcd --netlist $(POWER_NETLIST) \
			--top $(DESIGN_NAME) --scope idle_tb.dut --output $(POWER_DIR)/$$window.saif & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || exit 1; done
# The equivalence netlist has no scan_out ports, and their output delays change no power.
	grep -v 'scan_out' constraints/func.sdc > $(POWER_DIR)/func.sdc
	$(POWER_PERIOD_ENV) POWER_TOP=$(DESIGN_NAME) POWER_LIBS="$(POWER_LIBS)" \
		POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_DIR)/func.sdc \
		POWER_FULL_SAIF=$(POWER_DIR)/full.saif POWER_IDLE_SAIF=$(POWER_DIR)/idle.saif \
		POWER_SCOPE=idle_tb/dut \
		sta -no_splash -exit scripts/idle_power.tcl > $(POWER_DIR)/power.log 2>&1; \
	status=$$?; grep -h "^idle_power" $(POWER_DIR)/power.log; exit $$status
