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
include flow/checks.mk

.PHONY: all test signoff handoff engine-handoff picture clean ci ci-model ci-function ci-layout ci-checks

SIGNOFF_CORES ?= 4

all: handoff

# HAND-OFF
# The tile's GDS, abstract, netlist, SPEF, SDC and three Liberty views, and the top's GDS, netlist, SPEF and SDC.
handoff: tile-views engine-handoff

engine-handoff: engine-gds

# README PICTURE
# The committed picture doc/images/engine_layout.png is made here from the routed top.
picture: $(ENGINE_BUILD)/final.odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(ENGINE_SRAM_LEFS) $(TILE_LEF)" \
		PICTURE_DEF=$(ENGINE_BUILD)/final.def PICTURE_PNG=doc/images/engine_layout.png PICTURE_RESOLUTION=0.5 \
		openroad -no_splash -exit flow/engine/picture.tcl > $(ENGINE_BUILD)/logs/readme_picture.log 2>&1 \
		|| { tail -20 $(ENGINE_BUILD)/logs/readme_picture.log; exit 1; }

# SIGN-OFF
# Every level from the RTL to GDS, then the whole sign-off of the tile before the top, which reads its views, and
# the timing of the routed hierarchy.
signoff: handoff
	signoff run signoff/wgrad_tile.toml -j $(SIGNOFF_CORES)
	$(MAKE) tile-targets
	signoff run signoff/wgrad_engine.toml -j $(SIGNOFF_CORES)
	$(MAKE) hierarchy-timing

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

ci-layout:
	$(MAKE) tile-route tile-views
	$(MAKE) engine-route

ci-checks:
	$(MAKE) tile-early engine-early
	$(MAKE) tile-check engine-check
	$(MAKE) tile-equiv engine-equiv
	$(MAKE) hierarchy-timing hierarchy-bad
	$(MAKE) scan-shift scan-shift-bad reset-four-state reset-four-state-bad tile-latency-netlist

clean:
	rm -rf $(BUILD)/*
