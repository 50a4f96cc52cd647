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

.PHONY: all ci model cases check-model bench signoff clean

all: place

include tools/tools.mk
include flow/flow.mk
-include scripts/checks.mk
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

# Everything that runs on each landing
ci: check-tools check-model bench place early equiv check-floorplan

# Every result from a clean checkout to GDS, stepping B included, the sign-off runs and the
# project's own checks. Both runs renew runs/signoff.csv, which is committed after them.
signoff: final views check-skew check-slvt reset-sim scan-sim idle-power eco eco-views eco-checks
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) --record --out $(BUILD)/signoff/full
	signoff run signoff/fornax_lnk_b.toml -D base=$(FLOW_DIR) -D flow=$(ECO_DIR) --record --out $(BUILD)/signoff/full_b

clean:
	rm -rf $(BUILD)/*
