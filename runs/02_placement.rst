Placement at 1.6 GHz
====================

Both levels were placed at full size with scan flops swapped in and chains
stitched, clock gates in the netlist, 5% derates on cells and nets, and the
setup uncertainty of the specification. Timing is at SS with ideal clocks and
placement parasitics. The quad's views for the top were written from its
placed database.

Quad
----

The quad placed on its first full run (commit ``6083d3a``). The outline is
sized for 66% of the synthesized cell area at scan size and keeps the 112 um
height of a RAM stack, which makes it 163.5 um wide instead of the planned
97 um, because the quad is 73,000 cells and not 60,000.

.. list-table::
   :header-rows: 1

   * - clock
     - high WNS (ps)
     - low WNS (ps)
   * - ``core_clk``
     - +11.9
     - +11.9
   * - ``max_pclk``
     - +14.2
     - +119.4
   * - ``pclk_div2``
     - +317.1
     - +317.1
   * - ``pclk_fwd``
     - +366.3
     - +336.3

A trial global route of the placement reports about 1,850 tracks of overflow,
mostly on M2, with 68.8% of the core filled. Routing is judged in the next
record.

Top
---

The first placement missed ``core_clk`` by 216 ps (TNS -55 ns). The failing
paths showed three causes in the RTL:

* Quad outputs fed the deskew logic directly: 175 ps out of the quad, up to
  16 levels of logic, then 100 to 250 um of wire to logic gathered at
  mid-height.
* Deskew control (front index, drop mask) crossed the full 508 um height
  twice in one cycle.
* One head register selected all 640 bits of ``ll_rx_data``.

We spent the one spare cycle of the top's RX latency share on a register for
each lane's quad word at the lane's height, made the drop decisions four
arrivals ahead from a ring that every lane reads locally, and copied the
output head and byte count per lane. The top now uses exactly its 4 cycles.

.. list-table::
   :header-rows: 1

   * - run
     - ``core_clk`` WNS / TNS (ps)
     - ``fabric_clk`` WNS / TNS (ps)
   * - before
     - -216.0 / -55,222
     - -70.2 / -70.2
   * - after the RTL changes
     - -12.6 / -30.8
     - -818.6 / -8,117

``core_clk`` is now within the 5% target (-31 ps). The fabric result is a
scan path: the chain of ``scan_in[39]`` started at a feed-through register in
the channel between quads 0 and 1, 374 um from its pin on the south edge,
and the repair buffered that wire badly. It is fixed in the stitching, not in
the constraints.

The stitching now runs each chain up one lane of the logic column from its pin
and back down, enters each feed-through channel once from its east end with a
lockup latch where the clock changes, and gives ``scan_en`` a clustered
buffer tree fed into each channel from its east end. Cells that stand in a
rank region join its group before legalisation, so the repair no longer
pushes them out of the channels.

.. list-table::
   :header-rows: 1

   * - run
     - ``core_clk`` WNS (ps)
     - ``fabric_clk`` WNS (ps)
     - worst slew (ps)
   * - before the stitching change
     - -12.6
     - -818.6
     - 1,030
   * - after (commit ``0461b5d``)
     - +6.6
     - +252.0
     - 371

Two things stay open at the top's placement. Eleven feed-through nets between
ranks 1 and 2 exceed the 320 ps slew limit (371 ps worst), because their
inverters sit in the logic column and drive held M7 wires. In ``low`` the
PIPE inputs miss against ``max_pclk<k>`` by up to 100.9 ps: the quad's view
relates its PIPE registers to ``pipe_max_pclk``, while in ``low`` they run on
``pclk`` at half that rate. The constraints now give those inputs a two-cycle
window in ``low`` with that reason written above it; the top has not been
placed again since.

.. image:: pictures/lsp_top_place.png
