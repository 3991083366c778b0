
.PHONY: scan-shift scan-shift-bad reset-four-state reset-four-state-rtl reset-four-state-gates reset-four-state-bad

GATES_BUILD := $(BUILD)/gates
GATES_BAD := $(GATES_BUILD)/bad
GATES_SEED ?= 1
GATES_ENGINE := $(ENGINE_RELEASE).v
GATES_TILE := $(TILE_BUILD)/views/wgrad_tile.v

# CELL MODELS
# The kit models its RVT cells only; the LVT cells run on generated wrappers of their RVT twins.
GATES_KIT_MODELS := $(addprefix $(ASAP7_PLATFORM)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
GATES_PHYSICAL_MODELS := $(ASAP7_PLATFORM)/verilog/stdcell/empty.v
GATES_MACRO_MODELS := sim/models/fakeram_256x128.v sim/models/fakeram_256x64.v sim/models/fakeregfile_128x64.v
GATES_MODELS := $(GATES_KIT_MODELS) $(GATES_PHYSICAL_MODELS) $(GATES_MACRO_MODELS)

$(GATES_BUILD)/lvt_cells.v: tests/gates/lvt_cells.py tests/gates/netlist.py $(GATES_KIT_MODELS)
	@mkdir -p $(@D)
	python3 $< --models $(GATES_KIT_MODELS) --out $@

# gates_file_list: top-level netlist, bench, file list
define gates_file_list
printf '%s\n' $(GATES_KIT_MODELS) $(GATES_PHYSICAL_MODELS) $(GATES_BUILD)/lvt_cells.v $(GATES_MACRO_MODELS) \
	$(GATES_TILE) $(1) +incdir+tests/gates $(2) > $(3)
endef

# gates_result: target, log file, the bench's prefix, start in seconds, status
# A failed run has already printed the end of its log.
define gates_result
test $(5) -ne 0 || grep '^$(3): ' $(2) | grep -v '^$(3): chain [0-9]*: bit'; \
echo "$(1): $$(( $$(date +%s) - $(4) )) s, log in $(2)"
endef

# SCAN CHAINS
# Chains 0 to 3 run through the tile row on clk, 4 to 6 are the top's clk flops and 7 its axil_clk flops.
GATES_CHAINS := 8
GATES_CHAIN_CLOCKS := 0=clk 1=clk 2=clk 3=clk 4=clk 5=clk 6=clk 7=axil_clk
GATES_SHIFT_MARGIN ?= 256
GATES_TRACE := tests/gates/trace_chains.py tests/gates/netlist.py

# A netlist after a metal-only change comes with the list of spare cells that the change used, which the trace then
# takes as ordinary cells.
GATES_USED_SPARES ?= $(ENGINE_USED_SPARES)

# gates_trace: top-level netlist, output folder
define gates_trace
python3 tests/gates/trace_chains.py --top $(1) --block $(GATES_TILE) --models $(GATES_MODELS) --chains $(GATES_CHAINS) \
	$(addprefix --clock ,$(GATES_CHAIN_CLOCKS)) $(if $(GATES_USED_SPARES),--used-spares $(GATES_USED_SPARES)) \
	--json $(2)/chains.json --expected $(2)/chains.txt > $(2)/chains.log 2>&1
endef

$(GATES_BUILD)/chains.txt: $(GATES_ENGINE) $(GATES_TILE) $(GATES_TRACE) $(GATES_USED_SPARES)
	@mkdir -p $(@D)
	@$(call gates_trace,$(GATES_ENGINE),$(@D)) || { cat $(@D)/chains.log; exit 1; }
	@cat $(@D)/chains.log

$(GATES_BUILD)/scan_shift.f: $(GATES_BUILD)/lvt_cells.v tests/gates/gates.mk
	$(call gates_file_list,$(GATES_ENGINE),tests/gates/tb_scan_shift.sv,$@)

scan-shift: $(GATES_BUILD)/chains.txt $(GATES_BUILD)/scan_shift.f $(GATES_ENGINE) $(GATES_TILE)
	@start=$$(date +%s); \
	( $(call run_netlist_sim,$(GATES_BUILD)/scan_shift.f,tb_scan_shift,$(GATES_SEED),+expected=$(GATES_BUILD)/chains.txt \
		+margin=$(GATES_SHIFT_MARGIN),$(GATES_BUILD)/scan_shift.log) ); \
	status=$$?; \
	$(call gates_result,$@,$(GATES_BUILD)/scan_shift.log,scan shift,$$start,$$status); \
	test $$status -eq 0 && grep -q '^scan shift: PASS' $(GATES_BUILD)/scan_shift.log

# SCAN CHECK ON BAD INPUTS
# Each bad input must fail the shift bench, which keeps the expectations traced from the good netlist: chain 5 cut
# in its middle, the middle links of chains 4 and 5 swapped, and chain 4 expected one flop longer than traced. The
# cut must also fail the trace.
# On the tile's netlist with one spare flop connected as a metal-only change connects it, the trace must pass with
# the flop and its inverter listed as used. Each for its one reason alone, it must fail a spare flop on a chain that
# the list leaves out or with no list given, a listed one off its chain or with its scan enable on the tie net, a
# listed cell that is missing, is no spare or is of another cell, and a list that is missing or has the wrong header.
GATES_USED_CASES := $(GATES_BAD)/used
GATES_TILE_CHAINS := 4
GATES_TILE_CHAIN_CLOCKS := 0=clk 1=clk 2=clk 3=clk

# gates_must_fail: name, file list, expectations, log file, chain that must show wrong bits
define gates_must_fail
start=$$(date +%s); \
if ( $(call run_netlist_sim,$(2),tb_scan_shift,$(GATES_SEED),+expected=$(3) +margin=$(GATES_SHIFT_MARGIN),$(4)) ) \
	> /dev/null; then echo "scan-shift-bad: $(1): the shift bench passed"; exit 1; fi; \
grep -q 'scan shift: FAIL' $(4) && grep -q '^scan shift: chain $(5): .* [1-9][0-9]* wrong$$' $(4) \
	|| { tail -12 $(4); echo "scan-shift-bad: $(1): the shift bench failed for another reason"; exit 1; }; \
grep '^scan shift: chain [0-9]*: length' $(4) | grep -v ' 0 wrong$$'; \
echo "scan-shift-bad: $(1): the shift bench fails as it should, $$(( $$(date +%s) - start )) s, log in $(4)"
endef

scan-shift-bad: $(GATES_BUILD)/chains.txt $(GATES_BUILD)/lvt_cells.v $(GATES_ENGINE) $(GATES_TILE)
	@mkdir -p $(GATES_BAD)/cut
	python3 tests/gates/mutate_netlist.py --netlist $(GATES_ENGINE) --out $(GATES_BAD)/cut.v \
		--chains $(GATES_BUILD)/chains.json --cut-chain 5
	python3 tests/gates/mutate_netlist.py --netlist $(GATES_ENGINE) --out $(GATES_BAD)/swap.v \
		--chains $(GATES_BUILD)/chains.json --swap-chains 4 5
	awk 'NR == 5 { $$1 = $$1 + 1 } { print }' $(GATES_BUILD)/chains.txt > $(GATES_BAD)/longer.txt
	@if $(call gates_trace,$(GATES_BAD)/cut.v,$(GATES_BAD)/cut); then \
		echo "scan-shift-bad: the trace passed the cut chain"; exit 1; fi; \
	grep 'chain trace: FAIL: .*the chain is cut' $(GATES_BAD)/cut/chains.log \
		|| { cat $(GATES_BAD)/cut/chains.log; echo "scan-shift-bad: the trace failed for another reason"; exit 1; }
	$(call gates_file_list,$(GATES_BAD)/cut.v,tests/gates/tb_scan_shift.sv,$(GATES_BAD)/cut.f)
	$(call gates_file_list,$(GATES_BAD)/swap.v,tests/gates/tb_scan_shift.sv,$(GATES_BAD)/swap.f)
	$(call gates_file_list,$(GATES_ENGINE),tests/gates/tb_scan_shift.sv,$(GATES_BAD)/good.f)
	@$(call gates_must_fail,chain 5 cut,$(GATES_BAD)/cut.f,$(GATES_BUILD)/chains.txt,$(GATES_BAD)/cut.log,5)
	@$(call gates_must_fail,chains 4 and 5 swapped,$(GATES_BAD)/swap.f,$(GATES_BUILD)/chains.txt,$(GATES_BAD)/swap.log,4)
	@$(call gates_must_fail,chain 4 one flop longer,$(GATES_BAD)/good.f,$(GATES_BAD)/longer.txt,$(GATES_BAD)/longer.log,4)
	@rm -rf $(GATES_USED_CASES)
	@python3 tests/cases/gates/used_spare.py $(GATES_TILE) $(GATES_USED_CASES) > $(GATES_BAD)/used_spare.log 2>&1 \
		|| { cat $(GATES_BAD)/used_spare.log; exit 1; }
	@status=0; \
	for expected in $(GATES_USED_CASES)/*.expected; do \
		case=$${expected%.expected}; \
		name=$$(basename $$case); \
		text=$$(cat $$expected); \
		python3 tests/gates/trace_chains.py $$(cat $$case.args) --models $(GATES_MODELS) --chains $(GATES_TILE_CHAINS) \
			$(addprefix --clock ,$(GATES_TILE_CHAIN_CLOCKS)) --json $$case/chains.json --expected $$case/chains.txt \
			> $$case.log 2>&1; \
		code=$$?; \
		problems=$$(grep '^chain trace: ' $$case.log | grep -v '^chain trace: \(PASS\|FAIL\)$$'); \
		if [ $${name%%_*} = good ]; then \
			if [ $$code -eq 0 ]; then \
				echo "scan-shift-bad: $$name: the trace passes with '$$(grep '^scan flops' $$case.log)'"; \
			else echo "scan-shift-bad: $$name: the trace failed, log in $$case.log"; status=1; fi; \
		elif [ $$code -eq 1 ] && [ $$(echo "$$problems" | grep -c .) -eq 1 ] && echo "$$problems" | grep -qF "$$text"; then \
			echo "scan-shift-bad: $$name: the trace fails as it should with '$${problems#chain trace: }'"; \
		else \
			echo "scan-shift-bad: $$name: exit $$code without '$$text' as the only problem, log in $$case.log"; status=1; \
		fi; \
	done; \
	exit $$status

# FOUR-STATE RESET
# The RTL runs first as a quick check, then the routed hierarchy from unknown flops.
# The bad input unties the reset of one response register. From release 1.3 the first gate of bvalid has two inputs
# in the reset tree, so no single pin unties it; rvalid's has one.
GATES_RESET_REGISTER ?= u_registers.rvalid
GATES_RESET_PORT ?= s_axil_rvalid

$(GATES_BUILD)/reset_rtl.f: $(ENGINE_RTL) tests/gates/gates.mk
	@mkdir -p $(@D)
	printf '%s\n' $(ENGINE_RTL) sim/models/ICGx1_ASAP7_75t_R.v sim/models/AO21x1_ASAP7_75t_R.v $(GATES_MACRO_MODELS) +incdir+tests/gates tests/gates/tb_reset.sv > $@

$(GATES_BUILD)/reset_gates.f: $(GATES_BUILD)/lvt_cells.v tests/gates/gates.mk
	$(call gates_file_list,$(GATES_ENGINE),tests/gates/tb_reset.sv,$@)

reset-four-state: reset-four-state-rtl reset-four-state-gates

reset-four-state-rtl: $(GATES_BUILD)/reset_rtl.f
	@start=$$(date +%s); \
	( $(call run_limited_sim,$<,tb_reset,$(GATES_SEED),,$(GATES_BUILD)/reset_rtl.log) ); \
	status=$$?; \
	$(call gates_result,$@,$(GATES_BUILD)/reset_rtl.log,reset four-state,$$start,$$status); \
	test $$status -eq 0 && grep -q '^reset four-state: PASS' $(GATES_BUILD)/reset_rtl.log

reset-four-state-gates: $(GATES_BUILD)/reset_gates.f $(GATES_ENGINE) $(GATES_TILE)
	@start=$$(date +%s); \
	( $(call run_netlist_sim,$<,tb_reset,$(GATES_SEED),,$(GATES_BUILD)/reset_gates.log) ); \
	status=$$?; \
	$(call gates_result,$@,$(GATES_BUILD)/reset_gates.log,reset four-state,$$start,$$status); \
	test $$status -eq 0 && grep -q '^reset four-state: PASS' $(GATES_BUILD)/reset_gates.log

# RESET CHECK ON A BAD INPUT
# One control register has the reset input of its first gate tied to its released value. The bench must then
# report that register's port unknown, which it must not report for the good netlist.
reset-four-state-bad: $(GATES_BUILD)/lvt_cells.v $(GATES_ENGINE) $(GATES_TILE)
	@mkdir -p $(GATES_BAD)
	python3 tests/gates/mutate_netlist.py --netlist $(GATES_ENGINE) --out $(GATES_BAD)/reset.v --block $(GATES_TILE) \
		--models $(GATES_MODELS) --untie-reset $(GATES_RESET_REGISTER)
	$(call gates_file_list,$(GATES_BAD)/reset.v,tests/gates/tb_reset.sv,$(GATES_BAD)/reset.f)
	$(call gates_file_list,$(GATES_ENGINE),tests/gates/tb_reset.sv,$(GATES_BAD)/reset_good.f)
	@start=$$(date +%s); \
	( $(call run_netlist_sim,$(GATES_BAD)/reset_good.f,tb_reset,$(GATES_SEED),,$(GATES_BAD)/reset_good.log) ) \
		> /dev/null; \
	grep -q 'reset four-state: \(PASS\|FAIL\)' $(GATES_BAD)/reset_good.log \
		|| { tail -12 $(GATES_BAD)/reset_good.log; echo "reset-four-state-bad: the good netlist did not run"; exit 1; }; \
	if grep -q '^reset four-state: $(GATES_RESET_PORT) unknown' $(GATES_BAD)/reset_good.log; then \
		echo "reset-four-state-bad: $(GATES_RESET_PORT) is unknown in the good netlist too"; exit 1; fi; \
	if ( $(call run_netlist_sim,$(GATES_BAD)/reset.f,tb_reset,$(GATES_SEED),,$(GATES_BAD)/reset.log) ) > /dev/null; then \
		echo "reset-four-state-bad: the untied reset passed the bench"; exit 1; fi; \
	grep '^reset four-state: $(GATES_RESET_PORT) unknown' $(GATES_BAD)/reset.log \
		|| { tail -12 $(GATES_BAD)/reset.log; echo "reset-four-state-bad: the bench failed for another reason"; exit 1; }; \
	echo "reset-four-state-bad: the untied reset of $(GATES_RESET_REGISTER) fails as it should"; \
	echo "reset-four-state-bad: $$(( $$(date +%s) - start )) s, logs in $(GATES_BAD)"
