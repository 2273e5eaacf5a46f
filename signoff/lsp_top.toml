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
