Integration
===========

The lane striping datapath is delivered as one hard macro, ``lsp_top``, of
255.744 by 508.000 um (runs/09). It contains four placed copies of the
hardened quad ``lsp_quad`` and sixteen ``fakeregfile_64x64`` RAMs, and a root
port uses one instance. The ports, formats, protocols and registers are given
in the interface specification, and the design, floorplan and clocking in the
specification. These notes list what chip integration receives and what it
must provide. Every figure names the run record or commit that made it. Figures
that pass through a RAM rest on its typical-only view and are estimates.

Hand-off views
--------------

Every view is built by make from a clean checkout. The chip reads the top's
views. The quad's are needed only to re-time or re-verify the top.

.. list-table::
   :header-rows: 1

   * - view
     - ``lsp_quad``
     - ``lsp_top``
   * - GDS
     - ``make gds-quad``
     - ``make gds-top``, merged with the quads; the RAM's cell stays empty, because the kit has no RAM layout
   * - LEF
     - ``make abstract-quad``, with pins on M4 (west and east edges) and supply pins on the M5 straps
     - ``make views``, into ``build/views/lsp_top/``
   * - Liberty
     - ``make abstract-quad``, one file for each corner (SS, TT, FF); one view serves both functional modes
     - ``make views``, one file for each corner (SS, TT, FF), with the RAM's typical view at every corner
   * - netlist
     - ``make final-quad``, with scan chains and lockup latches
     - ``make final-top``, with the quads and RAMs as instances
   * - SPEF
     - ``make parasitics-quad``, at SS and FF
     - ``make parasitics-top``, at SS and FF
   * - SDC
     - ``constraints/lsp_quad_<mode>.sdc`` for ``high``, ``low`` and ``shift``
     - ``constraints/lsp_top_<mode>.sdc`` for ``high``, ``low`` and ``shift``
   * - PHY view
     -
     - ``make phy-view``, described under PHY interface

The testbench's PHY model, which enforces the PIPE handshake order, goes
with the views as the behavioural side of the PHY view.

Floorplan and pins
------------------

The pins are placed as follows in the routed DEF of layout I (runs/23), where
they have stood since runs/09. Positions are in um from the south-west corner.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - position
   * - west
     - ``pipe<k>_*`` beside quad k, quad 0 at the north end
     - M4
     - y 12.6 to 495.4, in PIPE pins of the top
   * - east
     - ``ll_*``, by lane slot from north to south
     - M4
     - y 12.6 to 495.4
   * - east
     - ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``scan_clk``, ``scan_mode``
     - M4
     - y 248.6 to 259.4
   * - east
     - ``ahb_*``
     - M4
     - y 0.5 to 11.4
   * - north
     - ``fab_n_*`` over the quad column
     - M7
     - x 3.3 to 182.9
   * - north
     - ``fabric_rst_n`` over the RAM column
     - M7
     - x 200.2
   * - south
     - ``fab_s_*``, each below its ``fab_n_*`` pin
     - M7
     - x 3.3 to 182.9
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - M5
     - x 217.6 to 254.5

What the chip must keep
^^^^^^^^^^^^^^^^^^^^^^^

* No chip wire crosses the outline. The block routes signals on M2 to M7
  over its whole area, the feed-through on M7 over the quad column included,
  and its supply mesh takes M5 to M9 (M8 straps 1.0 um wide on a 4 um
  pitch and M9 straps 2.0 um wide on an 8 um pitch cover the whole outline).
* The block's rows reach its outline on every side, and its pins sit on the
  die edge. Chip cells and macros keep a halo of at least 2 um, the halo the
  top keeps around its own macros, and the chip's wires reach each pin on the
  pin's own layer from outside.
* The block's supply is joined only at its M9 straps (see Power).

PHY interface
-------------

The PHY must provide:

* PIPE with the PCLK-as-PHY-input option. The PHY drives ``pipe<k>_max_pclk``
  at 1.0 GHz for each quad and takes ``pipe<k>_pclk`` from the block, at 1.0
  GHz for Gen5 and Gen6 (``high``) and 500 MHz for Gen1 to Gen4 (``low``).
* All four ``max_pclk`` inputs from one PLL: the same frequency, with any
  phase between them. Quads at different frequencies are not supported,
  because TX lanes in different quads would drift apart.
* ``max_pclk`` within 600 ppm of 1.0 GHz, measured against ``core_clk``
  (1.6 GHz). The PHY's RX elastic buffer takes up the partner's offset, so
  RX data arrives at the rate of ``pclk``.
* The windows in the table below, at the block's pins.
* The rate-change handshake in the order given in the interface
  specification: ``pipe_pclk_change_ok`` on each lane after a new rate is
  driven, a ``pipe_phy_status`` pulse on each lane after
  ``pipe_pclk_change_ack``. A quad that is already at the requested rate
  leaves ``pipe_rate`` as it is and waits for neither.
* Blocks that begin at byte 0 of a PIPE word, and ``pipe_rx_valid`` low while
  a lane has no symbol or block lock.

``make phy-view`` turns the top's constraints round into the PHY's side and
writes them into ``build/views/phy`` with the place of every PIPE pin, taken
from the routed DEF:

* ``lsp_top_phy_high.sdc`` and ``lsp_top_phy_low.sdc``, in ps, with the
  block's port names,
* ``lsp_top_phy_ports.v``, the PHY's side of the ports, into which the timer
  reads both files back as part of the target,
* ``pipe_pins.csv``, the order, layer, position and size of each of the
  2,532 PIPE pins. PIPE pins of the top lists them by quad and lane group.

Each window is measured against the rising edge of ``pipe<k>_pclk`` at the
block's pin, so the chip's wires between the PHY and the block come out of
the PHY's share.

.. list-table::
   :header-rows: 1

   * - item
     - ``high``
     - ``low``
   * - ``pipe<k>_max_pclk``, created at the PHY's output
     - period 1,000 ps, uncertainty 30 ps for setup and 8 ps for hold
     - as in ``high``
   * - ``pipe<k>_pclk``, generated from ``pipe<k>_max_pclk``
     - divided by 1, uncertainty 30 ps for setup and 8 ps for hold
     - divided by 2, uncertainty 60 ps for setup and 8 ps for hold
   * - RX, PHY outputs (``rx_*``, ``phy_status``, ``pclk_change_ok``), 316 for each quad
     - change no sooner than 0 ps and settle within 350 ps after the edge: output delay 650 ps (max) and 0 ps (min)
     - settle within 700 ps: output delay 1,300 ps (max) and 0 ps (min)
   * - TX, PHY inputs (``tx_*``, ``rate``, ``width``, ``pclk_change_ack``), 314 for each quad
     - valid from 350 ps before to 60 ps after the edge: input delay 650 ps (max) and 60 ps (min)
     - input delay 1,650 ps (max) and 60 ps (min)
   * - ``pipe<k>_rst_n``
     - asynchronous, no timing to the PHY's clocks
     - as in ``high``

The block is timed with each PIPE input driven like ``BUFx4_ASAP7_75t_R``
and with 10 fF at each PIPE output, PHY pin and wire together. The path from
``pipe<k>_max_pclk`` to ``pipe<k>_pclk`` lies inside the block, so a timer
reading the PHY's netlist finds no path between the two ports, warns, and
starts ``pipe<k>_pclk`` at its pin, which is where every window is
measured. The forwarded clock reaches the ``pipe<k>_pclk`` port at most
331.7 ps after ``pipe<k>_max_pclk`` in ``high`` and 459.0 ps in ``low`` at
SS, and 190.5 and 259.4 ps at FF (the flat clock report under Clocks). The
top's PIPE nets run straight from each port to its quad's pin. In ``shift``
the block does not use ``max_pclk``.

The block guarantees TX lane-to-lane skew across quads of at most two
``pclk`` periods (2 ns in ``high``, 4 ns in ``low``). The bench measured 765
ps with the quad phases of its skew run (bench of runs/22). The PHY's own TX skew
adds to this, and the sum must stay within what the partner can deskew. On RX
the block deskews up to the lane-to-lane skew allowance of the PCIe Base
Specification at each rate.

Link-layer obligations
----------------------

The link layer must:

* Keep ``ll_tx_valid`` high from the moment ``ll_tx_ready`` returns after
  reset, a rate change or a TX restart, with idle
  symbols or NOP flits when it has nothing to send. A TX FIFO that runs empty
  is an underrun. It sets ``ERROR.tx_underrun`` and restarts TX in all
  quads, and the words in flight are lost.
* Mark the positions where a SKP ordered set may go with ``ll_tx_skp_ok``
  (block boundaries at 128b/130b and in flit mode, symbol boundaries outside
  packets and ordered sets at 8b/10b).
* End its TX stream at a block boundary with an EIOS before it requests a rate
  change, so that the partner's receiver drains cleanly. The block drains its
  own path and pads a last partial PIPE word, but cannot end a block.
* Keep ``ll_rx_ready`` low only while ``ll_rx_stall_left`` is above zero.
  The count covers stalls that follow each other, not one stall alone.
  Beyond it whole words are dropped on every lane and ``ERROR.rx_drop`` is
  set.
* Bring the link up again with a rate change request after
  ``ERROR.quad_reset``, because a PIPE reset returns that quad to Gen1.

Registers
---------

The AHB-Lite slave on ``core_clk`` and its seven registers (``ID``,
``LINK``, ``SKP``, ``CONTROL``, ``STATUS``, ``ERROR``, ``STALL`` at offsets
000h to 018h) are given in the interface specification, section AHB-Lite.
Its ports are at the south end of the east edge.

Clocks
------

All clock sources are asynchronous to each other. Each root has a test mux
beside its pin that selects ``scan_clk`` when ``scan_mode`` is 1. On the
fabric root ``scan_clk`` passes two delay buffers ahead of the mux, which no
functional clock passes, so that in shift the fabric tree stands near the
mean arrival of both trees, from which the ports' shift budgets count. The figures
below come from the flat clock report (``make clock-report-top``), run for
these notes on the routed layouts of layout J (runs/24), at SS.

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - pin
     - inside the block, from the port
   * - ``core_clk``
     - 1.6 GHz, from the SoC PLL
     - east, mid-height
     - the top's registers and RAM read clocks 379.4 to 418.4 ps (skew 39.0 ps), the quads' registers 380.9 to 414.4 ps (17.1 ps within each quad)
   * - ``fabric_clk``
     - 1.2 GHz
     - east, mid-height
     - 270.7 to 292.8 ps (skew 22.2 ps)
   * - ``pipe<k>_max_pclk``
     - 1.0 GHz, from the PHY
     - west, beside quad k
     - ``pclk`` registers 251.7 to 272.3 ps in ``high`` and 378.5 to 399.2 ps in ``low`` (skew 20.6 ps)
   * - ``scan_clk``
     - 100 MHz
     - east, mid-height
     - shift only

The limits are 650 ps of insertion for ``core_clk`` and 450 ps for
``pclk``, 60 ps of skew within each domain of each level, and 120 ps for
``core_clk`` across the levels. The top's tree reaches each quad's
``core_clk`` pin early by about that quad's own insertion, so that the
quads' registers stand level with the top's. Across both levels the ``core_clk``
registers spread over 39.0 ps at SS and 32.3 ps at FF. The top's own
``core_clk`` sinks, the RAMs' read clock pins behind their gates included,
spread over 39.0 ps at SS. The AHB-Lite input registers stand on a leaf of
their own, driven through two RVT buffers from high up the tree.

The port budgets of ``ll_*``, ``ahb_*``, ``fab_*`` and the scan ports count
from the mean arrival of the clock at the top's own registers, not from the
clock port. The chip's registers on the other side of those ports must
therefore be clocked level with that mean, which lies between 379.4 and
418.4 ps after the ``core_clk`` port and between 270.7 and 292.8 ps after the
``fabric_clk`` port at SS. Each budget is the time spent outside the block:
250 ps at ``ll_*``, 460 ps at ``ahb_*`` and 375 ps at ``fab_*``.

Resets
------

Each reset input is active low, asserted asynchronously and released
through a two-flop synchronizer in its own domain. Each must be held low for
at least 64 ns, while its clocks run, because the registers behind the
synchronizers reset synchronously. They need no order among themselves, and
any of them may be asserted alone. What each clears and which ports it holds
are given in the interface specification, section Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - pin
   * - ``core_rst_n``
     - the top's ``core_clk`` logic and every quad's ``core_clk`` side, and through the reset bridges both sides of every gearbox FIFO
     - east, mid-height
   * - ``pipe<k>_rst_n``
     - quad k's clock generator and ``pclk`` side, and through the bridges both sides of its FIFOs
     - west, quad k's shared group
   * - ``fabric_rst_n``
     - the feed-through's valid bits
     - north, over the RAM column

Feed-through
------------

The fabric's 512-bit read channel (524 signals with valid, last, ID and
response) enters at ``fab_n_*`` and leaves at ``fab_s_*`` on ``fabric_clk``,
through three register ranks in the channels between the quads. A word
present at ``fab_n_*`` before a rising edge appears at ``fab_s_*`` after the
third following edge, so it is captured outside on the fourth. There is no
backpressure, and the signals pass unchanged. Each ``fab_s_*`` pin stands
directly below its ``fab_n_*`` pin on M7. Each ``fab_n_*`` input meets a port
buffer beside its rank 1 register, where its M7 wire ends (runs/16).

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - use
   * - ``scan_clk``
     - 1
     - shift clock, 100 MHz
   * - ``scan_mode``
     - 1
     - 1 in test; selects ``scan_clk`` at every clock root and the undivided ``pclk`` branch
   * - ``scan_en``
     - 1
     - 1 while shifting
   * - ``scan_in``, ``scan_out``
     - 40 each
     - one bit for each chain

The chains, as stitched in the routed netlists of layout J (runs/24):

.. list-table::
   :header-rows: 1

   * - chains
     - flops per chain
     - lockup latches
   * - 8k to 8k+7, quad k
     - 2,071 or 2,072
     - 3 in each quad
   * - 32 to 39, the top
     - 1,315 or 1,316
     - 12

A full load takes 2,072 shift cycles, 20.7 us at 100 MHz. Each quad's
``scan_clk`` pin is driven from the top's ``core_clk`` root, which carries
``scan_clk`` when ``scan_mode`` is 1, through a clock gate that
``scan_mode`` opens. The scan ports have 3 ns of budget around ``scan_clk``
in ``shift``. Reset synchronizers, the clock generator's enable
synchronizers, the synchronizers' first stages and the RAMs are not on the
chains. Only shift is timed as a test mode. Capture is not constrained by
the block's views.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains.
The grid has M1 and M2 rails, M5 straps in each quad and in the top's logic
column and RAM column, and the top's straps on M6 (5.4 um pitch), M7 (10.8
um), M8 (1.0 um wide on a 4 um pitch) and M9 (2.0 um wide on an 8 um pitch).
Over each quad the M6 straps are laid from the quad's own origin, with a pair
astride the middle of its M5 supply pins, which they join (runs/14).

Sign-off feeds the top at 84 points on each rail, on its M9 straps on a 40
um pitch: ``VDD`` at x = 4 + 40n um and ``VSS`` at x = 1 + 40n um (n = 0 to
6), each at y = 40 to 480 um in steps of 40 um (runs/14). The chip's bumps or grid
must join the M9 straps at these points or more densely.

The static drop limit of 3% per rail applies from the feed points to every
cell, and is shared out as 2.4% in the top and 0.6% in each quad. The chip's
own drop down to the feed points is outside this budget.

.. list-table::
   :header-rows: 1

   * - figure
     - quad
     - top
     - run
   * - drop on ``VDD`` / ``VSS``
     - 0.39% / 0.41% (passes 0.6%)
     - 1.79% / 1.84% with 1.5 mW in each RAM (passes 2.4%)
     - sign-off runs of layout I, runs/23
   * - power on the workload, TT
     - 47.8 mW
     - 267.9 mW: 50.7 mW in the top's own cells, 26.0 mW in the RAMs with 1.5 mW added to each, and 47.8 mW in each quad
     - sign-off runs of layout I, runs/23

The top's figures are estimates. In the workload aligned lanes pass through
the deskew's bypass registers and no RAM clock toggles, so sign-off adds the
requirement's 1.5 mW to each RAM. With both ports clocked every cycle each RAM
draws an estimated 8.6 mW (138 mW for the sixteen), which the grid over the
RAM column is sized for at 10 mW each but which no sign-off run has loaded it
with.
