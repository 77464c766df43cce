# ----------------------------------------------------------------------------
# ananke_rbs_1_3.toml  Sign-off configuration of release 1.3, low power
# ----------------------------------------------------------------------------
include = ["signoff/ananke_rbs.limits.toml", "signoff/ananke_rbs.common.toml",
           "signoff/ananke_rbs.bumps.toml"]
design  = "build/ananke_rbs/release_1_3/src/design.json"

# ---- Modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["build/ananke_rbs/release_1_3/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/ananke_rbs/release_1_3/src/constraints/shift.sdc"]

# ---- Built files ------------------------------------------------------------
# The sources are those of release 1.2 with the patches of release 1.3, and
# the layout is built again from synthesis on the floorplan of the base, with
# leaf clock gates and leakage recovery.
[files]
synth = "build/ananke_rbs/release_1_3/1_synth.v"
def   = "build/ananke_rbs/release_1_3/final.def"
gds   = "build/ananke_rbs/release_1_3/final.gds"

# ---- Frozen layout ------------------------------------------------------------
# Release 1.3 takes the place of release 1.2 in the chip: the same ports,
# pins, pin order and outline, and the M8 and M9 straps with their vias, on
# which the chip's bumps land.
[frozen]
start  = "build/ananke_rbs/release_1_2/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V8"]
reason = "release 1.3 drops into the place of release 1.2 on the chip's bumps"
