# ----------------------------------------------------------------------------
# trial.mk  Placed trial of a level: paths, global route, area
# ----------------------------------------------------------------------------

TRIAL_DIR  = $(LAYOUT_DIR)/trial
TRIAL_LIBS = $(LIB_FILES)

.PHONY: trial trial_paths trial_route trial_image

# ============================================================================
# Paths by class
# ============================================================================

# Setup at SS in func mode with placement parasitics and ideal clocks; the
# derates and uncertainty are those of the constraints.
$(TRIAL_DIR)/paths.log: $(LAYOUT_DIR)/6_place.odb $(SDC_FILE) scripts/path_classes.tcl
	@mkdir -p $(@D)
	PATHS_LIBS='$(TRIAL_LIBS)' PATHS_ODB=$(LAYOUT_DIR)/6_place.odb PATHS_SDC=$(SDC_FILE) \
	  $(PNR) scripts/path_classes.tcl > $@.tmp 2>&1 || { tail -n 20 $@.tmp; exit 1; }
	mv $@.tmp $@

trial_paths: $(TRIAL_DIR)/paths.log
	@sed -n '/^Path classes/,/^Worst path/p' $< | sed '$$d'

# ============================================================================
# Global route and usage map
# ============================================================================

$(TRIAL_DIR)/route_usage.csv: $(LAYOUT_DIR)/6_place.odb flow/groute_trial.tcl flow/route_usage.tcl
	@mkdir -p $(@D)
	TRIAL_DIR=$(TRIAL_DIR) $(PNR) flow/groute_trial.tcl > $(TRIAL_DIR)/groute.log 2>&1 \
	  || { tail -n 20 $(TRIAL_DIR)/groute.log; exit 1; }

trial_route: $(TRIAL_DIR)/route_usage.csv
	@grep -E '^Global route (overflows|without)' $(TRIAL_DIR)/groute.log

$(TRIAL_DIR)/congestion.png: $(LAYOUT_DIR)/6_place.def $(TRIAL_DIR)/route_usage.csv flow/congestion_image.tcl
	IMAGE_DEF=$< IMAGE_USAGE=$(TRIAL_DIR)/route_usage.csv IMAGE_MARKERS=$(TRIAL_DIR)/congestion.rpt \
	  IMAGE_FILE=$@ IMAGE_RESOLUTION=$(CONGESTION_IMAGE_RESOLUTION) \
	  $(IMAGE_TOOL) flow/congestion_image.tcl > $(TRIAL_DIR)/congestion_image.log 2>&1 \
	  || { tail -n 20 $(TRIAL_DIR)/congestion_image.log; exit 1; }
	@grep -E '^((horizontal|vertical) layers|overflow markers|no overflow report)' $(TRIAL_DIR)/congestion_image.log

trial_image: $(TRIAL_DIR)/congestion.png

# ============================================================================
# Trial
# ============================================================================

# Every part runs, whatever failed before it.
TRIAL_PARTS = trial_paths trial_route trial_image slvt_share utilization early

trial:
	@failed=""; \
	for part in $(TRIAL_PARTS); do \
	  echo "==== $$part"; \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "trial parts failed:$$failed"; exit 1; fi; \
	echo "every trial part ran"
