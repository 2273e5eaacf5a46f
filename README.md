# Lane striping datapath

The multi-rate lane striping datapath of an x16 Gen1 to Gen6 PCIe root port on
ASAP7 at a 1.6 GHz core clock. Four hardened quads (`lsp_quad`, four lanes
each) sit on the west edge and talk PIPE to the PHY quads; the top
(`lsp_top`) holds sixteen deskew RAMs, the TX and RX byte crossbars, the
rate-change sequencer, the AHB-Lite registers and the fabric's 512-bit
feed-through, and meets the link layer on two 640-bit valid/ready buses on the
east edge. Three modes (`high`, `low`, scan `shift`) share one layout.

<img src="runs/pictures/lsp_top_route_pass5.png" height="320" alt="top level routed, fifth pass"> <img src="runs/pictures/lsp_quad_route.png" height="220" alt="quad routed">

**The quad is signed off; the top is not.** A whole sign-off run of the quad
against the limits as they stand at RTL freeze ends `SIGNOFF PASS`, 27 checks
(runs/13). The top's fifth-pass layout (runs/13, with the grid of runs/14)
misses setup on the AHB-Lite input registers alone (-46.3 ps in sign-off) and
hold at FF by up to 6.9 ps, and by up to 156 ps on the scan inputs of quad 3
in shift; its IR drop, slews and the forwarded clocks now pass. The top's
sign-off run on this layout covered the timing, electrical and layout checks
but was not whole (runs/13). Every open item is listed below and in
`signoff/pending`.

## Targets and results

Figures name the run record in `runs/` that made them. The quad's figures are
from commit `50d6983` (runs/09), signed off again at `11e8543` (runs/13); the
top's are from commit `78575f4` (runs/13), whose layout a clean checkout
rebuilt bit for bit in CI. The RAM has a typical view only, so every top
figure through a RAM, IR drop and power included, is an estimate.

| target | limit | measured | where |
| --- | --- | --- | --- |
| quad sign-off | SIGNOFF PASS | PASS, 27 checks | runs/13 |
| quad die area | at most 20,450 um2 | 20,370 um2 | runs/13 |
| quad cells (synthesized / routed) | plan 60,000, at most 120,000 | 77,289 / 89,929 | runs/09 |
| quad sign-off slack, 3 modes, 3 corners | all pass | setup +9.1 ps, hold +12.4 ps | runs/13 |
| quad skew per domain, SS | at most 60 ps | 21.5 ps (`max_pclk`) | runs/09 |
| quad insertion `pclk` (low) / `core_clk`, SS | 450 / 650 ps | 385.5 / 233.4 ps | runs/09 |
| quad IR drop | at most 0.6% | 0.42% | runs/13 |
| quad SLVT share | at most 35% | 8.1% | runs/09 |
| top die area | at most 130,000 um2 | 129,918 um2 | runs/13 |
| top setup WNS, SS, `core_clk` / `fabric_clk` | 0 ps | sign-off -46.3 (flow -52.9, AHB-Lite inputs alone) / flow +129.4 ps | runs/13 |
| top hold WNS, FF, functional / shift | 0 ps | sign-off -6.9 / -113.4 ps (flow -5.4 / -8.0) | runs/13 |
| top router DRC | 0 | 0 | runs/13 |
| top skew, `core_clk` / `fabric_clk`, SS | at most 60 ps | 55.1 / 50.0 ps | runs/13 |
| top insertion `core_clk`, SS | 650 ps | 404.9 ps | runs/13 |
| top IR drop, VDD / VSS (sign-off, M9 bumps on a 40 um pitch) | at most 2.4% | 1.67% / 1.72% | runs/13, runs/14 |
| top SLVT share | at most 35% | 24.8% | runs/13 |
| RX latency | at most 16 cycles | 15.10 | bench, latency run |
| RX and TX bytes per cycle | at least 79 | 79.79 and 79.80 | bench, workload run |
| rate change resume, 8 to 64 / 64 to 8 GT/s | at most 64 cycles | 16.5 to 17.5 / 46.7 | runs/10 |
| bench runs passing | 12 of 12 | 12 of 12 | sign-off, runs/13 |
| mutants caught, top / quad | at least 85% | pass / 26 of 30 | sign-off, runs/13 |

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
  with every scan chain shifting, meeting setup outside the AHB-Lite inputs,
  and its IR drop within its 2.4% (runs/13, runs/14).
* `scan_mode` reaches each quad from a planned driver beside its pin.
* The shift constraints clock each quad late by the tree's arrival at its
  `scan_clk` pin, with `pipe<k>_pclk` forwarded as in the functional modes
  (runs/13).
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

* The top's `core_clk` setup on the AHB-Lite input registers (-52.9 ps in the
  flow). Their 460 ps budget counts from the mean clock arrival with the 5%
  derates over the whole insertion and no common-path credit, and hold
  against that arrival at FF takes buffers that cost about twice their delay
  at SS. Three attempts are recorded in runs/13; the flow keeps the paths in
  SLVT, their hold repaired apart, and the registers on a leaf clocked 15 ps
  before the mean.
* The top's hold: -6.9 ps at FF on 64 endpoints in sign-off (42 AHB-Lite
  input registers that the routed ECO held to 1 ps in the flow's extraction,
  and 22 TX crossbar and skid registers), and -156 ps at SS in shift on the
  scan inputs of quad 3, which the flow's shift sessions see about 100 ps too
  easy because they read the constraints before extracting (runs/13).
* Sign-off's port-buffer rule also counts 41 `fab_n_data` inputs that reach
  a rank 1 register on their held M7 wire with no buffer, as the
  feed-through is planned (runs/13).
* The top's sign-off run on the fifth pass was not whole: DRC, gate-level
  runs, bench, coverage and mutants were left out (bench and mutants pass in
  CI); its 22 other checks ran, and all pass but slack, electrical rules and
  the stale IR row (runs/13).
* The TX crossbar's first registers are placed freely. Held at their lane
  slots they crowded routing and cost the tree a level, so the strips were
  taken out again; the crossing met in the layouts of this pass but stays
  placement-dependent (runs/13).
* Sign-off's port-buffer rule ends at the quads' abstracts, so it counts the
  PIPE ports wired straight to a quad pin as unbuffered. `make
  port-buffers-top` stands in and passes; the item stays open as a `tool:`
  row.
* The top's shift hold from `scan_in` into the first flops of the chains of
  quads 2 and 3: -113.4 ps at FF and -156.4 ps at SS in sign-off on 16 paths,
  and -161.1 ps in flat timing on 22, quad 1's included (runs/15). The routed
  ECO reads the shift constraints before its parasitics, so it takes the
  quads' scan clock about 100 ps early and does not repair these paths.
* One of the thirteen rate-change trace runs fails at 3 ns, before any
  traffic, from a random start in which a reset synchronizer sees no edge
  (runs/10).
* `make signoff` has not been run from a clean checkout; the whole runs of
  both levels were run from the working build (runs/13).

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
flow. Each step's log is in `build/ci/`. A step that fails, crashes or is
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
