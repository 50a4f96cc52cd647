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
# steppings B and C and the project's own checks, then the six sign-off runs, one at a time.
# Each run renews its rows of runs/signoff.csv, which is committed after them.
BLOCK_RESULTS := final views check-floorplan check-floorplan-routed check-skew check-slvt reset-sim scan-sim \
	idle-power

signoff:
	$(MAKE) --no-print-directory -j2 --output-sync=recurse results-fornax_lnk results-fornax_lnk8
	status=0; \
	signoff run signoff/fornax_lnk.toml -D flow=$(BUILD)/flow --record --out $(BUILD)/signoff/full || status=1; \
	signoff run signoff/fornax_lnk_b.toml -D base=$(BUILD)/flow -D flow=$(BUILD)/flow_b --record \
		--out $(BUILD)/signoff/full_b || status=1; \
	signoff run signoff/fornax_lnk_c.toml -D base=$(BUILD)/flow -D flow=$(BUILD)/flow_c --record \
		--out $(BUILD)/signoff/full_c || status=1; \
	signoff run signoff/fornax_lnk8.toml -D flow=$(BUILD)/flow8 --record --out $(BUILD)/signoff/full8 || status=1; \
	signoff run signoff/fornax_lnk8_b.toml -D base=$(BUILD)/flow8 -D flow=$(BUILD)/flow8_b --record \
		--out $(BUILD)/signoff/full8_b || status=1; \
	signoff run signoff/fornax_lnk8_c.toml -D base=$(BUILD)/flow8 -D flow=$(BUILD)/flow8_c --record \
		--out $(BUILD)/signoff/full8_c || status=1; \
	exit $$status

results-fornax_lnk results-fornax_lnk8: results-%:
	$(MAKE) --no-print-directory -j1 BLOCK=$* $(BLOCK_RESULTS) eco eco-views eco-checks eco-c eco-c-views \
		eco-c-checks

clean:
	rm -rf $(BUILD)/*
