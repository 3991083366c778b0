HIERARCHY_BUILD := $(BUILD)/hierarchy
HIERARCHY_CORNERS := ss ff
HIERARCHY_MODES := func shift
HIERARCHY_SESSIONS := $(foreach corner,$(HIERARCHY_CORNERS),$(foreach mode,$(HIERARCHY_MODES),$(corner)_$(mode)))
HIERARCHY_TABLES := $(foreach session,$(HIERARCHY_SESSIONS),$(addprefix $(HIERARCHY_BUILD)/$(session)/,flat_ports.csv views_ports.csv))
HIERARCHY_JOBS := 2
HIERARCHY_CASES := tests/cases/hierarchy

.PHONY: hierarchy-timing hierarchy-sessions hierarchy-bad

# LIBRARIES OF A CORNER
# The SRAMs have one view, which serves both corners; it comes last because the first file sets the time unit.
HIERARCHY_CELL_LIBS_ss := $(ASAP7_SS_LIBS)
HIERARCHY_CELL_LIBS_ff := $(subst _SS_,_FF_,$(ASAP7_SS_LIBS))
HIERARCHY_TILE_LIB_ss := $(TILE_LIB_SLOW)
HIERARCHY_TILE_LIB_ff := $(TILE_LIB_FAST)

HIERARCHY_ENV := DESIGN_TOP=$(ENGINE_TOP) \
	TILE_TOP=$(TILE_TOP) \
	TILE_CLOCK_PORTS=clk \
	SRAM_CELLS="$(ENGINE_SRAMS)" \
	TOP_SPEF=$(ENGINE_RELEASE).spef \
	TILE_SPEF=$(TILE_VIEWS)/$(TILE_TOP).spef

# SESSIONS
# Both analyses of a corner and mode read the routed top and the tile's views as they stand. Neither is rebuilt
# from here, so the sessions run on every call, and each first removes its old tables. The views session comes
# first: the flat session takes its port budget reference.
# hierarchy_session: corner, mode
define hierarchy_session
$(HIERARCHY_BUILD)/$(1)_$(2)/flat_ports.csv: $(HIERARCHY_BUILD)/$(1)_$(2)/views_ports.csv flow/hierarchy/timing.tcl \
		constraints/wgrad_engine_$(2).sdc FORCE
	@mkdir -p $$(@D)
	@rm -f $$(@D)/flat_* $$(@D)/clock_sinks.csv
	@start=$$$$(date +%s); \
	$$(call run_pnr,$(HIERARCHY_ENV) ANALYSIS=flat SDC_FILE=constraints/wgrad_engine_$(2).sdc OUTPUT=$$(@D) \
		LIB_FILES="$(HIERARCHY_CELL_LIBS_$(1)) $(ENGINE_SRAM_LIBS)" \
		NETLIST_FILES="$(ENGINE_RELEASE).v $(TILE_VIEWS)/$(TILE_TOP).v",flow/hierarchy/timing.tcl,$$(@D)/flat.log); \
	echo "flat $$$$(( $$$$(date +%s) - start )) s" > $$(@D)/flat_time.txt

$(HIERARCHY_BUILD)/$(1)_$(2)/views_ports.csv: flow/hierarchy/timing.tcl constraints/wgrad_engine_$(2).sdc FORCE
	@mkdir -p $$(@D)
	@rm -f $$(@D)/views_*
	@start=$$$$(date +%s); \
	$$(call run_pnr,$(HIERARCHY_ENV) ANALYSIS=views SDC_FILE=constraints/wgrad_engine_$(2).sdc OUTPUT=$$(@D) \
		LIB_FILES="$(HIERARCHY_CELL_LIBS_$(1)) $(HIERARCHY_TILE_LIB_$(1)) $(ENGINE_SRAM_LIBS)" \
		NETLIST_FILES=$(ENGINE_RELEASE).v,flow/hierarchy/timing.tcl,$$(@D)/views.log); \
	echo "views $$$$(( $$$$(date +%s) - start )) s" > $$(@D)/views_time.txt
endef

$(foreach corner,$(HIERARCHY_CORNERS),$(foreach mode,$(HIERARCHY_MODES),$(eval $(call hierarchy_session,$(corner),$(mode)))))

hierarchy-sessions: $(HIERARCHY_TABLES)

# CHECKS
# Flat timing is the reference. Each tile port's worst setup and hold slack on the tile's views stays within 10 ps
# of it (Design review, finding R8). The tree of each clock reaches every register of the hierarchy and every SRAM
# clock pin within 650 ps of its port, with 120 ps of skew (Weight-gradient engine: specification, Clock trees).
# Port checks that a hierarchy.ports row of the pending list names stay open, and each such row must name one.
HIERARCHY_LIMITS := --max-port-difference-ps 10 --max-insertion-ps 650 --max-skew-ps 120

hierarchy-timing:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j $(HIERARCHY_JOBS) hierarchy-sessions
	python3 scripts/check_hierarchy.py $(HIERARCHY_LIMITS) --out $(HIERARCHY_BUILD) --pending $(PENDING) \
		--sessions $(addprefix $(HIERARCHY_BUILD)/,$(HIERARCHY_SESSIONS))

# BAD INPUTS
# The cases named good must pass and every other must fail, each with the line that its expected.txt holds, if
# any. A case with a pending file is checked against it.
hierarchy-bad:
	@mkdir -p $(HIERARCHY_BUILD)/bad
	@status=0; \
	for case in $(HIERARCHY_CASES)/*/; do \
		name=$$(basename $$case); \
		python3 scripts/check_hierarchy.py $(HIERARCHY_LIMITS) --out $(HIERARCHY_BUILD)/bad --sessions $$case \
			$$([ -f $$case/pending ] && echo --pending $$case/pending) > $(HIERARCHY_BUILD)/bad/$$name.log 2>&1; \
		code=$$?; \
		if [ $${name%%_*} = good ]; then \
			if [ $$code -eq 0 ] && { [ ! -f $$case/expected.txt ] || grep -qF -f $$case/expected.txt $(HIERARCHY_BUILD)/bad/$$name.log; }; \
			then echo "pass $$name: accepted"; else echo "FAIL $$name: refused (exit $$code) or without its expected line"; status=1; fi; \
		elif [ $$code -eq 1 ] && grep -qF -f $$case/expected.txt $(HIERARCHY_BUILD)/bad/$$name.log; then \
			echo "pass $$name: refused with '$$(cat $$case/expected.txt)'"; \
		else \
			echo "FAIL $$name: exit $$code without '$$(cat $$case/expected.txt)'"; status=1; \
		fi; \
	done; \
	exit $$status
