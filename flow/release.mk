# ----------------------------------------------------------------------------
# release.mk  Rebuild of release 1.0, the start of the ECO
# ----------------------------------------------------------------------------

RELEASE_1_0_COMMIT     = 7785f27
RELEASE_1_0_DIR        = build/release_1_0
RELEASE_1_0_BUILD      = $(RELEASE_1_0_DIR)/build/ananke_rbs
RELEASE_1_0_DEF_SHA256 = f4d6f2c8c912e7311851a1bcf19fd86a163c5d9804cb72d1bfc1d18816e4b42e

# The release's own files are taken from its commit and built by its own
# Makefile, with nothing of this checkout's environment but the tool paths.
RELEASE_ENV = PATH HOME LANG FLOW_HOME PDK_ROOT PYTHON_EXE

.PHONY: release_1_0

release_1_0: $(RELEASE_1_0_BUILD)/final.sha256.ok

$(RELEASE_1_0_BUILD)/final.sha256.ok:
	rm -rf $(RELEASE_1_0_DIR)
	mkdir -p $(RELEASE_1_0_DIR)
	git archive --format=tar $(RELEASE_1_0_COMMIT) | tar -x -C $(RELEASE_1_0_DIR)
	cd $(RELEASE_1_0_DIR) && env -i $(foreach v,$(RELEASE_ENV),$(if $($(v)),$(v)='$($(v))')) \
	  make --no-print-directory final gds THREADS=$(THREADS) > release_1_0.log 2>&1 \
	  || { tail -n 30 release_1_0.log; exit 1; }
	@cd $(RELEASE_1_0_BUILD) && echo '$(RELEASE_1_0_DEF_SHA256)  final.def' | sha256sum -c - \
	  || { echo "release 1.0 rebuilt with a different final DEF"; exit 1; }
	touch $@
