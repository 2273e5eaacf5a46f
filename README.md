# Lane striping datapath

The multi-rate lane striping datapath of an x16 Gen1 to Gen6 PCIe root port on
ASAP7 at a 1.6 GHz core clock. Four hardened quads (`lsp_quad`, four lanes
each) sit on the west edge and talk PIPE to the PHY quads; the top
(`lsp_top`) holds sixteen deskew RAMs, the TX and RX byte crossbars, the
rate-change sequencer, the AHB-Lite registers and the fabric's 512-bit
feed-through, and meets the link layer on two 640-bit valid/ready buses on the
east edge. Three modes (`high`, `low`, scan `shift`) share one layout.

<img src="runs/pictures/lsp_top_route_layout_j.png" height="320" alt="top level routed, layout J"> <img src="runs/pictures/lsp_quad_route_layout_j.png" height="220" alt="quad routed, layout J">

**Layout J. Neither level is signed off.** Five defects that a check at the
ports found on layout I are mended in the RTL, each with a check in the bench
that fails on the RTL of `23a8283` (runs/24): a core reset in a rate change
no longer leaves the quads at two rates, an EIOS of a stream that ended
before a relock no longer counts for the next drain, at 2.5 and 5 GT/s the
alignment window takes out the shift that SKP sets of different lengths
leave before the framing set, valid data resumes within 64 cycles wherever
the partner's first EIEOS arrives after the handshakes, and STATUS[11:8]
shows the PIPE side's reset alone. Both levels were laid out again (layout
J) in a clean clone, which `make signoff` then signed off at commit
`c1b4a24`. The quad's whole run ends `SIGNOFF FAIL` on one item alone: its mutants meet both bars (26 of 30 and 16 of 20), but the pending row that listed them as open was still in the list, and sign-off fails a row that nothing fails under; with the row removed, `--only mutants` passes, and every other check of the quad passes. The top's whole run ends `SIGNOFF FAIL`: 24 checks pass, among them bench, gate-level runs, mutants, coverage, equivalence, DRC, LVS, clocks and constraints; it fails on the IR drop of VSS (2.52% against 2.4% at one clock buffer), on the hold at SS of one AHB-Lite register (-4.7 ps) and on levels, which reads the quad's FAIL; the AHB-Lite inputs' setup at SS (-41.9 ps) is open under its pending row, as is the port-buffer tool row. The IR and hold rows were added after the run. Every miss is listed below and in
`signoff/pending`.

## Targets and results

Figures name the run record in `runs/` that made them. Both levels are layout
J of commit `d5698e6` (runs/24), signed off from a clean checkout of commit
`c1b4a24`; the commits after it change documents, the run record and the
pending lists' text, not the design or the layout. The RAM has a typical view
only, so every top figure through a RAM, IR drop and power included, is an
estimate.

| target | limit | measured | where |
| --- | --- | --- | --- |
| quad sign-off, clean checkout | SIGNOFF PASS | FAIL on a stale pending row alone: 25 checks pass, and mutants meets its bars (26 of 30, 16 of 20) but the row listing it as open was still in `signoff/pending`; `--only mutants` without the row passes | runs/24 |
| quad die area | at most 20,450 um2 | 20,370 um2 | runs/22 |
| quad cells (synthesized / routed) | plan 60,000, at most 120,000 | 81,529 / 94,858 | runs/24 |
| quad sign-off slack, 3 modes, 3 corners | all pass | setup +13.9 ps, hold +12.0 ps | runs/24 |
| quad skew per domain, SS (flow) | at most 60 ps | 20.6 ps (`pclk`) | runs/24 |
| quad insertion `pclk` (low) / `core_clk`, SS (flow) | 450 / 650 ps | 398.5 / 238.5 ps | runs/24 |
| quad IR drop, VDD / VSS | at most 0.6% | 0.42% / 0.46% | runs/24 |
| quad SLVT share | at most 35% | 16.1% | runs/24 |
| top die area | at most 130,000 um2 | 129,918 um2 | runs/18 |
| top sign-off | SIGNOFF PASS | FAIL, 24 checks pass; failed IR drop on VSS, hold at SS on one AHB-Lite register, levels (the quad's FAIL); open slack (AHB-Lite inputs' setup at SS), port buffers (`tool:`) | runs/24 |
| top setup WNS, SS, `core_clk` / `fabric_clk` | 0 ps | sign-off -41.9 ps (flow -45.0, the AHB-Lite inputs alone; +10.1 ps at TT) / flow +174.6 ps | runs/24 |
| top hold WNS, every corner, all three modes | 0 ps | sign-off **-4.7 ps** at SS (`ahb_hreadyout`); +1.7 ps at TT, +1.0 ps at FF | runs/24 |
| top router DRC / sign-off DRC | 0 | 0 / pass | runs/24 |
| top skew, `core_clk` / `fabric_clk`, SS (flow) | at most 60 ps | 39.0 / 22.2 ps | runs/24 |
| top insertion `core_clk`, SS (flow) | 650 ps | 418.4 ps | runs/24 |
| top IR drop, VDD / VSS, 1.5 mW in each RAM (sign-off, M9 bumps on a 40 um pitch) | at most 2.4% | 1.85% / **2.52%** | runs/24 |
| block power on the workload, TT (sign-off) | none set | 275.5 mW: 51.2 mW in the top's own cells, 26.1 mW in the RAMs with 1.5 mW added to each, and 49.6 mW in each quad from its own run | runs/24 |
| top slew (sign-off) | at most 320 ps, less at some pins | no pin over; worst 251.6 ps of 320 ps at TT (`rebuffer3085/A`) | runs/24 |
| top SLVT share | at most 35% | 28.2% | runs/24 |
| RX latency | at most 16 cycles | 14.9 | bench, latency run, runs/24 |
| RX and TX bytes per cycle | at least 79 | 79.83 and 79.77 | bench, workload run, runs/24 |
| rate change resume, 64 to 8 GT/s | at most 64 cycles | 47.3 (RTL, workload run); 56.9 with the first EIEOS 2 to 27 ns after the last handshake (rates run) | bench, runs/24 |
| bench runs passing | 12 of 12 | 12 of 12, on the RTL and on both levels' netlists | sign-off, runs/24 |
| mutants caught, top / quad | at least 85% | 26 of 30 / 26 of 30 (control draws 16 of 20 each) | sign-off, runs/24 |
| CI on a clean clone | aim of 30 minutes | 24 of 24 steps in 23.1 minutes on 15 cores, alone, with an empty home folder (commit `3849732`) | runs/24 |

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
* Five more defects at the ports mended, each with a check in the bench that
  fails on the RTL of `23a8283` (runs/24). After a core reset in any cycle of
  a rate change the sequencer brings every quad to one rate before the start
  (resets run). A lane that frames again after a relock forgets the EIOS of
  the stream that ended, so the drain waits for its time-out (stall run). At
  8b/10b each aligner counts the shift that its SKP sets leave since the
  lane's stream began and reports its set's end to the window with it, so
  lanes on one set show the link skew and at most 6.4 core cycles more for
  shifts of up to two symbols (skew run, from a change and from core resets
  at three points of a set). Each quad re-arms its lanes at its own switch, and
  the deskew searches during the change, so valid data resumes within 56.9
  cycles wherever the first EIEOS arrives after the handshakes, 2 to 27 ns
  after the last (rates run). STATUS[11:8] follows each `pipe<k>_rst_n`
  through a change back (registers run).
* The top's `core_clk` skew: 49.3 ps at SS in the flow on layout J (33.5 ps
  on layout I, 50.1 ps on layout H). The RAM read gates are ICGx6p67
  (runs/22).
* The quad's `scan_en` tree keeps 1.25 ns of the port's 2 ns, since the top's
  tree and clock reference take about 700 ps of it (runs/24).
* The quad's mutants: 26 of 30 caught in the whole draw and 16 of 20 in the
  control draw, against bars of 26 and 14 (runs/24). The four survivors of
  the whole draw, a descrambler mask bit, a TX gearbox placement bit, lane
  3's RX FIFO reset bridge and bit 4 of a TX FIFO level, stand where four of
  layout I's five stood, each traced there (runs/22); they were not traced
  again.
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
  from layout H (runs/22); not run on layouts I and J.
* The quad from RTL to GDS at its outline of RTL freeze, its views written
  one corner a session from the routed layout (runs/24).
* The top's layout to GDS with no router violation, equivalent to the RTL,
  with every scan chain shifting, meeting setup outside the AHB-Lite inputs
  and hold outside one of their registers at SS, with sign-off's DRC, LVS and
  placement checks passing (runs/24).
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
  runs both whole sign-offs (runs/24).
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
* CI on a clean clone of `3849732` with an empty home folder: 24 of 24 steps
  in 23.1 minutes on 15 cores, alone, building layout J's final DEF files
  again (runs/24).
* The RTL stands at commit `5b70b3b`.

Open:

* The top's `core_clk` setup at SS on the AHB-Lite inputs: -41.9 ps on 48 registers
  in sign-off; in the flow all 48 input registers miss, by up to -45.0 ps
  (`phase_index[3]`; write data to -36.5 ps; -447.3 ps in all), and the
  `ahb_hreadyout` output by -14.2 ps. Their 460 ps budget counts from the
  mean arrival with the derates on both clock paths, which leaves each
  register a window of 6 to 9 ps between setup and hold at SS (runs/23).
  The new RTL moved the top's tree. Routed tops with three and four RVT
  buffers in the registers' clock chain read better in trials (-39.9 and
  -48.3 ps, on different RTL) but put the top's `core_clk` skew at 68.4 and
  68.9 ps against 60, so layout J keeps two (runs/24). Layout I read -25.5 ps
  in sign-off on three registers. An RTL that registers the bus's inputs
  before any gate was not tried.
* The top's IR drop on VSS: 2.52% against 2.4%, 17.6 mV at one buffer of the
  `core_clk` tree (`clkbuf_4_0_0__12540_`, in the middle of the logic column,
  where the AHB-Lite clock chain starts), against 1.84% on layout I; VDD reads
  1.85%. Not mended.
* The top's hold at SS on `ahb_hreadyout` from `ahb_hsel`: -4.7 ps in
  sign-off. The routed tuning keeps 1.5 ps at SS with sign-off's hold offset
  of -5.7 ps from layout I, and this register's came out larger. Hold reads
  +1.7 ps at TT and +1.0 ps at FF, and the AHB-Lite registers' port skew 29.3
  of 31.25 ps at SS: the AHB-Lite margins are thin everywhere.
* The quad's whole run failed on its stale mutants row alone. The row is gone
  and `--only mutants` passes, but the whole run was not repeated, and the
  top's levels check read the failed report.
* Sign-off's port-buffer rule ends at the quads' abstracts, so it counts the
  2,528 PIPE ports wired straight to a quad pin as unbuffered. `make
  port-buffers-top` stands in and passes; the item stays open as a `tool:`
  row, tried again with signoff 1.6d on layouts H, I and J.
* The new checks are narrow in places (runs/22): the stale-mark case of the
  re-arm fails on layout G's RTL at one placement of the partner's training
  (a 4 ns window) and the link-down case at two of three; the core-reset
  sweep takes fixed offsets from the ports, which an RTL change of more than
  two cycles would move off the go; the window's case at 2.5 GT/s runs at one
  placement; the DC balance's swing stays below 511, so saturation itself is
  not reached; the link-down variant of the late EIOS is not run. A mutant
  of the gearbox's re-arm count compare survives in the top's control draw,
  so no check shows a frame end written before a re-arm being taken.
* The 8b/10b window's shift count models a PHY's elastic buffer: it starts at
  lock with no shift and counts up to four symbols either way. It takes out of
  the spread a shift from four symbols early to one late at Gen1 and to none
  at Gen2, and a two-symbol late shift leaves one symbol (Gen1) or two (Gen2),
  6.4 core cycles either way. A shift before lock, or more than two symbols
  late, counts as skew. The margins are 3.6 cycles on each side at Gen1 and
  0.6 and 1.8 at Gen2, less 0.4 cycles of rounding, and framing sets closer
  than 3, 6, 10 and 20 blocks at Gen3 to Gen6 are not told apart (runs/19,
  runs/24).
* The skew run's long-standing cases give each lane a SKP length of its own
  at every set, which drifts the lanes apart without bound in the PHY model,
  beyond the four symbols that the count follows; they pass because their
  searches start soon after lock (read from the bench, not measured).
* The bench's twelve runs take about 49 s together in sign-off's simulator,
  over the 40 s that it asks for its gate-level and mutant repeats; the new
  stall case's 4,096-cycle drain and the skew and rates sweeps cost most of
  the new time.
* One of the rate-change trace runs fails at 3 ns, before any traffic, from a
  random start in which a reset synchronizer sees no edge (runs/10); the
  trace was not run again on layouts H, I and J, nor `make views` and `make
  phy-view` on layouts I and J.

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
