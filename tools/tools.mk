# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= high

# run_synth: the script's environment, log file
define run_synth
$(1) THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH) $(SYNTH_SCRIPT) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# LAYOUT
PNR := laypnr

# run_pnr: the script's environment, script, log file. Every step reads the settings of the layout tool's own
# from PNR_HOOK.
PNR_HOOK := tools/layout_hook.tcl

define run_pnr
$(1) LAYOUT_HOOK=$(PNR_HOOK) $(PNR) -threads $(THREADS) -no_splash -exit $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# SIMULATION AND EQUIVALENCE
SIM := poppy sim
VERILATE := poppy verilate
EQUIV := eqcheck

# run_sim: file list, top, seed, plusargs, log file
define run_sim
$(SIM) -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps $(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }
endef

# Netlist and limited runs stop after SIM_SECONDS.
SIM_SECONDS ?= 600

# run_netlist_sim: file list, top, seed, plusargs, log file
# Netlists run on the kit's cell models with their specify blocks off; the models' path delays are all zero.
define run_netlist_sim
timeout $(SIM_SECONDS) $(SIM) -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps -nospecify --threads $(THREADS) $(4) \
	> $(5) 2>&1 || { status=$$?; tail -20 $(5); echo "simulation ended with status $$status"; exit 1; }
endef

# run_limited_sim: file list, top, seed, plusargs, log file
define run_limited_sim
timeout $(SIM_SECONDS) $(SIM) -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps $(4) \
	> $(5) 2>&1 || { status=$$?; tail -20 $(5); echo "simulation ended with status $$status"; exit 1; }
endef

# TOOL CHECK
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(firstword $(SIM)) $(EQUIV); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# WORKLOAD ACTIVITY FOR THE LAYOUT
# The layout steps price the power of the bench's workload test (tools/layout_hook.tcl): the simulator runs it on the
# RTL and writes a VCD three levels deep, which holds the ports of the top (wgrad_tb/dut) and of the tiles
# (wgrad_tb/dut/u_tile_0). The stamp holds the sums of its inputs, so the file and the stages after it are made
# again only when these change.
POWER_VCD := $(BUILD)/power/workload.vcd
POWER_VCD_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	designs/wgrad_engine.json) $(sort $(wildcard sim/models/*.v)) tb/wgrad_tb.sv
POWER_VCD_CASES := $(sort $(shell find tests/cases/c5 -type f))
POWER_VCD_RUN := --seed 1 --timescale 1ns/1ps --public-depth 3 +test=workload +cases=tests/cases

$(BUILD)/power/workload.md5: $(POWER_VCD_FILES) $(POWER_VCD_CASES) tools/tools.mk FORCE
	@mkdir -p $(dir $@)
	@{ md5sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo '$(POWER_VCD_RUN)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_VCD): $(BUILD)/power/workload.md5
	printf '%s\n' $(POWER_VCD_FILES) > $(BUILD)/power/workload.f
	$(SIM) -f $(BUILD)/power/workload.f --top wgrad_tb $(POWER_VCD_RUN) -vcd $@ > $(BUILD)/power/workload.log 2>&1 \
		|| { tail -20 $(BUILD)/power/workload.log; exit 1; }
	grep -q 'BENCH PASS' $(BUILD)/power/workload.log
