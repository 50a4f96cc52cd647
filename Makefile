# Fornax-LNK build and checks. Tool-specific recipes live in tools/tools.mk.

SHELL := /bin/bash
BUILD ?= build
PYTHON ?= python3

# The block that a target builds: the base fornax_lnk, or the eight-cell derivative fornax_lnk8.
# Each has its own design description, layout settings, sign-off configuration and build folders.
BLOCK ?= fornax_lnk
ifeq ($(BLOCK),fornax_lnk)
DESIGN_JSON := design.json
BLOCK_SUFFIX :=
else ifeq ($(BLOCK),fornax_lnk8)
DESIGN_JSON := design8.json
BLOCK_SUFFIX := 8
else
$(error BLOCK is $(BLOCK), not fornax_lnk or fornax_lnk8)
endif
SIGNOFF_CONFIG := signoff/$(BLOCK).toml

.PHONY: all ci ci-fornax_lnk ci-fornax_lnk8 model cases check-model bench signoff results-fornax_lnk \
	results-fornax_lnk8 clean

all: place

include tools/tools.mk
include flow/flow.mk
-include scripts/checks.mk
include scripts/hold_buffers.mk
include scripts/faults.mk
include eco/eco.mk

# Reference model and generated cases
check-model:
	$(PYTHON) model/check_model.py
	$(PYTHON) model/make_cases.py --check

cases:
	$(PYTHON) model/make_cases.py

# Front-end sign-off: lock, design, bench, coverage and mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench$(BLOCK_SUFFIX)

# Everything that runs on each landing: the model, then both blocks side by side, each with its
# bench, placement, early sign-off, equivalence and floorplan check. Each block's own make runs
# one job at a time, because the stock flow's stages must not overlap.
BLOCK_CI := bench place early equiv check-floorplan

ci: check-tools check-model
	$(MAKE) --no-print-directory -j2 --output-sync=recurse ci-fornax_lnk ci-fornax_lnk8

ci-fornax_lnk ci-fornax_lnk8: ci-%:
	$(MAKE) --no-print-directory -j1 BLOCK=$* $(BLOCK_CI)

# Every result from a clean checkout to GDS: both blocks built side by side, each with its
# steppings B and C and the project's own checks, then the six sign-off runs, SIGNOFF_JOBS side
# by side with SIGNOFF_CORES cores each. Each run renews its rows of runs/signoff.csv, which is
# committed after them. A run that reaches a verdict leaves build/signoff/runs/NAME.done, so that
# make signoff in the same build folder goes on with the runs that have none; the time, cores and
# peak memory of each run are in build/signoff/runs/summary.txt. make release then applies the
# release bars to all six levels in the same way.
BLOCK_RESULTS := final views check-floorplan check-floorplan-routed check-skew check-slvt reset-sim scan-sim \
	idle-power

SIGNOFF_JOBS ?= 2
SIGNOFF_CORES ?= 7
SIGNOFF_RUNS_DIR := $(BUILD)/signoff/runs

# Each run: its configuration and settings, by the name of its output folder. The list pairs a
# derivative's run with a base's.
SIGNOFF_ARGS_full8 := signoff/fornax_lnk8.toml -D flow=$(BUILD)/flow8 --record
SIGNOFF_ARGS_full := signoff/fornax_lnk.toml -D flow=$(BUILD)/flow --record
SIGNOFF_ARGS_full8_c := signoff/fornax_lnk8_c.toml -D base=$(BUILD)/flow8 -D flow=$(BUILD)/flow8_c --record
SIGNOFF_ARGS_full_b := signoff/fornax_lnk_b.toml -D base=$(BUILD)/flow -D flow=$(BUILD)/flow_b --record
SIGNOFF_ARGS_full8_b := signoff/fornax_lnk8_b.toml -D base=$(BUILD)/flow8 -D flow=$(BUILD)/flow8_b --record
SIGNOFF_ARGS_full_c := signoff/fornax_lnk_c.toml -D base=$(BUILD)/flow -D flow=$(BUILD)/flow_c --record
SIGNOFF_ARGS_release8 := signoff/fornax_lnk8.toml -D flow=$(BUILD)/flow8 --release
SIGNOFF_ARGS_release := signoff/fornax_lnk.toml -D flow=$(BUILD)/flow --release
SIGNOFF_ARGS_release8_c := signoff/fornax_lnk8_c.toml -D base=$(BUILD)/flow8 -D flow=$(BUILD)/flow8_c --release
SIGNOFF_ARGS_release_b := signoff/fornax_lnk_b.toml -D base=$(BUILD)/flow -D flow=$(BUILD)/flow_b --release
SIGNOFF_ARGS_release8_b := signoff/fornax_lnk8_b.toml -D base=$(BUILD)/flow8 -D flow=$(BUILD)/flow8_b --release
SIGNOFF_ARGS_release_c := signoff/fornax_lnk_c.toml -D base=$(BUILD)/flow -D flow=$(BUILD)/flow_c --release
SIGNOFF_WHOLE := full8 full full8_c full_b full8_b full_c
SIGNOFF_RELEASE := release8 release release8_c release_b release8_b release_c

.PHONY: release signoff-runs
signoff:
	$(MAKE) --no-print-directory -j2 --output-sync=recurse results-fornax_lnk results-fornax_lnk8
	$(MAKE) --no-print-directory SIGNOFF_NAMES="$(SIGNOFF_WHOLE)" signoff-runs

release:
	$(MAKE) --no-print-directory SIGNOFF_NAMES="$(SIGNOFF_RELEASE)" signoff-runs

# The runs of SIGNOFF_NAMES with the memory sampler beside them; fails unless every run passed
signoff-runs:
	mkdir -p $(SIGNOFF_RUNS_DIR)
	rm -f $(SIGNOFF_RUNS_DIR)/stop
	$(PYTHON) scripts/memory_sampler.py $(SIGNOFF_RUNS_DIR) & sampler=$$!; \
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) $(SIGNOFF_NAMES:%=$(SIGNOFF_RUNS_DIR)/%.done); status=$$?; \
	touch $(SIGNOFF_RUNS_DIR)/stop; wait $$sampler; \
	for name in $(SIGNOFF_NAMES); do grep -h "^$$name:" $(SIGNOFF_RUNS_DIR)/summary.txt | tail -n 1; \
		test "$$(cat $(SIGNOFF_RUNS_DIR)/$$name.done 2>/dev/null)" = 0 || status=1; done; \
	exit $$status

# One run. Its exit status goes into NAME.done once it has printed a verdict; a run that ends
# without one (killed, or out of memory) leaves no .done and fails.
$(SIGNOFF_RUNS_DIR)/%.done:
	@test -n "$(SIGNOFF_ARGS_$*)" || { echo "no sign-off run named $*"; exit 1; }
	rm -f $@
	start=$$(date +%s); \
	signoff run $(SIGNOFF_ARGS_$*) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$* > $(SIGNOFF_RUNS_DIR)/$*.log 2>&1 & \
	echo $$! > $(SIGNOFF_RUNS_DIR)/$*.pid; wait $$!; status=$$?; sleep 6; rm -f $(SIGNOFF_RUNS_DIR)/$*.pid; \
	seconds=$$(( $$(date +%s) - start )); \
	peak=$$($(PYTHON) scripts/memory_sampler.py $(SIGNOFF_RUNS_DIR) --peak $*) || peak=unknown; \
	verdict=$$(grep -h "^SIGNOFF " $(SIGNOFF_RUNS_DIR)/$*.log | tail -n 1); \
	echo "$*: $${verdict:-no verdict, exit status $$status}; $$seconds s on $(SIGNOFF_CORES) cores, peak $$peak MB, ended $$(date '+%F %T')" \
		>> $(SIGNOFF_RUNS_DIR)/summary.txt; \
	tail -n 1 $(SIGNOFF_RUNS_DIR)/summary.txt; \
	test -n "$$verdict" && echo $$status > $@

results-fornax_lnk results-fornax_lnk8: results-%:
	$(MAKE) --no-print-directory -j1 BLOCK=$* $(BLOCK_RESULTS) eco eco-views eco-checks eco-c eco-c-views \
		eco-c-checks

clean:
	rm -rf $(BUILD)/*
