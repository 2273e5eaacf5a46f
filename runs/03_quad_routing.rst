Quad routing
============

The quad was taken from placement through its clock trees, hold repair at the
fast corner, global and detailed routing to its final database, on M1 to M5,
with the RTL of commit ``d8a09ee`` and the flow of ``da8095d``, then merged
to GDS and its LEF and SS, TT and FF views written from the routed database.
Detailed routing took 429 s on 8 threads.

The first attempts at 71% utilization left 1 and then 3 M2 shorts where more
nets met than there were tracks, and one at 62% left 168 violations. Padding
the pin-dense AO and OA cells and sizing the outline at 66% again converged
to none. Global routing leaves no edge over its raw track count; 408 tracks
use the reserve of the layer adjustments (0.1 on M2, 0.2 on M3 to M5). The
router reports no violation, the wiring check no open or short.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - routed
   * - standard cells
     - 78,638
     - 80,693
   * - utilization
     - 68.8%
     - 71.5% before fill
   * - ``core_clk`` setup WNS, high / low
     - +11.9 / +11.9 ps
     - +31.9 / +31.9 ps
   * - ``max_pclk`` setup WNS, high / low
     - +14.2 / +119.4 ps
     - +193.8 / +9.7 ps
   * - ``pclk_fwd`` setup WNS, high / low
     - +366.3 / +336.3 ps
     - +98.9 / +166.2 ps
   * - hold WNS at FF, high
     - not timed
     - -21.5 ps ``core_clk`` (TNS -234), -44.0 ps ``pclk_fwd`` (TNS -2,156), -3.3 ps ``max_pclk``
   * - hold WNS at FF, low
     - not timed
     - +5.2 ps worst (``pclk``)
   * - router violations, antenna faults
     -
     - 0, 0

Clock trees in ``high`` at SS (from ``final_high_insertion.txt``):

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - insertion (ps)
     - skew (ps)
   * - ``core_clk``
     - 8,512
     - 145 to 161
     - 15.8
   * - ``max_pclk``
     - 52
     - 180 to 204
     - 24.7
   * - ``pclk``
     - 7,282
     - 188 to 205 (high), 304 to 321 (low)
     - 17.3

Both are inside the specification's 60 ps skew and its insertion limits
(450 ps for ``pclk``, 650 ps for ``core_clk``).

What is open: hold at FF in ``high`` misses on ``core_clk`` paths and on the
PIPE outputs against ``pclk_fwd``. Hold is repaired at FF in ``high`` and then
in ``low``, each in a session of its own, and the second session's repair
also resizes for setup and appears to undo part of the first. The next step
is a scripted hold ECO on the routed database that checks both modes. No
sign-off run was made on this database.

.. image:: pictures/lsp_quad_route.png
