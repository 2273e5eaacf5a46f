Top level, fourth pass, and the quad's sign-off
===============================================

This pass started from the third pass's misses (runs/07): 543 ``core_clk``
endpoints at SS, 12 router violations, the feed-through's hold, the gate-level
runs from random starts and the electrical rules. The quad was laid out once
more for its output slew, and both levels were rebuilt from commit
``50d6983``.

.. list-table::
   :header-rows: 1

   * - figure (flow reports)
     - third pass
     - fourth pass
   * - ``core_clk`` setup WNS / TNS, SS
     - -101.5 / -15,901 ps
     - -67.8 / -2,514 ps
   * - endpoints missing ``core_clk`` setup
     - 626, all three crossbar groups and AHB-Lite
     - 48, AHB-Lite inputs alone
   * - ``fabric_clk`` setup WNS, SS
     - +182.5 ps
     - +164.5 ps
   * - hold WNS, FF, ``core_clk`` / ``fabric_clk`` / shift
     - +5 / -14.0 / -88.8 ps
     - -1.1 / -6.4 / -67.7 ps
   * - insertion, ``core_clk``, SS
     - 385.7 to 425.0 ps
     - 330.1 to 373.3 ps
   * - skew, ``core_clk`` / ``fabric_clk``, SS
     - 69.9 / 39.5 ps
     - 43.2 / 57.4 ps
   * - router violations
     - 12
     - 0
   * - standard cells, SLVT share
     - 67,425, 12.8%
     - 51,678, 28.2%

Figures are the flow's own reports (``final_high.rpt``,
``final_FF_*_hold.rpt``, ``final_high_insertion.txt``, ``final_figures.txt``).

Long nets
---------

The layout tool's ``report_failing_paths`` splits each missed path into
launch, logic, buffers and wire, and sets the best possible wire beside it.
The third pass's worst TX path crossed 320 um of the outline through seven
small buffers::

    register                   slack  skew   logic  buffer  wire  best_wire  buffers  distance  per_mm
    u_tx_crossbar/lane_data   -101.5  -47.2  18.7   452.5   59.9  100.1      7        314.38    1598.6
    u_rx_crossbar/stage1_word  -66.3  -86.5  91.6   203.5   34.5   91.8      6        287.79     818.4

The layout tool's repairs also buffer nets against crosstalk, which the
sign-off timing does not count: its global-route repair reported 7,687 nets
"into or over blocks that need sharper edges" and inserted 18,184 buffers.
With that buffering off for the top, the same experiment on the third pass's
global routes went from -143.0 to -35.9 ps, and the routed top has 15,700
cells fewer.

The RX paths also lost 80 to 110 ps to skew: a RAM launches its read data
through its clock gate, 50 ps behind the registers that take it. Each read
gate now hangs one level up the tree.

Tried and dropped, each judged at global route:

* Taking the buffers off the missed paths after the first global route and
  repairing again: 88 buffers out, -163.3 ps, the new chains built of INVx1.
* ``repair_design -max_wire_length 100``: -156.0 ps.
* The TX first registers in a band at mid-height (60 um, then 120 um): the TX
  paths met, but 2,727 global-route edges ran over capacity around the band,
  detailed routing did not converge (457 violations after 22 iterations) and
  the 120 um band reached -273.5 ps.
* Larger leaf clusters, ``-max_slew`` and ``-distance_between_buffers`` in
  the tree builder: insertion within 20 ps of the default.

The TX first registers are still placed freely. Their crossing met timing in
this layout and in two others of this pass, and missed by 83 and 110 ps in
two more, so it stays a risk for any later layout.

AHB-Lite inputs
---------------

The 48 missing endpoints are the AHB-Lite input registers. Their path is the
port buffer and hold buffers only (``write_data``) or one gate more
(``phase_read``, ``phase_write``, ``ahb_hreadyout``)::

    register                  slack  skew   launch  logic  buffer
    u_ahb_regs/write_data     -57.7  -52.0  460.0    0.0   144.9
    u_ahb_regs/ahb_hreadyout  -67.8  -52.2  460.0   30.5   107.1

The budget is 460 ps of 625 from the mean clock arrival, which the SDC names
by a reference register. The input's arrival and the capture register carry
the 5% derates over their whole latency with no common-path credit, since the
input's arrival is no clock path. At SS that is about 45 ps. The registers'
clock arrival is within 4 ps of the mean at both corners (``arrival_max_rise``
at global route, in an earlier layout of this pass). At FF the same derates ask for about
40 ps of hold, which buffers give only at about twice that at SS. What is
left for setup after the uncertainty, the register's setup time and the port
buffer is about 70 ps:

.. list-table::
   :header-rows: 1

   * - item at SS
     - ps
   * - period less input budget
     - 165
   * - uncertainty, setup time, port buffer
     - 50
   * - derates over about 450 ps of latency
     - 45
   * - left for hold buffers
     - 70
   * - hold buffers for 40 ps at FF
     - 80 to 145

The SLVT tree and test muxes took 55 ps off the insertion, which gained the
AHB-Lite paths about 6 ps of setup and 3 of hold, and hold buffers are now
SLVT only. The remaining miss would need a tree with about 300 ps of
insertion. The floor of the present tree is the quads' own 237 ps of
insertion behind their ``core_clk`` pins, which the top's tree has to match.

Hold and scan
-------------

* The rank registers' scan hops (QN to the next rank register's SI, a few
  microns away) missed hold at FF with their nets held for the feed-through;
  these nets are now open to hold repair.
* The feed-through's drivers were INVx1 at 640 ps of slew once the crosstalk
  buffering was off. Every driver under the x3 size now takes it. With the
  x4 size the routed hold repair ran out of room in the rank regions and the
  final placement check failed.
* The shift hold miss is the four ``pipe<k>_pclk`` outputs. The shift
  constraints apply ``scan_clk`` at the PHY clock ports, since the quad's view
  has no arc from its ``scan_clk`` pin. A generated clock on each PHY clock
  port with the quad's ``scan_clk`` pin as its source was tried in a sign-off
  slack run, and the timer refused it (STA-1062, no path from the master
  clock to an input port), so the output hold miss of that model stays open.

RAM stack
---------

The 12 router violations were M4 spacing between the obstructions of stacked
RAMs, 32 nm apart where the wide-metal rule asks for 72 nm. The RAMs now
stand one track further apart, and the stack is centred on its quad.

Quad
----

The top's view of the quad read 336 ps of slew at ``pipe_tx_elec_idle[2]``,
which the quad alone met against 320 ps. With a 250 ps limit on the quad's
outputs, the quad's own electrical check found 22 outputs up to 311 ps: the
placer had pulled their port buffers up to 100 um from the pins, and the held
net between them could not be buffered. Port buffers now stand beside their
pins (worst output slew 81 ps). The quad's flow reports setup +6.6 ps, hold
+13.9 ps and shift hold +20.1 ps at 89,929 cells, with no router violation.

Quad sign-off
-------------

The first whole ``signoff run signoff/lsp_quad.toml -j 4 --record`` on the
quad with the 250 ps limit failed its electrical rules (22 outputs up to
311 ps), and was stopped. After the port buffers moved to their pins, a whole
run failed only on ``record`` ("nothing fails under the pending row
lsp_quad:record: remove the row"), since it had just written the figures
that row waited for. With the row removed, the next whole run passed
(58 minutes, the machine shared with a clean-checkout CI run)::

    PASS  slack        63 of 63 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed    VDD 0.399 %, VSS 0.424 % (at most 1)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed    26 of 30 caught
    SIGNOFF PASS lsp_quad: 26 passed; not applicable: frozen, macros, antenna,
          rebuilt, levels, goals, faults, record

Setup slack is +9.1 ps (``g_lane[2]``'s TX FIFO room flag), hold +12.4 ps,
power 44.9 mW. The figures are in ``runs/signoff.csv``.

Bench
-----

The top's gate-level runs failed from random starts at the first
``pclk_change_ack`` check. The quads run as RTL in the top's gate-level
model, and a reset that starts low gives their asynchronous reset no edge, so
the synchronizers kept their random start. Resets now fall 1 ps after time
zero and the PHY clocks start at 2 ps. A traced run from a failing start then
passed its first check, and sign-off's gate-level check passes 24 of 24 runs.

Own checks on this layout
-------------------------

* Equivalence of the routed netlist with the RTL: pass.
* Scan shift through every chain of the top and quad netlists: pass.
* Floorplan and scan rules: 11 of 11.
* Layout rule check against ``signoff/pending``: OPEN, no unlisted miss.
* Port buffers (``make port-buffers-top``): 2,532 ports wired straight to a
  quad pin, 2,420 meeting the quad's own port buffer, 112 inputs that the
  quad does not read. The case ``tests/cases/port_buffers`` fails on three
  ports, a register and an inverter at a quad pin and a clock into a flop.

Top sign-off
------------

A whole ``signoff run signoff/lsp_top.toml -j 4 --record`` was started on this
layout after the quad's pass, with the top fed at the plan's M9 bump points
(40 um pitch, ``scripts/bump_points.py``). The lines below are those it had
printed when this record was written::

    PASS  lock, size, structure, design, equiv, rtl, coverage, bench (21 of 21),
          crossings, lvs, grid, placement, macros, parasitics, corners, power,
          gatesim (24 of 24), routing
    OPEN  slack        54 of 63 items passed
            setup/high/SS: -0.063091 ns, ahb_hwrite to u_ahb_regs/ahb_hreadyout;
            48 of 34522 endpoints miss
            setup/high/TT: -0.002113 ns, 2 endpoints
            hold/high/FF: -0.000912 ns, scan_en to
            u_deskew/g_lane[13].u_lane/entry_word[32]/SE; 3 endpoints
            output_hold/shift/FF: -0.042575 ns, pipe0_max_pclk to pipe0_pclk
    OPEN  electrical   15 of 19 items passed
            slew/high/SS: u_quad0/scan_mode 0.3047 ns (at most 0.2822)
            port_buffers: 2528 ports meet logic with no buffer or pad between
    OPEN  ir           0 of 2 items passed
            drop/VDD: 4.342 % (at most 2), 30.4 mV at u_quad2
            drop/VSS: 4.0289 % (at most 2), 28.2 mV at u_quad2

The AHB-Lite setup miss and the shift output hold are as the flow read them.
The hold miss moved from the rank inputs (flow) to three ``scan_en`` paths
of under a picosecond. The slew miss is the quad view's own limit at its
``scan_mode`` pin, which the top's ``scan_mode`` net reaches through the
flow's tree of buffers.

Fed at bump points, the top's drop doubles against the run with the grid's
pin shapes as sources (2.13% and 2.35%, beside the RAM column): the highest
drop is now inside quad 2, whose current enters through the top's M6 straps.
The grid above the quads needs more straps or a finer bump pitch before the
IR item can close.

DRC, clocks, the constraint checks, mutants and the level check had not
reported when this record was written. If their lines are not here,
the run did not finish in the session.
