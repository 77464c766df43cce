# ----------------------------------------------------------------------------
# ananke_rbs.common.toml  Sign-off settings shared by every release
# ----------------------------------------------------------------------------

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

# ---- Clock domain crossings -------------------------------------------------
# Gray-coded FIFO pointers change one bit per write or read, so each bit has
# its own two-flop synchronizer in the reading domain.
[[crossing]]
scheme = "synchroniser"
from   = ["u_issue.ar_wptr_gray", "u_axi.ar_rptr_gray", "u_axi.r_wptr_gray"]
reason = "Gray-coded AR and read-data FIFO pointers, each bit into a two-flop synchronizer"

# Each raw reset enters a two-flop synchronizer in each domain, which drives
# the synchronous resets of that domain.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_clocking.u_core_rst_sync.first_stage", "u_clocking.u_mc_core_rst_sync.first_stage"]
modes  = ["func"]
reason = "asynchronous clk_core reset, synchronized in both domains"

[[crossing]]
scheme = "reset"
from   = ["rst_mc_n"]
to     = ["u_clocking.u_mc_rst_sync.first_stage", "u_clocking.u_core_mc_rst_sync.first_stage"]
modes  = ["func"]
reason = "asynchronous clk_mc reset, synchronized in both domains"

# In shift mode scan_en is the tester's, so the functional inputs reach
# registers clocked by scan_clk. The tester sets them before a capture edge
# and holds them through the shift, and the test-mode constraints bound them
# by one scan period.
[[crossing]]
scheme = "static"
from   = ["req_valid", "req_data", "ret_ready", "axi_arready", "axi_rvalid", "axi_rdata", "axi_rresp", "axi_rlast"]
modes  = ["shift"]
reason = "functional inputs, held still by the tester around each capture edge of scan_clk"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_clocking.u_core_rst_sync.first_stage", "u_clocking.u_mc_core_rst_sync.first_stage"]
modes  = ["shift"]
reason = "asynchronous clk_core reset, synchronized on scan_clk in both domains"

[[crossing]]
scheme = "reset"
from   = ["rst_mc_n"]
to     = ["u_clocking.u_mc_rst_sync.first_stage", "u_clocking.u_core_mc_rst_sync.first_stage"]
modes  = ["shift"]
reason = "asynchronous clk_mc reset, synchronized on scan_clk in both domains"

# FIFO words and beat error flags stay still from their write until the write
# pointer that releases them has crossed.
[[crossing]]
scheme = "qualified"
from   = ["u_issue.ar_words"]
to     = ["u_axi.ar_word"]
reason = "AR FIFO words, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_axi.r_err"]
to     = ["u_return.pending_error"]
reason = "per-beat error flags, read only behind the synchronized Gray write pointer"

# ---- Structure ----------------------------------------------------------------
# The AR channel carries one fixed burst form, 64-byte aligned (Ananke-RBS
# interface specification, section 2.1).
[[allow]]
what   = "constant_output"
names  = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]"]
reason = "fixed burst length, size and type, and address bits below the 64-byte burst alignment"

# No packet kind uses these request bits (Ananke-RBS interface specification,
# section 4).
[[allow]]
what   = "unread_input"
names  = ["req_data[32]", "req_data[33]", "req_data[34]", "req_data[35]", "req_data[36]", "req_data[37]", "req_data[38]", "req_data[39]", "req_data[40]", "req_data[41]", "req_data[42]", "req_data[43]", "req_data[44]", "req_data[45]", "req_data[46]", "req_data[47]", "req_data[56]"]
reason = "request bits that no packet format names, which the specification says are ignored"
