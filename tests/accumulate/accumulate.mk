# ACCUMULATION UNIT TESTS
# Each C from 2 to 5 runs on its own copy of the package, in two-state and four-state simulation.
ACCUMULATE_BUILD := $(BUILD)/accum_rtl
ACCUMULATE_CHANNELS := 2 3 4 5
ACCUMULATE_SEED ?= 1

.PHONY: accumulate-test
accumulate-test: $(foreach c,$(ACCUMULATE_CHANNELS),accumulate-two-state-$(c) accumulate-four-state-$(c))

# PACKAGE AND CASES
$(ACCUMULATE_BUILD)/c%/wgrad_pkg.sv: rtl/wgrad_pkg.sv
	mkdir -p $(@D)
	sed 's/localparam int CHANNELS = [0-9]*;/localparam int CHANNELS = $*;/' $< > $@
	grep -q 'localparam int CHANNELS = $*;' $@

$(ACCUMULATE_BUILD)/c%/cases.txt: tests/accumulate/gen_accumulate.py
	mkdir -p $(@D)
	python3 $< --channels $* --seed $(ACCUMULATE_SEED) --out $@ > $(@D)/coverage.txt

# TWO-STATE SIMULATION
accumulate-two-state-%: $(ACCUMULATE_BUILD)/c%/wgrad_pkg.sv $(ACCUMULATE_BUILD)/c%/cases.txt
	verilator --binary --timing --assert --timescale 1ns/1ps --top-module tb_accumulate -j $(THREADS) \
	    -Mdir $(ACCUMULATE_BUILD)/c$*/obj $< -f tests/accumulate/accumulate.f > $(ACCUMULATE_BUILD)/c$*/build.log 2>&1 \
	    || { tail -20 $(ACCUMULATE_BUILD)/c$*/build.log; exit 1; }
	$(ACCUMULATE_BUILD)/c$*/obj/Vtb_accumulate +cases=$(ACCUMULATE_BUILD)/c$*/cases.txt \
	    +verilator+seed+$(ACCUMULATE_SEED) +verilator+rand+reset+2 > $(ACCUMULATE_BUILD)/c$*/two_state.log 2>&1 \
	    || { tail -20 $(ACCUMULATE_BUILD)/c$*/two_state.log; exit 1; }
	grep '^accumulate: [0-9]* passed, 0 failed$$' $(ACCUMULATE_BUILD)/c$*/two_state.log

# FOUR-STATE SIMULATION
# The banks start unknown here, so a first pass that used their contents would show unknown beats.
accumulate-four-state-%: $(ACCUMULATE_BUILD)/c%/wgrad_pkg.sv $(ACCUMULATE_BUILD)/c%/cases.txt
	$(if $(value run_sim),,$(error run_sim is not defined))
	{ echo $<; cat tests/accumulate/accumulate.f; } > $(ACCUMULATE_BUILD)/c$*/four_state.f
	$(call run_sim,$(ACCUMULATE_BUILD)/c$*/four_state.f,tb_accumulate,$(ACCUMULATE_SEED),+cases=$(ACCUMULATE_BUILD)/c$*/cases.txt,$(ACCUMULATE_BUILD)/c$*/four_state.log)
	grep '^accumulate: [0-9]* passed, 0 failed$$' $(ACCUMULATE_BUILD)/c$*/four_state.log
