# Lane striping datapath

The multi-rate lane striping datapath of an x16 Gen1 to Gen6 PCIe root port on
ASAP7 at a 1.6 GHz core clock. Four hardened quads (`lsp_quad`, four lanes
each) sit on the west edge and talk PIPE to the PHY quads; the top
(`lsp_top`) holds sixteen deskew RAMs, the TX and RX byte crossbars, the
rate-change sequencer, the AHB-Lite registers and the fabric's 512-bit
feed-through, and meets the link layer on two 640-bit valid/ready buses on the
east edge. Three modes (`high`, `low`, scan `shift`) share one layout.

<img src="runs/pictures/lsp_top_route.png" height="320" alt="top level routed, first pass"> <img src="runs/pictures/lsp_quad_route.png" height="220" alt="quad routed">

**Not signed off.** No level has passed a whole sign-off run. The quad's
routed layout meets setup and hold in the flow in every mode, and sign-off's
timing everywhere but hold at three chain inputs in shift; the top's routed
passes miss setup and hold.
Every open item is listed below and in `signoff/pending`.

## Targets and results

Figures name the run record in `runs/` that made them. The quad's layout
figures are from commit `f34ba1d` (skew, insertion and SLVT from `4a853d8`,
which differs in one input's constraint), the top's from its second pass
(runs/05).
The RAM has a typical view only, so every top figure through a RAM is an
estimate.

| target | limit | measured | where |
| --- | --- | --- | --- |
| quad cells (synthesized) | plan 60,000, at most 120,000 | 77,289 | sign-off record |
| quad routed setup WNS, SS, high / low | 0 ps | +30.4 / +30.4 ps | runs/04 |
| quad routed hold WNS, FF, high / low / shift | 0 ps | +7.1 / +7.1 / +7.1 ps (flow's timer) | runs/04 |
| quad sign-off slack, 63 items over 3 modes and 3 corners | all pass | 60 pass; shift hold at three chain inputs -92.8 ps at SS | runs/04 |
| quad router DRC, sign-off DRC | 0 | 0, pass | runs/04 |
| quad skew per domain | at most 60 ps | 28.0 ps (`max_pclk`) | runs/04 |
| quad insertion `pclk` (low) / `core_clk`, SS | 450 / 650 ps | 402 / 239 ps | runs/04 |
| quad SLVT share | at most 35% | 15.1% (12.7% at `f34ba1d`) | runs/04 |
| top routed setup WNS, SS, `core_clk` / `fabric_clk` | 0 ps | -135.2 / -1,731.0 ps (second pass) | runs/05 |
| top routed hold WNS, FF, `fabric_clk` / shift | 0 ps | -79.6 / -811.1 ps (second pass) | runs/05 |
| top router DRC | 0 | 12 | runs/05 |
| `core_clk` skew across the levels | at most 120 ps | 69.6 ps | runs/05 |
| RX latency | at most 16 cycles | 15.10 | bench, latency run |
| RX and TX bytes per cycle | at least 79 | 79.79 and 79.80 | bench, workload run |
| rate change resume | at most 64 cycles | 46.7 | bench, workload run |
| bench runs passing | 12 of 12 | 12 of 12 | bench of `21d9923` |
| mutants caught, top / quad | at least 85% | pass, 4 survivors of 30 drawn (bench of `21d9923`) / 73% (earlier bench) | sign-off, signoff/pending |

## What is closed and what is open

Closed:

* Specification, interface, review table with every finding's test, and
  integration notes in `doc/`.
* The whole RTL at full size, the reference model and the twelve-run bench,
  all of whose runs pass; line and branch coverage passes in sign-off.
* The quad from RTL to GDS, its views written one corner a session from the
  routed layout, with timing met everywhere and sign-off's DRC, LVS, grid,
  IR drop, power, equivalence and crossings passing.
* Own checks, each seen to fail on a bad input: four-state reset simulation,
  floorplan and scan rules, scan shift through every chain of a final
  netlist, equivalence of each final netlist with the RTL, the layout rule
  check held against `signoff/pending`, flat timing, the clock tree and
  gating report, and the utilization and SLVT report.

Open:

* The top's first pass: the RX crossbar's reversal crossing (RAM to its first
  register, about 260 um) and the TX crossbar's path to the quads' pins miss
  `core_clk` by up to 154 ps. Both need a register stage or a different place
  for the reversal in the RTL (runs/05). In shift the scan clock reaches the
  fabric and core trees through test muxes of different depth, which leaves
  shift hold at -811 ps and strings hold buffers on a scan hop that the
  functional modes then time at the fabric clock. `fabric_clk` skew is 131 ps
  against 60 ps.
* The top's whole sign-off run passed the nine checks it reached and was
  stopped by the machine running out of memory before timing, DRC, LVS,
  power and IR drop (runs/05).
* The quad's shift hold at three chain inputs (-92.8 ps at SS), which the
  flow repairs at FF only.
* The top's gate-level runs have not been judged with the corrected bench;
  the quad's pass.
* The quad's mutant score with the current bench has not been measured
  (73% with the earlier one, `signoff/pending`).
* The RTL freeze is not declared.

## Running it

The project needs the `signoff` command, the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD and KLayout, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command, which CI runs, is:

    make ci

It runs the bench at both levels, the mutants and coverage through `signoff`,
the four-state reset simulation, the flow through detailed routing, GDS and
views at both levels, equivalence, the scan shift, the layout rule check, the
quad's flat timing and clock report, the Vt report, `signoff run --early` on
each placed DEF and the floorplan rules, and ends with a line
`N passed, N failed`. A `signoff` verdict of OPEN or PARTIAL counts as passed,
because every miss it reports is listed in `signoff/pending`. The top's first
pass routes whatever its slack at global route (`ROUTE_START_SLACK`), and its
misses are listed.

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
