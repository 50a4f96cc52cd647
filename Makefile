# Fornax-LNK build and checks. Tool-specific recipes live in tools/tools.mk.

SHELL := /bin/bash
BUILD ?= build
SIGNOFF_CONFIG := signoff/fornax_lnk.toml
PYTHON ?= python3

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# Everything that runs on each landing
ci: check-tools check-model bench place early equiv check-floorplan

# Every result from a clean checkout to GDS, stepping B included, the sign-off runs and the
# project's own checks. Both runs renew runs/signoff.csv, which is committed after them.
signoff: final views check-skew check-slvt reset-sim scan-sim idle-power eco eco-views eco-checks
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) --record --out $(BUILD)/signoff/full
	signoff run signoff/fornax_lnk_b.toml -D base=$(FLOW_DIR) -D flow=$(ECO_DIR) --record --out $(BUILD)/signoff/full_b

clean:
	rm -rf $(BUILD)/*
