# ----------------------------------------------------------------------------
# flow.mk  Layout stages of ananke_rbs: settings and rules
# ----------------------------------------------------------------------------

BUILD  ?= build/ananke_rbs
PYTHON ?= python3
PNR    ?= $(error PNR is not set: the top Makefile includes it from tools/)

# ============================================================================
# Design and kit
# ============================================================================

export DESIGN_NAME         = ananke_rbs
export RESULTS_DIR         = $(BUILD)
export NUM_CORES           = 6
export SYNTH_NETLIST_FILES ?= $(BUILD)/1_synth.v
export SDC_FILE            ?= constraints/func.sdc

export PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
export TECH_LEF       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF         = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS               ?= fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

LIB_DIR  = $(PLATFORM_DIR)/lib/NLDM
SS_LIBS  = $(foreach vt,RVT LVT SLVT, \
             $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
export LIB_FILES = $(SS_LIBS) $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)

# ============================================================================
# Floorplan
# ============================================================================

# The core height steps by eight rows (2.16 um), which keeps the macros on
# the north edge with their pins on M4 tracks.
export CORE_UTILIZATION      = 54
export CORE_ASPECT_RATIO     = 0.5
export CORE_GRID             = 2.16
export CORE_MARGIN           = 2.16
export PLACE_SITE            = asap7sc7p5t
export MAKE_TRACKS           = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export MACRO_PLACE_HALO      = 6 6
export MACRO_ROWS_HALO_X     = 1
export MACRO_ROWS_HALO_Y     = 1
export MACRO_CHANNEL_DENSITY = 50
export TAP_CELL_NAME         = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE          = 25
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# ============================================================================
# Power grid
# ============================================================================

export PDN_FEED_PITCH = 40

# ============================================================================
# Scan and placement
# ============================================================================

export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_R L
export SCAN_CHAINS_CORE    = 7
export SCAN_CHAINS_MC      = 1
export PLACE_DENSITY       = 0.45
export GPL_TIMING_DRIVEN   = 1

# ============================================================================
# Rules
# ============================================================================

# A stage runs again only when the content of its inputs changes: each
# stamp holds the sums of its files and the settings, and is rewritten only
# when they differ.
LAYOUT_SETTINGS = DESIGN_NAME NUM_CORES SYNTH_NETLIST_FILES SDC_FILE PLATFORM_DIR TECH_LEF SC_LEF \
                  ADDITIONAL_LEFS LIB_FILES CORE_UTILIZATION CORE_ASPECT_RATIO CORE_GRID CORE_MARGIN \
                  PLACE_SITE MAKE_TRACKS MACRO_PLACE_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
                  MACRO_CHANNEL_DENSITY TAP_CELL_NAME TAP_DISTANCE IO_PLACER_H IO_PLACER_V \
                  MIN_ROUTING_LAYER MAX_ROUTING_LAYER PDN_FEED_PITCH TIELO_CELL_AND_PORT \
                  SCAN_CHAINS_CORE SCAN_CHAINS_MC PLACE_DENSITY GPL_TIMING_DRIVEN

define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); \
	   printf '%s\n' $(foreach v,$(LAYOUT_SETTINGS),'$(v)=$($(v))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LAYOUT_COMMON = flow/setup.tcl

$(BUILD)/2_floorplan.sha256: flow/floorplan.tcl $(LAYOUT_COMMON) $(SYNTH_NETLIST_FILES) FORCE
	$(stamp)
$(BUILD)/3_pdn.sha256: flow/pdn.tcl $(LAYOUT_COMMON) $(BUILD)/2_floorplan.odb FORCE
	$(stamp)
$(BUILD)/4_scan.sha256: flow/scan_swap.tcl $(LAYOUT_COMMON) $(BUILD)/3_pdn.odb FORCE
	$(stamp)
$(BUILD)/5_gpl.sha256: flow/place.tcl $(LAYOUT_COMMON) $(SDC_FILE) $(BUILD)/4_scan.odb FORCE
	$(stamp)

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: $(BUILD)/2_floorplan.sha256
	$(PNR) flow/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 || { tail -n 30 $(BUILD)/2_floorplan.log; exit 1; }

$(BUILD)/3_pdn.odb $(BUILD)/3_pdn.def &: $(BUILD)/3_pdn.sha256
	$(PNR) flow/pdn.tcl > $(BUILD)/3_pdn.log 2>&1 || { tail -n 30 $(BUILD)/3_pdn.log; exit 1; }

$(BUILD)/4_scan.odb $(BUILD)/4_scan.def &: $(BUILD)/4_scan.sha256
	$(PNR) flow/scan_swap.tcl > $(BUILD)/4_scan.log 2>&1 || { tail -n 30 $(BUILD)/4_scan.log; exit 1; }

$(BUILD)/5_gpl.odb $(BUILD)/5_gpl.def $(BUILD)/6_place.odb $(BUILD)/6_place.def &: $(BUILD)/5_gpl.sha256
	$(PNR) flow/place.tcl > $(BUILD)/6_place.log 2>&1 || { tail -n 30 $(BUILD)/6_place.log; exit 1; }

# Pictures come from OpenROAD's viewer, which reads the DEF
IMAGE_TOOL       = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash
IMAGE_RESOLUTION = 0.3

$(BUILD)/%.png: $(BUILD)/%.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) $(IMAGE_TOOL) flow/image.tcl > $(BUILD)/$*_image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*_image.log; exit 1; }

.PHONY: floorplan pdn scan_swap place layout_check layout_check_cases placement_image FORCE

# The picture of the documents is generated here and committed
doc/images/placement.png: $(BUILD)/6_place.png
	@mkdir -p $(@D)
	cp $< $@
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
scan_swap: $(BUILD)/4_scan.odb
place:     $(BUILD)/6_place.odb
placement_image: doc/images/placement.png

LAYOUT_CHECK = $(PYTHON) scripts/check_floorplan.py --settings flow/flow.mk \
               --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

layout_check: $(BUILD)/4_scan.def $(BUILD)/6_place.def
	$(LAYOUT_CHECK) --scan-def $(BUILD)/4_scan.def --placed-def $(BUILD)/6_place.def

# Faulty copies of the layout, each of which the check must reject
layout_check_cases: $(BUILD)/4_scan.def $(BUILD)/6_place.def
	$(PYTHON) tests/cases/layout_check_cases.py --scan-def $(BUILD)/4_scan.def \
	  --placed-def $(BUILD)/6_place.def --settings flow/flow.mk \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --work $(BUILD)/layout_check_cases

FORCE:
