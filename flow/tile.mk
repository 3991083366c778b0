include flow/common/asap7.mk

TILE_TOP := wgrad_tile
TILE_DESIGN := designs/wgrad_tile.json
TILE_BUILD := $(BUILD)/wgrad_tile
TILE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_DESIGN))
TILE_SDC := constraints/wgrad_tile.sdc
TILE_CONFIG := flow/tile/config.tcl
TILE_NETLIST := $(TILE_BUILD)/synth/wgrad_tile.v

.PHONY: tile-synth tile-floorplan tile-place tile-early tile-views tile-check-floorplan FORCE

# CONTENT STAMPS
# A stage reruns only when the content of its inputs changes, not their dates: its stamp is rewritten only when
# the sums of its inputs differ from the last run's.
define content_stamp
@mkdir -p $(dir $@)
@{ md5sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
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
	REPORTS=$(TILE_BUILD)/reports

# tile_stage: stage, input, script
define tile_stage
$(TILE_BUILD)/$(1).md5: $(2) $(3) $(TILE_CONFIG) $(TILE_SDC) flow/common/load.tcl FORCE
	$$(call content_stamp,$$(TILE_PNR_ENV) $$(THREADS))

$(TILE_BUILD)/$(1).odb: $(TILE_BUILD)/$(1).md5
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	@start=$$$$(date +%s); \
	$$(call run_pnr,$$(TILE_PNR_ENV) $(if $(filter %.v,$(2)),NETLIST,INPUT_DB)=$(2) OUTPUT=$(TILE_BUILD)/$(1),$(3),$(TILE_BUILD)/logs/$(1).log); \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(TILE_BUILD)/logs/times.txt
endef

$(eval $(call tile_stage,floorplan,$(TILE_NETLIST),flow/tile/floorplan.tcl))
$(eval $(call tile_stage,pins,$(TILE_BUILD)/floorplan.odb,flow/tile/pins.tcl))
$(eval $(call tile_stage,grid,$(TILE_BUILD)/pins.odb,flow/tile/grid.tcl))
$(eval $(call tile_stage,scan_swap,$(TILE_BUILD)/grid.odb,flow/common/scan_swap.tcl))
$(eval $(call tile_stage,global_place,$(TILE_BUILD)/scan_swap.odb,flow/tile/global_place.tcl))
$(eval $(call tile_stage,scan_stitch,$(TILE_BUILD)/global_place.odb,flow/common/scan_stitch.tcl))
$(eval $(call tile_stage,repair,$(TILE_BUILD)/scan_stitch.odb,flow/tile/repair.tcl))
$(eval $(call tile_stage,place,$(TILE_BUILD)/repair.odb,flow/tile/place.tcl))

tile-floorplan: $(TILE_BUILD)/grid.odb

tile-place: $(TILE_BUILD)/place.odb

# CHECKS
tile-check-floorplan: $(TILE_BUILD)/place.odb
	python3 scripts/check_floorplan.py --def $(TILE_BUILD)/place.def --config $(TILE_CONFIG) \
		--limits signoff/wgrad_tile.limits.toml --lef $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS)

tile-early: $(TILE_BUILD)/place.odb
	signoff run signoff/wgrad_tile.toml --early $(TILE_BUILD)/place.def

# VIEWS
$(TILE_BUILD)/views/wgrad_tile_ss.lib: $(TILE_BUILD)/place.odb flow/tile/views.tcl
	@mkdir -p $(TILE_BUILD)/views
	$(call run_pnr,$(TILE_PNR_ENV) INPUT_DB=$< OUTPUT=$(TILE_BUILD)/views/wgrad_tile,flow/tile/views.tcl,$(TILE_BUILD)/logs/views.log)

tile-views: $(TILE_BUILD)/views/wgrad_tile_ss.lib
