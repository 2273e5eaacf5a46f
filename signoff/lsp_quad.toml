include = "signoff/lsp_quad.limits.toml"
design = "designs/lsp_quad.json"

[files]
synth = "build/lsp_quad/synth.v"
def = "build/lsp_quad/final.def"
gds = "build/lsp_quad/final.gds"

# MODES
[[mode]]
name = "high"
sdc = ["constraints/lsp_quad_high.sdc"]

[[mode]]
name = "low"
sdc = ["constraints/lsp_quad_low.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsp_quad_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout"

# PORT BUDGETS
# The core-side budgets come from the top: its clock-to-output, the channel wire
# and the skew between levels take 150 ps of each 625 ps period.
[[timing.port]]
name = ["scan_*"]
modes = ["high", "low", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["pipe_*"]
modes = ["high"]
input_ns = [0.0, 0.35]
output_ns = [-0.06, 0.35]
against = "pin"

[[timing.port]]
name = ["pipe_*"]
modes = ["low"]
input_ns = [0.0, 0.70]
output_ns = [-0.06, 0.35]
against = "pin"

[[timing.port]]
name = ["lane_*", "ctl_*", "sts_*"]
modes = ["high", "low"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
