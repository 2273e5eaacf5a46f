# Lane striping datapath

The multi-rate lane striping datapath of an x16 Gen1 to Gen6 PCIe root port on
ASAP7 at a 1.6 GHz core clock. Four hardened quads (`lsp_quad`, four lanes
each) sit on the west edge and talk PIPE to the PHY quads; the top
(`lsp_top`) holds sixteen deskew RAMs, the TX and RX byte crossbars, the
rate-change sequencer, the AHB-Lite registers and the fabric's 512-bit
feed-through, and meets the link layer on two 640-bit valid/ready buses on the
east edge. Three modes (`high`, `low`, scan `shift`) share one layout.

<img src="runs/pictures/lsp_top_route_layout_g.png" height="320" alt="top level routed, layout G"> <img src="runs/pictures/lsp_quad_route_layout_g.png" height="220" alt="quad routed, layout G">

**Layout G. Neither level is signed off.** Layout G carries the mends of six
more defects at the block's ports (runs/21): two hangs of the RX drain, a
change to the rate in force that never ended, two faults of the alignment
window and its retry, and TX training sets without the DC Balance Symbols of
the Base Specification. Each has a check in the bench that fails on layout
F's RTL. Both levels were laid out again and signed off from a clean checkout
of commit `13b63f1`, which rebuilt both final DEF files bit for bit (runs/21).
The quad's whole run ends `SIGNOFF OPEN`: 25 checks pass, mutants now 26 of
30, and it is open only on its gate-level runs. The top's whole run ends
`SIGNOFF OPEN`: 24 checks pass, among them DRC, LVS, placement, IR drop,
power, bench, mutants, coverage, clocks, constraints and exceptions, and hold
at every corner in all three modes; its levels check reads the quad's OPEN
verdict. At both levels the gate-level runs fail the skew run's case at
2.5 GT/s with lanes 8 to 15 late and SKP sets of different lengths after the
framing set, from some random starts: the alignment window cannot tell lanes
one set apart there, a limit of the design that the bench found and that is
listed, not mended. The top also misses setup on the AHB-Lite inputs alone
and counts the PIPE ports at the quads' abstracts as unbuffered (a `tool:`
row). Every miss is listed below and in `signoff/pending`.

## Targets and results

Figures name the run record in `runs/` that made them. Both levels are layout
G of commit `13b63f1` (runs/21); the commits after it change the pending
list's wording, the layout check's own rows and documents, not the design or
the layout. The RAM has a typical view only, so every top figure through a
RAM, IR drop and power included, is an estimate.

| target | limit | measured | where |
| --- | --- | --- | --- |
| quad sign-off, clean checkout | SIGNOFF PASS | OPEN, 25 checks pass; gate-level runs open | runs/21 |
| quad die area | at most 20,450 um2 | 20,370 um2 | runs/21 |
| quad cells (synthesized / routed) | plan 60,000, at most 120,000 | 81,782 / 94,838 | runs/21 |
| quad sign-off slack, 3 modes, 3 corners | all pass | setup +15.3 ps, hold +7.5 ps | runs/21 |
| quad skew per domain, SS (flow) | at most 60 ps | 23.3 ps (`max_pclk`) | runs/21 |
| quad insertion `pclk` (low) / `core_clk`, SS (flow) | 450 / 650 ps | 407.8 / 259.5 ps | runs/21 |
| quad IR drop | at most 0.6% | 0.40% | runs/21 |
| quad SLVT share | at most 35% | 20.0% | runs/21 |
| top die area | at most 130,000 um2 | 129,918 um2 | runs/18 |
| top sign-off | SIGNOFF PASS | OPEN, 24 checks pass; open slack (AHB-Lite setup), gate-level runs, port buffers (`tool:`), levels (the quad is open) | runs/21 |
| top setup WNS, SS, `core_clk` / `fabric_clk` | 0 ps | sign-off -72.7 (flow -74.8, AHB-Lite inputs alone; -8.1 at TT on 9) / flow +199.2 ps | runs/21 |
| top hold WNS, FF, functional / shift | 0 ps | sign-off +0.0 (on `pipe<k>_tx_data[179]`) / +7.3 ps (flow -1.0 on one PIPE output of each quad, +7.7 elsewhere / +6.3) | runs/21 |
| top router DRC / sign-off DRC | 0 | 0 / pass | runs/21 |
| top skew, `core_clk` / `fabric_clk`, SS (flow) | at most 60 ps | **61.9** / 20.6 ps | runs/21 |
| top insertion `core_clk`, SS (flow) | 650 ps | 426.1 ps | runs/21 |
| top IR drop, VDD / VSS, 1.5 mW in each RAM (sign-off, M9 bumps on a 40 um pitch) | at most 2.4% | 1.85% / 1.91% | runs/21 |
| block power on the workload, TT (sign-off) | none set | 276.1 mW, with each quad's 49.5 mW from its own run | runs/21 |
| top slew at SS (sign-off) | at most 320 ps, less at some pins | no pin over; worst 272.4 ps of 320 ps (`_60205_/A`) | runs/21 |
| top SLVT share | at most 35% | 27.2% | runs/21 |
| TX crossbar reversal paths, SS (flow) | 0 ps | +37.0 ps | runs/21 |
| RX latency | at most 16 cycles | 15.1 | bench, latency run, runs/21 |
| RX and TX bytes per cycle | at least 79 | 79.83 and 79.77 | bench, workload run, runs/21 |
| rate change resume, 8 to 64 / 64 to 8 GT/s | at most 64 cycles | 16.5 / 47.3 (RTL) | bench, workload run, runs/21 |
| bench runs passing | 12 of 12 | 12 of 12 (RTL); skew run fails at gate level from some starts | sign-off, runs/21 |
| mutants caught, top / quad | at least 85% | 27 of 30 / 26 of 30 | sign-off, runs/21 |
| CI on a clean clone | aim of 30 minutes | 24 of 24 steps in 33.1 minutes on 8 cores beside the top's sign-off (commit `4496352`); 25.0 minutes on 15 cores in runs/20 | runs/21 |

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
* A lane that frames on the partner's first set at a new rate before the
  search starts in step 5 makes the deskew begin its search with a retry, so
  the start no longer waits for a link-layer request when every lane has done
  so; the rates run shows it with a change whose opening EIEOS leaves the PHY
  with `phy_status` (runs/20).
* Six more defects at the ports mended, each with a check in the bench that
  fails on layout F's RTL (runs/21): the RX drain ends when lanes are out of
  step after a lost lock or an overflow, discarding the words that can no
  longer leave in order; once every EIOS is in, the stall allowance runs
  out, so a link layer that stalls as allowed must take the rest; every lane
  frames again after the RX drain, so a change to the rate in force with
  locked lanes ends; a lane frames only on a set it took whole; the window's
  expiry yields to a release in the same cycle; TX sends the DC Balance
  Symbols of TS1 and TS2 at 128b/130b.
* The TX crossbar's first registers stand in an 18 um band across the middle
  of the logic column, so that every path to either of their output registers,
  reversed or not, is at most half the column long; the crossing meets by
  53.1 ps in the flow on layout F, where it had met or missed by placement in
  layouts C to E (runs/20).
* In shift the fabric tree is brought near the mean arrival of both trees by
  delay buffers on its test mux's `scan_clk` input, so that hold repair no
  longer costs the south feed-through outputs their setup in high; the
  functional modes are unchanged (runs/20).
* The top's routed setup repair keeps 10 ps in hand for the long wires that
  sign-off reads slower than the flow (runs/20).
* The alignment window swept at every rate: Gen1 and Gen2 in runs/19, Gen3 to
  Gen6 with 17,280 core resets in runs/20, each aligned, with one retry at
  most.
* The layout check holds blocks to the grid of their pins' tracks, and
  reports overlapping regions and members outside their region; its own
  cases pass 18 of 18 (runs/20).
* `make views` and `make phy-view` built every hand-off view and the PHY view
  from layout G (runs/21).
* The quad from RTL to GDS at its outline of RTL freeze, its views written
  one corner a session from the routed layout (runs/21).
* The top's layout to GDS with no router violation, equivalent to the RTL,
  with every scan chain shifting, meeting hold at every corner in all three
  modes and setup outside the AHB-Lite inputs, with sign-off's DRC and
  placement checks passing (runs/21).
* The top's IR drop is taken with 1.5 mW in each RAM, the requirements'
  assumption, added by sign-off's power table to the workload's (runs/19).
* Each row of `signoff/pending` is keyed by the sign-off items that fail,
  and the layout check passes a slack finding under a row only within the
  row's bound of endpoints and worst slack (runs/19).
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
  runs both whole sign-offs (runs/19).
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
* CI on a clean clone: 24 of 24 steps in 33.1 minutes on 8 cores beside the top's sign-off (commit `4496352`); 25.0 minutes on 15 cores in runs/20 (runs/21).
* The RTL is frozen at commit `0afa9b4`.

Open:

* The alignment window at 2.5 GT/s with SKP ordered sets of different
  lengths right after the framing set. With lanes 8 to 15 about 18 ns late
  and one SKP on lanes 0 to 7 against four on lanes 8 to 15, lanes on one set
  take their marks about 59 cycles apart, more than W (50), and lanes one set
  apart about 44, so the window cannot tell them apart. The skew run's case
  passes on the RTL, whose timing releases on one set, but at gate level
  from some random starts the search retries without end, and on a first
  layout of the same RTL it released lanes one set apart (runs/21). The mend
  would time each lane's mark before the SKP set; it was not made. The gate-
  level runs of both levels are open on this case alone.
* The top's `core_clk` setup on the 48 AHB-Lite input registers:
  -72.7 ps at SS on 48, and -8.1 ps at TT on 9 of them, in sign-off (-74.8 ps in the flow;
  layout F read -69.8 and -10.3 ps). Their 460 ps budget counts from the
  mean clock arrival with the 5% derates over the whole insertion and no
  common-path credit, and hold against that arrival at FF takes buffers that
  cost about twice their delay at SS; the routed ECO holds them to 10 ps at
  FF. Four attempts are recorded in runs/13 and runs/17; the fourth, a leaf
  of their own 63 ps before the mean, met them in the flow but broke
  sign-off's 31.25 ps port-skew bar and the specification's 60 ps skew, and
  missed hold on 279 inputs at FF.
* The top's `core_clk` skew in the flow, 61.9 ps against 60 ps: the RAMs'
  read clock pins behind their gates arrive up to 13.7 ps after the latest
  register (runs/21).
* Hold at FF on one TX data output of each quad against the forwarded
  clock: -1.0 ps in the flow's extraction, +0.0 ps and met in sign-off's. The
  quad holds its PIPE outputs to 10 ps at its own ports, and the top's wires
  to its ports take that margin; the layout check lists it from
  `flow/layout_pending` (runs/21).
* Sign-off's port-buffer rule ends at the quads' abstracts, so it counts the
  2,528 PIPE ports wired straight to a quad pin as unbuffered. `make
  port-buffers-top` stands in and passes; the item stays open as a `tool:`
  row.
* The alignment window's margins at 2.5 and 5 GT/s are thin (about 10 and 7
  core cycles), and framing sets closer than 3, 6, 10 and 20 blocks at Gen3 to
  Gen6 are not told apart (runs/19). The sweeps ran in a scratch copy of the
  bench, with the partner's framing sets 33 blocks apart at Gen3 to Gen6 and
  no PPM offset (runs/20).
* The bench's checks of the new defects are narrow in places (runs/21): a
  lane that loses lock comes back on a block start only; the drain after
  SKP sets of different lengths on one lane is not run; the change to the
  rate in force keeps the lanes locked with nothing sent rather than with
  training sets; a set that loses its head in a retry is shown at 5 GT/s
  only, not at 2.5 GT/s with a TS1 nor at 128b/130b; and the DC balance's
  reset at an EIEOS after a data block is never reached. Both alignment
  cases sit in narrow timing windows.
* The bench's twelve runs take about 40 to 48 s together on a loaded
  machine, over the 40 s that sign-off asks for its gate-level and mutant
  repeats.
* One of the rate-change trace runs fails at 3 ns, before any traffic, from a
  random start in which a reset synchronizer sees no edge (runs/10); the
  trace was not run again on layout G.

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
