# Lane striping datapath

The multi-rate lane striping datapath of an x16 Gen1 to Gen6 PCIe root port on
ASAP7 at a 1.6 GHz core clock. Four hardened quads (`lsp_quad`, four lanes
each) sit on the west edge and talk PIPE to the PHY quads; the top
(`lsp_top`) holds sixteen deskew RAMs, the TX and RX byte crossbars, the
rate-change sequencer, the AHB-Lite registers and the fabric's 512-bit
feed-through, and meets the link layer on two 640-bit valid/ready buses on the
east edge. Three modes (`high`, `low`, scan `shift`) share one layout.

<img src="runs/pictures/lsp_top_route_layout_d.png" height="320" alt="top level routed, layout D"> <img src="runs/pictures/lsp_quad_route.png" height="220" alt="quad routed">

**Release 1.1. The quad is signed off; the top is not.** `make signoff`
from a clean checkout of commit `22adb08`, the release commit, rebuilt both
levels bit for bit and ran both whole sign-offs (runs/18): the quad ends
`SIGNOFF PASS` (26 checks pass; the lock check has nothing to compare in a
bare clone), and the top ends `SIGNOFF OPEN` (26 checks pass, among them
DRC, LVS, IR drop, power, bench, gate-level runs, mutants, clocks,
constraints and exceptions; hold passes at every corner in all three modes).
The top misses setup on the 48 AHB-Lite input registers alone (-63.5 ps at
SS, -1.7 ps at TT on one of them), and sign-off's port-buffer rule counts the
PIPE ports at the quads' abstracts (a `tool:` row). Both are listed below and
in `signoff/pending`. Release 1.1 differs from release 1.0 (commit `f9565b3`,
runs/17) in the top's layout only: layout D stands the feed-through's rank
registers in their bits' columns, and the top's flow takes under 5 minutes
where it took 39.

## Targets and results

Figures name the run record in `runs/` that made them. The quad's layout is
that of commit `50d6983` (runs/09), signed off again at `11e8543` (runs/13),
with the release bars in runs/16 and runs/17, and from clean checkouts of
`f9565b3` (runs/17) and `22adb08` (runs/18); the top's layout is layout D of
commit `22adb08`, which a clean checkout rebuilt bit for bit and signed off
in runs/18. Sign-off figures below are from that run unless another record
is named. The
RAM has a typical view only, so every top figure through a RAM, IR drop and
power included, is an estimate.

| target | limit | measured | where |
| --- | --- | --- | --- |
| quad sign-off, release bars, clean checkout | SIGNOFF PASS | PASS, 27 checks | runs/17 |
| quad sign-off, clean checkout | SIGNOFF PASS | PASS, 26 checks | runs/18 |
| quad die area | at most 20,450 um2 | 20,370 um2 | runs/13 |
| quad cells (synthesized / routed) | plan 60,000, at most 120,000 | 77,289 / 89,929 | runs/09 |
| quad sign-off slack, 3 modes, 3 corners | all pass | setup +9.1 ps, hold +12.4 ps | runs/13 |
| quad skew per domain, SS | at most 60 ps | 21.5 ps (`max_pclk`) | runs/09 |
| quad insertion `pclk` (low) / `core_clk`, SS | 450 / 650 ps | 385.5 / 233.4 ps | runs/09 |
| quad IR drop | at most 0.6% | 0.42% | runs/13 |
| quad SLVT share | at most 35% | 8.1% | runs/09 |
| top die area | at most 130,000 um2 | 129,918 um2 | runs/18 |
| top sign-off | SIGNOFF PASS | OPEN, 26 checks pass | runs/18 |
| top setup WNS, SS, `core_clk` / `fabric_clk` | 0 ps | sign-off -63.5 (flow -76.3, AHB-Lite inputs alone; -1.7 at TT) / flow +90.1 ps | runs/18 |
| top hold WNS, FF, functional / shift | 0 ps | sign-off +0.3 / +9.5 ps (flow +10.0 / +9.1) | runs/18 |
| top router DRC / sign-off DRC | 0 | 0 / pass | runs/18 |
| top skew, `core_clk` / `fabric_clk`, SS (flow) | at most 60 ps | 51.5 / 22.6 ps | runs/18 |
| top insertion `core_clk`, SS (flow) | 650 ps | 401.9 ps | runs/18 |
| top IR drop, VDD / VSS (sign-off, M9 bumps on a 40 um pitch) | at most 2.4% | 1.67% / 1.72% | runs/14, runs/18 |
| top slew at SS (sign-off) | at most 320 ps, less at some pins | no pin over; closest 210.4 ps of 244.7 ps (`u_quad3/scan_in[3]`) | runs/18 |
| top SLVT share | at most 35% | 21.3% | runs/18 |
| RX latency | at most 16 cycles | 15.10 | bench, latency run |
| RX and TX bytes per cycle | at least 79 | 79.79 and 79.80 | bench, workload run |
| rate change resume, 8 to 64 / 64 to 8 GT/s | at most 64 cycles | 16.5 to 17.5 / 46.7 | runs/10 |
| bench runs passing | 12 of 12 | 12 of 12 | sign-off, runs/18 |
| mutants caught, top / quad | at least 85% | 26 of 30 / 26 of 30 | sign-off, runs/18 / runs/13 |
| CI on a clean clone, 15 cores | aim of 30 minutes | 22.7 minutes, 24 of 24 steps | runs/18 |

## What is closed and what is open

Closed:

* Specification, interface, review table with every finding's test, and
  integration notes in `doc/`, with the outline and the IR split of the
  limits at RTL freeze in the specification's floorplan and power sections.
* The whole RTL at full size, the reference model and the twelve-run bench,
  all of whose runs pass, on RTL and on both levels' netlists from every
  random start; line and branch coverage passes in sign-off.
* The quad from RTL to GDS, its views written one corner a session from the
  routed layout, and signed off by a whole run against the limits at RTL
  freeze (runs/13).
* The top's layout to GDS with no router violation, equivalent to the RTL,
  with every scan chain shifting, meeting hold at every corner in all three
  modes and setup outside the AHB-Lite inputs, with its IR drop within its
  2.4% and sign-off's DRC passing (runs/14, runs/18).
* The feed-through's rank registers stand in their bits' columns with their
  inverters and port buffers, so that its held M7 wires run straight over the
  quads: the crowded spot at the east end of the channel between quads 1 and
  2 is gone, the top's detailed routing takes 28 s where it took 18 minutes,
  and the longest held wire is 138 um (runs/18).
* CI takes 22.7 minutes on a clean clone, within the aim of 30 (runs/18).
* The flow's shift sessions read each quad's scan clock latency after their
  parasitics, and the routed ECO holds the quads' chain inputs to 75 ps in
  shift; flat timing in shift passes at SS and FF (runs/18). In `high` and
  `low` flat timing fails on the 48 AHB-Lite inputs alone, as sign-off does.
* Each north feed-through input has a port buffer at its rank 1 register,
  and the drivers of the longest held feed-through wires are sized for the
  slew that sign-off reads there (runs/16).
* `scan_mode` reaches each quad from a planned driver beside its pin.
* `make signoff` from a clean checkout of the release commit rebuilds both
  levels bit for bit and runs both whole sign-offs; `make views phy-view`
  then writes every hand-off view and the PHY view from that checkout
  (runs/17, runs/18).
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
* The RTL is frozen at commit `b2f537f`.

Open:

* The top's `core_clk` setup on the 48 AHB-Lite input registers: -63.5 ps at
  SS, and -1.7 ps at TT on one of them, in sign-off (-76.3 ps in the flow;
  release 1.0 read -63.6 and -5.1 ps). Their 460 ps
  budget counts from the mean clock arrival with the 5% derates over the
  whole insertion and no common-path credit, and hold against that arrival
  at FF takes buffers that cost about twice their delay at SS; the routed
  ECO holds them to 10 ps at FF, since sign-off's parasitics read hold up to
  10 ps worse than the flow's (+0.3 ps in sign-off on layout D), which costs
  about 18 ps of their setup. Four
  attempts are recorded in runs/13 and runs/17. The fourth put the 45
  registers fed straight from a port on a leaf of their own, 63 ps before the
  mean arrival: the flow met them (-4.4 ps at worst, -42.9 ps on the three
  decode registers), but sign-off holds port registers within 31.25 ps of the
  mean, the specification holds a domain's skew to 60 ps (the flow read
  116.1 ps), and 279 inputs, 277 of them the link layer's TX inputs, missed
  hold at FF in sign-off, so it was taken back out.
* Sign-off's port-buffer rule ends at the quads' abstracts, so it counts the
  2,528 PIPE ports wired straight to a quad pin as unbuffered. `make
  port-buffers-top` stands in and passes; the item stays open as a `tool:`
  row.
* The TX crossbar's first registers are placed freely. Held at their lane
  slots in runs/13 they crowded routing and cost the tree a level; tried
  again on layout D, they cost neither and met the TX crossing, but stood as
  a wall across the logic column and two reversed RX paths missed by 4.7 and
  2.2 ps in the flow, so they were not taken. The crossing met in layouts C
  and D, from different flow changes, and stays placement-dependent
  (runs/13, runs/16, runs/18).
* One of the thirteen rate-change trace runs fails at 3 ns, before any
  traffic, from a random start in which a reset synchronizer sees no edge
  (runs/10).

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
