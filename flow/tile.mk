include flow/common/asap7.mk

TILE_TOP := wgrad_tile
TILE_DESIGN := designs/wgrad_tile.json
TILE_BUILD := $(BUILD)/wgrad_tile
TILE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_DESIGN))
TILE_SDC := constraints/wgrad_tile.sdc
TILE_CONFIG := flow/tile/config.tcl
TILE_NETLIST := $(TILE_BUILD)/synth/wgrad_tile.v

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-gds tile-views tile-eco tile-signoff tile-early \
	tile-targets tile-check-floorplan FORCE

# CONTENT STAMPS
# A stage reruns only when the content of its inputs changes, not their dates or names: its stamp holds their sums
# and is rewritten only when these differ from the last run's.
define content_stamp
@mkdir -p $(dir $@)
@{ md5sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
TILE_SYNTH_ENV := SYNTH_TOP=$(TILE_TOP) \
	SYNTH_FILES="$(TILE_RTL)" \
	SYNTH_RESETS=rst_n \
	SYNTH_LIBS="$(ASAP7_SS_LIBS)" \
	SYNTH_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS)" \
	SYNTH_DONT_USE="$(ASAP7_DONT_USE)" \
	SYNTH_SDC=$(TILE_SDC) \
	SYNTH_NETLIST=$(TILE_NETLIST) \
	SYNTH_REPORTS=$(TILE_BUILD)/reports

$(TILE_BUILD)/synth/inputs.md5: $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) FORCE
	$(call content_stamp,$(TILE_SYNTH_ENV) $(SYNTH_EFFORT) $(THREADS))

$(TILE_NETLIST): $(TILE_BUILD)/synth/inputs.md5
	@mkdir -p $(TILE_BUILD)/logs
	$(call run_synth,$(TILE_SYNTH_ENV),$(TILE_BUILD)/logs/synth.log)

tile-synth: $(TILE_NETLIST)

# LAYOUT STAGES
TILE_PNR_ENV := DESIGN_TOP=$(TILE_TOP) \
	LEF_FILES="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS)" \
	LIB_FILES="$(ASAP7_SS_LIBS)" \
	SDC_FILE=$(TILE_SDC) \
	RC_FILE=$(ASAP7_RC) \
	TRACKS_FILE=$(ASAP7_TRACKS) \
	FLOW_CONFIG=$(TILE_CONFIG) \
	POWER_VCD=$(POWER_VCD) \
	REPORTS=$(TILE_BUILD)/reports

# From the clock tree on, stages load the slow and the fast corner together.
TILE_SLOW_LIBS := $(ASAP7_SS_LIBS)
TILE_FAST_LIBS := $(subst _SS_,_FF_,$(ASAP7_SS_LIBS))
TILE_CORNERS_ENV := $(TILE_PNR_ENV) \
	LIB_FILES= \
	SLOW_LIB_FILES="$(TILE_SLOW_LIBS)" \
	FAST_LIB_FILES="$(TILE_FAST_LIBS)" \
	EXTRACTION_RULES=$(ASAP7_PLATFORM)/rcx_patterns.rules

# tile_stage: stage, input, script, name of the environment (default TILE_PNR_ENV), files that the script sources
define tile_stage
$(TILE_BUILD)/$(1).md5: $(2) $(3) $(5) $(TILE_CONFIG) $(TILE_SDC) flow/common/load.tcl $(PNR_HOOK) $(POWER_VCD) $(if $(4),flow/common/corners.tcl) FORCE
	$$(call content_stamp,$$($(or $(4),TILE_PNR_ENV)) $$(THREADS))

$(TILE_BUILD)/$(1).odb: $(TILE_BUILD)/$(1).md5
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	@start=$$$$(date +%s); \
	$$(call run_pnr,$$($(or $(4),TILE_PNR_ENV)) $(if $(filter %.v,$(2)),NETLIST,INPUT_DB)=$(2) OUTPUT=$(TILE_BUILD)/$(1),$(3),$(TILE_BUILD)/logs/$(1).log); \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(TILE_BUILD)/logs/times.txt
endef

$(eval $(call tile_stage,floorplan,$(TILE_NETLIST),flow/tile/floorplan.tcl))
$(eval $(call tile_stage,pins,$(TILE_BUILD)/floorplan.odb,flow/tile/pins.tcl))
$(eval $(call tile_stage,grid,$(TILE_BUILD)/pins.odb,flow/tile/grid.tcl))
$(eval $(call tile_stage,scan_swap,$(TILE_BUILD)/grid.odb,flow/common/scan_swap.tcl))
$(eval $(call tile_stage,global_place,$(TILE_BUILD)/scan_swap.odb,flow/tile/global_place.tcl))
$(eval $(call tile_stage,scan_stitch,$(TILE_BUILD)/global_place.odb,flow/common/scan_stitch.tcl,,flow/common/scan_chain.tcl))
$(eval $(call tile_stage,repair,$(TILE_BUILD)/scan_stitch.odb,flow/tile/repair.tcl))
$(eval $(call tile_stage,place,$(TILE_BUILD)/repair.odb,flow/tile/place.tcl))
$(eval $(call tile_stage,spares,$(TILE_BUILD)/place.odb,flow/common/spares.tcl))
$(eval $(call tile_stage,cts,$(TILE_BUILD)/spares.odb,flow/common/cts.tcl,TILE_CORNERS_ENV))
$(eval $(call tile_stage,groute,$(TILE_BUILD)/cts.odb,flow/common/groute.tcl,TILE_CORNERS_ENV,flow/common/capacity.tcl))
$(eval $(call tile_stage,route,$(TILE_BUILD)/groute.odb,flow/common/route.tcl,TILE_CORNERS_ENV))
$(eval $(call tile_stage,recover,$(TILE_BUILD)/route.odb,flow/common/recover.tcl,TILE_CORNERS_ENV))
$(eval $(call tile_stage,final,$(TILE_BUILD)/recover.odb,flow/common/finish.tcl,TILE_CORNERS_ENV))

tile-floorplan: $(TILE_BUILD)/grid.odb

tile-place: $(TILE_BUILD)/place.odb

tile-cts: $(TILE_BUILD)/cts.odb

tile-route: $(TILE_BUILD)/final.odb

# ECO
# Repairs what the routed tile still misses on its extracted wires, with an incremental route.
TILE_ECO_ENV := $(TILE_CORNERS_ENV) SPEF_FILE=$(TILE_BUILD)/final.spef

$(eval $(call tile_stage,eco,$(TILE_BUILD)/final.odb,flow/common/eco.tcl,TILE_ECO_ENV))

tile-eco: $(TILE_BUILD)/eco.gds

# HAND-OFF LAYOUT
# Views and sign-off take the routed tile, or the ECO's layout with TILE_LAYOUT=eco.
TILE_LAYOUT ?= final
TILE_LAYOUT_BASE := $(TILE_BUILD)/$(TILE_LAYOUT)

# GDS
# The technology file names its LEFs relative to the DEF's folder, so a copy of it is made for that folder: from
# anywhere else the vias of the DEF would be lost with only a warning. The merge stamps its file with the time of
# writing, so the merged layout is written again without time stamps, with its cells in name order and its layers in
# number order. Two merges of the same DEF then give equal files.
ASAP7_CELL_GDS := $(foreach vt,$(ASAP7_VTS),$(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_$(call asap7_tag,$(vt))_220121a.gds)

$(TILE_BUILD)/klayout.lyt: $(ASAP7_PLATFORM)/KLayout/asap7.lyt
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) --reference-dir $(TILE_BUILD)

$(TILE_BUILD)/%.gds: $(TILE_BUILD)/%.odb $(TILE_BUILD)/klayout.lyt flow/common/rewrite_gds.py
	klayout -zz -rd design_name=$(TILE_TOP) -rd in_def=$(TILE_BUILD)/$*.def -rd in_files="$(ASAP7_CELL_GDS)" \
		-rd seal_file= -rd layer_map= -rd tech_file=$(TILE_BUILD)/klayout.lyt -rd out_file=$(TILE_BUILD)/$*_merged.gds \
		-r $(FLOW_HOME)/util/def2stream.py > $(TILE_BUILD)/logs/$*_gds.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/$*_gds.log; exit 1; }
	klayout -zz -rd in_file=$(TILE_BUILD)/$*_merged.gds -rd out_file=$@ -r flow/common/rewrite_gds.py \
		>> $(TILE_BUILD)/logs/$*_gds.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/$*_gds.log; exit 1; }
	rm $(TILE_BUILD)/$*_merged.gds

tile-gds: $(TILE_LAYOUT_BASE).gds

# VIEWS
# Hand-off views under stable names, for the top and for integration. The stamp follows the layout's content and
# name, so that views are rebuilt when TILE_LAYOUT changes.
TILE_VIEWS := $(TILE_BUILD)/views
TILE_VIEW_STAMP := $(TILE_VIEWS)/layout.md5
TILE_LIBS_ss := $(TILE_SLOW_LIBS)
TILE_LIBS_tt := $(subst _SS_,_TT_,$(ASAP7_SS_LIBS))
TILE_LIBS_ff := $(TILE_FAST_LIBS)
TILE_VIEW_FILES := $(foreach corner,ss tt ff,$(TILE_VIEWS)/$(TILE_TOP)_$(corner).lib) \
	$(addprefix $(TILE_VIEWS)/$(TILE_TOP),.lef .v .gds .spef .sdc)

$(TILE_VIEW_STAMP): $(TILE_LAYOUT_BASE).odb FORCE
	$(call content_stamp,$(TILE_LAYOUT))

$(TILE_VIEWS)/$(TILE_TOP)_%.lib: $(TILE_VIEW_STAMP) flow/common/views.tcl
	$(call run_pnr,$(TILE_PNR_ENV) LIB_FILES="$(TILE_LIBS_$*)" VIEW_CORNER=$* INPUT_DB=$(TILE_LAYOUT_BASE).odb \
		SPEF_FILE=$(TILE_LAYOUT_BASE).spef OUTPUT=$(TILE_VIEWS)/$(TILE_TOP),flow/common/views.tcl,$(TILE_BUILD)/logs/views_$*.log)
	$(call lib_header,flow/common/views.tcl,$(TILE_TOP) ($(TILE_LAYOUT).odb))

$(TILE_VIEWS)/$(TILE_TOP).lef: $(TILE_VIEW_STAMP) flow/common/abstract.tcl
	$(call run_pnr,$(TILE_PNR_ENV) INPUT_DB=$(TILE_LAYOUT_BASE).odb OUTPUT=$(TILE_VIEWS)/$(TILE_TOP),flow/common/abstract.tcl,$(TILE_BUILD)/logs/abstract.log)
	$(call lef_header,flow/common/abstract.tcl,$(TILE_TOP) ($(TILE_LAYOUT).odb))

$(TILE_VIEWS)/$(TILE_TOP).gds: $(TILE_VIEW_STAMP) $(TILE_LAYOUT_BASE).gds
	cp $(TILE_LAYOUT_BASE).gds $@

# The layout's own constraints hold its extra hold margin at the inputs, so the hand-off takes the sign-off mode's.
$(TILE_VIEWS)/$(TILE_TOP).sdc: $(TILE_VIEW_STAMP) constraints/wgrad_tile_func.sdc $(TILE_SDC) flow/common/mode_sdc.tcl
	$(call run_pnr,DESIGN_TOP=$(TILE_TOP) LIB_FILES="$(TILE_SLOW_LIBS)" NETLIST=$(TILE_LAYOUT_BASE).v \
		SPEF_FILE=$(TILE_LAYOUT_BASE).spef SDC_FILE=constraints/wgrad_tile_func.sdc \
		OUTPUT=$@,flow/common/mode_sdc.tcl,$(TILE_BUILD)/logs/views_sdc.log)

$(TILE_VIEWS)/$(TILE_TOP).%: $(TILE_VIEW_STAMP)
	cp $(TILE_LAYOUT_BASE).$* $@

tile-views: $(TILE_VIEW_FILES)

# TARGETS OUTSIDE SIGN-OFF
# Clock insertion and skew from the tile's clock pin, against the plan's clock tree limits, and the share of SLVT
# cells, against the requirement's, at each corner on the extracted layout.
TILE_TARGET_ENV := DESIGN_TOP=$(TILE_TOP) NETLIST=$(TILE_LAYOUT_BASE).v SPEF_FILE=$(TILE_LAYOUT_BASE).spef \
	SDC_FILE=constraints/wgrad_tile_func.sdc MAX_INSERTION_PS=380 MAX_SKEW_PS=60 MAX_SLVT_PCT=25

tile-targets: $(TILE_LAYOUT_BASE).odb
	@status=0; \
	$(foreach corner,ss tt ff,$(TILE_TARGET_ENV) CORNER=$(corner) LIB_FILES="$(TILE_LIBS_$(corner))" \
		sta -no_splash -exit scripts/tile_targets.tcl > $(TILE_BUILD)/logs/targets_$(corner).log 2>&1 || status=1; \
		grep -E '^(pass|FAIL|corner)' $(TILE_BUILD)/logs/targets_$(corner).log;) \
	exit $$status

# SIGN-OFF
tile-signoff: $(TILE_VIEW_FILES)
	signoff run signoff/wgrad_tile.toml -j $(THREADS) -D layout=$(TILE_LAYOUT)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) tile-targets TILE_LAYOUT=$(TILE_LAYOUT)

# CHECKS
tile-check-floorplan: $(TILE_BUILD)/place.odb
	python3 scripts/check_floorplan.py --def $(TILE_BUILD)/place.def --config $(TILE_CONFIG) \
		--limits signoff/wgrad_tile.limits.toml --lef $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS)

tile-early: $(TILE_BUILD)/place.odb
	signoff run signoff/wgrad_tile.toml --early $(TILE_BUILD)/place.def
