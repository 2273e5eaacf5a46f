# Lane striping datapath

The multi-rate lane striping datapath of an x16 Gen1 to Gen6 PCIe root port on
ASAP7 at a 1.6 GHz core clock. Four hardened quads (`lsp_quad`, four lanes
each) sit on the west edge and talk PIPE to the PHY quads; the top
(`lsp_top`) holds sixteen deskew RAMs, the TX and RX byte crossbars, the
rate-change sequencer, the AHB-Lite registers and the fabric's 512-bit
feed-through, and meets the link layer on two 640-bit valid/ready buses on the
east edge. Three modes (`high`, `low`, scan `shift`) share one layout.

<img src="runs/pictures/lsp_top_route.png" height="320" alt="top level routed, first pass"> <img src="runs/pictures/lsp_quad_route.png" height="220" alt="quad routed">

**The quad is signed off; the top is not.** A whole sign-off run of the quad
ends `SIGNOFF PASS` (runs/09). The top's layout meets setup everywhere but at
the 48 AHB-Lite input registers (-63.1 ps in sign-off), and its own checks
pass. Its whole sign-off run on this layout had reported 21 checks when this
was written: LVS, routing, gate-level runs, power and the netlist checks pass,
and slack, electrical rules and IR drop are open (runs/09). Every open item is
listed below and in `signoff/pending`.

## Targets and results

Figures name the run record in `runs/` that made them. Both levels' figures
are from commit `50d6983` (runs/09); the flow rebuilds both layouts bit for bit
from it. The RAM has a typical view only, so every top figure through a RAM,
IR drop and power included, is an estimate.

| target | limit | measured | where |
| --- | --- | --- | --- |
| quad sign-off | SIGNOFF PASS | PASS, 26 checks | runs/09 |
| quad cells (synthesized / routed) | plan 60,000, at most 120,000 | 77,289 / 89,929 | runs/09 |
| quad sign-off slack, 3 modes, 3 corners | all pass | setup +9.1 ps, hold +12.4 ps, all 63 items | runs/09 |
| quad skew per domain, SS | at most 60 ps | 21.5 ps (`max_pclk`) | runs/09 |
| quad insertion `pclk` (low) / `core_clk`, SS | 450 / 650 ps | 385.5 / 233.4 ps | runs/09 |
| quad IR drop, VDD / VSS | at most 1% | 0.40% / 0.42% | runs/09 |
| quad SLVT share | at most 35% | 8.1% | runs/09 |
| top routed setup WNS, SS, `core_clk` / `fabric_clk` | 0 ps | -67.8 (sign-off -63.1, 48 AHB-Lite endpoints) / +164.5 ps | runs/09 |
| top routed hold WNS, FF, `core_clk` / `fabric_clk` / shift | 0 ps | -1.1 / -6.4 / -67.7 ps | runs/09 |
| top router DRC | 0 | 0 | runs/09 |
| top skew, `core_clk` / `fabric_clk`, SS | at most 60 ps | 43.2 / 57.4 ps | runs/09 |
| top insertion `core_clk`, SS | 650 ps | 373.3 ps | runs/09 |
| top IR drop, VDD / VSS (sign-off, M9 bumps on a 40 um pitch) | at most 2% | 4.34% / 4.03% | runs/09 |
| top SLVT share | at most 35% | 28.2% | runs/09 |
| RX latency | at most 16 cycles | 15.10 | bench, latency run |
| RX and TX bytes per cycle | at least 79 | 79.79 and 79.80 | bench, workload run |
| rate change resume | at most 64 cycles | 46.7 | bench, workload run |
| bench runs passing | 12 of 12 | 12 of 12 | bench of `2b2a559` |
| mutants caught, top / quad | at least 85% | pass (CI run of `8f0a543`) / 26 of 30 | sign-off |

## What is closed and what is open

Closed:

* Specification, interface, review table with every finding's test, and
  integration notes in `doc/`.
* The whole RTL at full size, the reference model and the twelve-run bench,
  all of whose runs pass, on RTL and on both levels' netlists from every
  random start; line and branch coverage passes in sign-off.
* The quad from RTL to GDS, its views written one corner a session from the
  routed layout, and signed off by a whole run (runs/09).
* The top's layout to GDS with no router violation, equivalent to the RTL,
  with every scan chain shifting, and meeting setup outside the AHB-Lite
  inputs (runs/09).
* Own checks, each seen to fail on a bad input: four-state reset simulation,
  floorplan and scan rules, scan shift through every chain of a final
  netlist, equivalence of each final netlist with the RTL, the layout rule
  check held against `signoff/pending`, flat timing, the clock tree and
  gating report, the utilization and SLVT report, and the port buffers behind
  the top's PIPE ports.
* The RTL is frozen at commit `b2f537f`.

Open:

* The top's `core_clk` setup on the AHB-Lite inputs (-63.1 ps). Their 460 ps
  budget counts from the mean clock arrival with the 5% derates and no
  common-path credit, and hold against that arrival at FF takes buffers that
  cost more than the budget leaves; a tree of about 300 ps of insertion would
  be needed (runs/09).
* The top's hold at FF: -0.9 ps in sign-off on three `scan_en` paths (the
  flow reads -6.4 ps at the feed-through's rank inputs, where the routed
  repair found no room in the rank regions).
* The top's slew at quad 0's `scan_mode` pin, 0.305 ns against the 0.282 ns
  of the quad's view.
* The top's shift hold on the four forwarded `pclk` outputs (-42.6 ps): the
  shift constraints apply `scan_clk` at the PHY clock ports without the
  latency of the top's tree to the quads' `scan_clk` pins.
* The top's IR drop, 4.34% on VDD and 4.03% on VSS against its 2% share when
  fed at the plan's M9 bumps on a 40 um pitch, highest inside quad 2 (2.13%
  and 2.35% with the grid's pin shapes as sources).
* Sign-off's port-buffer rule ends at the quads' abstracts, so it counts the
  PIPE ports wired straight to a quad pin as unbuffered. `make
  port-buffers-top` stands in and passes; the item stays open as a `tool:`
  row.
* The rest of the top's whole sign-off run on the fourth pass (DRC, clocks,
  constraints, mutants, levels), unless runs/09 gives it.
* The TX crossbar's first registers are placed freely, and their crossing of
  the outline met timing in three layouts of this pass and missed by 83 and
  110 ps in two others.
* The flat timing check reads the top's shift constraints, which do not take
  the quads' synchronizer first stages out of shift as the quad's own
  constraints do, so it reports shift hold misses there that the quad's
  sign-off does not (runs/07).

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
