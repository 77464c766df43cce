# ----------------------------------------------------------------------------
# ananke_rbs_3_0.toml  Sign-off configuration of release 3.0, shorter outline
# ----------------------------------------------------------------------------
include = ["signoff/ananke_rbs_3_0.limits.toml", "signoff/ananke_rbs.common.toml",
           "signoff/ananke_rbs_3_0.bumps.toml"]
design  = "build/ananke_rbs/release_3_0/src/design.json"

# ---- Modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["build/ananke_rbs/release_3_0/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/ananke_rbs/release_3_0/src/constraints/shift.sdc"]

# ---- Built files ------------------------------------------------------------
# The sources are those of release 1.3, and the layout is built again from
# synthesis with the flow of 1.3 on a floorplan of its own, 9.72 um shorter.
[files]
synth = "build/ananke_rbs/release_3_0/1_synth.v"
def   = "build/ananke_rbs/release_3_0/final.def"
gds   = "build/ananke_rbs/release_3_0/final.gds"

# ---- Frozen layout ------------------------------------------------------------
# The derivative chip abuts release 1.3's south edge unchanged: the same
# ports in the same order. The south pins' layer, shape and x position are
# held by the project's pin check, since the north pins move with the edge.
[frozen]
start  = "build/ananke_rbs/release_1_3/final.def"
keep   = ["ports", "pin_order"]
reason = "release 3.0 keeps release 1.3's ports and pin order on a shorter die"
