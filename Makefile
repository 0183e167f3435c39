# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
LEVELS  := selenge_tile selenge_top

export TMPDIR := /tmp

.PHONY: all test cases bench mutants early check-floorplan check-floorplan-fault place ci clean

all: test

# ----------------------------------------------------------------------------
# Reference model and bench vectors
# ----------------------------------------------------------------------------

cases:
	$(PYTHON) model/make_cases.py

model-selftest:
	$(PYTHON) -m model.selenge_model --selftest

# ----------------------------------------------------------------------------
# Function: lock, design and bench at both levels
# ----------------------------------------------------------------------------

bench:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

mutants:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only mutants --out build/signoff/$$level.mutants || exit 1; \
	done

# ----------------------------------------------------------------------------
# Physical flow through global placement
# ----------------------------------------------------------------------------

-include flow/tile/tile.mk
-include flow/top/top.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test: ci

ci: bench tile-place early check-floorplan check-floorplan-fault

clean:
	rm -rf build/*
