# ----------------------------------------------------------------------------
# ananke_rbs.toml  Sign-off configuration of the flat block
# ----------------------------------------------------------------------------
include = "signoff/ananke_rbs.limits.toml"
design  = "design.json"

# ---- Built files ------------------------------------------------------------
[files]
synth = "build/ananke_rbs/1_synth.v"
def   = "build/ananke_rbs/final.def"
gds   = "build/ananke_rbs/final.gds"

# ---- Macros -----------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/sram_models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/sram_models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/sram_models/fakeregfile_64x64.v"]

# ---- Modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
