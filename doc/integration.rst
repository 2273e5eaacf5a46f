Integration
===========

The lane striping datapath is delivered as one hard macro, ``lsp_top``, which
contains four placed copies of the hardened quad ``lsp_quad`` and sixteen
``fakeregfile_64x64`` RAMs. A port uses one instance per root port. The
ports, formats and protocols are given in the interface specification, and
the design, floorplan and clocking in the specification. These notes list
what chip integration receives and what it must provide.

Hand-off views
--------------

Every view is built by make from a clean checkout, at both levels. The quad's
views are needed only to re-time or re-verify the top. The chip reads the
top's.

.. list-table::
   :header-rows: 1

   * - view
     - ``lsp_quad``
     - ``lsp_top``
   * - GDS
     - the quad alone
     - merged with the quads and the RAM abstracts of the kit
   * - LEF
     - abstract with pins on M4 (west and east edges) and supply pins on the M5 straps
     - abstract with pins on its four edges and supply on the M9 mesh
   * - Liberty
     - one per corner: slow (SS, 0.63 V, 100 C) and fast (FF); one view serves both functional modes
     - one per corner, as for the quad
   * - netlist
     - final, with scan chains and lockup latches
     - final, with the quads and RAMs as instances
   * - SPEF
     - per corner, maximum RC at the slow corner and minimum RC at the fast one
     - per corner, as for the quad
   * - SDC
     - per mode: ``high``, ``low``, ``shift``
     - per mode: ``high``, ``low``, ``shift``

The testbench's PHY model, which enforces the PIPE handshake order, is handed
over with the views as the PHY view of the interface. The run records in runs/ give the measured
timing, power, drop and areas. The Liberty views of the top rest in part on
the RAM's typical-only view with a 10% derate, so its RAM paths at the slow
and fast corners are estimates.

Floorplan and pins
------------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``pipe<k>_*`` beside quad k, quad 0 at the north end; ``pipe<k>_max_pclk`` and ``pipe<k>_rst_n`` with them
   * - east
     - ``ll_*``, ordered by lane slot from north to south; ``core_clk``, ``fabric_clk``, ``scan_clk``, ``scan_mode`` and ``core_rst_n`` at mid-height; ``ahb_*`` at the south end
   * - north
     - ``fab_n_*`` and ``fabric_rst_n``, over the quad column
   * - south
     - ``fab_s_*`` over the quad column; ``scan_in``, ``scan_out`` and ``scan_en`` east of it

The outline is tall and about 175 by 510 um in the first cut. The placed size
is recorded in runs/ and is the one to plan with. The block routes signals
to M7, and its supply mesh takes M6 to M9 over the whole outline, so chip
signals are routed around it.

PHY interface conditions
------------------------

The PHY must provide:

* PIPE with the PCLK-as-PHY-input option. The PHY drives ``pipe<k>_max_pclk``
  at 1.0 GHz for each quad and takes ``pipe<k>_pclk`` from the block, at 1.0
  GHz for Gen5 and Gen6 and 500 MHz for Gen1 to Gen4.
* All four ``max_pclk`` inputs from one PLL: the same frequency, with any
  phase between them. Quads at different frequencies are not supported,
  because TX lanes in different quads would drift apart.
* ``max_pclk`` within 600 ppm of 1.0 GHz, measured against ``core_clk``
  (1.6 GHz). The PHY's RX elastic buffer takes up the partner's offset, so
  RX data arrives at the rate of ``pclk``.
* TX data sampled within the window the block guarantees (valid from 350 ps
  before to 60 ps after the rising edge of ``pipe<k>_pclk`` at the pin), and
  RX data valid no later than 350 ps after that edge in ``high`` and 700 ps
  in ``low``.
* The rate-change handshake in the order given in the interface
  specification: ``pipe_pclk_change_ok`` on each lane after the new rate is
  driven, a ``pipe_phy_status`` pulse on each lane after
  ``pipe_pclk_change_ack``.
* Blocks that begin at byte 0 of a PIPE word, and ``pipe_rx_valid`` low while
  a lane has no symbol or block lock.

The block guarantees TX lane-to-lane skew across quads of at most two
``pclk`` periods (2 ns in ``high``, 4 ns in ``low``). The PHY's own TX skew
adds to this, and the sum must stay within what the partner can deskew. On
RX the block deskews up to the lane-to-lane skew allowance of the PCIe Base
Specification at each rate.

Link-layer obligations
----------------------

The link layer must:

* Keep ``ll_tx_valid`` high while ``ll_ctl_link_up`` is high, with idle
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

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - notes
   * - ``core_clk``
     - 1.6 GHz
     - from the SoC PLL; the block's tree adds at most 650 ps from the port to every flop and RAM pin
   * - ``fabric_clk``
     - 1.2 GHz
     - the fabric's clock; the feed-through has three ranks, so a word is captured outside on the fourth edge
   * - ``pipe<k>_max_pclk``
     - 1.0 GHz
     - from the PHY; ``pclk`` insertion inside the block is at most 450 ps
   * - ``scan_clk``
     - 100 MHz
     - shift only

All clock sources are asynchronous to each other. The port budgets that the
chip must meet around the block are given in the interface specification
and the sign-off constraints: 250 ps at ``ll_*``, 460 ps at ``ahb_*``, 375 ps
at ``fab_*`` and the PIPE windows above, each as the time spent outside the
block.

Each reset input (``core_rst_n``, ``fabric_rst_n``, ``pipe<k>_rst_n``) is
asserted asynchronously, low, and released through a synchronizer inside the
block. Each must be held low for at least 64 ns. They need no order among
themselves, and any of them may be asserted alone. What each clears is given
in the interface specification. Clocks must run while a reset is held, since
the registers behind the synchronizers reset synchronously.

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
     - chains 8k to 8k+7 are quad k's, 32 to 39 the top's

Shift is timed at 100 MHz with 3 ns at the scan ports. The chains are
balanced within 10% and their lengths are recorded in runs/. Reset
synchronizers, the clock generator's enable synchronizers and the RAMs are
not on the chains. Only shift is timed as a test mode. Capture is not
constrained by the block's views.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains.
The chip connects to the top's M9 mesh at the feed points, on a 40 um pitch
in the first cut. Their final positions are in the top's LEF.

The static drop limit of 3% per rail applies from the M9 feed points to every
cell, and is shared out as 2.0% in the top and 1.0% in each quad. The chip's
own drop down to the feed points is outside this budget. The RAMs draw an
estimated 8.6 mW each when both ports run every cycle, from the kit's
typical-only view. The grid over the RAM column is sized for 10 mW each.
The block's measured power on the workload and its drop map are recorded in
runs/.
