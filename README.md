# Lane striping datapath

The multi-rate lane striping datapath of an x16 Gen1 to Gen6 PCIe root port on
ASAP7 at a 1.6 GHz core clock. Four hardened quads (`lsp_quad`, four lanes
each) sit on the west edge and talk PIPE to the PHY quads; the top
(`lsp_top`) holds sixteen deskew RAMs, the TX and RX byte crossbars, the
rate-change sequencer, the AHB-Lite registers and the fabric's 512-bit
feed-through, and meets the link layer on two 640-bit valid/ready buses on the
east edge. Three modes (`high`, `low`, scan `shift`) share one layout.

<img src="runs/pictures/lsp_top_route_layout_i.png" height="320" alt="top level routed, layout I"> <img src="runs/pictures/lsp_quad_route_layout_h.png" height="220" alt="quad routed, layout H">

**Layout I. Neither level is signed off.** Layout I is layout H (runs/22)
with the top laid out again: the AHB-Lite input registers' leaf is now driven
through two RVT buffers from high up the tree, so that they are clocked near
the mean arrival at SS and before it at FF, and a last routed stage gives
their hold buffers the threshold voltage that sets each register in its
narrow window at SS (runs/23). Sign-off's AHB-Lite setup miss at SS fell
from 48 registers at up to -49.1 ps to the three that take the bus's inputs
through an AND gate, at up to -25.5 ps; the top's `core_clk` skew fell from
50.1 to 33.5 ps. The RTL and the quad are unchanged. `make signoff` ran from a
clean checkout of commit `242d3fb`, which rebuilt both final DEF files bit for
bit. The quad's whole run ends `SIGNOFF OPEN`: 25 checks pass, gate-level
runs included, and it is open only on mutants, 25 of 30 caught against 26,
whose five survivors could not be shown at the block's ports. The top's whole
run, run again alone after a first one beside CI whose timing audit ran out
of time, ends `SIGNOFF OPEN`: 25 checks pass, among them DRC, LVS, placement, IR
drop, power, bench, gate-level runs, mutants, coverage, clocks, constraints
and exceptions, and hold at every corner in all three modes. It is open on
the three AHB-Lite registers' setup at SS (-25.5 ps), on the port-buffer rule
at the quads' abstracts (a `tool:` row), and on levels, which reads the
quad's OPEN verdict. Every miss is listed below and in `signoff/pending`.

## Targets and results

Figures name the run record in `runs/` that made them. Both levels are layout
I of commit `242d3fb` (runs/23), whose quad is layout H's, bit for bit; the
commits after it change documents, the run record and the top's sign-off
patience, not the design or the layout. The RAM has a typical view
only, so every top figure through a RAM, IR drop and power included, is an
estimate.

| target | limit | measured | where |
| --- | --- | --- | --- |
| quad sign-off, clean checkout | SIGNOFF PASS | OPEN, 25 checks pass; mutants open | runs/23 |
| quad die area | at most 20,450 um2 | 20,370 um2 | runs/22 |
| quad cells (synthesized / routed) | plan 60,000, at most 120,000 | 81,069 / 93,957 | runs/22 |
| quad sign-off slack, 3 modes, 3 corners | all pass | setup +18.0 ps, hold +7.5 ps | runs/23 |
| quad skew per domain, SS (flow) | at most 60 ps | 23.6 ps (`max_pclk`) | runs/22 |
| quad insertion `pclk` (low) / `core_clk`, SS (flow) | 450 / 650 ps | 385.1 / 241.7 ps | runs/22 |
| quad IR drop, VDD / VSS | at most 0.6% | 0.39% / 0.41% | runs/23 |
| quad SLVT share | at most 35% | 13.9% | runs/22 |
| top die area | at most 130,000 um2 | 129,918 um2 | runs/18 |
| top sign-off | SIGNOFF PASS | OPEN, 25 checks pass; open slack (three AHB-Lite registers' setup at SS), port buffers (`tool:`), levels (the quad is open) | runs/23 |
| top setup WNS, SS, `core_clk` / `fabric_clk` | 0 ps | sign-off -25.5 ps (flow -28.8, three AHB-Lite input registers alone; +9.6 ps at TT) / flow +155.5 ps | runs/23 |
| top hold WNS, every corner, all three modes | 0 ps | sign-off +2.8 ps (AHB-Lite inputs at SS); +6.3 ps at FF | runs/23 |
| top router DRC / sign-off DRC | 0 | 0 / pass | runs/23 |
| top skew, `core_clk` / `fabric_clk`, SS (flow) | at most 60 ps | 33.5 / 21.2 ps | runs/23 |
| top insertion `core_clk`, SS (flow) | 650 ps | 399.7 ps | runs/23 |
| top IR drop, VDD / VSS, 1.5 mW in each RAM (sign-off, M9 bumps on a 40 um pitch) | at most 2.4% | 1.79% / 1.84% | runs/23 |
| block power on the workload, TT (sign-off) | none set | 267.9 mW: 50.7 mW in the top's own cells, 26.0 mW in the RAMs with 1.5 mW added to each, and 47.8 mW in each quad from its own run | runs/23 |
| top slew at SS (sign-off) | at most 320 ps, less at some pins | no pin over; worst 282.7 ps of 320 ps (`_42136_/B2`) | runs/23 |
| top SLVT share | at most 35% | 25.1% | runs/23 |
| RX latency | at most 16 cycles | 15.1 | bench, latency run, runs/22 |
| RX and TX bytes per cycle | at least 79 | 79.83 and 79.77 | bench, workload run, runs/22 |
| rate change resume, 64 to 8 GT/s | at most 64 cycles | 47.3 (RTL) | bench, workload run, runs/22 |
| bench runs passing | 12 of 12 | 12 of 12, on the RTL and on both levels' netlists | sign-off, runs/23 |
| mutants caught, top / quad | at least 85% | 27 of 30 / **25 of 30** | sign-off, runs/23 |
| CI on a clean clone | aim of 30 minutes | 24 of 24 steps in 39.9 minutes on 11 cores beside the sign-off (commit `242d3fb`) | runs/23 |

## What is closed and what is open

Closed:

* Specification, interface, review table with every finding's test, and
  integration notes in `doc/`, with the outline and the IR split of the
  limits at RTL freeze in the specification's floorplan and power sections.
* The whole RTL at full size, the reference model and the twelve-run bench,
  all of whose runs pass, on RTL and on both levels' netlists from every
  random start; line and branch coverage passes in sign-off.
* Eight defects at the ports mended, each with a check in the bench that
  fails on the RTL of release 1.1 (runs/19): no TX beat after the edge that
  takes a rate-change request; a change to the rate in force completes
  without the PHY handshake; the rate is stable at each quad before its go
  (assertions at the quad's inputs); a rate change can be requested during
  the start; lanes align on the same ordered set after a core reset, with a
  window and a retry in the deskew; the RX drain waits for delivery once the
  EIOS has arrived and discards what is left; ordered sets are scrambled by
  the PCIe Base Specification's rules; at 2.5 GT/s the lanes frame on TS1
  and TS2 as well as on EIEOS.
* Six more defects at the ports mended, each with a check in the bench that
  fails on layout F's RTL (runs/21): the RX drain ends when lanes are out of
  step after a lost lock or an overflow, discarding the words that can no
  longer leave in order; once every EIOS is in, the stall allowance runs
  out, so a link layer that stalls as allowed must take the rest; a change to
  the rate in force with locked lanes ends; a lane frames only on a set it
  took whole; the window's expiry yields to a release in the same cycle; TX
  sends the DC Balance Symbols of TS1 and TS2 at 128b/130b.
* Five more defects at the ports mended, each with a check in the bench that
  fails on layout G's RTL (runs/22): the re-arm now comes when RX runs again
  and every mark made before it is dropped, so lanes align only on a set
  received whole at the new rate after step 5 began; an EIOS counts for a
  drain only once it follows the lane's framing set; a quad whose go a core
  reset cuts short changes back, so every quad keeps one rate; the alignment
  window times the word that ends each framing set, so SKP sets after it no
  longer count, and at 2.5 GT/s with 18 ns of skew and SKP sets of one and
  five SKP lanes start on one set, at RTL and at gate level; the TX DC balance
  runs to 511 either way.
* The top's `core_clk` skew: 33.5 ps at SS in the flow (50.1 ps on layout H,
  61.9 ps on layout G). The RAM read gates are ICGx6p67 (runs/22).
* Setup at SS of 45 of the 48 AHB-Lite input registers, each within a window
  of 6 to 9 ps between setup and hold that the derates on both clock paths
  leave at SS: their leaf is driven through two RVT buffers from five levels
  above the tree's leaf buffer, near the mean arrival at SS and before it at
  FF, and the threshold voltages of their hold buffers are chosen at SS on
  the routed layout (runs/23). Layout H missed on all 48, by up to 49.1 ps.
* The TX crossbar's first registers stand in an 18 um band across the middle
  of the logic column, so that every path to either of their output
  registers, reversed or not, is at most half the column long (runs/20).
* In shift the fabric tree is brought near the mean arrival of both trees by
  delay buffers on its test mux's `scan_clk` input, so that hold repair no
  longer costs the south feed-through outputs their setup in high (runs/20).
* The top's routed setup repair keeps 10 ps in hand for the long wires that
  sign-off reads slower than the flow (runs/20).
* The alignment window swept at every rate: Gen1 and Gen2 in runs/19, Gen3 to
  Gen6 with 17,280 core resets in runs/20, each aligned, with one retry at
  most (the window then timed the marked word; not swept again on layout H).
* The layout check holds blocks to the grid of their pins' tracks, and
  reports overlapping regions and members outside their region; its own
  cases pass (runs/20).
* `make views` and `make phy-view` built every hand-off view and the PHY view
  from layout H (runs/22); not run on layout I.
* The quad from RTL to GDS at its outline of RTL freeze, its views written
  one corner a session from the routed layout (runs/22).
* The top's layout to GDS with no router violation, equivalent to the RTL,
  with every scan chain shifting, meeting hold at every corner in all three
  modes and setup outside three AHB-Lite input registers, with sign-off's DRC
  and placement checks passing (runs/23).
* The top's IR drop is taken with 1.5 mW in each RAM, the requirements'
  assumption, added by sign-off's power table to the workload's (runs/19).
* Each row of `signoff/pending` is keyed by the sign-off items that fail,
  and the layout check passes a slack finding under a row only within the
  row's bound of endpoints and worst slack (runs/19); flow-only findings
  stand in `flow/layout_pending` (runs/21).
* The feed-through's rank registers stand in their bits' columns with their
  inverters and port buffers, so that its held M7 wires run straight over the
  quads (runs/18).
* The flow's shift sessions read each quad's scan clock latency after their
  parasitics, and the routed ECO holds the quads' chain inputs to 75 ps in
  shift (runs/16, runs/18).
* Each north feed-through input has a port buffer at its rank 1 register,
  and the drivers of the longest held feed-through wires are sized for the
  slew that sign-off reads there (runs/16).
* `scan_mode` reaches each quad from a planned driver beside its pin.
* `make signoff` from a clean checkout rebuilds both levels bit for bit and
  runs both whole sign-offs (runs/23).
* Each session of the routed ECO routes again any net that the wiring check
  finds with a ring or an open, which the router does not count as a
  violation (runs/17).
* The shift constraints clock each quad late by the tree's arrival at its
  `scan_clk` pin, with `pipe<k>_pclk` forwarded as in the functional modes
  (runs/13, runs/15).
* Flat timing gives each quad copy its own exceptions, and fails on a copy
  without them (runs/11).
* Own checks, each seen to fail on a bad input: four-state reset simulation,
  floorplan and scan rules, scan shift through every chain of a final
  netlist, equivalence of each final netlist with the RTL, the layout rule
  check held against `signoff/pending`, flat timing, the clock tree and
  gating report (every gate, runs/12), the utilization and SLVT report, the
  port buffers behind the top's PIPE ports, the rate-change trace (runs/10),
  the PHY view and the CI scheduler.
* CI on a clean clone: 24 of 24 steps in 39.9 minutes on 11 cores beside
  the sign-off (commit `242d3fb`), building final DEF files byte-equal to the
  signed-off ones (runs/23).
* The RTL is frozen at commit `d082cab`.

Open:

* The top's `core_clk` setup at SS on three AHB-Lite input registers,
  `phase_read`, `phase_write` and `ahb_hreadyout`: -25.5 ps in sign-off
  (-28.8 ps in the flow; met at TT). They take two to five of the bus's
  inputs through an AND5 gate, whose slowest input arrives 25 to 31 ps after
  its fastest at SS, more than the 6 to 9 ps window between setup and hold
  that the 460 ps budget leaves there (runs/23). An RTL that registers the
  bus's inputs before any gate was not tried; `ahb_hreadyout` also drives its
  output port, which sign-off meets by 1.2 ps at SS. Earlier attempts are in
  runs/13, runs/17 and runs/22.
* The flow's extraction reads the `ahb_hreadyout` output at -26.0 ps and
  seven more AHB-Lite input registers at up to -0.8 ps at SS, which sign-off
  meets at +1.2 ps and +1.7 ps or more; the layout check lists them from
  `flow/layout_pending` (runs/23). The AHB-Lite margins at SS are thin, and
  the routed tuning scores with sign-off's offsets from the flow measured on
  one layout.
* The quad's mutants: 25 of 30 caught against the bar of 26. Each survivor
  was traced: a descrambler mask that needs SKP bytes in the RX stream, the
  TX gearbox's placement of a word with no bytes, the reset value of one
  lane-active bit, bit 4 of a TX FIFO level that the room limit never lets
  the FIFO reach, and lane 3's RX FIFO read side kept out of a PIPE reset,
  whose stale words are never popped (a lane several words behind the others
  was not tried). None was shown at the ports, and the design and the draw
  were not changed (runs/22).
* Sign-off's port-buffer rule ends at the quads' abstracts, so it counts the
  2,528 PIPE ports wired straight to a quad pin as unbuffered. `make
  port-buffers-top` stands in and passes; the item stays open as a `tool:`
  row, tried again with signoff 1.6d on layouts H and I.
* The new checks are narrow in places (runs/22): the stale-mark case of the
  re-arm fails on layout G's RTL at one placement of the partner's training
  (a 4 ns window) and the link-down case at two of three; the core-reset
  sweep takes fixed offsets from the ports, which an RTL change of more than
  two cycles would move off the go; the window's case at 2.5 GT/s runs at one
  placement; the DC balance's swing stays below 511, so saturation itself is
  not reached; the link-down variant of the late EIOS is not run. A mutant
  of the gearbox's re-arm count compare survives in the top's control draw,
  so no check shows a frame end written before a re-arm being taken.
* The window holds for skew measured at the framing set's end; SKP ordered
  sets that the PHYs' elastic buffers deliver with different lengths before
  the framing set shift a lane's stream and count as skew. The margins at
  2.5 and 5 GT/s are thin (about 10 and 7 core cycles), and framing sets
  closer than 3, 6, 10 and 20 blocks at Gen3 to Gen6 are not told apart
  (runs/19).
* The bench's twelve runs take about 42 to 44 s together on a loaded
  machine, over the 40 s that sign-off asks for its gate-level and mutant
  repeats; two 4,096-cycle drains of the EIOS check cost most of the new time.
* One of the rate-change trace runs fails at 3 ns, before any traffic, from a
  random start in which a reset synchronizer sees no edge (runs/10); the
  trace was not run again on layouts H and I.

## Running it

The project needs the `signoff` command, the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD and KLayout, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command, which CI runs, is:

    make ci

It runs the bench at both levels, the mutants and coverage through `signoff`,
the four-state reset simulation, the flow through detailed routing, GDS and
views at both levels, equivalence, the scan shift, the layout rule check, the
quad's flat timing and clock report, the Vt report, the top's port buffers,
`signoff run --early` on each placed DEF and the floorplan rules, and ends
with a line
`N passed, N failed`. A `signoff` verdict of OPEN or PARTIAL counts as passed,
because every miss it reports is listed in `signoff/pending`. The top's first
pass routes whatever its slack at global route (`ROUTE_START_SLACK`), and its
misses are listed.

CI runs its steps side by side within 15 cores. The flow keeps its 8 threads,
so that layouts repeat bit for bit, and each check starts once the stage it
reads is built, so the quad's checks and the mutants run beside the top's
flow. The top's early sign-off, the longest step (about 18 minutes), starts
as soon as the top is placed, ahead of the top's flow, which then runs its 8
threads on the 5 or more cores left. Each step's log is in `build/ci/`. A step that fails, crashes or is
killed counts as failed, and so does every step that waits for it.

A whole sign-off of both levels is run by `make signoff`. It builds both
levels to GDS with the quad's views, then runs `signoff run -j 4 --record` on
the quad and after it on the top, whose `levels` check reads the quad's
report. Their output is kept in `build/signoff/lsp_quad.log` and
`build/signoff/lsp_top.log`. The top runs whatever the quad's verdict, and the
target fails unless both end `SIGNOFF PASS`. `make signoff-release` does the
same with `--release`, into `*_release.log`. After it, `make views` writes
each level's hand-off views from its routed layout into `build/views/<level>/`:
GDS, LEF, Liberty at SS, TT and FF, the final netlist, SPEF at SS and FF, and
the constraints of each mode as the timer applies them. The top's Liberty
takes the RAM's typical view at every corner.

Flow stages are make targets per level (`synth-quad`, `place-quad`,
`clock-quad`, `route-quad`, `final-quad`, `gds-quad`, and the same for `top`);
each writes `build/<level>/` and reruns only when the content of its inputs
changes. `make report-quad REPORT="final high FF"` times a saved stage. Make
`build/` a link to a folder outside the checkout before a long run.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; cell wrappers in `rtl/cells` |
| `model/`, `tb/` | reference model, PHY model and testbench |
| `tests/` | the four-state reset simulation, and bad inputs of the own checks in `tests/cases` |
| `constraints/` | one SDC per level and mode |
| `flow/` | floorplan, scan, placement, clock, routing, ECO and layout check scripts |
| `scripts/` | own checks and the CI script |
| `tools/` | tool calls, the synthesis script and tool versions |
| `signoff/`, `designs/`, `design.json` | sign-off configuration and locked limits |
| `runs/` | run table and records |
| `doc/` | specification, interface, review table, integration notes |
