# ----------------------------------------------------------------------------
# views.mk  Hand-off views of the block and their read-back
# ----------------------------------------------------------------------------

# The views are those of the newest release, or of the level that RELEASE
# names when it is laid out from synthesis (release 2.0), which keeps them
# in its own folder with its own constraints.
ifneq ($(filter-out $(ECO_RELEASES),$(RELEASE)),)
VIEWS_LAYOUT       = $(LAYOUT_DIR)
VIEWS_HOME         = $(LAYOUT_DIR)
VIEWS_SIGNOFF_NAME = $(DESIGN)_$(RELEASE)
else
VIEWS_LAYOUT       = $(RELEASED_DIR)
VIEWS_HOME         = $(BUILD)
VIEWS_SIGNOFF_NAME = $(DESIGN)_$(NEWEST_RELEASE)
endif

VIEWS_DIR       = $(VIEWS_HOME)/views
VIEWS_WORK      = $(VIEWS_HOME)/views_work
VIEWS_CHECK_DIR = $(VIEWS_HOME)/views_check
VIEW            = $(VIEWS_DIR)/$(DESIGN_NAME)

# ============================================================================
# Corners and modes
# ============================================================================

# The macros have a typical view only, which every corner takes.
VIEWS_MACRO_LIBS     = $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export VIEWS_LIBS_SS = $(SS_LIBS) $(VIEWS_MACRO_LIBS)
export VIEWS_LIBS_TT = $(subst _SS_,_TT_,$(SS_LIBS)) $(VIEWS_MACRO_LIBS)
export VIEWS_LIBS_FF = $(FF_LIBS) $(VIEWS_MACRO_LIBS)

VIEWS_CORNERS       = SS TT FF
VIEWS_MODEL_CORNERS = SS FF
VIEWS_SDC_CORNER    = SS
VIEWS_MODES         = func shift
VIEWS_MODEL_MODES   = func shift
VIEWS_SCAN_MODES    = shift
VIEWS_SDC_func      = $(SDC_FILE)
VIEWS_SDC_shift     = $(SHIFT_SDC_FILE)

# Mode and corner of a model's stem, such as shift_SS
views_mode   = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))

# Signals route up to M7 and M8 carries the mesh's cross straps. M9 holds
# only the supply straps, which the abstract gives as the supply pins.
export VIEWS_OBS_LAYERS = M1 M2 M3 M4 M5 M6 M7 M8

VIEWS_RC_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# The abstract is read back in a top with this margin around it. It is a
# multiple of every track pitch (36, 48, 64, 80 and 270 nm), so the pins
# stay on the top's tracks.
export VIEWS_TOP_MARGIN = 8.64

VIEWS_MODELS = $(foreach m,$(VIEWS_MODEL_MODES),$(foreach c,$(VIEWS_MODEL_CORNERS),$(VIEW)_$(m)_$(c).lib))

VIEWS = $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEWS_MODELS) \
        $(foreach c,$(VIEWS_CORNERS),$(VIEW)_$(c).spef) \
        $(foreach m,$(VIEWS_MODES),$(VIEW)_$(m).sdc)

.PHONY: views views_check views_check_cases

views: $(VIEWS)

# ============================================================================
# Views
# ============================================================================

$(VIEW).gds: $(VIEWS_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW).lef $(VIEW).v &: $(VIEWS_LAYOUT)/final.odb flow/views_layout.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	VIEWS_ODB=$< VIEWS_LEF_OUT=$(VIEW).lef VIEWS_NETLIST_OUT=$(VIEW).v \
	  $(PNR) flow/views_layout.tcl > $(VIEWS_WORK)/layout.log 2>&1 \
	  || { tail -n 30 $(VIEWS_WORK)/layout.log; rm -f $(VIEW).lef $(VIEW).v; exit 1; }
	@grep -E '^(Left out|Obstructions)' $(VIEWS_WORK)/layout.log

# The views take an extraction of their own from the final database, so
# that they carry the flow's extraction as it stands, whichever stage wrote
# the layout's SPEF.
VIEWS_LAYOUT_SPEF = $(VIEWS_WORK)/layout.spef

$(VIEWS_LAYOUT_SPEF): $(VIEWS_LAYOUT)/final.odb flow/extract.tcl flow/views_extract.tcl
	@mkdir -p $(@D)
	VIEWS_ODB=$< VIEWS_SPEF_OUT=$@ $(PNR) flow/views_extract.tcl > $(VIEWS_WORK)/extract.log 2>&1 \
	  || { tail -n 30 $(VIEWS_WORK)/extract.log; rm -f $@; exit 1; }
	@grep -E '^\[INFO RCX-0045\]' $(VIEWS_WORK)/extract.log

$(VIEW)_%.sdc: $(VIEWS_LAYOUT)/final.odb $(VIEWS_LAYOUT_SPEF) flow/views_sdc.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)
	@mkdir -p $(@D) $(VIEWS_WORK)
	@test -n '$(VIEWS_SDC_$*)' || { echo "no constraints for mode $*"; exit 1; }
	VIEWS_MODE=$* VIEWS_MODE_SDC=$(VIEWS_SDC_$*) VIEWS_CORNER=$(VIEWS_SDC_CORNER) \
	VIEWS_ODB=$(VIEWS_LAYOUT)/final.odb VIEWS_SPEF=$(VIEWS_LAYOUT_SPEF) VIEWS_SDC_OUT=$@ \
	  $(PNR) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
	  || { tail -n 30 $(VIEWS_WORK)/sdc_$*.log; rm -f $@; exit 1; }

# The models are timed without the driving cells of the ports.
$(VIEWS_WORK)/model_%.sdc: $(VIEW)_%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@
	@if grep -q 'set_driving_cell' $@; then echo "driving cells left in $@"; rm -f $@; exit 1; fi

# One model a mode and corner, such as ananke_rbs_shift_SS.lib
VIEWS_MODEL_SDCS = $(foreach m,$(VIEWS_MODEL_MODES),$(VIEWS_WORK)/model_$(m).sdc)

$(VIEW)_%.lib: $(VIEWS_LAYOUT)/final.odb $(VIEWS_LAYOUT_SPEF) $(VIEWS_MODEL_SDCS) flow/views_model.tcl
	@test -n '$(filter $(call views_mode,$*),$(VIEWS_MODEL_MODES))' || { echo "no model mode in $*"; exit 1; }
	@test -n '$(VIEWS_LIBS_$(call views_corner,$*))' || { echo "no libraries for corner $(call views_corner,$*)"; exit 1; }
	VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*) \
	VIEWS_ODB=$(VIEWS_LAYOUT)/final.odb VIEWS_SPEF=$(VIEWS_LAYOUT_SPEF) \
	VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_$(call views_mode,$*).sdc VIEWS_LIB_OUT=$@ \
	  $(PNR) flow/views_model.tcl > $(VIEWS_WORK)/model_$*.log 2>&1 \
	  || { tail -n 30 $(VIEWS_WORK)/model_$*.log; rm -f $@; exit 1; }
	@grep -E '^worst slack' $(VIEWS_WORK)/model_$*.log | sed 's/^/$* /'

# The kit's extraction rules hold a single model, so the one extraction of
# the layout serves every corner. A second model would need its own.
$(VIEW)_%.spef: $(VIEWS_LAYOUT_SPEF) $(VIEWS_RC_RULES)
	@mkdir -p $(@D)
	@models=$$(grep -c '^DensityModel' $(VIEWS_RC_RULES)); \
	  test "$$models" -eq 1 || { echo "$(VIEWS_RC_RULES) holds $$models extraction models, not one"; exit 1; }
	cp $< $@

# ============================================================================
# Read-back
# ============================================================================

# Each view goes into the tool that uses it, one corner a session, and every
# session runs whatever failed before it. The summary holds the worst slacks
# to the sign-off record, within the band of its record check.
VIEWS_SIGNOFF_RECORD = runs/signoff.csv
VIEWS_SLACK_BAND_PCT = 2

views_check: $(VIEWS)
	@rm -rf $(VIEWS_CHECK_DIR); mkdir -p $(VIEWS_CHECK_DIR); failed=0; \
	session() { \
	  name=$$1; shift; \
	  if ! env VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) "$$@" > $(VIEWS_CHECK_DIR)/$$name.log 2>&1; then \
	    echo "$$name failed:"; tail -n 5 $(VIEWS_CHECK_DIR)/$$name.log; failed=$$((failed + 1)); \
	  fi; \
	}; \
	session lef VIEWS_LEF=$(VIEW).lef VIEWS_NETLIST=$(VIEW).v $(PNR) flow/views_check_lef.tcl; \
	for mode in $(VIEWS_MODEL_MODES); do \
	  for corner in $(VIEWS_MODEL_CORNERS); do \
	    session lib_$${mode}_$$corner VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_LEF=$(VIEW).lef \
	      VIEWS_LIB=$(VIEW)_$${mode}_$$corner.lib VIEWS_SDC=$(VIEW)_$$mode.sdc VIEWS_SCAN_MODES='$(VIEWS_SCAN_MODES)' \
	      $(PNR) flow/views_check_lib.tcl; \
	  done; \
	done; \
	for mode in $(VIEWS_MODES); do \
	  for corner in $(VIEWS_CORNERS); do \
	    session timing_$${mode}_$$corner VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_NETLIST=$(VIEW).v \
	      VIEWS_SPEF=$(VIEW)_$$corner.spef VIEWS_SDC=$(VIEW)_$$mode.sdc $(PNR) flow/views_check_timing.tcl; \
	  done; \
	done; \
	VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_MODEL_MODES='$(VIEWS_MODEL_MODES)' VIEWS_MODEL_CORNERS='$(VIEWS_MODEL_CORNERS)' \
	VIEWS_SCAN_MODES='$(VIEWS_SCAN_MODES)' VIEWS_CORNERS='$(VIEWS_CORNERS)' VIEWS_MODES='$(VIEWS_MODES)' \
	VIEWS_SIGNOFF_RECORD=$(VIEWS_SIGNOFF_RECORD) VIEWS_SIGNOFF_NAME=$(VIEWS_SIGNOFF_NAME) VIEWS_SLACK_BAND_PCT=$(VIEWS_SLACK_BAND_PCT) \
	  tclsh flow/views_check_summary.tcl || failed=$$((failed + 1)); \
	test $$failed -eq 0

# Doctored copies of the built models, each of which the check must reject
views_check_cases: $(VIEWS)
	$(PYTHON) tests/cases/views_check_cases.py --make '$(MAKE)' --views $(VIEWS_DIR) \
	  --work $(VIEWS_HOME)/views_check_cases --record tests/cases/views_check_cases.txt
