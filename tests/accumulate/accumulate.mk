# ACCUMULATION UNIT TESTS
# Each C from 2 to 5 runs on its own copy of the package, in two-state and four-state simulation.
ACCUMULATE_BUILD := $(BUILD)/units/accumulate
ACCUMULATE_CHANNELS := 2 3 4 5
ACCUMULATE_RUN = $(ACCUMULATE_BUILD)/c$*

.PHONY: test-accumulate
test-accumulate: $(foreach c,$(ACCUMULATE_CHANNELS),accumulate-two-state-$(c) accumulate-four-state-$(c))

# CASES
$(ACCUMULATE_BUILD)/c%/cases.txt: tests/accumulate/gen_accumulate.py $(UNITS_BUILD)/seed.txt
	mkdir -p $(@D)
	python3 $< --channels $* --seed $(UNITS_SEED) --out $@ > $(@D)/coverage.txt

# TWO-STATE SIMULATION
accumulate-two-state-%: $(UNITS_PACKAGES)/c%/wgrad_pkg.sv $(ACCUMULATE_BUILD)/c%/cases.txt
	$(VERILATE) --binary --timing --assert --timescale 1ns/1ps --top-module tb_accumulate -j 1 \
	    -Mdir $(ACCUMULATE_RUN)/obj $< -f tests/accumulate/accumulate.f > $(ACCUMULATE_RUN)/build.log 2>&1 \
	    || { tail -20 $(ACCUMULATE_RUN)/build.log; exit 1; }
	$(ACCUMULATE_RUN)/obj/Vtb_accumulate +cases=$(ACCUMULATE_RUN)/cases.txt \
	    +verilator+seed+$(UNITS_SEED) +verilator+rand+reset+2 > $(ACCUMULATE_RUN)/two_state.log 2>&1 \
	    || { tail -20 $(ACCUMULATE_RUN)/two_state.log; exit 1; }
	grep '^accumulate: [0-9]* passed, 0 failed$$' $(ACCUMULATE_RUN)/two_state.log

# FOUR-STATE SIMULATION
# The banks start unknown here, so a first pass that used their contents would show unknown beats.
accumulate-four-state-%: $(UNITS_PACKAGES)/c%/wgrad_pkg.sv $(ACCUMULATE_BUILD)/c%/cases.txt
	{ echo $<; cat tests/accumulate/accumulate.f; } > $(ACCUMULATE_RUN)/four_state.f
	$(call run_sim,$(ACCUMULATE_RUN)/four_state.f,tb_accumulate,$(UNITS_SEED),+cases=$(ACCUMULATE_RUN)/cases.txt,$(ACCUMULATE_RUN)/four_state.log)
	grep '^accumulate: [0-9]* passed, 0 failed$$' $(ACCUMULATE_RUN)/four_state.log
