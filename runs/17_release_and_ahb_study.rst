Release 1.0 from a clean checkout, and a fourth AHB-Lite attempt
=================================================================

This record holds three things: the sign-off of release 1.0 by ``make
signoff`` from a clean checkout of its commit, a fourth attempt at the setup
of the AHB-Lite input registers that was laid out, signed off in part and
taken back out, and a repair that the attempt brought to light in the routed
ECO. The quad was not laid out again. The top's release layout is layout C
of runs/16; the flow that builds it changed only by the repair, which acts
where the wiring check finds a fault, and layout C has none.

The port-buffer row, tried again
--------------------------------

``signoff run signoff/lsp_top.toml --only electrical`` with signoff 1.6d on
layout C gave the same item as before::

    OPEN  electrical   18 of 19 items passed, 432 s
            fail port_buffers: 2528 ports meet logic with no buffer or pad between: pipe0_pclk,
                 pipe0_pclk_change_ack, pipe0_pclk_change_ok[0], ... and 2523 more [open: tool: ...]

The rule still ends at the quads' abstracts, and ``make port-buffers-top``
still follows the 2,532 PIPE nets into the quad's netlist (2,420 meet the
quad's own port buffer, 112 are inputs the quad does not read, 0 meet
logic). The row stays a ``tool:`` row.

The sign-off's notes on writing a block's timing views (one corner a
session, and no driving cell on the clock port) were read against the flow:
``flow/abstract.tcl`` already writes each corner's Liberty in a session of
its own and drops ``set_driving_cell`` from the constraints it reads for the
views, so nothing changed.

Fourth attempt at the AHB-Lite inputs: a leaf of their own for the direct registers
-----------------------------------------------------------------------------------

Layout C's worst path (sign-off, SS) gives the budget: 625 ps less the
460 ps input delay, 18.8 ps of uncertainty and 18.1 ps of setup leaves
128 ps, of which the reference register's late arrival against the capture
register's early one takes 72.6 ps (377.9 against 305.3 ps), so the data path
may take 55 ps. At FF the same registers need 34 ps of data delay for hold
(19.5 ps of arrival difference, 8 ps of uncertainty, 6.7 ps of hold time),
which hold buffers give at about twice their FF delay at SS.

Of the 48 registers, 45 take their D from a port through buffers alone
(``write_data``, ``phase_index``, ``phase_size``); the other three
(``phase_read``, ``phase_write``, ``ahb_hreadyout``) sit behind an AND5 that
already gives them hold delay. For a direct register, a picosecond of earlier
clock costs one of setup at SS and saves about 0.7 of hold delay at FF, that
is about 1.4 of buffer delay at SS: a net gain until no hold buffer is left.
The attempt put the 45 direct registers on a leaf of their own
(``clkbuf_ahb_direct``), tapped four levels up the tree, 62.8 ps before the
mean arrival as the tree stage measures it, and kept the decode registers on
the leaf at ``ahb_lead``. Judged at the tree stage with its hold repair, on
layout C's placement (flow, SS, worst / median of the 60 worst endpoints in
the AHB-Lite registers):

.. list-table::
   :header-rows: 1

   * - tree stage
     - AHB-Lite setup
     - hold repair of the AHB-Lite paths
   * - layout C, one leaf 20.5 ps before the mean
     - -66.4 / -28.8 ps; ``core_clk`` TNS -1,580.9 ps
     - 48 endpoints, 325 buffers
   * - direct leaf 62.8 ps before, decode leaf 6.6 ps before
     - -30.0 / +1.9 ps; the 45 direct ones -3.1 ps at worst; TNS -77.9 ps
     - 3 endpoints, 148 buffers
   * - the same, decode leaf one level higher (30.9 ps before)
     - -66.3 / -19.8 ps
     - 48 endpoints, 283 buffers: three on ``ahb_hreadyout``'s path, one
       on ``write_data[3]``

The second trial shows how near the hold edge these paths sit: with the
decode leaf moved, every AHB-Lite endpoint came under hold before the
repair, and each endpoint's count of buffers comes in steps of 8 to 12 ps at
FF. The first was laid out (commit ``53cee58``) and routed with the flow's
8 threads. Flow figures against layout C:

.. list-table::
   :header-rows: 1

   * - figure
     - layout C
     - direct leaf
   * - ``core_clk`` setup WNS, global route
     - -58.6 ps
     - -37.5 ps
   * - ``core_clk`` setup WNS / TNS, routed
     - -53.1 / -718.3 ps
     - -26.8 / -107.2 ps
   * - ``core_clk`` setup WNS / TNS, final
     - -68.6 ps on 48 endpoints
     - -42.9 / -158.2 ps; the three decode registers -42.9, -35.9 and
       -35.2 ps, the 45 direct ones -4.4 ps at worst
   * - ``fabric_clk`` setup WNS, final
     - +67.7 ps
     - +42.9 ps
   * - insertion and skew, ``core_clk``, SS
     - 345.1 to 399.9 ps, 54.8 ps
     - 299.8 to 415.8 ps, 116.1 ps
   * - hold at FF, ``high`` / ``low`` / shift
     - +10.0 / +10.0 / +5.3 ps
     - +10.1 / +10.1 / -11.3 ps (+0.8 ps on the second layout)

The shift misses were on two output ports, which the routed ECO skipped. A
second layout, from the same routed database, let the ECO give an output port
its delay buffer at the input of the one-input cell that drives it (commit
``0b80919``): shift hold +0.8 ps at FF in the flow, the south outputs taking 3
of the 23 shift ECO buffers. The second layout, routed:

.. image:: pictures/lsp_top_route_ahb_leaf.png
   :height: 480
   :alt: top level routed with the AHB-Lite direct leaf, taken back out

Sign-off's slack and electrical rules on it
(``signoff run ... --only slack,electrical``, not a whole run)::

    FAIL  slack        59 of 63 items passed, 390 s
            fail hold/high/FF: -0.004839 ns (at least 0), ll_tx_data[620] to u_tx_skid/skid_data[620]$_DFFE_PP_/D;
                 279 of 32888 endpoints miss, by 0.4236 ns in all
            fail hold/low/FF: the same
            fail setup/high/SS: -0.044302 ns (at least 0), ahb_hwrite to u_ahb_regs/phase_read$_SDFF_PP0_/D;
                 48 of 34516 endpoints miss, by 0.2857 ns in all [open: ...]
            fail setup/low/SS: the same

Why it was taken back out (commit ``60e700a``):

* It clocks 45 registers on port paths about 63 ps before the mean arrival.
  Sign-off holds every register on a port path within 5% of the period of
  the mean (31.25 ps; layout C's AHB-Lite registers stood 24.7 ps before it,
  the worst of its 3,359 port registers), and the specification holds the
  skew within each domain of a level to 60 ps; the flow read 116.1 ps.
  Sign-off's clock checks on the second layout (``--only clocks``, run
  after the decision) confirm it::

      FAIL  clocks       15 of 21 items passed
              fail port_skew/high/SS/core_clk: 0.067455 ns (at most 0.03125),
                   u_ahb_regs/write_data[7]$_DFF_P_/CLK at 0.2866, mean 0.354; 45 of 3359 port registers over
              fail port_skew/high/TT/core_clk: 0.046974 ns; port_skew/high/FF/core_clk: 0.035937 ns
              (low as high)

* The leaf's wire hangs on ``clknet_5_0_0`` and slows the rest of that net's
  subtree: ``clkbuf_6_1__f__12363_`` takes 37.2 ps at FF in the flow where
  layout C's took 21.3. In sign-off, which reads long clock wires later than
  the flow (runs/13, runs/16), 279 input registers then miss hold at FF by
  up to 4.8 ps, against +4.2 ps at worst on layout C: 277 take the link
  layer's TX inputs into the skid buffer (``u_tx_skid``), 2 take
  ``ahb_htrans``. The worst, ``u_tx_skid/skid_data[620]``, is clocked
  through ``clkbuf_6_1__f__12363_`` (39.2 ps at FF in sign-off); the others'
  clock paths were not read one by one. In shift the subtree holds the mean-arrival register that the
  outputs' hold counts from, which moved 15.5 ps later, and the south
  feed-through outputs ``fab_s_data[220]`` and ``[257]`` missed by 11.3 and
  6.7 ps in the flow, since the routed ECO left output ports alone. The
  output-port branch of the ECO answered only this, and would have added
  buffers to layout C (``fab_s_data[220]`` at +5.3 ps in shift), so it left
  with the leaf (commit ``f9565b3``).

What limits the row, then, is not the tap but the rule that keeps port
registers near the mean: within 31.25 ps of it, the direct registers keep
their hold buffers, and the decode registers keep the AND5 and its two hold
buffers (74 ps of logic and 36 ps of buffers at SS on the worst of them). A
shallower ``core_clk`` tree for the top remains untried: at about 10 ps of
setup at SS and 10 ps of hold at FF, worth 20 at SS, for every 100 ps of
insertion, -63.6 ps asks for about 210 ps less insertion than the 345 to
400 ps of layout C, while the quads' registers, which the top's tree balances
to within the 120 ps allowed across levels, are clocked at about 320 ps.

A ring left by the routed ECO
-----------------------------

On the first routed layout of the attempt, the shift session of the routed
ECO left a ring on ``net7285``, the scan enable of rank 2's registers, at
(179.8, 251.2) um, in the crowded spot at the east end of the channel between
quads 1 and 2 (``Loop net7285 M2``). The router does not count a ring as a
violation, so the layout went out with router violations 0 and wiring faults
1, which the layout check reads as a finding. Each ECO session now asks the
wiring check for the nets with a fault and routes them again, twice at most
(commit ``f9565b3``, with the listing read in ``tools/``). On that database
one round routed the net again in 25 s on 4 threads: wiring faults 1 to 0,
router violations 0. The listing's reader stops on a line it cannot read; a
listing of an unknown form was seen to stop it. Layout C has no wiring fault
in any session, so its layout does not change.

The crowded spot
----------------

The detailed router's worst places on layout C are five windows of 1 to 2 um
between (182.3, 252.1) and (185.5, 257.5) um, marked "more nets than tracks",
over 25 ``SDFHx3`` registers of the feed-through's rank 2
(``u_feedthrough/rank2_*``), the east end of the rank 2 region just inside the
quads' east edge. The route there took 9 rounds and 19 minutes on 8 threads,
and left 359 violations for the next call. Nothing was changed for it in
this pass; the ranks' regions end at the quads' east edge, where the
channel's wires turn towards the RAM column.

Release 1.0, from a clean checkout
----------------------------------

Release 1.0 is commit ``f9565b3``: the quad of runs/13 and the top's layout
C. ``make signoff`` was run from a clean clone of that commit, with an empty
home folder, 8 flow threads and 12 sign-off cores
(``make signoff NUM_THREADS=8 SIGNOFF_JOBS=12``). The build took 42 minutes,
3 for the quad and 39 for the top, of which 18 in the top's detailed routing
and 13 in its routed ECO. Both levels' final DEF files came out equal, byte
for byte, to the builds signed off in runs/13 (quad) and runs/16 (top,
layout C). Then::

    sign-off of lsp_quad: SIGNOFF PASS lsp_quad: 26 passed; not applicable: lock, frozen, macros,
        antenna, rebuilt, levels, faults, record (2384 s)
    sign-off of lsp_top: SIGNOFF OPEN lsp_top (not signed off): 26 passed; open: slack, electrical;
        not applicable: lock, frozen, antenna, rebuilt, faults, record (4402 s)

The clean clone has no locked limits beside it, so the ``lock`` check had
nothing to compare there (N/A); ``signoff lock`` in the working checkout
passed (``LOCK PASS``, 0 of 2 locked files missing or changed).

The target ends with make's error, as it must while the top is open. The
top's open items are the two in ``signoff/pending``::

    OPEN  electrical   18 of 19 items passed
            fail port_buffers: 2528 ports meet logic with no buffer or pad between [open: tool: ...]
    OPEN  slack        59 of 63 items passed
            fail setup/high/SS: -0.063555 ns (at least 0), ahb_hwrite to u_ahb_regs/phase_read$_SDFF_PP0_/D;
                 48 of 34516 endpoints miss, by 1.69 ns in all [open: ...]
            fail setup/high/TT: -0.005132 ns, the same path; 1 of 34516 endpoints miss [open: ...]
            (low as high)

Every other check that applies passes: size, structure, design, bench (21),
equiv, crossings, coverage, rtl, gatesim (24), placement, power, grid,
macros, parasitics, corners, lvs, ir, mutants, drc, routing, exceptions,
clocks, constrained, sdc, levels and goals. Its figures (``runs/signoff.csv``,
rewritten by the run with the values it held from runs/16): hold at FF
+4.2 ps in ``high`` and ``low`` and +12.1 ps in shift, IR drop 1.72% at
worst, DRC 0 outside the rules that stock blocks break, power 231.8 mW
(181.7 mW of it the RAMs' and quads' own figures), mutants 86.7% caught, line
and branch coverage 99.2% and 98.5%, 1,257,759 um of wire. Sign-off also
records a ``clock_skew_ns`` of 117.5 ps and a ``port_skew_ns`` of 84.4 ps,
which no bar in the limits reads; which pins they span was not looked into.
The top's run took 73 minutes and the quad's 40, on 12 cores.

After the run, ``make views phy-view`` in the same checkout wrote each
level's GDS, LEF, Liberty at SS, TT and FF, final netlist, SPEF at SS and FF
and the three modes' constraints, and the PHY view (2,532 PIPE pins, read
back by the timer with 0 faults), in 185 s.

The quad's sign-off with the release bars was run in the same clean
checkout after the top's run; see below.

CI
--

``bash .ci/run`` on a clean clone of ``45c52da`` (the release commit with
this record), with an empty home folder and 15 cores, passed its 24 steps in
61 minutes, with the quad's release run below beside it; both levels' final
DEF files equal layout C and the quad of runs/13. The top's flow step took
53 of them.

The quad with the release bars, in the clean checkout of ``f9565b3`` after
``make signoff``, on 6 cores beside the CI run above::

    signoff run signoff/lsp_quad.toml --release -j 6 --out build/signoff/release_quad
    SIGNOFF PASS lsp_quad: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

It took 70 minutes. The top was not run with the release bars, since it has
open items; its run above stands for it.

What was not run or checked
---------------------------

* The attempt's layouts had no whole sign-off run, no equivalence and no
  scan shift run; their sign-off figures above come from runs of the slack,
  electrical and clock checks alone, on the second layout.
* A shallower ``core_clk`` tree for the top was not tried.
* The crowded spot was not relieved, so the top's detailed routing time,
  and with it CI's, are as in runs/16.
