# ----------------------------------------------------------------------------
# flow.mk  Layout stages of ananke_rbs: settings and rules
# ----------------------------------------------------------------------------

BUILD      ?= build/ananke_rbs
LAYOUT_DIR ?= $(BUILD)
PYTHON ?= python3
PNR    ?= $(error PNR is not set: the top Makefile includes it from tools/)

# ============================================================================
# Design and kit
# ============================================================================

export DESIGN_NAME         = ananke_rbs
export RESULTS_DIR         = $(LAYOUT_DIR)
export NUM_CORES           = 8
export SYNTH_NETLIST_FILES ?= $(LAYOUT_DIR)/1_synth.v
export SDC_FILE            ?= constraints/func.sdc
export SHIFT_SDC_FILE      ?= constraints/shift.sdc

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
FF_LIBS  = $(foreach vt,RVT LVT SLVT, \
             $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
export LIB_FILES      = $(SS_LIBS) $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export FAST_LIB_FILES = $(FF_LIBS) $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)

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

# Pin channels and the strips at the macros' inner ends hold cells to 30%,
# since buses turn there. Both run 12 um on past each macro.
export MACRO_PLACE_HALO      = 6 6
export MACRO_ROWS_HALO_X     = 1
export MACRO_ROWS_HALO_Y     = 1
export MACRO_CHANNEL_DENSITY = 30
export MACRO_CHANNEL_MOUTH   = 12
export MACRO_END_STRIP       = $(or $(MACRO_END_STRIP_$(RELEASE)),12)
export TAP_CELL_NAME         = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE          = 25
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# Releases 2.0 and 1.3 take the place of release 1.2, so they keep the
# base's core and die however large their netlists. Release 3.0 keeps the
# width and the south edge, and its core is 36 rows (9.72 um) shorter.
# Macro places, regions and pins follow from the outline.
CORE_AREA_2_0 = 2.16 2.16 187.92 95.04
CORE_AREA_1_3 = 2.16 2.16 187.92 95.04
CORE_AREA_3_0 = 2.16 2.16 187.92 85.32
CORE_AREA_4_0 = 2.16 2.16 187.92 95.04
export CORE_AREA = $(CORE_AREA_$(RELEASE))

# The shorter core of release 3.0 comes out of the logic between the macros.
# Its window keeps the guide area of release 1.3, so that its horizontal
# demand per gcell stays as low (design review R27). The FIFO RAMs stand
# eight rows above the core's edge, over a corridor free of cells for the
# data that cross their row, since over the RAMs only M6 runs east and west.
# The sparse strips at the macros' inner ends are halved, since those of
# the FIFO row and the size band would otherwise cover the whole channel
# between them.
WINDOW_GUIDE_AREA_3_0    = 4805
FIFO_LIFT_3_0            = 2.16
MACRO_END_STRIP_3_0      = 6

# Release 4.0's FIFO RAMs are 5.60 um taller, which narrows the channel
# below the size band to 15.12 um once lifted, and its records take the
# channel, where release 1.3's window spread (design review R29). It keeps
# release 3.0's lift and window guide, with strips of 3 um over a channel
# that is wider than 3.0's. The window's picker then packs into a dense
# hill, so the placer spreads congested cells until its estimate stays
# below 0.85 of the routing capacity.
WINDOW_GUIDE_AREA_4_0    = 4805
FIFO_LIFT_4_0            = 2.16
MACRO_END_STRIP_4_0      = 3
FIFO_PIN_TRACK_OFFSET_4_0 = 0.004
export WINDOW_GUIDE_AREA = $(WINDOW_GUIDE_AREA_$(RELEASE))
export FIFO_LIFT         = $(FIFO_LIFT_$(RELEASE))
export FIFO_PIN_TRACK_OFFSET = $(FIFO_PIN_TRACK_OFFSET_$(RELEASE))

# ============================================================================
# Power grid
# ============================================================================

# Bumps stand 40 um apart on each rail. The mesh pitch divides it, so that
# every bump lands on a crossing of its own rail's M8 and M9 straps.
export PDN_FEED_PITCH  = 40
export PDN_MESH_PITCH  = 5
export PDN_STRAP_PITCH = 2.7

# Every other M6 strap pair is left out, which gives horizontal tracks back
# to the clock trunks and the buses round the macros. The drop stays under 2%.
export PDN_M6_PITCH    = 5.4


# ============================================================================
# Scan and placement
# ============================================================================

export TIELO_CELL_AND_PORT    = TIELOx1_ASAP7_75t_R L
export SCAN_CHAINS_CORE       = 7
export SCAN_CHAINS_MC         = 1
export PLACE_DENSITY          = 0.45

# The base takes its spare cells in the ECO of release 1.1. Releases 2.0
# and 1.3, laid out again from synthesis, take them at placement with the
# mix of 2.0: a clock gate, a strong buffer and a delay cell in every
# cluster beside the logic cells of release 1.1.
export SPARES_AT_PLACEMENT    = $(if $(filter $(LAID_RELEASES),$(RELEASE)),1,0)
export SPARE_KIT_EXTRA        = $(if $(filter $(LAID_RELEASES),$(RELEASE)),icg0 ICGx1_ASAP7_75t_L drive0 BUFx12f_ASAP7_75t_L delay0 HB2xp67_ASAP7_75t_R)
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
GPL_ROUTABILITY_ARGS_4_0      = -routability_target_rc_metric 0.85
export GPL_ROUTABILITY_ARGS   = $(GPL_ROUTABILITY_ARGS_$(RELEASE))

# ============================================================================
# Clock trees and repair
# ============================================================================

# Times in ps. Trunks and branches above the leaves route on M6 and M7. A
# clock port's buffer drives one root-mux input beside it, and the root mux
# drives the gates' buffers, so both are sized for those loads.
export PORT_BUFFER          = BUFx2_ASAP7_75t_R
export CLOCK_WIRE_LAYER     = M5
export CLOCK_TRUNK_LAYERS   = M6-M7
export CTS_ROOT_BUF         = BUFx24_ASAP7_75t_L
export CLOCK_PORT_BUF       = BUFx6f_ASAP7_75t_L
export CLOCK_ROOT_MUX       = AO22x2_ASAP7_75t_L
export CTS_BUF_LIST         = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 64
export CTS_CLUSTER_DIAMETER = 60
export CTS_MAX_SKEW         = 40
export CLOCK_SLEW_AIM       = 55
export CLOCK_NDR_WIDTH      = M6:M7 0.16
export CLOCK_NDR_SPACING    = M2:M7 *1
export HOLD_SLACK_MARGIN    = 20

# In release 3.0 the scan_in paths into leaf-gated banks lost 20 ps of hold
# at FF in shift mode from global routes to the extracted layout, so its
# repair on global routes keeps 30.
ROUTE_HOLD_SLACK_MARGIN_3_0    = 30
ROUTE_HOLD_SLACK_MARGIN_4_0    = 30
export ROUTE_HOLD_SLACK_MARGIN = $(or $(ROUTE_HOLD_SLACK_MARGIN_$(RELEASE)),$(HOLD_SLACK_MARGIN))

# Leaf clock gates (releases 1.3 and 3.0) drive their banks directly, in LVT sizes up
# to x5. Their repair works to a setup margin, so that +50 ps stays at
# sign-off after leakage recovery.
export LEAF_GATE_SIZES      = $(foreach size,1 2 3 4 5,ICGx$(size)_ASAP7_75t_L)
export SETUP_SLACK_MARGIN   = $(if $(filter $(LOW_POWER_RELEASES),$(RELEASE)),40,0)

# ============================================================================
# Leakage recovery
# ============================================================================

# Releases 1.3 and 3.0 recover leakage after repair and again on the routed layout,
# by threshold and size, wherever setup at SS in func mode keeps the floor.
# Placement estimates read setup about 60 ps below extraction, and the
# routed stage keeps a few ps for sign-off's own reading of the same wires.
export LEAKAGE_RECOVERY       = $(if $(filter $(LOW_POWER_RELEASES),$(RELEASE)),1,0)
export RECOVERY_SETUP_FLOOR   = 50
export RECOVERY_PLACED_MARGIN = 30
export RECOVERY_ROUTED_MARGIN = 5
export RECOVERY_GUARD         = 20
export RECOVERY_HOLD_FLOOR    = 0

# ============================================================================
# Routing
# ============================================================================

export ROUTE_LAYER_ADJUSTMENT      = 0.25

# M6 and M7 hold no pin access, and over a macro row M6 is the only
# horizontal layer. In the shorter core of release 3.0, where the FIFO data
# cross the FIFO RAMs' row on M6 and turn on M7 beside it, their reserve is
# cut to 15%.
ROUTE_LAYER_ADJUSTMENTS_3_0    = M6:0.15 M7:0.15
ROUTE_LAYER_ADJUSTMENTS_4_0    = M6:0.15 M7:0.15
export ROUTE_LAYER_ADJUSTMENTS = $(ROUTE_LAYER_ADJUSTMENTS_$(RELEASE))
export ROUTE_CONGESTION_ITERATIONS = 100

# The FIFO RAMs of release 4.0 are reached on M4 alone: with an M5 track by
# their pin edge, vias dropped on two neighbouring pins left end-of-line
# knots on that track that detailed routing could not open.
ROUTE_VIA_IN_PIN_4_0        = M1 M3
export ROUTE_VIA_IN_PIN     = $(ROUTE_VIA_IN_PIN_$(RELEASE))

# The first two M5 tracks beside the FIFO RAMs' pin edges take no wire in
# release 4.0, so that their access vias spread over the tracks beyond.
FIFO_PIN_M5_KEEPOUT_4_0     = 0.060
export FIFO_PIN_M5_KEEPOUT  = $(FIFO_PIN_M5_KEEPOUT_$(RELEASE))
export ANTENNA_RATIO_MARGIN        = 10
export ROUTE_END_ITERATION         = 64

# ============================================================================
# Fill and GDS
# ============================================================================

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires.
export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

KLAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)
KLAYOUT_TECH     = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS         = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY  = fakeram.*|fakeregfile.*

# ============================================================================
# Rules
# ============================================================================

# A stage runs again only when the content of its inputs changes: each
# stamp holds the sums of its files and the settings, and is rewritten only
# when they differ.
LAYOUT_SETTINGS = DESIGN_NAME NUM_CORES SYNTH_NETLIST_FILES SDC_FILE PLATFORM_DIR TECH_LEF SC_LEF \
                  ADDITIONAL_LEFS LIB_FILES CORE_UTILIZATION CORE_ASPECT_RATIO CORE_GRID CORE_MARGIN CORE_AREA \
                  PLACE_SITE MAKE_TRACKS MACRO_PLACE_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
                  MACRO_CHANNEL_DENSITY MACRO_CHANNEL_MOUTH MACRO_END_STRIP TAP_CELL_NAME TAP_DISTANCE IO_PLACER_H IO_PLACER_V \
                  MIN_ROUTING_LAYER MAX_ROUTING_LAYER PDN_FEED_PITCH PDN_MESH_PITCH PDN_STRAP_PITCH PDN_M6_PITCH \
                  WINDOW_GUIDE_AREA FIFO_LIFT $(if $(FIFO_PIN_TRACK_OFFSET),FIFO_PIN_TRACK_OFFSET) \
                  TIELO_CELL_AND_PORT \
                  SCAN_CHAINS_CORE SCAN_CHAINS_MC PLACE_DENSITY SPARES_AT_PLACEMENT SPARE_KIT_EXTRA GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN CLOCK_ROOT_MUX \
                  $(if $(GPL_ROUTABILITY_ARGS),GPL_ROUTABILITY_ARGS)

define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); \
	   printf '%s\n' $(foreach v,$(LAYOUT_SETTINGS),'$(v)=$($(v))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Stages from the clock trees on also stamp their own settings.
LATE_SETTINGS = $(LAYOUT_SETTINGS) SHIFT_SDC_FILE FAST_LIB_FILES PORT_BUFFER CLOCK_WIRE_LAYER CLOCK_TRUNK_LAYERS CTS_ROOT_BUF CLOCK_PORT_BUF \
                CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW CTS_TOOL_ARGS CLOCK_SLEW_AIM LEAF_GATE_SIZES \
                LEAKAGE_RECOVERY RECOVERY_SETUP_FLOOR RECOVERY_PLACED_MARGIN RECOVERY_ROUTED_MARGIN RECOVERY_GUARD RECOVERY_HOLD_FLOOR CLOCK_NDR_WIDTH \
                CLOCK_NDR_SPACING SETUP_SLACK_MARGIN \
                HOLD_SLACK_MARGIN ROUTE_HOLD_SLACK_MARGIN ROUTE_LAYER_ADJUSTMENT ROUTE_LAYER_ADJUSTMENTS ROUTE_CONGESTION_ITERATIONS ANTENNA_RATIO_MARGIN \
                ROUTE_END_ITERATION FILL_CELLS $(if $(ROUTE_VIA_IN_PIN),ROUTE_VIA_IN_PIN) \
                $(if $(FIFO_PIN_M5_KEEPOUT),FIFO_PIN_M5_KEEPOUT)

define late_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); \
	   printf '%s\n' $(foreach v,$(LATE_SETTINGS),'$(v)=$($(v))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LAYOUT_COMMON = flow/setup.tcl

$(LAYOUT_DIR)/2_floorplan.sha256: flow/floorplan.tcl $(LAYOUT_COMMON) $(SYNTH_NETLIST_FILES) FORCE
	$(stamp)
$(LAYOUT_DIR)/3_pdn.sha256: flow/pdn.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_floorplan.odb FORCE
	$(stamp)
$(LAYOUT_DIR)/4_scan.sha256: flow/scan_swap.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/3_pdn.odb FORCE
	$(stamp)
$(LAYOUT_DIR)/5_gpl.sha256: flow/place.tcl flow/eco_spares.tcl $(LAYOUT_COMMON) $(SDC_FILE) $(LAYOUT_DIR)/4_scan.odb FORCE
	$(stamp)

$(LAYOUT_DIR)/2_floorplan.odb $(LAYOUT_DIR)/2_floorplan.def &: $(LAYOUT_DIR)/2_floorplan.sha256
	$(PNR) flow/floorplan.tcl > $(LAYOUT_DIR)/2_floorplan.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/2_floorplan.log; exit 1; }

$(LAYOUT_DIR)/3_pdn.odb $(LAYOUT_DIR)/3_pdn.def &: $(LAYOUT_DIR)/3_pdn.sha256
	$(PNR) flow/pdn.tcl > $(LAYOUT_DIR)/3_pdn.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/3_pdn.log; exit 1; }

$(LAYOUT_DIR)/4_scan.odb $(LAYOUT_DIR)/4_scan.def &: $(LAYOUT_DIR)/4_scan.sha256
	$(PNR) flow/scan_swap.tcl > $(LAYOUT_DIR)/4_scan.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/4_scan.log; exit 1; }

$(LAYOUT_DIR)/5_gpl.odb $(LAYOUT_DIR)/5_gpl.def $(LAYOUT_DIR)/6_place.odb $(LAYOUT_DIR)/6_place.def &: $(LAYOUT_DIR)/5_gpl.sha256
	$(PNR) flow/place.tcl > $(LAYOUT_DIR)/6_place.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/6_place.log; exit 1; }

LATE_COMMON = flow/corners.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)

$(LAYOUT_DIR)/7_cts.sha256: flow/cts.tcl flow/recover.tcl $(LATE_COMMON) $(LAYOUT_DIR)/6_place.odb FORCE
	$(late_stamp)

$(LAYOUT_DIR)/7_cts.odb $(LAYOUT_DIR)/7_cts.def $(LAYOUT_DIR)/7_cts.v &: $(LAYOUT_DIR)/7_cts.sha256
	$(PNR) flow/cts.tcl > $(LAYOUT_DIR)/7_cts.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/7_cts.log; exit 1; }

$(LAYOUT_DIR)/9_route.sha256: flow/route.tcl flow/route_layers.tcl flow/route_usage.tcl $(LATE_COMMON) $(LAYOUT_DIR)/7_cts.odb FORCE
	$(late_stamp)

$(LAYOUT_DIR)/8_groute.odb $(LAYOUT_DIR)/8_route_usage.csv $(LAYOUT_DIR)/9_route.odb $(LAYOUT_DIR)/9_route.def &: $(LAYOUT_DIR)/9_route.sha256
	$(PNR) flow/route.tcl > $(LAYOUT_DIR)/9_route.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/9_route.log; exit 1; }

# A level made by an ECO on another's layout (release 4.1) takes its final
# layout from its ECO stage (flow/eco.mk).
ifeq ($(filter $(LAID_ECO_RELEASES),$(RELEASE)),)
$(LAYOUT_DIR)/final.sha256: flow/final.tcl flow/extract.tcl flow/recover.tcl $(LATE_COMMON) $(LAYOUT_DIR)/9_route.odb FORCE
	$(late_stamp)

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef &: $(LAYOUT_DIR)/final.sha256
	$(PNR) flow/final.tcl > $(LAYOUT_DIR)/10_final.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/10_final.log; exit 1; }
endif

# The macros have no layout, so their cells stay empty.
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/gds_merge.py
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $< --lyt $(KLAYOUT_TECH) --top $(DESIGN_NAME) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --cells $(CELL_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(LAYOUT_DIR)/11_gds.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/11_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(LAYOUT_DIR)/11_gds.log

# Pictures come from OpenROAD's viewer, which reads the DEF. At 0.1 um per
# pixel the die is about 1,900 pixels wide. The committed pictures are
# written into IMAGE_DIR.
IMAGE_TOOL       = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads 4
IMAGE_RESOLUTION = 0.1
IMAGE_DIR       ?= doc/images

$(BUILD)/%.png: $(BUILD)/%.def flow/image.tcl
	@rm -f $@
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) $(IMAGE_TOOL) flow/image.tcl > $(BUILD)/$*_image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*_image.log; exit 1; }
	@test -s $@ || { echo "no image written: $@"; exit 1; }

.PHONY: floorplan pdn scan_swap place cts route final gds layout_check layout_check_cases placement_image congestion_image FORCE

# The committed pictures are of the newest release's layout: its cells by
# unit, and the usage map of its last global route, written by its ECO
# stage. A level laid out from synthesis (release 2.0) has pictures of its
# own, named after it, with the usage map of the route that its detailed
# routing followed. The router writes no overflow report when nothing
# overflows.
ifneq ($(filter-out $(ECO_RELEASES),$(RELEASE)),)
IMAGE_LAYOUT  = $(LAYOUT_DIR)
IMAGE_PREFIX  = release_$(RELEASE)_
IMAGE_USAGE   = $(LAYOUT_DIR)/8_route_usage.csv
IMAGE_MARKERS = $(LAYOUT_DIR)/8_congestion_repair.rpt
else
IMAGE_LAYOUT  = $(RELEASED_DIR)
IMAGE_PREFIX  =
IMAGE_USAGE   = $(RELEASED_DIR)/route_usage.csv
IMAGE_MARKERS = $(RELEASED_DIR)/congestion.rpt
endif

$(IMAGE_DIR)/$(IMAGE_PREFIX)placement.png: $(IMAGE_LAYOUT)/final.def flow/image.tcl
	@rm -f $@
	@mkdir -p $(@D) $(BUILD)
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) $(IMAGE_TOOL) flow/image.tcl \
	  > $(BUILD)/$(IMAGE_PREFIX)placement_image.log 2>&1 || { tail -n 20 $(BUILD)/$(IMAGE_PREFIX)placement_image.log; exit 1; }
	@test -s $@ || { echo "no image written: $@"; exit 1; }

CONGESTION_IMAGE_RESOLUTION = 0.1

$(IMAGE_DIR)/$(IMAGE_PREFIX)congestion.png: $(IMAGE_LAYOUT)/final.def $(IMAGE_USAGE) flow/congestion_image.tcl
	@rm -f $@
	@mkdir -p $(@D) $(BUILD)
	IMAGE_DEF=$< IMAGE_USAGE=$(IMAGE_USAGE) IMAGE_MARKERS=$(IMAGE_MARKERS) \
	  IMAGE_FILE=$@ IMAGE_RESOLUTION=$(CONGESTION_IMAGE_RESOLUTION) \
	  $(IMAGE_TOOL) flow/congestion_image.tcl > $(BUILD)/$(IMAGE_PREFIX)congestion_image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(IMAGE_PREFIX)congestion_image.log; exit 1; }
	@grep -E '^((horizontal|vertical) layers|overflow markers|no overflow report)' $(BUILD)/$(IMAGE_PREFIX)congestion_image.log
	@test -s $@ || { echo "no image written: $@"; exit 1; }

floorplan: $(LAYOUT_DIR)/2_floorplan.odb
pdn:       $(LAYOUT_DIR)/3_pdn.odb
scan_swap: $(LAYOUT_DIR)/4_scan.odb
place:     $(LAYOUT_DIR)/6_place.odb
cts:       $(LAYOUT_DIR)/7_cts.odb
route:     $(LAYOUT_DIR)/9_route.odb
final:     $(LAYOUT_DIR)/final.def
gds:       $(LAYOUT_DIR)/final.gds
placement_image: $(IMAGE_DIR)/$(IMAGE_PREFIX)placement.png
congestion_image: $(IMAGE_DIR)/$(IMAGE_PREFIX)congestion.png

# Levels with an outline of their own hold it exactly and their own
# utilization on the floorplan's basis (scan netlist, taps and macros), and
# spare flops stay out of the chains on every level.
LAYOUT_UTILIZATION_TARGET_3_0 = 58.7
LAYOUT_UTILIZATION_TARGET_4_0 = 57.1
LAYOUT_UTILIZATION_TARGET     = $(or $(LAYOUT_UTILIZATION_TARGET_$(RELEASE)),$(CORE_UTILIZATION))
LAYOUT_CHECK_ARGS = --settings flow/flow.mk --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
                    --spare-cells '$(SPARE_CELLS)' \
                    $(if $(CORE_AREA),--core-area '$(CORE_AREA)' --utilization-target $(LAYOUT_UTILIZATION_TARGET)) \
                    $(if $(FIFO_LIFT),--south-macro-lift $(FIFO_LIFT))
LAYOUT_CHECK = $(PYTHON) scripts/check_floorplan.py $(LAYOUT_CHECK_ARGS)

layout_check: $(LAYOUT_DIR)/4_scan.def $(LAYOUT_DIR)/6_place.def
	$(LAYOUT_CHECK) --scan-def $(LAYOUT_DIR)/4_scan.def --placed-def $(LAYOUT_DIR)/6_place.def

# Faulty copies of the layout, each of which the check must reject
layout_check_cases: $(LAYOUT_DIR)/4_scan.def $(LAYOUT_DIR)/6_place.def
	$(PYTHON) tests/cases/layout_check_cases.py $(LAYOUT_CHECK_ARGS) --scan-def $(LAYOUT_DIR)/4_scan.def \
	  --placed-def $(LAYOUT_DIR)/6_place.def --work $(LAYOUT_DIR)/layout_check_cases

FORCE:
