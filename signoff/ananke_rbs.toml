# ----------------------------------------------------------------------------
# ananke_rbs.toml  Sign-off configuration of the base layout, release 1.0
# ----------------------------------------------------------------------------
include = ["signoff/ananke_rbs.limits.toml", "signoff/ananke_rbs.common.toml",
           "signoff/ananke_rbs.bumps.toml"]
design  = "design.json"

# ---- Modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---- Built files ------------------------------------------------------------
[files]
synth = "build/ananke_rbs/1_synth.v"
def   = "build/ananke_rbs/final.def"
gds   = "build/ananke_rbs/final.gds"
