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
