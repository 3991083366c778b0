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

# run_pnr: the script's environment, script, log file
define run_pnr
$(1) $(PNR) -threads $(THREADS) -no_splash -exit $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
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
