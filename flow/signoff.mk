# ----------------------------------------------------------------------------
# signoff.mk  Clock report, layout picture and sign-off runs
# ----------------------------------------------------------------------------

SIGNOFF_JOBS = 8

# Bars of the sign-off run of signoff_level and signoff: empty for a working
# run, --release for the release bars, under which an open item fails.
SIGNOFF_BARS =

# Checks of one release beyond those of every level
LEVEL_CHECKS_1_2 = masks
$(foreach release,$(LAID_ECO_RELEASES),$(eval LEVEL_CHECKS_$(release) = masks_bound))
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

# Registers on port paths lie within 30 ps of the mean arrival of their
# domain (design plan, section 6.2), in the mode whose port budgets count
# from that mean, at every corner.
CLOCK_PORT_REGISTER_PS = 30
CLOCK_PORT_MODES       = func

# Release 1.3 takes the place of release 1.2 in a chip, so the mean
# insertion of each domain in func mode stays within 10 ps of release 1.2's
# at SS and FF (integration notes, section 5.2; design review R24). A level
# without references is not held to any.
CLOCK_MEAN_TOLERANCE_PS = 10
CLOCK_MEAN_REF_SS_1_3   = clk_core=281.2 clk_mc=231.4
CLOCK_MEAN_REF_FF_1_3   = clk_core=164.0 clk_mc=137.9

# Release 4.0 takes the place of release 1.3, whose published insertion the
# chip's trees are balanced to (design review R32).
CLOCK_MEAN_REF_SS_4_0   = clk_core=288.4 clk_mc=230.1
CLOCK_MEAN_REF_FF_4_0   = clk_core=169.9 clk_mc=136.7

# Release 4.1 keeps 4.0's trees as built, in the same chip.
CLOCK_MEAN_REF_SS_4_1   = $(CLOCK_MEAN_REF_SS_4_0)
CLOCK_MEAN_REF_FF_4_1   = $(CLOCK_MEAN_REF_FF_4_0)

# Releases 1.3.1 and 3.1 keep the trees of 1.3 and 3.0 as built.
CLOCK_MEAN_REF_SS_1_3_1 = $(CLOCK_MEAN_REF_SS_1_3)
CLOCK_MEAN_REF_FF_1_3_1 = $(CLOCK_MEAN_REF_FF_1_3)
CLOCK_MEAN_REF_SS       = $(CLOCK_MEAN_REF_SS_$(RELEASE))
CLOCK_MEAN_REF_FF       = $(CLOCK_MEAN_REF_FF_$(RELEASE))
CLOCK_MEAN_MODES        = func

# The layout, parasitics and constraints of the level. With no SPEF the
# report takes the placement estimate (a CTS snapshot: CLOCK_SPEF=).
CLOCK_DEF        = $(FINAL_DIR)/final.def
CLOCK_SPEF       = $(FINAL_DIR)/final.spef
CLOCK_REPORT_DIR = $(FINAL_DIR)/clock_report
CLOCK_REPORTS    = $(foreach m,$(CLOCK_MODES),$(foreach c,$(CLOCK_CORNERS),$(CLOCK_REPORT_DIR)/$(m)_$(c).log))

# Each mode's constraints are those of the level: the base's, or those of
# its source copy (release 2.0).
CLOCK_SDC_DIR = $(patsubst %/,%,$(dir $(FUNC_SDC)))

# The inputs are made first, as any prerequisite. Given empty on the
# command line (CLOCK_INPUTS=), the report judges the files as they stand
# and remakes none of them: a snapshot, or a finished layout that must not
# be rebuilt.
CLOCK_INPUTS = $(CLOCK_DEF) $(CLOCK_SPEF) $(CLOCK_SDC_DIR)/func.sdc $(CLOCK_SDC_DIR)/shift.sdc

clock_mode   = $(word 1,$(subst _, ,$(1)))
clock_corner = $(word 2,$(subst _, ,$(1)))

$(CLOCK_REPORT_DIR)/%.log: $(CLOCK_INPUTS) scripts/clock_report.tcl
	@for input in $(CLOCK_DEF) $(CLOCK_SPEF) $(CLOCK_SDC_DIR)/$(call clock_mode,$*).sdc; do \
	  test -f $$input || { echo "clock report: no $$input"; exit 1; }; done
	@mkdir -p $(@D)
	@CLOCK_MODE=$(call clock_mode,$*) CLOCK_CORNER=$(call clock_corner,$*) CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) \
	CLOCK_SDC=$(CLOCK_SDC_DIR)/$(call clock_mode,$*).sdc CLOCK_LIBS='$(CLOCK_LIBS_$(call clock_corner,$*))' \
	CLOCK_INSERTION_PS=$(CLOCK_INSERTION_PS) CLOCK_SKEW_PS=$(CLOCK_SKEW_PS) \
	CLOCK_SLEW_PS=$(CLOCK_SLEW_PS_$(call clock_corner,$*)) \
	CLOCK_JUDGE_LATENCY=$(if $(filter SS,$(call clock_corner,$*)),1,0) \
	CLOCK_PORT_REGISTER_PS=$(if $(filter $(CLOCK_PORT_MODES),$(call clock_mode,$*)),$(CLOCK_PORT_REGISTER_PS)) \
	CLOCK_MEAN_REF='$(if $(filter $(CLOCK_MEAN_MODES),$(call clock_mode,$*)),$(CLOCK_MEAN_REF_$(call clock_corner,$*)))' \
	CLOCK_MEAN_TOLERANCE_PS=$(CLOCK_MEAN_TOLERANCE_PS) CLOCK_SPARE_CELLS='$(SPARE_CELLS)' \
	CLOCK_SINK_LIST=$(@:.log=.sinks.tsv) \
	$(OPENROAD) scripts/clock_report.tcl > $@.tmp 2>&1; status=$$?; \
	sed -n '/^Clock arrivals/,$$p' $@.tmp | grep -v '^  clk_[a-z]* *[a-z]* *[a-z_]* *clockgate'; \
	if [ $$status -eq 0 ]; then mv $@.tmp $@; else echo "clock report failed: $@.tmp"; exit 1; fi

.PHONY: eco_image clock_report clock_record clock_report_cases gate_se_check gate_se_check_cases scan_controls signoff signoff_level signoff_record signoff_timing layout_image regions_image floorplan_image

clock_report: $(CLOCK_REPORTS)

# Tables per region from the SS and FF reports of both modes, for a run
# record. It reads the reports as they stand, a failed one from its .tmp log,
# so run clock_report first. A report older than the layout fails it.
clock_record:
	$(PYTHON) scripts/clock_record.py --reports $(CLOCK_REPORT_DIR) --layout $(CLOCK_DEF) $(CLOCK_SPEF) \
	  --out $(CLOCK_REPORT_DIR)/record.rst

# Bad limits and a doctored constraint, each of which the report must fail,
# and a copy of the layout with one register moved to a clock net of
# another region, timed on the placement estimate beside its own control.
CLOCK_CASES_DIR = $(BUILD)/clock_report_cases

clock_report_cases: $(CLOCK_INPUTS) scripts/clock_report.tcl
	CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_LIBS='$(CLOCK_LIBS_SS)' CLOCK_SPARE_CELLS='$(SPARE_CELLS)' \
	$(PYTHON) tests/cases/clock_report_cases.py --openroad '$(OPENROAD)' --sdc $(CLOCK_SDC_DIR)/func.sdc \
	  --work $(CLOCK_CASES_DIR) --record tests/cases/clock_report_cases.txt

# ============================================================================
# Clock gate scan enables
# ============================================================================

# Every clock gate's SE is scan_en, through buffers or inverter pairs, so
# that shift mode opens it (design plan, section 6.1; release 1.3's leaf
# gates). Spare gates stay out while their GCLK is open. The netlist is the
# own checks' (final, else placed), or NETLIST=.
gate_se_check:
	$(PYTHON) scripts/gate_se_check.py --netlist $(NETLIST) --liberty $(LIB_FILES) --spare '$(SPARE_CELLS)'

# Two copies of the netlist with one leaf gate's SE off scan_en, tied low
# and inverted, which the check must fail, printing its figures all the same.
GATE_SE_CASES_DIR = $(OWN_BUILD)/cases

gate_se_check_cases:
	@mkdir -p $(GATE_SE_CASES_DIR); failed=""; \
	for fault in tie invert; do \
	  echo "==== gate_se_$$fault"; \
	  $(PYTHON) tests/cases/gate_se_faulty.py $(NETLIST) $(GATE_SE_CASES_DIR)/gate_se_$$fault.v --fault $$fault \
	    || { failed="$$failed $$fault"; continue; }; \
	  if $(PYTHON) scripts/gate_se_check.py --netlist $(GATE_SE_CASES_DIR)/gate_se_$$fault.v --liberty $(LIB_FILES) \
	    --spare '$(SPARE_CELLS)' > $(GATE_SE_CASES_DIR)/gate_se_$$fault.log 2>&1; then \
	    failed="$$failed $$fault"; echo "passed, a miss was expected"; \
	  elif ! grep -q '^FIGURE gates_failed [1-9]' $(GATE_SE_CASES_DIR)/gate_se_$$fault.log; then \
	    failed="$$failed $$fault"; echo "no failed gate counted"; \
	  else grep -E '^  FAIL |^FIGURE ' $(GATE_SE_CASES_DIR)/gate_se_$$fault.log; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "faulty inputs not caught:$$failed"; exit 1; fi; \
	echo "every faulty input caught"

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
	@rm -f $@
	@mkdir -p $(@D) $(BUILD)
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(LAYOUT_IMAGE_RESOLUTION) $(IMAGE_TOOL) flow/layout_image.tcl \
	  > $(BUILD)/$(IMAGE_PREFIX)layout_image.log 2>&1 || { tail -n 20 $(BUILD)/$(IMAGE_PREFIX)layout_image.log; exit 1; }
	@grep -E '^(macros|spare cells|  [a-z_]+: [0-9]+ clusters)' $(BUILD)/$(IMAGE_PREFIX)layout_image.log
	@test -s $@ || { echo "no image written: $@"; exit 1; }

layout_image: $(IMAGE_DIR)/$(IMAGE_PREFIX)layout.png

# The cells that a level's ECO stage took or added (release 4.1), ringed in
# its layout picture, and a close-up of them with the function of each
ECO_IMAGE_CELLS = $(if $(filter $(LAID_ECO_RELEASES),$(RELEASE)),$(shell sed -n \
                    -e 's/^Spare \([^ ]*\) *[^ ]* *\([^ ]*\) .*/\1:\2/p' \
                    -e 's/^New cell \([^ ]*\) [^ ]* \([^ ]*\):.*/\1:\2/p' $(FINAL_DIR)/eco.log 2>/dev/null))
export IMAGE_ECO_CELLS = $(ECO_IMAGE_CELLS)
ECO_IMAGE_RESOLUTION   = 0.01
ECO_IMAGE_MARGIN       = 3

$(IMAGE_DIR)/$(IMAGE_PREFIX)eco_cells.png: $(IMAGE_LAYOUT)/final.def flow/layout_image.tcl
	@test -n "$(ECO_IMAGE_CELLS)" || { echo "no ECO cell in $(FINAL_DIR)/eco.log"; exit 1; }
	@rm -f $@
	@mkdir -p $(@D) $(BUILD)
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(ECO_IMAGE_RESOLUTION) IMAGE_ZOOM_MARGIN=$(ECO_IMAGE_MARGIN) \
	  $(IMAGE_TOOL) flow/layout_image.tcl > $(BUILD)/$(IMAGE_PREFIX)eco_cells_image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(IMAGE_PREFIX)eco_cells_image.log; exit 1; }
	@grep -E '^ECO cells' $(BUILD)/$(IMAGE_PREFIX)eco_cells_image.log
	@test -s $@ || { echo "no image written: $@"; exit 1; }

eco_image: $(IMAGE_DIR)/$(IMAGE_PREFIX)layout.png $(IMAGE_DIR)/$(IMAGE_PREFIX)eco_cells.png

# Regions, macros, clock gates and spare cells of the final layout, for the
# README
REGIONS_IMAGE_RESOLUTION = 0.1

$(IMAGE_DIR)/$(IMAGE_PREFIX)regions.png: $(IMAGE_LAYOUT)/final.def flow/readme_image.tcl
	@rm -f $@
	@mkdir -p $(@D) $(BUILD)
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(REGIONS_IMAGE_RESOLUTION) $(IMAGE_TOOL) flow/readme_image.tcl \
	  > $(BUILD)/$(IMAGE_PREFIX)regions_image.log 2>&1 || { tail -n 20 $(BUILD)/$(IMAGE_PREFIX)regions_image.log; exit 1; }
	@grep -E '^spare clusters' $(BUILD)/$(IMAGE_PREFIX)regions_image.log
	@test -s $@ || { echo "no image written: $@"; exit 1; }

regions_image: $(IMAGE_DIR)/$(IMAGE_PREFIX)regions.png

# The floorplan with its grid: region guides, macros, pins, placement
# blockages and the M6 and M9 straps
$(IMAGE_DIR)/$(IMAGE_PREFIX)floorplan.png: $(LAYOUT_DIR)/3_pdn.def flow/floorplan_image.tcl
	@rm -f $@
	@mkdir -p $(@D) $(BUILD)
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(REGIONS_IMAGE_RESOLUTION) $(IMAGE_TOOL) flow/floorplan_image.tcl \
	  > $(BUILD)/$(IMAGE_PREFIX)floorplan_image.log 2>&1 || { tail -n 20 $(BUILD)/$(IMAGE_PREFIX)floorplan_image.log; exit 1; }
	@grep -E '^regions' $(BUILD)/$(IMAGE_PREFIX)floorplan_image.log
	@test -s $@ || { echo "no image written: $@"; exit 1; }

floorplan_image: $(IMAGE_DIR)/$(IMAGE_PREFIX)floorplan.png

# ============================================================================
# Sign-off
# ============================================================================

# A whole run takes 10 to 25 minutes and much memory: one at a time. The
# project's own checks follow it, and every step runs whatever failed before.
# Sign-off reads the synthesized netlist too, which a level made by an ECO
# on another level's layout (release 4.1) synthesizes only for it.
signoff_level: $(FINAL_DIR)/final.def $(FINAL_DIR)/final.gds $(SYNTH_NETLIST)
	@mkdir -p $(SIGNOFF_OUT)
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_BARS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/full > $(SIGNOFF_OUT)/full.log 2>&1 \
	  || failed=$$((failed + 1)); tail -n 1 $(SIGNOFF_OUT)/full.log; \
	for step in clock_report own_checks $(LEVEL_CHECKS_$(RELEASE)); do \
	  $(MAKE) --no-print-directory $$step || { echo "$$step failed"; failed=$$((failed + 1)); }; \
	done; \
	test $$failed -eq 0

# Every signed level in order, each by its own configuration: the base
# layout of release 1.0, the ECO of releases 1.1 and 1.2 on the one before,
# the levels laid out again from synthesis (2.0, 1.3, 3.0, 4.0), and the
# ECOs of the AR load bound on the layouts of their starts (4.1, 1.2.1, 2.1,
# 1.3.1, 3.1). A start is signed before the level made from it.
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
signoff_record: $(FINAL_DIR)/final.def $(FINAL_DIR)/final.gds $(SYNTH_NETLIST)
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/record > $(SIGNOFF_OUT)/record.log 2>&1; \
	  status=$$?; tail -n 1 $(SIGNOFF_OUT)/record.log; exit $$status

signoff_timing: $(FINAL_DIR)/final.def
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/timing \
	  > $(SIGNOFF_OUT)/timing.log 2>&1; status=$$?; tail -n 1 $(SIGNOFF_OUT)/timing.log; exit $$status
