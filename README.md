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
routed layout passes every check of its sign-off, in a whole run and runs of
the checks that it had failed (runs/08); its next whole run is due. The top's
whole sign-off run passes 23 checks, DRC, LVS, power, clocks and mutants among
them, and fails slack (setup -97.8 ps), electrical rules, IR drop and its
gate-level runs (runs/07).
Every open item is listed below and in `signoff/pending`.

## Targets and results

Figures name the run record in `runs/` that made them. The quad's figures are
from commit `660b3fe` (runs/08), the top's from its third pass at commit
`2855314` (runs/07). The RAM has a typical view only, so every top figure
through a RAM is an estimate.

| target | limit | measured | where |
| --- | --- | --- | --- |
| quad cells (synthesized / routed) | plan 60,000, at most 120,000 | 77,289 / 89,347 | runs/08 |
| quad sign-off slack, 3 modes, 3 corners | all pass | setup +30.5 ps, hold +7.9 ps, all 63 items | runs/08 |
| quad router DRC, sign-off DRC and LVS | 0, pass | 0, pass, pass | runs/08 |
| quad skew per domain, SS | at most 60 ps | 26.9 ps (`max_pclk`) | runs/08 |
| quad insertion `pclk` (low) / `core_clk`, SS | 450 / 650 ps | 384.8 / 237.4 ps | runs/08 |
| quad SLVT share | at most 35% | 10.7% | runs/08 |
| top routed setup WNS, SS, `core_clk` / `fabric_clk` | 0 ps (`core_clk` within -31 ps at placement) | -101.5 / +182.5 ps (sign-off: -97.8 ps) | runs/07 |
| top routed hold WNS, FF, `fabric_clk` / shift | 0 ps | -14.0 / -88.8 ps | runs/07 |
| top router DRC, sign-off DRC and LVS | 0, pass | 12, pass, pass | runs/07 |
| top skew, `core_clk` / `fabric_clk`, SS | at most 60 ps | 69.9 / 39.5 ps | runs/07 |
| top SLVT share | at most 35% | 12.8% | runs/07 |
| RX latency | at most 16 cycles | 15.10 | bench, latency run |
| RX and TX bytes per cycle | at least 79 | 79.79 and 79.80 | bench, workload run |
| rate change resume | at most 64 cycles | 46.7 | bench, workload run |
| bench runs passing | 12 of 12 | 12 of 12 | bench of `2855314` |
| mutants caught, top / quad | at least 85% | pass, 4 survivors of 30 (bench of `21d9923`) / pass, 26 of 30 (bench of `2855314`) | sign-off |

## What is closed and what is open

Closed:

* Specification, interface, review table with every finding's test, and
  integration notes in `doc/`.
* The whole RTL at full size, the reference model and the twelve-run bench,
  all of whose runs pass; line and branch coverage passes in sign-off.
* The quad from RTL to GDS, its views written one corner a session from the
  routed layout. Its sign-off passes slack in every mode and corner, DRC, LVS,
  grid, equivalence, crossings, clocks, electrical rules, gate-level runs and
  the constraint checks (runs/08).
* Own checks, each seen to fail on a bad input: four-state reset simulation,
  floorplan and scan rules, scan shift through every chain of a final
  netlist, equivalence of each final netlist with the RTL, the layout rule
  check held against `signoff/pending`, flat timing, the clock tree and
  gating report, and the utilization and SLVT report.
* The RTL is frozen at commit `b2f537f`: what the top still misses is left to
  its clock tree and placement (runs/07).

Open:

* The top's `core_clk` setup (-101.5 ps): the AHB-Lite input registers are
  clocked after the mean arrival at FF and before it at SS, so the hold
  buffers at FF cost their setup at SS; the TX output registers and the RX
  reversal registers cross the outline in one hop and miss by up to 101 and
  66 ps (runs/07).
* The top's hold: the feed-through's rank 1 at FF (-14.0 ps) and, in shift,
  the quads' forwarded `pclk` outputs (-88.8 ps).
* The top's 12 router violations, which sign-off's deck did not find on its
  windows.
* The top's `core_clk` skew, 69.9 ps in the flow's report against 60 ps;
  sign-off's clock check passes.
* The top's electrical rules: the PIPE and feed-through ports are wired
  without port buffers, as planned, and six PIPE outputs reach 0.336 ns of
  slew against 0.32 ns (runs/07).
* The top's IR drop on VSS, 2.27% against its 2% share.
* The top's gate-level runs fail from two of three random starts at the first
  `pclk_change_ack` check after reset; the cause is not found.
* A whole quad sign-off run with the last RTL, which also records the quad's
  constraint figures in `runs/signoff.csv`.
* The flat timing check reads the top's shift constraints, which do not take
  the quads' synchronizer first stages out of shift as the quad's own
  constraints do, so it reports shift hold misses there (-126 ps) that the
  quad's sign-off does not (runs/07).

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
