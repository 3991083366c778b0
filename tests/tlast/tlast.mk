.PHONY: tlast-clear tlast-clear-rtl tlast-clear-gates tlast-clear-verilator tlast-clear-bad

TLAST_BUILD := $(BUILD)/tlast
TLAST_SEED ?= 1
TLAST_BENCH := tests/tlast/tlast_clear_tb.sv
TLAST_MODELS := $(sort $(wildcard sim/models/*.v))
TLAST_ENGINE ?= $(ENGINE_RELEASE).v
TLAST_TILE ?= $(TILE_BUILD)/final.v
TLAST_BAD := $(TLAST_BUILD)/bad
TLAST_BAD_PATCH := tests/cases/tlast/clear_wins.patch

tlast-clear: tlast-clear-rtl tlast-clear-gates

# tlast_file_list: design files, file list
# The list is written on every run, so that it follows the netlists named on the command line.
define tlast_file_list
mkdir -p $(dir $(2)); printf '%s\n' $(1) +incdir+tests/gates $(TLAST_BENCH) > $(2)
endef

# tlast_result: target, log file, start in seconds, status
# A failed run has already printed the end of its log.
define tlast_result
test $(4) -ne 0 || grep '^tlast clear: ' $(2); \
echo "$(1): $$(( $$(date +%s) - $(3) )) s, log in $(2)"; \
test $(4) -eq 0 && grep -q '^tlast clear: PASS' $(2)
endef

# RTL
tlast-clear-rtl: $(ENGINE_RTL) $(TLAST_MODELS)
	@$(call tlast_file_list,$(ENGINE_RTL) $(TLAST_MODELS),$(TLAST_BUILD)/rtl.f)
	@start=$$(date +%s); \
	( $(call run_limited_sim,$(TLAST_BUILD)/rtl.f,tlast_clear_tb,$(TLAST_SEED),,$(TLAST_BUILD)/rtl.log) ); \
	status=$$?; \
	$(call tlast_result,$@,$(TLAST_BUILD)/rtl.log,$$start,$$status)

# The same bench in two states, built as sign-off builds benches.
tlast-clear-verilator: $(ENGINE_RTL) $(TLAST_MODELS)
	@$(call tlast_file_list,$(ENGINE_RTL) $(TLAST_MODELS),$(TLAST_BUILD)/rtl.f)
	@start=$$(date +%s); \
	$(VERILATE) --binary --timing --assert --timescale 1ns/1ps --x-assign unique --x-initial unique \
		--top-module tlast_clear_tb -j $(THREADS) -Mdir $(TLAST_BUILD)/obj -f $(TLAST_BUILD)/rtl.f \
		> $(TLAST_BUILD)/verilator_build.log 2>&1 || { tail -20 $(TLAST_BUILD)/verilator_build.log; exit 1; }; \
	timeout $(SIM_SECONDS) $(TLAST_BUILD)/obj/Vtlast_clear_tb +verilator+seed+$(TLAST_SEED) +verilator+rand+reset+2 \
		> $(TLAST_BUILD)/verilator.log 2>&1; \
	status=$$?; \
	test $$status -eq 0 || { tail -20 $(TLAST_BUILD)/verilator.log; echo "simulation ended with status $$status"; }; \
	$(call tlast_result,$@,$(TLAST_BUILD)/verilator.log,$$start,$$status)

# ROUTED NETLIST
# On the cell models of the scan and reset benches.
tlast-clear-gates: $(GATES_BUILD)/lvt_cells.v $(TLAST_ENGINE) $(TLAST_TILE)
	@$(call tlast_file_list,$(GATES_KIT_MODELS) $(GATES_PHYSICAL_MODELS) $(GATES_BUILD)/lvt_cells.v \
		$(GATES_MACRO_MODELS) $(TLAST_TILE) $(TLAST_ENGINE),$(TLAST_BUILD)/gates.f)
	@start=$$(date +%s); \
	( $(call run_netlist_sim,$(TLAST_BUILD)/gates.f,tlast_clear_tb,$(TLAST_SEED),,$(TLAST_BUILD)/gates.log) ); \
	status=$$?; \
	$(call tlast_result,$@,$(TLAST_BUILD)/gates.log,$$start,$$status)

# CHECK ON A BAD INPUT
# A copy of the RTL in which a write of 1 to TLAST_ERR wins over a set in the same cycle. The bench must fail with
# every message on an 'Expect:' line of the patch, and in the trials planned at offset 0 alone.
tlast-clear-bad: $(TLAST_BAD_PATCH) $(ENGINE_RTL) $(TLAST_MODELS)
	@rm -rf $(TLAST_BAD)/rtl
	@mkdir -p $(TLAST_BAD)
	@cp -r rtl $(TLAST_BAD)/rtl
	@patch -p1 --forward --batch --no-backup-if-mismatch -d $(TLAST_BAD) -i $(abspath $(TLAST_BAD_PATCH)) \
		> $(TLAST_BAD)/patch.log 2>&1 || { cat $(TLAST_BAD)/patch.log; echo "$@: the patch does not apply"; exit 1; }
	@$(call tlast_file_list,$(addprefix $(TLAST_BAD)/,$(ENGINE_RTL)) $(TLAST_MODELS),$(TLAST_BAD)/rtl.f)
	@start=$$(date +%s); \
	if ( $(call run_limited_sim,$(TLAST_BAD)/rtl.f,tlast_clear_tb,$(TLAST_SEED),,$(TLAST_BAD)/rtl.log) ) \
		> /dev/null; then echo "$@: the bench passed the patched RTL"; exit 1; fi; \
	grep -q '^tlast clear: FAIL' $(TLAST_BAD)/rtl.log \
		|| { tail -12 $(TLAST_BAD)/rtl.log; echo "$@: the bench did not reach its verdict"; exit 1; }; \
	sed -n 's/^Expect: //p' $(TLAST_BAD_PATCH) > $(TLAST_BAD)/expected.txt; \
	test -s $(TLAST_BAD)/expected.txt || { echo "$@: no 'Expect:' line in $(TLAST_BAD_PATCH)"; exit 1; }; \
	while read -r text; do \
		grep '^tlast clear: FAIL' $(TLAST_BAD)/rtl.log | grep -qF -- "$$text" \
			|| { grep '^tlast clear: ' $(TLAST_BAD)/rtl.log; echo "$@: no failure with '$$text'"; exit 1; }; \
	done < $(TLAST_BAD)/expected.txt; \
	others=$$(grep '^tlast clear: FAIL' $(TLAST_BAD)/rtl.log | grep -v 'planned offset 0,\|offset 0 not hit'); \
	test -z "$$others" || { echo "$$others"; echo "$@: the bench failed for another reason as well"; exit 1; }; \
	grep '^tlast clear: FAIL' $(TLAST_BAD)/rtl.log; \
	echo "$@: the bench fails as it should, $$(( $$(date +%s) - start )) s, log in $(TLAST_BAD)/rtl.log"
