# ----------------------------------------------------------------------------
# signoff.mk  Clock report, layout picture and sign-off runs
# ----------------------------------------------------------------------------

SIGNOFF_JOBS = 8

# Checks of one release beyond those of every level
LEVEL_CHECKS_1_2 = masks
SIGNOFF_OUT  = $(LEVEL_BUILD)/signoff

OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

# ============================================================================
# Clock report
# ============================================================================

# Insertion and skew are judged at SS, where the budgets are set. Slew is
# judged at every corner: 60 ps at TT, as sign-off's clocks check, and the
# macros' Liberty limit of 227 ps, the tightest on the tree, at SS and FF.
CLOCK_INSERTION_PS = 350
CLOCK_SKEW_PS      = 80
CLOCK_SLEW_PS_SS   = 227
CLOCK_SLEW_PS_TT   = 60
CLOCK_SLEW_PS_FF   = 227
CLOCK_MODES        = func shift
CLOCK_CORNERS      = SS TT FF

MACRO_LIBS    = $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
CLOCK_LIBS_SS = $(LIB_FILES)
CLOCK_LIBS_TT = $(subst _SS_,_TT_,$(SS_LIBS)) $(MACRO_LIBS)
CLOCK_LIBS_FF = $(FAST_LIB_FILES)

CLOCK_REPORT_DIR = $(FINAL_DIR)/clock_report
CLOCK_REPORTS    = $(foreach m,$(CLOCK_MODES),$(foreach c,$(CLOCK_CORNERS),$(CLOCK_REPORT_DIR)/$(m)_$(c).log))

# Each mode's constraints are those of the level: the base's, or those of
# its source copy (release 2.0).
CLOCK_SDC_DIR = $(patsubst %/,%,$(dir $(FUNC_SDC)))

$(CLOCK_REPORT_DIR)/%.log: $(FINAL_DIR)/final.def $(FINAL_DIR)/final.spef scripts/clock_report.tcl $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(@D)
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_DEF=$(FINAL_DIR)/final.def CLOCK_SPEF=$(FINAL_DIR)/final.spef \
	CLOCK_SDC=$(CLOCK_SDC_DIR)/$$mode.sdc CLOCK_LIBS='$(CLOCK_LIBS_$(word 2,$(subst _, ,$*)))' \
	CLOCK_INSERTION_PS=$(CLOCK_INSERTION_PS) CLOCK_SKEW_PS=$(CLOCK_SKEW_PS) \
	CLOCK_SLEW_PS=$(CLOCK_SLEW_PS_$(word 2,$(subst _, ,$*))) \
	CLOCK_JUDGE_LATENCY=$(if $(filter SS,$(word 2,$(subst _, ,$*))),1,0) \
	$(OPENROAD) scripts/clock_report.tcl > $@.tmp 2>&1; status=$$?; \
	sed -n '/^Clock arrivals/,$$p' $@.tmp; \
	if [ $$status -eq 0 ]; then mv $@.tmp $@; else echo "clock report failed: $@.tmp"; exit 1; fi

.PHONY: clock_report clock_record clock_report_cases scan_controls signoff signoff_level signoff_record signoff_timing layout_image regions_image

clock_report: $(CLOCK_REPORTS)

# Tables per region from the SS and FF reports of both modes, for a run
# record. It reads the reports as they stand, a failed one from its .tmp log,
# so run clock_report first. A report older than the layout fails it.
clock_record:
	$(PYTHON) scripts/clock_record.py --reports $(CLOCK_REPORT_DIR) --layout $(FINAL_DIR)/final.def $(FINAL_DIR)/final.spef \
	  --out $(CLOCK_REPORT_DIR)/record.rst

# Bad limits and a doctored constraint, each of which the report must fail
clock_report_cases: $(FINAL_DIR)/final.def $(FINAL_DIR)/final.spef scripts/clock_report.tcl
	CLOCK_DEF=$(FINAL_DIR)/final.def CLOCK_SPEF=$(FINAL_DIR)/final.spef CLOCK_LIBS='$(CLOCK_LIBS_SS)' \
	$(PYTHON) tests/cases/clock_report_cases.py --openroad '$(OPENROAD)' \
	  --work $(BUILD)/clock_report_cases --record tests/cases/clock_report_cases.txt

# ============================================================================
# Scan controls
# ============================================================================

# Arrival of the scan_en and scan_mode trees at their loads in shift mode at
# SS, and the worst scan_en paths, for the run record
scan_controls: $(FINAL_DIR)/final.def $(FINAL_DIR)/final.spef scripts/scan_controls.tcl $(SHIFT_SDC)
	SCAN_CORNER=SS SCAN_DEF=$(FINAL_DIR)/final.def SCAN_SPEF=$(FINAL_DIR)/final.spef SCAN_SDC=$(SHIFT_SDC) \
	SCAN_LIBS='$(CLOCK_LIBS_SS)' $(OPENROAD) scripts/scan_controls.tcl > $(BUILD)/scan_controls.log 2>&1; status=$$?; \
	sed -n '/^Scan control trees/,$$p' $(BUILD)/scan_controls.log; exit $$status

# ============================================================================
# Layout picture
# ============================================================================

LAYOUT_IMAGE_RESOLUTION = 0.1

$(IMAGE_DIR)/$(IMAGE_PREFIX)layout.png: $(IMAGE_LAYOUT)/final.def flow/layout_image.tcl
	@mkdir -p $(@D) $(BUILD)
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(LAYOUT_IMAGE_RESOLUTION) $(IMAGE_TOOL) flow/layout_image.tcl \
	  > $(BUILD)/$(IMAGE_PREFIX)layout_image.log 2>&1 || { tail -n 20 $(BUILD)/$(IMAGE_PREFIX)layout_image.log; exit 1; }
	@grep -E '^(macros|spare cells|  [a-z_]+: [0-9]+ clusters)' $(BUILD)/$(IMAGE_PREFIX)layout_image.log

layout_image: $(IMAGE_DIR)/$(IMAGE_PREFIX)layout.png

# Regions, macros, clock gates and spare cells of the final layout, for the
# README
REGIONS_IMAGE_RESOLUTION = 0.1

$(IMAGE_DIR)/$(IMAGE_PREFIX)regions.png: $(IMAGE_LAYOUT)/final.def flow/readme_image.tcl
	@mkdir -p $(@D) $(BUILD)
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(REGIONS_IMAGE_RESOLUTION) $(IMAGE_TOOL) flow/readme_image.tcl \
	  > $(BUILD)/$(IMAGE_PREFIX)regions_image.log 2>&1 || { tail -n 20 $(BUILD)/$(IMAGE_PREFIX)regions_image.log; exit 1; }
	@grep -E '^spare clusters' $(BUILD)/$(IMAGE_PREFIX)regions_image.log

regions_image: $(IMAGE_DIR)/$(IMAGE_PREFIX)regions.png

# ============================================================================
# Sign-off
# ============================================================================

# A whole run takes 10 to 25 minutes and much memory: one at a time. The
# project's own checks follow it, and every step runs whatever failed before.
signoff_level: $(FINAL_DIR)/final.def $(FINAL_DIR)/final.gds
	@mkdir -p $(SIGNOFF_OUT)
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/full > $(SIGNOFF_OUT)/full.log 2>&1 \
	  || failed=$$((failed + 1)); tail -n 1 $(SIGNOFF_OUT)/full.log; \
	for step in clock_report own_checks $(LEVEL_CHECKS_$(RELEASE)); do \
	  $(MAKE) --no-print-directory $$step || { echo "$$step failed"; failed=$$((failed + 1)); }; \
	done; \
	test $$failed -eq 0

# Every signed level in order, each by its own configuration: the base
# layout of release 1.0, the ECO of releases 1.1 and 1.2 on the one before,
# then release 2.0, laid out again from synthesis at the grade's clocks.
signoff:
	@failed=""; \
	for release in "" $(SIGNED_RELEASES); do \
	  echo "==== sign-off of release $${release:-1_0}"; \
	  $(MAKE) --no-print-directory RELEASE=$$release signoff_level || failed="$$failed $${release:-1_0}"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off failed for release:$$failed"; exit 1; fi; \
	echo "every release signed off"

# Renews the figures of runs/signoff.csv, which the record check holds later
# runs to. Run it after a change that moves them, and commit the file.
signoff_record: $(FINAL_DIR)/final.def $(FINAL_DIR)/final.gds
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/record > $(SIGNOFF_OUT)/record.log 2>&1; \
	  status=$$?; tail -n 1 $(SIGNOFF_OUT)/record.log; exit $$status

signoff_timing: $(FINAL_DIR)/final.def
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/timing \
	  > $(SIGNOFF_OUT)/timing.log 2>&1; status=$$?; tail -n 1 $(SIGNOFF_OUT)/timing.log; exit $$status
