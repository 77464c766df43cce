# ----------------------------------------------------------------------------
# ananke_rbs_2_0.toml  Sign-off configuration of release 2.0, the 1 GHz grade
# ----------------------------------------------------------------------------
include = ["signoff/ananke_rbs_2_0.limits.toml", "signoff/ananke_rbs.common.toml",
           "signoff/ananke_rbs.bumps.toml"]
design  = "build/ananke_rbs/release_2_0/src/design.json"

# ---- Modes ------------------------------------------------------------------
# The constraints of the grade are those of the copy, at its clock periods.
[[mode]]
name = "func"
sdc  = ["build/ananke_rbs/release_2_0/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/ananke_rbs/release_2_0/src/constraints/shift.sdc"]

# ---- Built files ------------------------------------------------------------
# The sources are those of release 1.2 with the patches of release 2.0, and
# the layout is built again from synthesis on the floorplan of the base.
[files]
synth = "build/ananke_rbs/release_2_0/1_synth.v"
def   = "build/ananke_rbs/release_2_0/final.def"
gds   = "build/ananke_rbs/release_2_0/final.gds"

# ---- Frozen layout ------------------------------------------------------------
# The grade takes the place of release 1.2 in the chip: the same ports, pins,
# pin order and outline, and the M8 and M9 straps with their vias, on which
# the chip's bumps land.
[frozen]
start  = "build/ananke_rbs/release_1_2/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V8"]
reason = "release 2.0 drops into the place of release 1.2 on the chip's bumps"
