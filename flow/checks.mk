include tools/equiv.mk

CHECKS := $(BUILD)/ci_checks
PENDING := signoff/pending

.PHONY: tile-report engine-report tile-check engine-check tile-equiv engine-equiv checks-bad

# LATEST DATABASE
# A level is checked on its routed database once the flow has reached it, and on its placement before. The choice
# is made when make starts, so a run that routes first and checks after sets the stage to final.
TILE_CHECK_STAGE ?= $(if $(wildcard $(TILE_BUILD)/final.odb),final,place)
ENGINE_CHECK_BUILD ?= $(ENGINE_RELEASE_BUILD)
ENGINE_CHECK_STAGE ?= $(if $(wildcard $(ENGINE_CHECK_BUILD)/final.odb),final,place)
# A metal-only change that connects spare cells lists them here (one name a line), for the floorplan check and the
# scan trace. The default build uses none.
ENGINE_USED_SPARES ?=

# REPORT STAGE
# check_report: layout environment, stage, build folder, report folder
# A routed stage brings its extracted parasitics and the router's DRC reports.
define check_report
@rm -rf $(4)
@mkdir -p $(4)
@start=$$(date +%s); \
$(call run_pnr,$(1) INPUT_DB=$(3)/$(2).odb ROUTED=$(if $(filter final,$(2)),1,0) \
	SPEF_FILE=$(if $(filter final,$(2)),$(3)/final.spef) \
	DRC_REPORTS="$(if $(filter final,$(2)),$(3)/reports/route_drc.rpt $(3)/reports/final_drc.rpt)" \
	CHECK_REPORTS=$(4) NETLIST_OUT=$(4)/netlist.v,flow/common/report.tcl,$(4)/report.log); \
echo "report $$(( $$(date +%s) - start )) s" > $(4)/times.txt
endef

TILE_CHECKS := $(CHECKS)/$(TILE_TOP)
ENGINE_CHECKS := $(CHECKS)/$(ENGINE_TOP)

tile-report: $(TILE_BUILD)/$(TILE_CHECK_STAGE).odb flow/common/report.tcl
	$(call check_report,$(TILE_PNR_ENV),$(TILE_CHECK_STAGE),$(TILE_BUILD),$(TILE_CHECKS)/report)

engine-report: $(ENGINE_CHECK_BUILD)/$(ENGINE_CHECK_STAGE).odb flow/common/report.tcl
	$(call check_report,$(ENGINE_PNR_ENV),$(ENGINE_CHECK_STAGE),$(ENGINE_CHECK_BUILD),$(ENGINE_CHECKS)/report)

# FLOW AND FLOORPLAN CHECKS
# Both checks run, and either one fails the target. Signals stay on M1 to M6 in the tile and on M1 to M7 at the
# top. The top's target utilization of 62% is the one of Weight-gradient engine: specification, Main sizes and
# margins.
tile-check: tile-report
	@status=0; \
	python3 scripts/check_flow.py --design $(TILE_TOP) --reports $(TILE_CHECKS)/report --pending $(PENDING) \
		|| status=1; \
	python3 scripts/check_floorplan.py --level tile --def $(TILE_BUILD)/$(TILE_CHECK_STAGE).def \
		--config $(TILE_CONFIG) --limits signoff/wgrad_tile.limits.toml --signal-layers M1 M6 \
		--lef $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) || status=1; \
	exit $$status

engine-check: engine-report
	@status=0; \
	python3 scripts/check_flow.py --design $(ENGINE_TOP) --reports $(ENGINE_CHECKS)/report --pending $(PENDING) \
		--config signoff/wgrad_engine.toml || status=1; \
	python3 scripts/check_floorplan.py --level engine --def $(ENGINE_CHECK_BUILD)/$(ENGINE_CHECK_STAGE).def \
		--config $(ENGINE_CONFIG) --limits signoff/wgrad_engine.limits.toml --signal-layers M1 M7 \
		--utilization 62 --lef $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(ENGINE_SRAM_LEFS) $(TILE_LEF) \
		$(if $(ENGINE_USED_SPARES),--used-spares $(ENGINE_USED_SPARES)) || status=1; \
	exit $$status

# BAD INPUTS
# The flow check must refuse an unconstrained endpoint that the sign-off configuration does not list as unread, and
# the floorplan check an outline 5% taller than the routed tile's, which is 2.4 points below the tile's target. The
# floorplan check must also refuse a tile with one spare flop spliced into a scan chain, and for that reason alone.
# Given the list of spares that a metal-only change used, it must accept a listed spare flop spliced into a chain
# through a spare inverter. Each for its one reason alone, it must refuse an unlisted spare flop on a chain, a listed
# one off its chain or with its scan enable or clock left on the tie net, and a listed cell that is missing, is no
# spare or is of another master. A list that is missing or has the wrong header stops the check with an error.
FLOW_CASES := tests/cases/flow
USED_SPARE_CASES := $(CHECKS)/bad/used

checks-bad: $(TILE_BUILD)/final.odb $(TILE_BUILD)/spares.odb
	@mkdir -p $(CHECKS)/bad
	@status=0; \
	for case in $(FLOW_CASES)/*/; do \
		name=$$(basename $$case); \
		python3 scripts/check_flow.py --design $(ENGINE_TOP) --reports $$case --pending /dev/null \
			--config signoff/wgrad_engine.toml > $(CHECKS)/bad/flow_$$name.log 2>&1; \
		code=$$?; \
		if [ $${name%%_*} = good ]; then \
			if [ $$code -eq 0 ]; then echo "pass $$name: accepted"; else echo "FAIL $$name: refused (exit $$code)"; status=1; fi; \
		elif [ $$code -eq 1 ] && grep -qF -f $$case/expected.txt $(CHECKS)/bad/flow_$$name.log; then \
			echo "pass $$name: refused with '$$(cat $$case/expected.txt)'"; \
		else \
			echo "FAIL $$name: exit $$code without '$$(cat $$case/expected.txt)'"; status=1; \
		fi; \
	done; \
	python3 tests/cases/floorplan/widen_outline.py --grow 0.05 $(TILE_BUILD)/final.def $(CHECKS)/bad/tall_outline.def; \
	python3 scripts/check_floorplan.py --level tile --def $(CHECKS)/bad/tall_outline.def --config $(TILE_CONFIG) \
		--limits signoff/wgrad_tile.limits.toml --signal-layers M1 M6 --lef $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) \
		> $(CHECKS)/bad/tall_outline.log 2>&1; \
	code=$$?; \
	if [ $$code -eq 1 ] && grep -q '^FAIL utilization' $(CHECKS)/bad/tall_outline.log; then \
		echo "pass tall_outline: refused with '$$(grep '^FAIL utilization' $(CHECKS)/bad/tall_outline.log)'"; \
	else \
		echo "FAIL tall_outline: exit $$code without a utilization failure"; status=1; \
	fi; \
	log=$(CHECKS)/bad/spare_on_chain.log; \
	python3 tests/cases/floorplan/spare_on_chain.py $(TILE_BUILD)/spares.def $(CHECKS)/bad/spare_on_chain.def \
		> $$log 2>&1 && \
	python3 scripts/check_floorplan.py --level tile --def $(CHECKS)/bad/spare_on_chain.def --config $(TILE_CONFIG) \
		--limits signoff/wgrad_tile.limits.toml --signal-layers M1 M6 --lef $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) \
		>> $$log 2>&1; \
	code=$$?; \
	if [ $$code -eq 1 ] && [ $$(grep -c '^FAIL' $$log) -eq 1 ] && [ $$(grep -c '^    ' $$log) -eq 1 ] \
		&& grep -q '^    1 spare flops are on a chain' $$log; then \
		echo "pass spare_on_chain: refused with '$$(grep -o '1 spare flops are on a chain.*' $$log)'"; \
	else \
		echo "FAIL spare_on_chain: exit $$code without the spare flop on a chain as the only failure"; status=1; \
	fi; \
	rm -rf $(USED_SPARE_CASES); \
	python3 tests/cases/floorplan/used_spare.py $(TILE_BUILD)/spares.def $(USED_SPARE_CASES) \
		> $(CHECKS)/bad/used_spare.log 2>&1 || { cat $(CHECKS)/bad/used_spare.log; exit 1; }; \
	for expected in $(USED_SPARE_CASES)/*.expected; do \
		case=$${expected%.expected}; \
		name=$$(basename $$case); \
		text=$$(cat $$expected); \
		python3 scripts/check_floorplan.py --level tile --def $$case.def --config $(TILE_CONFIG) \
			--limits signoff/wgrad_tile.limits.toml --signal-layers M1 M6 --lef $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) \
			--used-spares $$case.csv > $$case.log 2>&1; \
		code=$$?; \
		if [ $${name%%_*} = good ]; then \
			if [ $$code -eq 0 ]; then echo "pass $$name: accepted with '$$(grep '^PASS scan_chains' $$case.log)'"; \
			else echo "FAIL $$name: refused (exit $$code)"; status=1; fi; \
		elif [ "$${text#ERROR: }" != "$$text" ]; then \
			if [ $$code -eq 2 ] && grep '^ERROR: ' $$case.log | grep -qF "$${text#ERROR: }"; then \
				echo "pass $$name: stopped with '$$(grep '^ERROR: ' $$case.log)'"; \
			else echo "FAIL $$name: exit $$code without '$$text'"; status=1; fi; \
		elif [ $$code -eq 1 ] && [ $$(grep -c '^FAIL' $$case.log) -eq 1 ] && [ $$(grep -c '^    ' $$case.log) -eq 1 ] \
			&& grep '^    ' $$case.log | grep -qF "$$text"; then \
			echo "pass $$name: refused with '$$(grep '^    ' $$case.log | sed 's/^ *//')'"; \
		else \
			echo "FAIL $$name: exit $$code without '$$text' as the only failure"; status=1; \
		fi; \
	done; \
	exit $$status

# EQUIVALENCE
# The netlist of the latest database against the RTL. At the top the tiles stand as black boxes on both sides,
# and the SRAMs are compared at their pins.
tile-equiv: tile-report
	$(call run_equiv,$(TILE_TOP),$(TILE_RTL),,$(ASAP7_SS_LIBS),$(TILE_CHECKS)/report/netlist.v,$(TILE_CHECKS)/equiv,clk,scan_out)

engine-equiv: engine-report
	$(call run_equiv,$(ENGINE_TOP),$(ENGINE_RTL),wgrad_tile,$(ASAP7_SS_LIBS) $(ENGINE_SRAM_LIBS),$(ENGINE_CHECKS)/report/netlist.v,$(ENGINE_CHECKS)/equiv,clk axil_clk,scan_out)
