# UNIT BENCHES
# The tile, the accumulation unit and the engine alone, each in two-state and four-state simulation.
UNITS_BUILD := $(BUILD)/units
UNITS_PACKAGES := $(UNITS_BUILD)/packages
UNITS_SEED ?= 1

ifndef run_sim
$(error run_sim is not defined: include the tools' make file before the unit benches)
endif
ifndef VERILATE
$(error VERILATE is not defined: include the tools' make file before the unit benches)
endif

include tests/accumulate/accumulate.mk

.PHONY: test-units test-tile test-engine-unit tile-latency tile-latency-netlist tile-latency-bad units-seed \
	engine-unit-build engine-unit-two-state engine-unit-rate engine-unit-rate-sweep

test-units: test-tile test-accumulate test-engine-unit tile-latency tile-latency-bad

# SEED AND PACKAGE COPIES
# Vectors and cases follow the seed, and are kept between runs with the package copies.
.PRECIOUS: $(UNITS_BUILD)/seed.txt $(UNITS_PACKAGES)/c%/wgrad_pkg.sv $(UNITS_BUILD)/tile/c%/summary.hex \
	$(UNITS_BUILD)/accumulate/c%/cases.txt

$(UNITS_BUILD)/seed.txt: units-seed
	@mkdir -p $(@D)
	@echo $(UNITS_SEED) | cmp -s - $@ || echo $(UNITS_SEED) > $@

$(UNITS_PACKAGES)/c%/wgrad_pkg.sv: rtl/wgrad_pkg.sv
	mkdir -p $(@D)
	sed 's/localparam int CHANNELS = [0-9]*;/localparam int CHANNELS = $*;/' $< > $@
	grep -q 'localparam int CHANNELS = $*;' $@

# TILE
UNIT_TILE_BUILD := $(UNITS_BUILD)/tile
UNIT_TILE_CHANNELS := 2 3 4 5
UNIT_TILE_RUN = $(UNIT_TILE_BUILD)/c$*

test-tile: $(foreach c,$(UNIT_TILE_CHANNELS),tile-two-state-$(c) tile-four-state-$(c))

$(UNIT_TILE_BUILD)/c%/summary.hex: tests/tile/tile_vectors.py $(UNITS_BUILD)/seed.txt
	mkdir -p $(@D)
	python3 $< --channels $* --seed $(UNITS_SEED) --out $(@D) > $(@D)/coverage.txt

tile-two-state-%: $(UNITS_PACKAGES)/c%/wgrad_pkg.sv $(UNIT_TILE_BUILD)/c%/summary.hex
	$(VERILATE) --binary --timing --assert --timescale 1ns/1ps --top-module tile_tb -j 1 \
	    -Mdir $(UNIT_TILE_RUN)/obj $< -f tests/tile/tile.f tests/tile/tile_tb.sv > $(UNIT_TILE_RUN)/build.log 2>&1 \
	    || { tail -20 $(UNIT_TILE_RUN)/build.log; exit 1; }
	$(UNIT_TILE_RUN)/obj/Vtile_tb +vectors=$(UNIT_TILE_RUN) +verilator+seed+$(UNITS_SEED) +verilator+rand+reset+2 \
	    > $(UNIT_TILE_RUN)/two_state.log 2>&1 || { tail -20 $(UNIT_TILE_RUN)/two_state.log; exit 1; }
	grep '^PASS: ' $(UNIT_TILE_RUN)/two_state.log

tile-four-state-%: $(UNITS_PACKAGES)/c%/wgrad_pkg.sv $(UNIT_TILE_BUILD)/c%/summary.hex
	{ echo $<; cat tests/tile/tile.f; echo tests/tile/tile_tb.sv; } > $(UNIT_TILE_RUN)/four_state.f
	$(call run_sim,$(UNIT_TILE_RUN)/four_state.f,tile_tb,$(UNITS_SEED),+vectors=$(UNIT_TILE_RUN),$(UNIT_TILE_RUN)/four_state.log)
	grep '^PASS: ' $(UNIT_TILE_RUN)/four_state.log

# TILE LATENCY
# The expected latency is the package's unless TILE_LATENCY_EXPECTED is given; the bench also holds it to eight cycles.
TILE_LATENCY_EXPECTED ?=
TILE_LATENCY_BAD := 5
LATENCY_PLUSARGS := $(if $(TILE_LATENCY_EXPECTED),+latency=$(TILE_LATENCY_EXPECTED))

$(UNIT_TILE_BUILD)/latency.f: tests/tile/tile.f
	mkdir -p $(@D)
	{ echo rtl/wgrad_pkg.sv; cat $<; echo tests/tile/latency_tb.sv; } > $@

tile-latency: $(UNIT_TILE_BUILD)/latency.f
	$(call run_sim,$<,latency_tb,$(UNITS_SEED),$(LATENCY_PLUSARGS),$(UNIT_TILE_BUILD)/latency_rtl.log)
	grep '^PASS: ' $(UNIT_TILE_BUILD)/latency_rtl.log

# The check must refuse a latency that the tile does not have, and for that reason alone.
tile-latency-bad: $(UNIT_TILE_BUILD)/latency.f
	! ( $(call run_sim,$<,latency_tb,$(UNITS_SEED),+latency=$(TILE_LATENCY_BAD),$(UNIT_TILE_BUILD)/latency_bad.log) ) \
	    > /dev/null
	grep '^ERROR: measured latency [0-9]* differs from the expected $(TILE_LATENCY_BAD)$$' \
	    $(UNIT_TILE_BUILD)/latency_bad.log

# ROUTED TILE LATENCY
# Low-threshold cells are simulated by a copy of the regular models under their names, made at run time. The kit's
# models cover the routed clock gates, so the RTL's clock gate model is left out: it would define a kit cell twice.
LATENCY_NETLIST := $(BUILD)/wgrad_tile/views/wgrad_tile.v
LATENCY_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
LATENCY_CELL_FILES := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LATENCY_CELLS)/asap7sc7p5t_$(group)_RVT_*.v))

$(UNIT_TILE_BUILD)/netlist/cells_lvt.v: $(LATENCY_CELL_FILES)
	test -n "$(LATENCY_CELL_FILES)"
	mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@

$(UNIT_TILE_BUILD)/netlist/latency.f: $(LATENCY_NETLIST) $(UNIT_TILE_BUILD)/netlist/cells_lvt.v
	{ echo rtl/wgrad_pkg.sv; printf '%s\n' $(LATENCY_CELL_FILES) $(LATENCY_CELLS)/empty.v; \
	  echo $(UNIT_TILE_BUILD)/netlist/cells_lvt.v; echo $<; echo tests/tile/latency_tb.sv; } > $@

tile-latency-netlist: $(UNIT_TILE_BUILD)/netlist/latency.f
	$(call run_netlist_sim,$<,latency_tb,$(UNITS_SEED),$(LATENCY_PLUSARGS),$(UNIT_TILE_BUILD)/netlist/latency.log)
	grep '^PASS: ' $(UNIT_TILE_BUILD)/netlist/latency.log

# ENGINE
UNIT_ENGINE_BUILD := $(UNITS_BUILD)/engine

test-engine-unit: engine-unit-two-state engine-unit-rate engine-unit-four-state

engine-unit-build:
	mkdir -p $(UNIT_ENGINE_BUILD)
	$(VERILATE) --binary --timing --assert --timescale 1ns/1ps --top-module engine_tb -j 1 \
	    -Mdir $(UNIT_ENGINE_BUILD)/obj -f tests/engine/engine.f > $(UNIT_ENGINE_BUILD)/build.log 2>&1 \
	    || { tail -20 $(UNIT_ENGINE_BUILD)/build.log; exit 1; }

engine-unit-two-state: engine-unit-build
	$(UNIT_ENGINE_BUILD)/obj/Vengine_tb +seed=$(UNITS_SEED) +verilator+seed+$(UNITS_SEED) +verilator+rand+reset+2 \
	    > $(UNIT_ENGINE_BUILD)/two_state.log 2>&1 || { tail -20 $(UNIT_ENGINE_BUILD)/two_state.log; exit 1; }
	grep '^BENCH PASS$$' $(UNIT_ENGINE_BUILD)/two_state.log

# STREAM RATE
# RATE_MARGIN is the margin N in cycles by which the source may fall short of the input rate.
RATE_MARGIN ?= 3

engine-unit-rate: engine-unit-build
	$(UNIT_ENGINE_BUILD)/obj/Vengine_tb +test=rate +rate_margin=$(RATE_MARGIN) +seed=$(UNITS_SEED) \
	    +verilator+seed+$(UNITS_SEED) +verilator+rand+reset+2 > $(UNIT_ENGINE_BUILD)/rate.log 2>&1 \
	    || { grep -B1 '^BENCH FAIL' $(UNIT_ENGINE_BUILD)/rate.log; tail -3 $(UNIT_ENGINE_BUILD)/rate.log; exit 1; }
	grep '^BENCH PASS$$' $(UNIT_ENGINE_BUILD)/rate.log

# A wider search of the rate margin, outside CI: pauses every five beats and the idle patterns at each shape below
# (ROWS STRIPS K), in runs of their own.
RATE_SWEEP_SHAPES ?= 1_3_8 2_2_8 2_3_9 3_2_8 4_2_8 5_2_8 6_1_8 3_2_11 2_2_16
RATE_SWEEP_LOGS := $(foreach shape,$(RATE_SWEEP_SHAPES),$(UNIT_ENGINE_BUILD)/rate_sweep_$(shape).log)

engine-unit-rate-sweep: $(RATE_SWEEP_LOGS)

$(UNIT_ENGINE_BUILD)/rate_sweep_%.log: engine-unit-build
	$(UNIT_ENGINE_BUILD)/obj/Vengine_tb +test=rate_sweep +rate_margin=$(RATE_MARGIN) \
	    $(addprefix +rows=,$(word 1,$(subst _, ,$*))) $(addprefix +strips=,$(word 2,$(subst _, ,$*))) \
	    $(addprefix +k=,$(word 3,$(subst _, ,$*))) +watchdog_us=100000 +seed=$(UNITS_SEED) \
	    +verilator+seed+$(UNITS_SEED) +verilator+rand+reset+2 > $@.new 2>&1 \
	    || { grep -B1 '^BENCH FAIL' $@.new; tail -3 $@.new; exit 1; }
	grep '^BENCH PASS$$' $@.new
	mv $@.new $@

engine-unit-four-state:
	mkdir -p $(UNIT_ENGINE_BUILD)
	$(call run_sim,tests/engine/engine.f,engine_tb,$(UNITS_SEED),+seed=$(UNITS_SEED),$(UNIT_ENGINE_BUILD)/four_state.log)
	grep '^BENCH PASS$$' $(UNIT_ENGINE_BUILD)/four_state.log
