Quad routing
============

The quad was taken from placement through its clock trees, hold repair at the
fast corner, global and detailed routing to its final database, on M1 to M5,
with the RTL of commit ``65aa7f7``. Detailed routing took 309 s on 8 threads.
The first attempt stopped in detailed routing (kept as ``5_route_failed``);
the routing stage was reworked in the flow before this run.

Global routing first left 534 tracks of overflow in its incremental passes
and ended with none, so detailed routing was started. The router reports no
violation and no antenna fault, and the wiring check finds no open or short.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - routed
   * - standard cells
     - 78,638
     - 82,280
   * - utilization
     - 68.8%
     - 71% (cells), 100% with fill
   * - ``core_clk`` setup WNS, high / low
     - +11.9 / +11.9 ps
     - +30.6 / +30.6 ps
   * - ``max_pclk`` setup WNS, high / low
     - +14.2 / +119.4 ps
     - +172.2 / +29.7 ps
   * - ``pclk_fwd`` setup WNS, high / low
     - +366.3 / +336.3 ps
     - +83.0 / +150.3 ps
   * - hold WNS at FF, high
     - not timed
     - -22.5 ps ``core_clk``, -36.4 ps ``pclk_fwd``
   * - hold WNS at FF, low
     - not timed
     - +5.2 ps ``core_clk``, +9.7 ps ``max_pclk``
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
     - 8,511
     - 143 to 160
     - 16.4
   * - ``max_pclk``
     - 52
     - 195 to 209
     - 14.2
   * - ``pclk``
     - 7,282
     - 175 to 192
     - 16.9

Both are inside the specification's 60 ps skew and its insertion limits
(450 ps for ``pclk``, 650 ps for ``core_clk``).

What is open: hold at FF in ``high`` misses on ``core_clk`` paths and on the
PIPE outputs against ``pclk_fwd``. The forwarded clock leaves a leaf of the
``pclk`` tree, so its hold window at the pins depends on the output
registers' own clock arrival; the next step is a scripted hold ECO on the
routed database. No GDS, no views from the routed database and no sign-off
run were made in this run.

.. image:: pictures/lsp_quad_route.png
