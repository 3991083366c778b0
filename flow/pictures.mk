# LAYOUT PICTURES
# Every picture depends on its DEF alone and reads the LEF views where they stand: a rule on the tile's LEF or on a
# database would rebuild the layouts whenever the RTL has moved on since they were made.
PICTURE_DIR := doc/images
PICTURE_SCRIPT := flow/common/picture.py
PICTURE_TCL := flow/common/picture.tcl
PICTURE_INPUTS := $(PICTURE_SCRIPT) flow/pictures.mk
PICTURE_COLOURS ?= 64
PICTURES := $(addprefix $(PICTURE_DIR)/,engine_placement.png engine_layout.png tile_placement.png \
	tile_layout.png)

# BLAS threads pinned to the flow's count
PICTURE_PYTHON := OMP_NUM_THREADS=$(THREADS) OPENBLAS_NUM_THREADS=$(THREADS) python3 $(PICTURE_SCRIPT)

.PHONY: pictures picture congestion-map

pictures: $(PICTURES)

picture: pictures

# placement_picture: level, LEF files, pixels along the long side, build folder of the level
define placement_picture
@mkdir -p $(PICTURE_DIR) $(4)/logs
$(PICTURE_PYTHON) placement --level $(1) --def $< --lef $(2) --size $(3) --colours $(PICTURE_COLOURS) --png $@ \
	> $(4)/logs/placement_picture.log 2>&1 || { tail -20 $(4)/logs/placement_picture.log; exit 1; }
endef

# routed_picture: LEF files, pixels along the long side, build folder of the level
# The layout view blends its colours into hundreds of thousands of shades, so the picture is written again with a
# palette, which keeps it to about a third of the size.
define routed_picture
@mkdir -p $(PICTURE_DIR) $(3)/logs $(3)/reports
QT_QPA_PLATFORM=offscreen LEF_FILES="$(1)" PICTURE_DEF=$< PICTURE_PNG=$(3)/reports/routed.png PICTURE_SIZE=$(2) \
	openroad -threads $(THREADS) -no_splash -exit $(PICTURE_TCL) > $(3)/logs/routed_picture.log 2>&1 \
	|| { tail -20 $(3)/logs/routed_picture.log; exit 1; }
$(PICTURE_PYTHON) palette --input $(3)/reports/routed.png --def $< --colours $(PICTURE_COLOURS) --png $@ \
	>> $(3)/logs/routed_picture.log 2>&1 || { tail -20 $(3)/logs/routed_picture.log; exit 1; }
endef

# TOP
ENGINE_PICTURE_LEFS := $(ASAP7_CELL_LEFS) $(ENGINE_SRAM_LEFS) $(TILE_LEF)

$(PICTURE_DIR)/engine_placement.png: $(ENGINE_BUILD)/place.def $(PICTURE_INPUTS)
	$(call placement_picture,engine,$(ENGINE_PICTURE_LEFS),1600,$(ENGINE_BUILD))

$(PICTURE_DIR)/engine_layout.png: $(ENGINE_RELEASE).def $(PICTURE_TCL) $(PICTURE_INPUTS)
	$(call routed_picture,$(ASAP7_TECH_LEF) $(ENGINE_PICTURE_LEFS),1520,$(ENGINE_RELEASE_BUILD))

# CONGESTION MAP
# The overflow of the global route that detailed routing starts from, the new route of the repaired top. It stays out
# of pictures, which reads only the placed and routed DEFs.
congestion-map: $(PICTURE_DIR)/engine_congestion.png

$(PICTURE_DIR)/engine_congestion.png: $(ENGINE_BUILD)/reroute.def $(ENGINE_BUILD)/reports/congestion_rerouted.rpt \
		$(PICTURE_INPUTS)
	@mkdir -p $(PICTURE_DIR) $(ENGINE_BUILD)/logs
	$(PICTURE_PYTHON) congestion --def $< --report $(word 2,$^) --lef $(ENGINE_PICTURE_LEFS) --size 1600 \
		--colours $(PICTURE_COLOURS) --png $@ > $(ENGINE_BUILD)/logs/congestion_picture.log 2>&1 \
		|| { tail -20 $(ENGINE_BUILD)/logs/congestion_picture.log; exit 1; }

# TILE
$(PICTURE_DIR)/tile_placement.png: $(TILE_BUILD)/place.def $(PICTURE_INPUTS)
	$(call placement_picture,tile,$(ASAP7_CELL_LEFS),1400,$(TILE_BUILD))

$(PICTURE_DIR)/tile_layout.png: $(TILE_BUILD)/final.def $(PICTURE_TCL) $(PICTURE_INPUTS)
	$(call routed_picture,$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS),1200,$(TILE_BUILD))
