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

# ---- Port budgets beyond the specification's --------------------------------
# irq_error is registered on clk_core like the request and return ports.
[[timing.port]]
name      = "irq_error"
modes     = ["func"]
output_ns = [0.0, 0.42]

# The tester drives and samples the scan ports on scan_clk, 40% of its period
# on each side.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---- Scan -------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"
