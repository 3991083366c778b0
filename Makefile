# Weight-gradient engine: build, flow and hand-off

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build
THREADS ?= 4

include tools/tools.mk
include flow/tile.mk
include flow/engine.mk
include flow/hierarchy.mk
include tests/tests.mk
include tests/units.mk
include tests/gates/gates.mk
include tests/tlast/tlast.mk
include tests/power.mk
include tests/idle.mk
include flow/checks.mk
include flow/pictures.mk
include flow/handoff.mk

.PHONY: all test signoff signoff-checks release handoff engine-handoff picture clean ci ci-model ci-function ci-layout \
	ci-checks

SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?= --record

all: handoff

# HAND-OFF
# The GDS, abstract, netlist, SPEF, SDC and Liberty at SS, TT and FF of both levels in one folder with a manifest,
# and the committed abstracts and Liberty views compared with the built ones.
handoff: tile-views engine-handoff handoff-folder handoff-committed

engine-handoff: engine-gds engine-views

# SIGN-OFF
# Every level from the RTL to GDS, then the whole sign-off of the tile before the top, which reads its views and
# power, and the project's own checks on the same layouts.
signoff: handoff
	signoff run signoff/wgrad_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)
	signoff run signoff/wgrad_engine.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)
	$(MAKE) signoff-checks

signoff-checks:
	$(MAKE) tile-targets tile-latency-netlist hierarchy-timing engine-views-check
	$(MAKE) scan-shift reset-four-state tlast-clear-gates
	$(MAKE) tile-check engine-check
	$(MAKE) power-breakdown power-target

# RELEASE
# Sign-off records its figures in a run of its own, so the recorded runs and the checks come first, and then both
# levels again under the release bars, which compare the figures with the record and fail on any open item.
release: signoff
	signoff run signoff/wgrad_tile.toml --release -j $(SIGNOFF_CORES)
	signoff run signoff/wgrad_engine.toml --release -j $(SIGNOFF_CORES)

# CONTINUOUS INTEGRATION
# The function checks and the layout run side by side; the checks of the layouts follow.
ci:
	$(MAKE) ci-model
	$(MAKE) -j 2 ci-function ci-layout
	$(MAKE) ci-checks

ci-model:
	python3 -m pytest -p no:cacheprovider -q tests/test_model.py
	python3 model/check_direct.py

ci-function:
	signoff run signoff/wgrad_engine.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
		--out $(BUILD)/ci_function/wgrad_engine
	signoff run signoff/wgrad_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
		--out $(BUILD)/ci_function/wgrad_tile
	$(MAKE) test-channels
	$(MAKE) test-units
	$(MAKE) bench-bad

ci-layout:
	$(MAKE) tile-route tile-views
	$(MAKE) engine-route

ci-checks:
	$(MAKE) tile-early engine-early
	$(MAKE) tile-check engine-check checks-bad
	$(MAKE) tile-equiv engine-equiv
	$(MAKE) hierarchy-timing hierarchy-bad
	$(MAKE) engine-views-check engine-views-bad
	$(MAKE) scan-shift scan-shift-bad reset-four-state reset-four-state-bad tile-latency-netlist
	$(MAKE) tlast-clear tlast-clear-bad power-breakdown-bad power-target-bad idle-power-bad
	$(MAKE) handoff handoff-repeat

clean:
	rm -rf $(BUILD)/*
