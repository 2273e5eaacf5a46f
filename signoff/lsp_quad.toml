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

# In shift the top takes the quad's functional outputs only into D pins of its
# scan flops, which shift does not sample, so their hold is not held to the edge.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [1.0, 3.0]

[[timing.port]]
name = ["scan_*"]
modes = ["high", "low", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["pipe_rx_datak", "ctl_lane_number"]
reason = "RxDataK keeps eight bits a lane as PIPE defines it, and only byte 0's flag exists at 8b/10b; lanes 8 to 15 take the scrambler seeds of lanes 0 to 7, so the top bit of each lane number is not read"

# CROSSINGS
[[crossing]]
scheme = "static"
from = ["*"]
to = ["scan_out"]
reason = "a chain's last flop drives its scan_out, which the top reads only in shift"

[[crossing]]
scheme = "synchroniser"
from = ["ctl_tx_start"]
to = ["u_tx_start_sync.stage1"]
reason = "the top's sequencer holds the start until the quad's done returns"

[[crossing]]
scheme = "synchroniser"
from = ["rx_frame_q"]
to = ["u_rx_frame_sync.stage1"]
reason = "the framing enable from the top's deskew is a level, high in operation and low for at least 64 core cycles during a retry, which every pclk sees"

[[crossing]]
scheme = "synchroniser"
from = ["ctl_rx_rearm"]
to = ["u_rx_rearm_sync.stage1"]
reason = "the re-arm from the top's sequencer is a toggle, once each time RX runs again, which stays put until the next rate change or core reset"

[[crossing]]
scheme = "synchroniser"
from = ["ctl_rate"]
to = ["u_rate.u_rate_sync.stage1"]
reason = "the top loads the rate at least two core cycles before the go request and holds it until the quad's done returns, and the quad reads it one max_pclk cycle after the synchronized go"

[[crossing]]
scheme = "synchroniser"
from = ["ctl_rate_go"]
to = ["u_rate.u_go_sync.stage1"]
reason = "the go request is a level held until the quad's done returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate.change_start_q"]
to = ["u_rate.u_change_start_sync.stage1"]
reason = "a toggle, once when the rate control takes a change's go, which stays put until the next change"

[[crossing]]
scheme = "synchroniser"
from = ["pipe_pclk_change_ok"]
reason = "the PHY raises PclkChangeOk while pclk is about to change and holds it until the ack"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_rx_lane.u_fifo.rd_gray", "g_lane[*].u_rx_lane.u_fifo.wr_gray",
        "g_lane[*].u_tx_lane.u_fifo_a.rd_gray", "g_lane[*].u_tx_lane.u_fifo_a.wr_gray",
        "g_lane[*].u_tx_lane.u_fifo_b.rd_gray", "g_lane[*].u_tx_lane.u_fifo_b.wr_gray"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_rx_lane.u_overflow_sync.src_toggle"]
reason = "toggle of a pulse synchronizer, pulses at least three destination cycles apart"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_tx_lane.drain_q", "g_lane[*].u_tx_lane.u_gearbox.idle_q", "g_lane[*].u_tx_lane.u_gearbox.underrun_q",
        "lane_active_q", "u_rate.done_q", "u_rate.rate_q", "u_rate.settled_q"]
reason = "levels that hold for many cycles of both clocks: drain and idle flags, the lane mask, the rate and the rate controller's settled flag"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_tx_lane.fifo_core_rst_n_q", "g_lane[*].u_tx_lane.fifo_pclk_rst_n_q"]
reason = "the FIFO reset bridge's hand-over flags, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_tx_lane.u_fifo_a.array", "g_lane[*].u_tx_lane.u_fifo_b.array", "g_lane[*].u_rx_lane.u_fifo.array"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pipe_rst_n"]
reason = "asynchronous resets, each taken by its reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2", "u_pclk_reset_sync.stage2"]
reason = "a synchronized reset that reaches another domain only through that domain's reset synchronizer"
