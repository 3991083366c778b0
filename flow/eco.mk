# ECO 1: irq on TLAST_ERR, a metal-only change of the released top

ECO_BUILD := $(BUILD)/wgrad_engine_eco
ECO_PATCHES := eco/eco_1/rtl.patch $(wildcard eco/eco_1/bench.patch)
ECO_SOURCES := $(ECO_BUILD)/src

.PHONY: eco-sources

# PATCHED SOURCES
# The released RTL and bench stay as they are; the ECO's change is applied to a copy of both.
$(ECO_SOURCES)/inputs.md5: $(ENGINE_RTL) tb/wgrad_tb.sv $(ECO_PATCHES) FORCE
	$(call engine_stamp,sources)

$(ECO_SOURCES)/rtl/top/engine_registers.sv: $(ECO_SOURCES)/inputs.md5
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 --batch --no-backup-if-mismatch -d $(ECO_SOURCES) -i $(ROOT)/$$patch || exit 1; \
	done
	touch $@

eco-sources: $(ECO_SOURCES)/rtl/top/engine_registers.sv

# SYNTHESIS OF THE PATCHED RTL
# The reference of the ECO's equivalence check, with the released top's settings. No layout is made from it.
ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(ENGINE_RTL))
ECO_NETLIST := $(ECO_BUILD)/synth/wgrad_engine.v
ECO_SYNTH_ENV := $(subst $(ENGINE_NETLIST),$(ECO_NETLIST),$(subst $(ENGINE_BUILD)/reports,$(ECO_BUILD)/reports,$(ENGINE_SYNTH_ENV)))
ECO_SYNTH_ENV := $(subst SYNTH_FILES="$(filter-out rtl/tile/%,$(ENGINE_RTL))",SYNTH_FILES="$(filter-out $(ECO_SOURCES)/rtl/tile/%,$(ECO_RTL))",$(ECO_SYNTH_ENV))

$(ECO_BUILD)/synth/inputs.md5: $(ENGINE_RTL) eco/eco_1/rtl.patch $(ECO_SOURCES)/rtl/top/engine_registers.sv $(ENGINE_SDC) \
		$(SYNTH_SCRIPT) $(TILE_LIB_SLOW) $(TILE_LEF) FORCE
	$(call engine_stamp,$(ECO_SYNTH_ENV) $(SYNTH_EFFORT))

$(ECO_NETLIST): $(ECO_BUILD)/synth/inputs.md5
	@mkdir -p $(ECO_BUILD)/logs
	$(call run_synth,$(ECO_SYNTH_ENV),$(ECO_BUILD)/logs/synth.log)

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# ECO LAYOUT
# A metal-only change of the filled, signed-off release top: spare cells are connected, their nets and the nets
# whose pins moved are routed again, and no cell is added, removed, resized or moved.
ECO_LAYOUT_ENV := $(ENGINE_CORNERS_ENV) SPEF_FILE=$(ENGINE_BUILD)/final.spef REPORTS=$(ECO_BUILD)/reports

$(ECO_BUILD)/final.md5: $(ENGINE_BUILD)/final.md5 eco/eco_1/layout.tcl $(ENGINE_CONFIG) $(ENGINE_SDC) flow/common/load.tcl \
		flow/common/corners.tcl $(TILE_LIB_FAST) FORCE
	$(call engine_stamp,$(ECO_LAYOUT_ENV) $(THREADS))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.md5 | $(ENGINE_BUILD)/final.odb
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@start=$$(date +%s); \
	$(call run_pnr,$(ECO_LAYOUT_ENV) INPUT_DB=$(ENGINE_BUILD)/final.odb OUTPUT=$(ECO_BUILD)/final,eco/eco_1/layout.tcl,$(ECO_BUILD)/logs/final.log); \
	echo "eco $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/logs/times.txt

.PHONY: eco-route
eco-route: $(ECO_BUILD)/final.odb

# The spare cells that the change used, which the scan and floorplan checks take as ordinary cells, and the RTL
# register that its flop stands for, by which the equivalence check pairs it
ENGINE_USED_SPARES := $(ECO_BUILD)/reports/eco_spares.csv
ECO_REGISTERS := $(ECO_BUILD)/reports/eco_registers.csv

$(ENGINE_USED_SPARES) $(ECO_REGISTERS) $(ECO_BUILD)/reports/eco_nets.csv $(addprefix $(ECO_BUILD)/final.,def v sdc spef): $(ECO_BUILD)/final.odb

$(eval $(call engine_gds,$(ECO_BUILD)))

# ROUTE CHANGES
# Every net whose pins or wiring differ from the release's, with its layers before and after. The power straps on
# M8 and M9 must be untouched.
ECO_HELD_LAYERS := M8 V8 M9

$(ECO_BUILD)/reports/eco_routes.csv: $(ECO_BUILD)/final.odb scripts/route_changes.py
	python3 scripts/route_changes.py --before $(ENGINE_BUILD)/final.def --after $(ECO_BUILD)/final.def --csv $@.new \
		--held-layers $(ECO_HELD_LAYERS) > $(ECO_BUILD)/reports/eco_routes.txt; \
	status=$$?; cat $(ECO_BUILD)/reports/eco_routes.txt; test $$status -eq 0 && mv $@.new $@

.PHONY: eco-layout eco-bad
eco-layout: $(ECO_BUILD)/final.gds $(ECO_BUILD)/reports/eco_routes.csv

# BAD INPUTS
# One M9 strap of the release, moved by one database unit, must fail the comparison of held layers. The ECO's list of
# used spares without one of its gates must fail the floorplan check on the ECO's layout, for that reason alone.
ECO_FLOORPLAN_CHECK := python3 scripts/check_floorplan.py --level engine --def $(ECO_BUILD)/final.def \
	--config $(ENGINE_CONFIG) --limits signoff/wgrad_engine.limits.toml --signal-layers M1 M7 --utilization 62 \
	--lef $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(ENGINE_SRAM_LEFS) $(TILE_LEF)

eco-bad: $(ECO_BUILD)/final.odb
	@mkdir -p $(ECO_BUILD)/bad
	python3 tests/cases/eco/move_strap.py --layer M9 $(ECO_BUILD)/final.def $(ECO_BUILD)/bad/moved_strap.def
	@python3 scripts/route_changes.py --before $(ENGINE_BUILD)/final.def --after $(ECO_BUILD)/bad/moved_strap.def \
		--csv $(ECO_BUILD)/bad/moved_strap.csv --held-layers $(ECO_HELD_LAYERS) > $(ECO_BUILD)/bad/moved_strap.log; \
	code=$$?; \
	if [ $$code -eq 1 ] && grep -q 'FAIL: wiring on held layers' $(ECO_BUILD)/bad/moved_strap.log; then \
		echo "pass moved_strap: refused with '$$(grep -o 'FAIL: .*' $(ECO_BUILD)/bad/moved_strap.log)'"; \
	else \
		cat $(ECO_BUILD)/bad/moved_strap.log; echo "FAIL moved_strap: exit $$code without a held-layer failure"; exit 1; \
	fi
	@grep -v '^spare_9_11_ao0,' $(ENGINE_USED_SPARES) > $(ECO_BUILD)/bad/unlisted_gate.csv
	@$(ECO_FLOORPLAN_CHECK) --used-spares $(ECO_BUILD)/bad/unlisted_gate.csv > $(ECO_BUILD)/bad/unlisted_gate.log 2>&1; \
	code=$$?; \
	if [ $$code -eq 1 ] && [ $$(grep -c '^FAIL' $(ECO_BUILD)/bad/unlisted_gate.log) -eq 1 ] \
		&& grep -q '1 spare cells drive a net but are not listed as used, such as spare_9_11_ao0' \
		$(ECO_BUILD)/bad/unlisted_gate.log; then \
		echo "pass unlisted_gate: refused with '$$(grep -o '1 spare cells drive.*' $(ECO_BUILD)/bad/unlisted_gate.log)'"; \
	else \
		cat $(ECO_BUILD)/bad/unlisted_gate.log; echo "FAIL unlisted_gate: exit $$code without the unlisted gate as the only failure"; \
		exit 1; \
	fi

# RELEASED BENCH ON THE ECO NETLIST
# Evidence that the bench sees the change, kept out of CI: the release 1.0 bench's register run must pass on the
# 1.0 netlist and fail on the ECO's, on the read-back of IRQ_ENABLE.
ECO_OLD_BENCH := $(BUILD)/eco_old_bench

.PHONY: eco-old-bench
eco-old-bench: $(BUILD)/gates/lvt_cells.v $(ENGINE_BUILD)/final.odb $(ECO_BUILD)/final.v
	@mkdir -p $(ECO_OLD_BENCH)
	@for layout in $(ENGINE_BUILD) $(ECO_BUILD); do \
		name=$$(basename $$layout); \
		printf '%s\n' $(GATES_KIT_MODELS) $(GATES_PHYSICAL_MODELS) $(GATES_BUILD)/lvt_cells.v $(GATES_MACRO_MODELS) \
			$(GATES_TILE) $$layout/final.v rtl/wgrad_pkg.sv tb/wgrad_tb.sv > $(ECO_OLD_BENCH)/$$name.f; \
		( $(call run_netlist_sim,$(ECO_OLD_BENCH)/$$name.f,wgrad_tb,1,+test=registers +period_ns=0.9,$(ECO_OLD_BENCH)/$$name.log) ) \
			> /dev/null; \
	done
	@grep -q '^BENCH PASS' $(ECO_OLD_BENCH)/wgrad_engine.log \
		|| { tail -5 $(ECO_OLD_BENCH)/wgrad_engine.log; echo "FAIL: the 1.0 bench fails on the 1.0 netlist"; exit 1; }
	@grep -q '^BENCH FAIL.*register 0x10 reads 0x00000003, expected 0x00000001' $(ECO_OLD_BENCH)/wgrad_engine_eco.log \
		|| { tail -5 $(ECO_OLD_BENCH)/wgrad_engine_eco.log; echo "FAIL: the 1.0 bench does not fail on the read-back"; exit 1; }
	@echo "pass: the 1.0 bench passes on the 1.0 netlist and fails on the ECO's with \
	'$$(grep -m1 -o 'register 0x10 reads.*' $(ECO_OLD_BENCH)/wgrad_engine_eco.log)'"
