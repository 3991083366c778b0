include flow/common/asap7.mk

ENGINE_TOP := wgrad_engine
ENGINE_DESIGN := designs/wgrad_engine.json
ENGINE_BUILD := $(BUILD)/wgrad_engine
ENGINE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ENGINE_DESIGN))
ENGINE_SDC := constraints/wgrad_engine.sdc
ENGINE_CONFIG := flow/engine/settings.tcl
ENGINE_NETLIST := $(ENGINE_BUILD)/synth/wgrad_engine.v

# The layout that is handed off, which the views, the pictures and the project's checks of the top read: this
# flow's final layout. (Release 1.1 handed off ECO 1 on the 1.0 layout; from 1.2 on its function is in the RTL.)
ENGINE_RELEASE_BUILD := $(ENGINE_BUILD)
ENGINE_RELEASE := $(ENGINE_RELEASE_BUILD)/final

.PHONY: engine-synth engine-floorplan engine-place engine-cts engine-route engine-gds engine-eco engine-early FORCE

# MACRO VIEWS
# The tile is a hardened block; its views come from the tile's flow.
TILE_VIEWS ?= $(BUILD)/wgrad_tile/views
TILE_LEF ?= $(TILE_VIEWS)/wgrad_tile.lef
TILE_LIB_SLOW ?= $(TILE_VIEWS)/wgrad_tile_ss.lib
TILE_LIB_FAST ?= $(TILE_VIEWS)/wgrad_tile_ff.lib
TILE_GDS ?= $(TILE_VIEWS)/wgrad_tile.gds
ENGINE_SRAMS := fakeram_256x64 fakeram_256x128 fakeregfile_128x64
ENGINE_SRAM_LEFS := $(foreach sram,$(ENGINE_SRAMS),$(ASAP7_PLATFORM)/lef/$(sram).lef)

# The SRAM views give their input pins no transition limit, and an SDC's set_max_transition takes no pins, so the
# flow, the checks and sign-off read copies whose input pins carry each view's characterized limit (227 ps).
SRAM_VIEWS := $(BUILD)/sram_views
ENGINE_SRAM_LIBS := $(foreach sram,$(ENGINE_SRAMS),$(SRAM_VIEWS)/$(sram).lib)

$(SRAM_VIEWS)/%.lib: $(ASAP7_LIB_DIR)/%.lib scripts/sram_views.py
	@mkdir -p $(@D)
	python3 scripts/sram_views.py --lib $< --out $@

# CONTENT STAMPS
# A stage reruns only when the content of its inputs changes, not their dates or names: its stamp holds their sums
# and is rewritten only when these differ from the last run's.
define engine_stamp
@mkdir -p $(dir $@)
@{ md5sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
# The reset synchronizers need the kit's flop with clear, which has no scan twin; they stay off the chains.
ENGINE_DONT_USE := $(filter-out DFFASRHQNx1_%,$(ASAP7_DONT_USE))

# The tile stands as a black box with its timing view, and the SRAMs' Liberty files come last because the first
# file sets the time unit.
ENGINE_SYNTH_ENV := SYNTH_TOP=$(ENGINE_TOP) \
	SYNTH_FILES="$(filter-out rtl/tile/%,$(ENGINE_RTL))" \
	SYNTH_BLACKBOXES=wgrad_tile \
	SYNTH_RESETS="rst_n axil_rst_n" \
	SYNTH_LIBS="$(ASAP7_SS_LIBS) $(TILE_LIB_SLOW) $(ENGINE_SRAM_LIBS)" \
	SYNTH_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(ENGINE_SRAM_LEFS) $(TILE_LEF)" \
	SYNTH_DONT_USE="$(ENGINE_DONT_USE)" \
	SYNTH_SDC=$(ENGINE_SDC) \
	SYNTH_NETLIST=$(ENGINE_NETLIST) \
	SYNTH_REPORTS=$(ENGINE_BUILD)/reports

$(ENGINE_BUILD)/synth/inputs.md5: $(ENGINE_RTL) $(ENGINE_SDC) $(SYNTH_SCRIPT) $(TILE_LIB_SLOW) $(TILE_LEF) $(ENGINE_SRAM_LIBS) FORCE
	$(call engine_stamp,$(ENGINE_SYNTH_ENV) $(SYNTH_EFFORT))

$(ENGINE_NETLIST): $(ENGINE_BUILD)/synth/inputs.md5
	@mkdir -p $(ENGINE_BUILD)/logs
	$(call run_synth,$(ENGINE_SYNTH_ENV),$(ENGINE_BUILD)/logs/synth.log)

engine-synth: $(ENGINE_NETLIST)

# LAYOUT STAGES
# The steps price the power of the workload test (POWER_VCD); ENGINE_POWER_VCD= leaves the top to the tool's own
# estimate of activity.
ENGINE_POWER_VCD ?= $(POWER_VCD)
ENGINE_PNR_ENV := DESIGN_TOP=$(ENGINE_TOP) \
	LEF_FILES="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(ENGINE_SRAM_LEFS) $(TILE_LEF)" \
	LIB_FILES="$(ASAP7_SS_LIBS) $(TILE_LIB_SLOW) $(ENGINE_SRAM_LIBS)" \
	SDC_FILE=$(ENGINE_SDC) \
	RC_FILE=$(ASAP7_RC) \
	TRACKS_FILE=$(ASAP7_TRACKS) \
	FLOW_CONFIG=$(ENGINE_CONFIG) \
	$(if $(ENGINE_POWER_VCD),POWER_VCD=$(ENGINE_POWER_VCD)) \
	REPORTS=$(ENGINE_BUILD)/reports

# From the clock tree on, stages load the slow and the fast corner together, the tile and the SRAMs in both. The
# SRAMs have one view, which serves both corners.
ENGINE_CORNERS_ENV := $(ENGINE_PNR_ENV) \
	LIB_FILES= \
	SLOW_LIB_FILES="$(ASAP7_SS_LIBS) $(TILE_LIB_SLOW) $(ENGINE_SRAM_LIBS)" \
	FAST_LIB_FILES="$(subst _SS_,_FF_,$(ASAP7_SS_LIBS)) $(TILE_LIB_FAST) $(ENGINE_SRAM_LIBS)" \
	EXTRACTION_RULES=$(ASAP7_PLATFORM)/rcx_patterns.rules

# engine_stage: stage, input, script, name of the environment (default ENGINE_PNR_ENV), files that the script sources
define engine_stage
$(ENGINE_BUILD)/$(1).md5: $(2:.odb=.md5) $(3) $(5) $(ENGINE_CONFIG) $(ENGINE_SDC) $(ENGINE_SRAM_LIBS) flow/common/load.tcl $(PNR_HOOK) $(ENGINE_POWER_VCD) $(if $(4),flow/common/corners.tcl $(TILE_LIB_FAST)) FORCE
	$$(call engine_stamp,$$($(or $(4),ENGINE_PNR_ENV)) $$(THREADS))

$(ENGINE_BUILD)/$(1).odb: $(ENGINE_BUILD)/$(1).md5 | $(2)
	@mkdir -p $(ENGINE_BUILD)/logs $(ENGINE_BUILD)/reports
	@start=$$$$(date +%s); \
	$$(call run_pnr,$$($(or $(4),ENGINE_PNR_ENV)) $(if $(filter %.v,$(2)),NETLIST,INPUT_DB)=$(2) OUTPUT=$(ENGINE_BUILD)/$(1),$(3),$(ENGINE_BUILD)/logs/$(1).log); \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(ENGINE_BUILD)/logs/times.txt
endef

$(eval $(call engine_stage,floorplan,$(ENGINE_NETLIST),flow/engine/floorplan.tcl))
$(eval $(call engine_stage,tile_row,$(ENGINE_BUILD)/floorplan.odb,flow/engine/tile_row.tcl))
$(eval $(call engine_stage,macros,$(ENGINE_BUILD)/tile_row.odb,flow/engine/macros.tcl))
$(eval $(call engine_stage,pins,$(ENGINE_BUILD)/macros.odb,flow/engine/pins.tcl))
$(eval $(call engine_stage,grid,$(ENGINE_BUILD)/pins.odb,flow/engine/grid.tcl))
$(eval $(call engine_stage,scan_swap,$(ENGINE_BUILD)/grid.odb,flow/common/scan_swap.tcl))
$(eval $(call engine_stage,global_place,$(ENGINE_BUILD)/scan_swap.odb,flow/engine/global_place.tcl))
$(eval $(call engine_stage,scan_stitch,$(ENGINE_BUILD)/global_place.odb,flow/engine/scan_stitch.tcl,,flow/common/scan_chain.tcl))
$(eval $(call engine_stage,repair,$(ENGINE_BUILD)/scan_stitch.odb,flow/engine/repair.tcl))
$(eval $(call engine_stage,place,$(ENGINE_BUILD)/repair.odb,flow/engine/place.tcl))
$(eval $(call engine_stage,spares,$(ENGINE_BUILD)/place.odb,flow/common/spares.tcl))
$(eval $(call engine_stage,cts,$(ENGINE_BUILD)/spares.odb,flow/common/cts.tcl,ENGINE_CORNERS_ENV))
$(eval $(call engine_stage,groute,$(ENGINE_BUILD)/cts.odb,flow/common/groute.tcl,ENGINE_CORNERS_ENV,flow/common/capacity.tcl))
$(eval $(call engine_stage,reroute,$(ENGINE_BUILD)/groute.odb,flow/engine/reroute.tcl,ENGINE_CORNERS_ENV,flow/common/capacity.tcl))
$(eval $(call engine_stage,route,$(ENGINE_BUILD)/reroute.odb,flow/common/route.tcl,ENGINE_CORNERS_ENV))
$(eval $(call engine_stage,recover,$(ENGINE_BUILD)/route.odb,flow/common/recover.tcl,ENGINE_CORNERS_ENV))
# The routed top gets an electrical ECO (flow/common/electrical.tcl) before its fill: slew and load are repaired
# inside the limits by the margins of its settings, against the difference between this extraction and sign-off's.
$(eval $(call engine_stage,electrical,$(ENGINE_BUILD)/recover.odb,flow/common/electrical.tcl,ENGINE_CORNERS_ENV))
$(eval $(call engine_stage,final,$(ENGINE_BUILD)/electrical.odb,flow/common/finish.tcl,ENGINE_CORNERS_ENV))

engine-floorplan: $(ENGINE_BUILD)/grid.odb

engine-place: $(ENGINE_BUILD)/place.odb $(ENGINE_BUILD)/reports/place.png

engine-cts: $(ENGINE_BUILD)/cts.odb

engine-route: $(ENGINE_BUILD)/final.odb

# ECO
# Repairs what the routed top still misses on its extracted wires, with an incremental route.
ENGINE_ECO_ENV := $(ENGINE_CORNERS_ENV) SPEF_FILE=$(ENGINE_BUILD)/final.spef

$(eval $(call engine_stage,eco,$(ENGINE_BUILD)/final.odb,flow/common/eco.tcl,ENGINE_ECO_ENV))

engine-eco: $(ENGINE_BUILD)/eco.gds

# GDS
# The technology file names its LEFs relative to the DEF's folder, so a copy of it is made for that folder: from
# anywhere else the vias of the DEF would be lost with only a warning. The kit has no layout for the SRAMs, which
# stay empty cells, and the tile comes with its own GDS. The merged layout is written again as the tile's is, without
# time stamps and in a fixed order of cells and layers.
ENGINE_CELL_GDS := $(foreach vt,$(ASAP7_VTS),$(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_$(call asap7_tag,$(vt))_220121a.gds)

# engine_gds: build folder
define engine_gds
$(1)/klayout.lyt: $(ASAP7_PLATFORM)/KLayout/asap7.lyt
	mkdir -p $$(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
		--lef-files $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(ENGINE_SRAM_LEFS) $(TILE_LEF) --reference-dir $(1)

$(1)/%.gds: $(1)/%.odb $(1)/klayout.lyt $(TILE_GDS) flow/common/rewrite_gds.py
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(ENGINE_TOP) -rd in_def=$(1)/$$*.def \
		-rd in_files="$(ENGINE_CELL_GDS) $(TILE_GDS)" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(1)/klayout.lyt -rd out_file=$(1)/$$*_merged.gds \
		-r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/$$*_gds.log 2>&1 || { tail -20 $(1)/logs/$$*_gds.log; exit 1; }
	klayout -zz -rd in_file=$(1)/$$*_merged.gds -rd out_file=$$@ -r flow/common/rewrite_gds.py \
		>> $(1)/logs/$$*_gds.log 2>&1 || { tail -20 $(1)/logs/$$*_gds.log; exit 1; }
	rm $(1)/$$*_merged.gds
endef

$(eval $(call engine_gds,$(ENGINE_BUILD)))

engine-gds: $(ENGINE_BUILD)/final.gds

# VIEWS
# Hand-off views of the top under stable names, written as the tile's are, with the tile's view of the same corner,
# but a timing view for each sign-off mode and corner, from the mode's SDC: a view of both modes takes the shortest
# arc of either, and in shift mode the hold of s_axil_awready then read 14 ps worse on it than flat, where the
# functional path behind that arc is cut by the mode's case analysis (engine-route-11). The constraints of each mode
# come with them.
ENGINE_VIEWS := $(ENGINE_BUILD)/views
ENGINE_VIEW_STAMP := $(ENGINE_VIEWS)/layout.md5
ENGINE_CELL_LIBS_ss := $(ASAP7_SS_LIBS)
ENGINE_CELL_LIBS_tt := $(subst _SS_,_TT_,$(ASAP7_SS_LIBS))
ENGINE_CELL_LIBS_ff := $(subst _SS_,_FF_,$(ASAP7_SS_LIBS))
ENGINE_VIEW_MODES := func shift
ENGINE_VIEW_LIBS := $(foreach mode,$(ENGINE_VIEW_MODES),$(foreach corner,ss tt ff,$(ENGINE_VIEWS)/$(ENGINE_TOP)_$(mode)_$(corner).lib))
ENGINE_VIEW_FILES := $(ENGINE_VIEW_LIBS) \
	$(foreach mode,func shift,$(ENGINE_VIEWS)/$(ENGINE_TOP)_$(mode).sdc) \
	$(addprefix $(ENGINE_VIEWS)/$(ENGINE_TOP),.lef .v .gds .spef)

$(ENGINE_VIEW_STAMP): $(ENGINE_RELEASE).odb FORCE
	$(call engine_stamp,final)

# engine_view_lib: mode, corner
define engine_view_lib
$(ENGINE_VIEWS)/$(ENGINE_TOP)_$(1)_$(2).lib: $(ENGINE_VIEW_STAMP) $(TILE_VIEWS)/wgrad_tile_$(2).lib flow/common/views.tcl \
		constraints/wgrad_engine_$(1).sdc $(ENGINE_SDC) $(ENGINE_SRAM_LIBS)
	$$(call run_pnr,$$(ENGINE_PNR_ENV) SDC_FILE=constraints/wgrad_engine_$(1).sdc \
		LIB_FILES="$$(ENGINE_CELL_LIBS_$(2)) $(TILE_VIEWS)/wgrad_tile_$(2).lib $$(ENGINE_SRAM_LIBS)" \
		VIEW_MODE=$(1) VIEW_CORNER=$(2) INPUT_DB=$(ENGINE_RELEASE).odb SPEF_FILE=$(ENGINE_RELEASE).spef \
		OUTPUT=$(ENGINE_VIEWS)/$(ENGINE_TOP),flow/common/views.tcl,$(ENGINE_BUILD)/logs/views_$(1)_$(2).log)
	$$(call lib_header,flow/common/views.tcl,$(ENGINE_TOP) (final.odb))
endef

$(foreach mode,$(ENGINE_VIEW_MODES),$(foreach corner,ss tt ff,$(eval $(call engine_view_lib,$(mode),$(corner)))))

$(ENGINE_VIEWS)/$(ENGINE_TOP)_%.sdc: $(ENGINE_VIEW_STAMP) constraints/wgrad_engine_%.sdc $(ENGINE_SDC) $(TILE_LIB_SLOW) $(ENGINE_SRAM_LIBS) \
		flow/common/mode_sdc.tcl
	$(call run_pnr,DESIGN_TOP=$(ENGINE_TOP) LIB_FILES="$(ASAP7_SS_LIBS) $(TILE_LIB_SLOW) $(ENGINE_SRAM_LIBS)" \
		NETLIST=$(ENGINE_RELEASE).v SPEF_FILE=$(ENGINE_RELEASE).spef SDC_FILE=constraints/wgrad_engine_$*.sdc \
		OUTPUT=$@,flow/common/mode_sdc.tcl,$(ENGINE_BUILD)/logs/views_$*_sdc.log)

$(ENGINE_VIEWS)/$(ENGINE_TOP).lef: $(ENGINE_VIEW_STAMP) flow/common/abstract.tcl
	$(call run_pnr,$(ENGINE_PNR_ENV) INPUT_DB=$(ENGINE_RELEASE).odb OUTPUT=$(ENGINE_VIEWS)/$(ENGINE_TOP),flow/common/abstract.tcl,$(ENGINE_BUILD)/logs/abstract.log)
	$(call lef_header,flow/common/abstract.tcl,$(ENGINE_TOP) (final.odb))

$(ENGINE_VIEWS)/$(ENGINE_TOP).gds: $(ENGINE_VIEW_STAMP) $(ENGINE_RELEASE).gds
	cp $(ENGINE_RELEASE).gds $@

$(ENGINE_VIEWS)/$(ENGINE_TOP).%: $(ENGINE_VIEW_STAMP)
	cp $(ENGINE_RELEASE).$* $@

.PHONY: engine-views
engine-views: $(ENGINE_VIEW_FILES)

# PICTURE
$(ENGINE_BUILD)/reports/place.png: $(ENGINE_BUILD)/place.odb flow/engine/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(ENGINE_SRAM_LEFS) $(TILE_LEF)" \
		PICTURE_DEF=$(ENGINE_BUILD)/place.def PICTURE_PNG=$@ \
		openroad -no_splash -exit flow/engine/picture.tcl > $(ENGINE_BUILD)/logs/picture.log 2>&1 \
		|| { tail -20 $(ENGINE_BUILD)/logs/picture.log; exit 1; }

# CHECKS
engine-early: $(ENGINE_BUILD)/place.odb
	signoff run signoff/wgrad_engine.toml --early $(ENGINE_BUILD)/place.def
