Top level, static IR drop
=========================

The top is fed at the plan's bump points on its M9 straps, 40 um apart on each
rail (``scripts/bump_points.py``, sign-off's ``[power]`` sources). On the fourth
pass (runs/09) sign-off's ``ir`` check read, against the top's share of 2.4%::

    OPEN  ir           0 of 2 items passed
            drop/VDD: 4.342 % (at most 2), 30.4 mV at u_quad2
            drop/VSS: 4.0289 % (at most 2), 28.2 mV at u_quad2

The workload draws 231 mW, of which each quad takes the 44.9 mW of its own
sign-off run. That is 180 mW on the four quads, or 2.2 W/mm2 over them against
about 1 W/mm2 over the rest of the die.

Where the drop builds
---------------------

The drop on each layer was read from sign-off's own ``ir`` session as it
saved it in its output folder (sources, cell powers and layer resistances
included), run again in OpenROAD for the voltage of every node, with heat maps
of each layer. That script is not kept in the project, since it runs the
check's own script, and so neither are its maps.

Going down from the bumps to quad 2's pins, the worst drop on each layer over
quad 2 was (mV, VDD / VSS):

.. list-table::
   :header-rows: 1

   * - layer
     - fourth pass
     - this grid
   * - M9
     - 15.1 / 11.3
     - 5.1 / 5.2
   * - M8
     - 16.0 / 12.1
     - 5.5 / 5.5
   * - M7
     - 19.1 / 16.6
     - 6.4 / 6.1
   * - M6
     - 22.3 / 19.4
     - 11.0 / 11.4
   * - M5, the quad's pins
     - 30.4 / 28.2
     - 11.1 / 11.5

Two causes stand out.

* Half of the drop was on M9 itself. The M8 and M9 straps were 1.6 um wide on
  a 20 um pitch, 8% of each layer for each rail, at the 0.4 ohm a square that
  sign-off gives M9. Each bump sat 6.6 um along its strap from the nearest M8
  strap of its rail, and the current spread from there over straps 20 um apart.
* Another 8 mV was on the quads' M5 pins. The solver joins a hardened block's
  supply pin to the middle of each of its pin shapes, so each quad's 64 mA
  enters along one line at its mid-height. The core's M6 straps crossed that
  line 1.6 to 2.2 um away, a different distance on each quad, over 0.12 um of
  M5 (3.9 ohm/um).

M7 and M6 took 3 mV each. M7 carries the feed-through over the quads and the
crossbars' vertical crossing, so it was left as it was.

Grid
----

We changed the grid block of ``flow/lsp_top/floorplan.tcl`` only. The outline,
M1 to M7 outside the quads, and the cut pitches (0.078 um from M6 to M7,
0.114 um from M8 to M9) are unchanged.

* M8 and M9 carry no signals, so each is half covered: 1.0 um M8 straps with
  1.0 um spacing on a 4 um pitch, and 2.0 um M9 straps on 8 um. The 4 um pitch
  divides both the quads' 124 um and the bumps' 40 um, so that a strap of each
  rail passes 1 um from every quad's middle and from every row of bumps. Both
  widths keep the deck's 2.0 um limit and its 1.0 um spacing for wide metal.
* Over each quad, M6 keeps the core's width and pitch but is laid from the
  quad's own origin by a macro grid, with a VDD and a VSS strap astride the
  middle of the pins (0.19 um from it). Every quad now meets its grid through
  the same vias. The macro grid reaches the die's west edge, because pdngen
  joined the pieces of the core's M6 left between the quads and the edge with
  four M7 straps of its own.
* The bump columns now start at each rail's first strap and follow on the
  40 um pitch, so that they stay on a square lattice with straps on 8 um
  (VDD at x = 4 + 40k, VSS at x = 1 + 40k, rows at y = 40 to 480, 84 points a
  rail). The script also reads straps that start below the die's edge, as the
  VSS strap at x = 1 does. The sources in ``signoff/lsp_top.toml`` were
  generated from the routed DEF of this grid.

The grid was chosen by trials on the fourth pass's routed layout: the grid was
rebuilt there by pdngen in a session of its own, and sign-off's saved VDD session
was run on it. The trial of the chosen grid read 1.67%, as sign-off did later.
VSS could not be tried so, since that session's pdngen dropped the rail vias of
the bottom row and left cells unconnected.

.. list-table::
   :header-rows: 1

   * - M8
     - M9
     - M6 over the quads
     - VDD drop
   * - 1.6 um on 20 um
     - 1.6 um on 20 um
     - the core's
     - 4.34% (fourth pass)
   * - 2.0 um on 10 um
     - 2.0 um on 10 um
     - the core's
     - 3.20%
   * - 2.0 um on 8 um
     - 2.0 um on 8 um
     - the core's
     - 2.52%
   * - 2.0 um on 6 um
     - 2.0 um on 6 um
     - the core's
     - 2.48%
   * - 2.0 um on 8 um
     - 2.0 um on 8 um
     - the quad's, on 5.4 um
     - 1.73%
   * - 1.6 um on 20 um
     - 2.0 um on 8 um
     - the quad's, on 5.4 um
     - 3.17%
   * - 1.0 um on 8 um
     - 2.0 um on 8 um
     - the quad's, on 5.4 um
     - 2.23%
   * - 1.0 um on 4 um
     - 2.0 um on 8 um
     - the quad's, on 5.4 um
     - 1.67% (this grid)
   * - 1.0 um on 4 um
     - 2.0 um on 8 um
     - the quad's, on 2.7 um
     - 1.47%

Tried and dropped:

* M6 over the quads at twice the core's density (2.7 um) took another 0.16%
  off, and 12% of M6's routing resource (2,300,709 to 2,025,319 at global
  route).
* Moving every M7 strap 4.2 um east, so that the quads' end pins lie nearer a
  strap, read 1.73% against 1.63%: the M6 drop between straps did not fall.

Routing and timing
------------------

The placer's routing estimate sees the grid, so any change to it at M6 or
below gives a different placement, clock tree and repair. To judge the grid
alone, we also took the fourth pass's placement, put the new grid in before the
tree, and ran the flow on from there. Global route, ``high`` at SS:

.. list-table::
   :header-rows: 1

   * - layout
     - M5 / M6 / M7 resource
     - overflow
     - ``core_clk`` WNS / TNS (ps)
     - ``fabric_clk`` WNS (ps)
     - ``core_clk`` insertion (ps)
   * - fourth pass, rebuilt from ``11e8543``
     - 1,162,380 / 2,300,709 / 2,385,996
     - 0
     - -46.3 / -1,333
     - +175.7
     - 327.7 to 373.1
   * - fourth pass's placement, this grid
     - 1,167,184 / 2,297,925 / 2,385,797
     - 0
     - -47.8 / -1,310
     - +173.0
     - 327.8 to 373.1
   * - whole flow, this grid
     - 1,167,184 / 2,297,925 / 2,385,797
     - 0
     - -64.1 / -2,150
     - +114.2
     - 360.5 to 406.3

On the same placement the grid costs 1.5 ps of WNS and no overflow, and the
resources move by less than 0.5%. The whole flow lands elsewhere: its worst
paths are still the AHB-Lite inputs, but the tree is 33 ps longer and the
feed-through has 60 ps less setup room. Two earlier whole-flow builds of this
work read -69.0 ps (M6 on 2.7 um over the quads) and -110.9 ps (without the
macro grid's reach to the west edge, on the TX crossbar's crossing), which is
the spread between layouts that runs/09 notes for the TX crossing.

The fourth pass's placement with this grid was routed to the end (``final``):

.. list-table::
   :header-rows: 1

   * - figure (flow reports)
     - fourth pass
     - this grid, same placement
   * - ``core_clk`` setup WNS / TNS, SS
     - -67.8 / -2,514 ps
     - -65.5 / -2,844 ps
   * - ``fabric_clk`` setup WNS, SS
     - +164.5 ps
     - +131.2 ps
   * - hold WNS, FF, ``core_clk`` / ``fabric_clk`` / shift
     - -1.1 / -6.4 / -67.7 ps
     - +2.0 / -25.1 / -76.0 ps
   * - insertion, ``core_clk`` / ``fabric_clk``, SS
     - 373.3 / 292.1 ps
     - 383.2 / 300.6 ps
   * - router violations, wiring faults
     - 0, 0
     - 0, 1 (a loop on an M3 net)

Extracted again with the old M8 on that routed layout, the tree's insertion
was 3.8 ps shorter and ``fabric_clk`` setup 3.7 ps better, so that is what the
denser M8 costs the M7 routes below it. The rest of the difference comes from
the routes themselves.

After
-----

The whole flow from the floorplan of ``41a6f9c`` (the rest of the flow as at
``11e8543``) routed with no router violation, but its
``final`` stage stopped at the placement check (DPL-0033): the shift hold
repair put in 824 and then 1,234 buffers (875 and 559 on the fourth pass), and
60 of them overlapped in the channel below quad 3 and in the TX strips. So
sign-off read the DEF that the shift session wrote, routed and with every hold
buffer but without fill, with the quad's own sign-off run beside it for the
quads' power. The flow of ``5cfd4c3`` replaces the repair session that left
such overlaps in other layouts too. ::

    signoff run signoff/lsp_top.toml --only ir,grid --out <folder>
    PASS  grid         7 of 7 items passed
    FAIL  ir           2 of 3 items passed
            drop/VDD: 1.6696 % (at most 2.4), 11.7 mV at u_quad3 (92.992, 67.89)
            drop/VSS: 1.7237 % (at most 2.4), 12.1 mV at u_quad3 (92.8, 67.89)
            fail pending/*: nothing fails under the pending row lsp_top:ir: remove the row

.. list-table::
   :header-rows: 1

   * - sign-off ``ir``
     - fourth pass
     - this grid
   * - VDD
     - 4.34%, 30.4 mV at quad 2
     - 1.67%, 11.7 mV at quad 3
   * - VSS
     - 4.03%, 28.2 mV at quad 2
     - 1.72%, 12.1 mV at quad 3

What is left is mostly M6 over the quads (4.7 mV), where the quads' current
runs along one strap to the M7 straps, and M9 (5.6 mV). The figures rest on
the RAM's typical-only view and are estimates.

Not done
--------

* The row ``lsp_top:ir`` in ``signoff/pending`` must go.
* Sign-off's DRC and LVS were not run on the new grid.
* Without the quad's own sign-off report beside the build, sign-off counts no
  power for the quads. The same layout then read 0.99% at 51 mW, and nothing in
  the ``ir`` check's lines said so.
* The layouts here were built from ``11e8543``. On the flow of ``e1de4ef``
  (hold buffers, the TX strips, the scan-mode drivers) the same grid reached
  global route at -43.3 ps on the AHB-Lite inputs (TNS -1,111 ps,
  ``fabric_clk`` +178.7 ps) with no overflow. Its detailed route left 36 M1
  and M2 spacing violations along the quads' and the RAMs' edges at the
  quads' mid-heights, a kind that layouts of that flow without this grid
  show too, and its ``final`` stage stopped at the same placement check (123
  overlaps), as it does on that flow's own layouts. Sign-off was not run on
  it.
* The bump points hold as long as the outline and the M9 straps do.
