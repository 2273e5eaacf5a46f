Design review
=============

Before design work, the plan was reviewed by engineers who had no part in
it and who had only the requirements and the plan. They worked concrete
cases through it step by step, recomputed its budgets and reported only the
faults they could show with a failing case. The specification carries every
fix below. A later change to the architecture is reviewed the same way, and
its rows are added here.

Bench runs are named by their ``+test=`` argument. The status column gives the latest result and where it is recorded.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - row
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - R1
     - At 64 GT/s both sides of a gearbox FIFO run at exactly the line rate. With ``pclk`` 300 ppm fast and SKP removed after the read, the RX FIFO gains 19.2 Mb/s and overflows in about 13 us. TX underruns the same way.
     - high
     - SKP ordered sets are removed on ``pclk`` ahead of the RX FIFO and inserted on ``pclk`` after the TX FIFO, and ``ll_tx_ready`` follows the TX FIFO level.
     - ``+test=ppm_plus`` at +600 ppm and ``+test=ppm_minus`` at -600 ppm, for more than the FIFOs' drift time, with no byte lost and no overflow flag
     - passes: ``ppm_plus`` and ``ppm_minus`` (bench of commit ``f08305d``)
   * - R2
     - Gen1 x1 with a SKP ordered set between two TLPs. The transmitter resets its LFSR on the set's COM, which the receiver has removed, so every later byte descrambles wrong.
     - high
     - The aligner marks the first byte after each removed set, and the descrambler resets (8b/10b) or holds (128b/130b, flit) on the mark.
     - ``+test=rates`` at every rate with SKP ordered sets in mid-stream, byte-exact over several sets; ``+test=workload``
     - passes: ``rates`` and ``workload``
   * - R3
     - The latency budget counted words, not bytes. At Gen5 x16 a 40-bit word spans two PIPE words and a data-valid gap, 16.8 cycles. Gen6 x4 waits for four words a beat (16.6) and x1 for more (28.6).
     - high
     - Budget per byte with the gearbox wait, FIFO read straight into the gearbox, deskew bypass for aligned lanes, and partial RX beats with a byte count. Worst 14.4 cycles at Gen5.
     - ``+test=latency`` and ``+test=widths`` at Gen5 and Gen6, x16, x8, x4 and x1; the top's limit holds the maximum to 16
     - passes: ``latency`` 15.10 cycles, ``widths``
   * - R4
     - The deskew RAM stored bubbles and read all lanes in step. At Gen5 x4, lane 2's word 9 is paired with a bubble of lane 3. SKP lengths that differ by lane at 8b/10b shift lanes by 4 bytes.
     - high
     - Each RAM holds a FIFO of valid words only. All active lanes pop together when each holds a word, and the EIEOS and SKP marks set and check alignment.
     - ``+test=skew`` with per-lane phase offsets, per-quad ``pclk`` phases and per-lane SKP lengths at 8b/10b, byte-exact
     - passes: ``skew``
   * - R5
     - A core reset alone in Gen6 traffic clears the TX write pointer but not the read pointer, so stale words are sent. The sequencer then restarts at Gen1 while the PHY and the mux stay at Gen6.
     - high
     - A reset bridge per FIFO holds both sides until both are released. Rate and mux select stay in the quad's clock-generator domain, and the sequencer reads the rate back after a core reset.
     - ``+test=resets``, each reset alone at 64 ns in mid-traffic at Gen6 and Gen3 and all together, then byte-exact traffic; ``+test=registers`` with an access in the first cycle after each release
     - passes: ``resets`` and ``registers``
   * - R6
     - The clock generator had no reset. The toggle register starts at X, ``pclk`` stays X and its reset never releases. In ``shift`` the divider and the mux flops had no clock.
     - high
     - The clock generator has its own reset on ``max_pclk``, and the ``pclk`` reset is released after the mux has selected. A test mux sits at ``pipe_max_pclk``, and ``scan_mode`` forces the undivided branch.
     - four-state reset simulation from X; sign-off timing in ``shift`` with no unclocked register; scan shift simulation through every chain
     - reset simulation passes (54 checks); scan shift passes on both routed levels; the quad's sign-off passes shift timing (runs/08); at the top, shift hold at the forwarded ``pclk`` outputs is open (-89.8 ps, runs/07)
   * - R7
     - The TX drain ignored the gearbox residue. At 64 GT/s, 56 bits wait for a fourth word that never comes, the FIFO reads empty, and 7 bytes are lost or sent at the new rate.
     - medium
     - Drained means the whole TX path is idle, gearbox and PIPE output register included. The last block is padded to a whole PIPE word.
     - ``+test=workload``, changes from 8 to 64 GT/s and back with a stream that ends mid-word; the PHY model counts every byte
     - passes: ``workload``
   * - R8
     - With ``ll_rx_ready`` held low at x16 and 64 GT/s, the earliest lane's write pointer passes its read pointer after about 64 - S - 3 cycles, and later beats are wrong. Ready arriving 250 ps into the cycle leaves 356 ps to stop three stages and 16 RAMs.
     - medium
     - Ready is registered into a skid buffer, the allowance is given as ``ll_rx_stall_left``, and beyond it whole words drop on every lane together with a sticky error bit.
     - ``+test=stall``, ready low for exactly the allowance (no loss) and one cycle more (``ERROR.rx_drop``, lanes still aligned)
     - passes: ``stall``
   * - R9
     - x16 TX crosses four unrelated ``pclk`` domains. Each quad launches the same word after 2 or 3 of its own edges, so lanes skew by up to a ``pclk``, and without bound if the quads' frequencies differ.
     - medium
     - The four ``max_pclk`` inputs come from one PHY PLL. TX FIFO reads start on a common release at a fixed fill, and the specification gives the resulting skew.
     - ``+test=skew``, TX lane-to-lane skew across quads with random quad phases against two ``pclk`` periods
     - passes: ``skew``, TX skew 235 ps against 2 ns
   * - R10
     - Four abutted RAMs are 112 um tall against a 104 um quad, so with 12 um channels the outline needs 508 um, not 480.
     - medium
     - The quad is 97 by 112 um, the RAM stacks are level with the quads, and the outline is about 175 by 510 um (first cut).
     - floorplan check in CI (macro positions, channels, pin sides) on the placed design of each level
     - passes on both placed levels (CI floorplan check)
   * - R11
     - The kit's RAM view charges about 1.35 pJ on each edge of both clock pins, 8.6 mW per RAM and 139 mW for sixteen, against the 1.5 mW assumed for IR drop.
     - medium
     - Sign-off takes the view's figure. The grid over the RAM column is sized for about 10 mW per RAM, idle RAMs are clock-gated, and the figures are marked as estimates.
     - sign-off ``power`` and ``ir`` at the top, with the RAM column's drop read from the voltage map and recorded
     - the top's sign-off passes ``power``; ``ir`` reads 2.27% on VSS against the top's 2% share, open (runs/07)
   * - R12
     - The drawing put a feed-through stage in all five channels, which gives five ``fabric_clk`` cycles port to port against four allowed.
     - medium
     - Three register ranks in the three channels between the quads, 124 um apart. The end segments fit in 433 ps.
     - ``+test=feedthrough`` counts cycles port to port; sign-off timing of both end segments in ``high`` and ``low`` at the slow corner
     - ``feedthrough`` passes; ``fabric_clk`` setup of the top met (+182.5 ps), hold at FF open at -18.9 ps between rank 2 registers (runs/07)

Figures that passed when recomputed: PIPE pins per quad against its west
edge, link-layer and AHB-Lite pins against the east edge, feed-through
tracks on M7, the crossbars' vertical crossing under x16 reversal, cells per
level, the port budgets, the RAM read path (about 266 ps spare with a 10%
derate) and ``core_clk`` insertion (about 460 ps). Two were borderline and
are watched in the layout runs: ``pclk`` insertion at low rate (420 to 490
ps against 450 ps) and AHB-Lite at the ports (about 146 ps inside the
block).

Second review
-------------

The revised plan was reviewed again in the same way. Every case is closed in
the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 32 36 20 8

   * - row
     - case
     - outcome
     - test or run
     - status
   * - 1
     - At 64 GT/s each quad inserted SKP ordered sets on its own ``pclk``, so nothing put the sets at the same stream point on every lane.
     - Fixed. The top chooses the insertion point once on ``core_clk`` and carries it as a tag on the same word to every active lane. A quad inserts a set only at a tag.
     - ``+test=skew`` checks that the SKP stream positions are equal on every lane; ``+test=workload``
     - passes: ``skew``, ``workload``
   * - 2
     - The rate change left out PIPE's PclkChangeOk and PclkChangeAck handshake.
     - Fixed. The quad waits for ``pipe_pclk_change_ok`` on every lane, switches its mux, raises ``pipe_pclk_change_ack`` once ``pclk`` is stable, then waits for ``pipe_phy_status``. Both signals are ports, and the PHY model enforces the order.
     - ``+test=workload``; ``+test=underrun`` with the order check on
     - passes: ``workload``, ``underrun``
   * - 3
     - Bytes just ahead of a removed SKP ordered set waited for data after the set, 20.8 cycles against 16 at Gen5.
     - Fixed. The gearbox flushes its residue as a partial word with its byte count, which the boundary, the deskew RAM and the crossbar carry. Packing restarts after the set.
     - ``+test=latency`` with SKP ordered sets in the stream
     - passes: ``latency``
   * - 4
     - Short stalls of ``ll_rx_ready``, each legal alone, added up and overflowed the deskew RAMs.
     - Fixed. ``ll_rx_stall_left`` is a cumulative allowance that recovers as the backlog drains. Beyond it whole words drop on every lane together and ``ERROR.rx_drop`` is set.
     - ``+test=stall`` with repeated stalls at 64 GT/s
     - passes: ``stall``
   * - 5
     - The rate change switched ``pclk`` without draining RX, so words in the FIFOs and the deskew were lost.
     - Fixed. The sequencer waits for an EIOS on every active lane, the gearbox flushes partial words at the end of the EIOS, and the FIFOs and the deskew must be empty before the switch.
     - ``+test=workload``, with the partner's stream ending mid-word before each change
     - passes: ``workload``
   * - 6
     - A gap in ``ll_tx_valid`` had no defined result and could leave the quads' lanes skewed against each other.
     - Fixed. The link layer keeps ``ll_tx_valid`` high from the moment ``ll_tx_ready`` returns after reset, a rate change or a TX restart. An underrun sets ``ERROR.tx_underrun``, and TX restarts in all quads together.
     - ``+test=underrun``
     - passes: ``underrun``
