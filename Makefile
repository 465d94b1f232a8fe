# ===========================================================================
# Makefile : Kazachok-NHE build, checks and sign-off
# ===========================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
PYTHON  ?= python3

.PHONY: help test model-test vectors-check bench bench-slice bench-top early early-slice early-top \
        flow-ci floorplan-check xcheck

help:
	@echo "make test          landing checks (what CI runs)"
	@echo "make model         update-ordering models (rumur, outside CI)"
	@echo "make synth|floorplan|pdn|place LEVEL=nhe_slice|nhe_top"
	@echo "make bench         signoff design, bench and mutants at both levels"

# ---------------------------------------------------------------------------
# Reference model and vectors
# ---------------------------------------------------------------------------

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

vectors-check:
	$(PYTHON) model/gen_cases.py --check

# ---------------------------------------------------------------------------
# Function: design, bench and mutants at both levels
# ---------------------------------------------------------------------------

BENCH_CHECKS ?= lock,design,bench,mutants,coverage

bench-slice:
	$(SIGNOFF) run signoff/nhe_slice.toml --only $(BENCH_CHECKS)

bench-top:
	$(SIGNOFF) run signoff/nhe_top.toml --only $(BENCH_CHECKS)

bench: bench-slice bench-top

xcheck:
	scripts/xcheck.sh

# ---------------------------------------------------------------------------
# Early constraint checks on the placed slice and the top's netlist
# ---------------------------------------------------------------------------

early-slice:
	$(MAKE) place LEVEL=nhe_slice
	$(SIGNOFF) run signoff/nhe_slice.toml --early build/nhe_slice/4_place.odb

early-top:
	$(MAKE) abstract LEVEL=nhe_slice
	$(MAKE) synth LEVEL=nhe_top
	$(SIGNOFF) run signoff/nhe_top.toml --early build/nhe_top/1_synth.v

early: early-slice early-top

floorplan-check:
	$(MAKE) stitch LEVEL=nhe_slice
	$(PYTHON) scripts/check_floorplan.py --level nhe_slice build/nhe_slice/4_3_stitch.odb
	$(MAKE) stitch LEVEL=nhe_top
	$(PYTHON) scripts/check_floorplan.py --level nhe_top build/nhe_top/4_3_stitch.odb

# ---------------------------------------------------------------------------
# Landing checks
# ---------------------------------------------------------------------------

test: model-test vectors-check bench xcheck early floorplan-check

-include mk/*.mk
