ifndef ASAP7_PLATFORM

FLOW_HOME ?= /opt/orfs/flow
ASAP7_PLATFORM := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_PLATFORM)/lib/NLDM

# THRESHOLD FLAVOURS
ASAP7_VTS ?= RVT LVT
asap7_tag = $(patsubst %VT,%,$(1))

# LIBERTY AT SS
asap7_ss_libs = $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz
ASAP7_SS_LIBS := $(foreach vt,$(ASAP7_VTS),$(call asap7_ss_libs,$(vt)))

# LEF
ASAP7_TECH_LEF := $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef
ASAP7_CELL_LEFS := $(foreach vt,$(ASAP7_VTS),$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_$(call asap7_tag,$(vt))_1x_220121a.lef)

# LAYOUT SET-UP
ASAP7_TRACKS := $(ASAP7_PLATFORM)/openRoad/make_tracks.tcl
ASAP7_RC := $(ASAP7_PLATFORM)/setRC.tcl

# Scan flops go in after synthesis, and flops without a scan twin may not be used.
ASAP7_DONT_USE := DFFHQx4_* DFFLQx4_* DFFLQNx*_* DFFASRHQNx1_* DHLx*_* DLLx*_* SDF*

endif
