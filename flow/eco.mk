# ----------------------------------------------------------------------------
# eco.mk  Release 1.1: functional ECO and spare cells on release 1.0
# ----------------------------------------------------------------------------

# The change of release 1.1 reaches these registers of the new netlist. Their
# fan-in cones are copied into the routed database of release 1.0.
ECO_REGISTERS   = u_intake.irq_error
ECO_START       = $(RELEASE_1_0_BUILD)/final.odb
export ECO_DIR  = $(BUILD)/eco

ECO_CONE_FILE   = $(ECO_DIR)/cone.tcl

# Every spare cell's name matches this pattern (flow/eco_spares.tcl).
SPARE_CELLS     = spare_*

.PHONY: eco eco_gds equiv_eco

$(ECO_CONE_FILE): $(SYNTH_NETLIST) flow/eco_cone.tcl
	@mkdir -p $(@D)
	ECO_NETLIST=$(SYNTH_NETLIST) ECO_REGISTERS='$(ECO_REGISTERS)' ECO_CONE=$@.tmp \
	  $(PNR) flow/eco_cone.tcl > $(ECO_DIR)/cone.log 2>&1 || { tail -n 30 $(ECO_DIR)/cone.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -E '^(Cones|  input)' $(ECO_DIR)/cone.log

# The start database is the release's, checked by its final DEF.
$(ECO_START): $(RELEASE_1_0_BUILD)/final.sha256.ok

$(ECO_DIR)/eco.sha256: flow/eco.tcl flow/eco_spares.tcl flow/extract.tcl $(LATE_COMMON) $(ECO_CONE_FILE) $(ECO_START) FORCE
	$(late_stamp)

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef &: $(ECO_DIR)/eco.sha256
	ECO_START_ODB=$(ECO_START) ECO_CONE=$(ECO_CONE_FILE) \
	  $(PNR) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -n 30 $(ECO_DIR)/eco.log; exit 1; }
	@grep -E '^(Clock of|Cone cells|Cells removed|Spares|Nets to route)' $(ECO_DIR)/eco.log

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/gds_merge.py
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $< --lyt $(KLAYOUT_TECH) --top $(DESIGN_NAME) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --cells $(CELL_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(ECO_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_DIR)/gds.log

eco:     $(ECO_DIR)/final.def
eco_gds: $(ECO_DIR)/final.gds

# The ECO's netlist against the RTL, by the equivalence check of tools.mk
equiv_eco: $(ECO_DIR)/final.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_DIR)/final.v EQUIV_DIR=$(ECO_DIR)/equiv
