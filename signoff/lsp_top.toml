include = "signoff/lsp_top.limits.toml"
design = "design.json"

[files]
synth = "build/lsp_top/synth.v"
def = "build/lsp_top/final.def"
gds = "build/lsp_top/final.gds"

# MODES
[[mode]]
name = "high"
sdc = ["constraints/lsp_top_high.sdc"]

[[mode]]
name = "low"
sdc = ["constraints/lsp_top_low.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsp_top_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/ram/fakeregfile_64x64.sv"]

# The quad is hardened once and placed four times; its RTL stays in design.json.
[[macro]]
name = "lsp_quad"
lef = "build/lsp_quad/lsp_quad.lef"
gds = "build/lsp_quad/final.gds"
lib = { slow = "build/lsp_quad/lsp_quad_SS.lib", typical = "build/lsp_quad/lsp_quad_TT.lib", fast = "build/lsp_quad/lsp_quad_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "every access completes with OKAY, so the AHB-Lite response stays low"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are word accesses, and a transfer is told from an idle one by HTRANS[1] alone"

# CROSSINGS
[[crossing]]
scheme = "static"
from = ["u_quad*.scan_out"]
to = ["scan_out"]
reason = "the quads' chain ends reach scan_out, which only shift reads"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
reason = "asynchronous resets, each taken by its reset synchronizers"

[[crossing]]
scheme = "other"
from = ["pipe*_rst_n"]
to = ["u_quad*.pipe_rst_n"]
reason = "each PIPE reset goes straight to its quad, whose reset synchronizers take it"

[[crossing]]
scheme = "other"
from = ["u_rate_sequencer.ctl_tx_start", "u_rate_sequencer.ctl_rate_go", "u_rate_sequencer.ctl_rate"]
to = ["u_quad*.ctl_tx_start", "u_quad*.ctl_rate_go", "u_quad*.ctl_rate"]
reason = "levels held until the quads answer, taken by synchronizers inside each quad"
