# ----------------------------------------------------------------------------
# trial.mk  Placed trial of a level: paths, global route, area
# ----------------------------------------------------------------------------

TRIAL_DIR   = $(LAYOUT_DIR)/trial
TRIAL_LIBS  = $(LIB_FILES)
TRIAL_IMAGE = $(IMAGE_DIR)/release_$(RELEASE)_trial_congestion.png

# A trial routes the placed layout, and those of releases 3.0 and 4.0, whose
# floorplans are new, the layout after the clock trees and their repair.
TRIAL_ROUTE_STAGE_3_0 = 7_cts
TRIAL_ROUTE_STAGE_4_0 = 7_cts
TRIAL_ROUTE_STAGE     = $(or $(TRIAL_ROUTE_STAGE_$(RELEASE)),6_place)
TRIAL_ROUTE_ODB       = $(LAYOUT_DIR)/$(TRIAL_ROUTE_STAGE).odb

.PHONY: trial final_paths trial_paths trial_paths_cts trial_route route_classes trial_image trial_frozen floorplan_compare floorplan_compare_cases

# ============================================================================
# Paths by class
# ============================================================================

# Setup at SS in func mode with placement parasitics and ideal clocks; the
# derates and uncertainty are those of the constraints. Release 4.0 also
# reports the paths of its deeper loop: the records' read on the return
# beat path, the credit test and the counts that gained a bit.
PATH_GROUPS_4_0 = records_read u_return.record_read*/CLK u_return.pending_info*/D \
                  credit_test {u_issue.issue_count*/CLK u_return.pop_count*/CLK} u_window.*/D \
                  widened_counts */CLK {u_issue.issue_count*/D u_return.pop_count*/D u_axi.outstanding*/D \
                    u_axi.discard_count*/D u_return.cut_count*/D u_return.record_write*/D u_return.record_read*/D \
                    u_axi.fifo_pointer*/D u_axi.r_wptr_gray*/D u_return.read_pointer*/D}
# Release 4.1 adds the AR load bound: from the outstanding count and
# axi_arvalid to the registers that the AR load enables.
PATH_GROUPS_4_1 = $(PATH_GROUPS_4_0) \
                  ar_bound {u_axi.outstanding*/CLK u_axi.axi_arvalid*/CLK} \
                    {u_axi.read_pointer*/D u_axi.ar_rptr_gray*/D u_axi.axi_arvalid*/D u_axi.ar_word*/D}
export PATHS_GROUPS = $(PATH_GROUPS_$(RELEASE))
$(TRIAL_DIR)/paths.log: $(LAYOUT_DIR)/6_place.odb $(SDC_FILE) scripts/path_classes.tcl
	@mkdir -p $(@D)
	PATHS_LIBS='$(TRIAL_LIBS)' PATHS_ODB=$(LAYOUT_DIR)/6_place.odb PATHS_SDC=$(SDC_FILE) \
	  $(PNR) scripts/path_classes.tcl > $@.tmp 2>&1 || { tail -n 20 $@.tmp; exit 1; }
	mv $@.tmp $@

trial_paths: $(TRIAL_DIR)/paths.log
	@sed -n '/^Path classes/,/^Worst path/p' $< | sed '$$d'
	@sed -n '/^Path groups/,$$p' $<

# The same classes after the clock trees and their repair, with the trees'
# arrivals and estimated wires, and the credit path
$(TRIAL_DIR)/paths_cts.log: $(LAYOUT_DIR)/7_cts.odb $(SDC_FILE) scripts/path_classes.tcl
	@mkdir -p $(@D)
	PATHS_LIBS='$(TRIAL_LIBS)' PATHS_ODB=$(LAYOUT_DIR)/7_cts.odb PATHS_SDC=$(SDC_FILE) PATHS_PROPAGATED=1 \
	  PATHS_FROM='$(CREDIT_PATH_FROM)' \
	  $(PNR) scripts/path_classes.tcl > $@.tmp 2>&1 || { tail -n 20 $@.tmp; exit 1; }
	mv $@.tmp $@

trial_paths_cts: $(TRIAL_DIR)/paths_cts.log
	@sed -n '/^Path classes/,$$p' $<

# The same classes on the routed layout, with its trees and extracted wires
# at SS, for the runs that burn down what is left class by class, and the
# worst path from the issue stage's credit count, which led the trial
CREDIT_PATH_FROM = u_issue.issue_count*/CLK

$(LAYOUT_DIR)/final_paths.log: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(SDC_FILE) scripts/path_classes.tcl
	PATHS_LIBS='$(TRIAL_LIBS)' PATHS_ODB=$(LAYOUT_DIR)/final.odb PATHS_SPEF=$(LAYOUT_DIR)/final.spef PATHS_SDC=$(SDC_FILE) \
	  PATHS_FROM='$(CREDIT_PATH_FROM)' \
	  $(PNR) scripts/path_classes.tcl > $@.tmp 2>&1 || { tail -n 20 $@.tmp; exit 1; }
	mv $@.tmp $@

final_paths: $(LAYOUT_DIR)/final_paths.log
	@sed -n '/^Path classes/,/^Worst path/p' $< | sed '$$d'
	@sed -n '/^Path groups/,$$p' $<

# ============================================================================
# Global route and usage map
# ============================================================================

$(TRIAL_DIR)/route_usage.csv: $(TRIAL_ROUTE_ODB) $(SDC_FILE) $(SHIFT_SDC_FILE) flow/groute_trial.tcl flow/route_layers.tcl flow/route_usage.tcl flow/corners.tcl
	@mkdir -p $(@D)
	TRIAL_DIR=$(TRIAL_DIR) TRIAL_ODB=$(TRIAL_ROUTE_ODB) TRIAL_TIMED=$(if $(filter 7_cts,$(TRIAL_ROUTE_STAGE)),1,0) \
	  $(PNR) flow/groute_trial.tcl > $(TRIAL_DIR)/groute.log 2>&1 \
	  || { tail -n 20 $(TRIAL_DIR)/groute.log; exit 1; }

trial_route: $(TRIAL_DIR)/route_usage.csv
	@grep -E '^Global route (overflows|without)' $(TRIAL_DIR)/groute.log

# The first global route after the trees by layer, net class and region,
# with the wide clock rule as built (ROUTE_WIDE_RULE_SCOPE=all) or on the
# trunk only (trunk). It writes nothing into the layout.
ROUTE_WIDE_RULE_SCOPE ?= all
ROUTE_CLASSES_DIR      = $(LAYOUT_DIR)/route_classes_$(ROUTE_WIDE_RULE_SCOPE)

route_classes: $(LAYOUT_DIR)/7_cts.odb $(LAYOUT_DIR)/2_floorplan.def scripts/route_classes.tcl scripts/route_report.tcl flow/route_layers.tcl
	@mkdir -p $(ROUTE_CLASSES_DIR)
	ROUTE_ODB=$(LAYOUT_DIR)/7_cts.odb ROUTE_REPORT_DIR=$(ROUTE_CLASSES_DIR) ROUTE_WIDE_RULE_SCOPE=$(ROUTE_WIDE_RULE_SCOPE) \
	  ROUTE_REGIONS_DEF=$(LAYOUT_DIR)/2_floorplan.def $(PNR) scripts/route_classes.tcl > $(ROUTE_CLASSES_DIR)/route.log 2>&1 \
	  || { tail -n 20 $(ROUTE_CLASSES_DIR)/route.log; exit 1; }
	@sed -n '/^Global route by layer/,$$p' $(ROUTE_CLASSES_DIR)/route.log

# The committed usage map of the trial
$(TRIAL_IMAGE): $(TRIAL_ROUTE_ODB:.odb=.def) $(TRIAL_DIR)/route_usage.csv flow/congestion_image.tcl
	@rm -f $@
	IMAGE_DEF=$< IMAGE_USAGE=$(TRIAL_DIR)/route_usage.csv IMAGE_MARKERS=$(TRIAL_DIR)/congestion.rpt \
	  IMAGE_FILE=$@ IMAGE_RESOLUTION=$(CONGESTION_IMAGE_RESOLUTION) \
	  $(IMAGE_TOOL) flow/congestion_image.tcl > $(TRIAL_DIR)/congestion_image.log 2>&1 \
	  || { tail -n 20 $(TRIAL_DIR)/congestion_image.log; exit 1; }
	@grep -E '^((horizontal|vertical) layers|overflow markers|no overflow report)' $(TRIAL_DIR)/congestion_image.log
	@test -s $@ || { echo "no image written: $@"; exit 1; }

trial_image: $(TRIAL_IMAGE)

# ============================================================================
# Floorplan of the base
# ============================================================================

# A level laid out again keeps the base's die, rows, tracks, regions, pins,
# blockages, macro and tap places, and grid.
FLOORPLAN_COMPARE = $(PYTHON) scripts/floorplan_compare.py --base-floorplan $(BUILD)/2_floorplan.def \
                      --base-grid $(BUILD)/3_pdn.def

floorplan_compare: $(LAYOUT_DIR)/2_floorplan.def $(LAYOUT_DIR)/3_pdn.def $(BUILD)/2_floorplan.def $(BUILD)/3_pdn.def
	$(FLOORPLAN_COMPARE) --floorplan $(LAYOUT_DIR)/2_floorplan.def --grid $(LAYOUT_DIR)/3_pdn.def

# A copy of the base with one macro moved by a site and one pin by a track
# must fail, and the base against itself must pass.
floorplan_compare_cases: $(BUILD)/2_floorplan.def $(BUILD)/3_pdn.def
	@mkdir -p $(BUILD)/floorplan_compare_cases
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text, macros = re.subn(r"(fakeram_256x64 \+ \w+ \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 54), text, count=1); \
	  text, pins = re.subn(r"(\+ FIXED \( )(\d+)( 0 \) N)", lambda m: m.group(1) + str(int(m.group(2)) + 48) + m.group(3), text, count=1); \
	  sys.exit("no macro or pin to move") if macros + pins != 2 else open(sys.argv[2], "w").write(text)' \
	  $(BUILD)/2_floorplan.def $(BUILD)/floorplan_compare_cases/moved.def
	@if $(FLOORPLAN_COMPARE) --floorplan $(BUILD)/floorplan_compare_cases/moved.def --grid $(BUILD)/3_pdn.def \
	  > $(BUILD)/floorplan_compare_cases/moved.log 2>&1; then \
	  echo "moved macro and pin: passed, a failure was expected"; exit 1; fi
	@grep '^FAIL' $(BUILD)/floorplan_compare_cases/moved.log
	@$(FLOORPLAN_COMPARE) --floorplan $(BUILD)/2_floorplan.def --grid $(BUILD)/3_pdn.def | tail -n 1
	@echo "the moved copy failed and the base passed against itself"

# ============================================================================
# Frozen items before routing
# ============================================================================

# The frozen check of the level's configuration, on the placed layout in
# place of the final one: ports, pins, pin order, outline and the upper grid
# are already set there.
TRIAL_CONFIG = $(TRIAL_DIR)/frozen.toml

trial_frozen: $(LAYOUT_DIR)/6_place.def $(SIGNOFF_CONFIG)
	@mkdir -p $(TRIAL_DIR)
	@{ echo 'name = "$(DESIGN)_$(RELEASE)"'; \
	   sed -e 's|^def *= .*|def   = "$(LAYOUT_DIR)/6_place.def"|' -e '/^gds *= /d' $(SIGNOFF_CONFIG); } > $(TRIAL_CONFIG)
	signoff run $(TRIAL_CONFIG) --only frozen -v --out $(LEVEL_BUILD)/signoff/trial_frozen

# ============================================================================
# Trial
# ============================================================================

# Every part runs, whatever failed before it. Releases 3.0 and 4.0 have
# floorplans of their own, so the floorplan check (and in 3.0 the pin check)
# stands in for the comparison with the base's, and their paths are read
# after the trees too.
TRIAL_PARTS_3_0 = layout_check pin_check trial_paths trial_paths_cts trial_route trial_image slvt_share \
                  utilization early trial_frozen
TRIAL_PARTS_4_0 = layout_check trial_paths trial_paths_cts trial_route trial_image slvt_share utilization \
                  early trial_frozen
TRIAL_PARTS     = $(or $(TRIAL_PARTS_$(RELEASE)),floorplan_compare trial_paths trial_route trial_image \
                    slvt_share utilization early trial_frozen)

trial:
	@failed=""; \
	for part in $(TRIAL_PARTS); do \
	  echo "==== $$part"; \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "trial parts failed:$$failed"; exit 1; fi; \
	echo "every trial part ran"
