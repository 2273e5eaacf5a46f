Top level, sixth pass
=====================

This pass took on the fifth pass's open rows (runs/13, runs/15): hold at FF,
the shift hold at the quads' chain inputs, and the port-buffer rule on the
north feed-through inputs. The quad was not laid out again, and its layout
is that of its sign-off in runs/13. Three layouts were made, equal up to the
routed ECO (the flow repeats its stages bit for bit):

* layout A, commit ``c09bf16``: chain inputs held to 55 ps in shift;
* layout B, commit ``e84f678``: chain inputs held to 75 ps; whole sign-off
  run, one slew pin over its limit;
* layout C, commit ``4124ad9``: B with the drivers of the longest held
  feed-through wires resized; whole sign-off run ``SIGNOFF OPEN``, every
  miss listed; the layout of release 1.0.

Shift hold at the quads' chain inputs
-------------------------------------

The shift constraints give each quad's clock pins a clock of their own, late
by the arrival of ``scan_clk`` at the quad's ``scan_clk`` pin (runs/13). The
arrival was read once, as the constraints were read, and every flow session
reads its constraints before its parasitics, so the placement hold repair,
the routed repair and the routed ECO in shift saw each quad's clock about
100 ps early. Sign-off, which loads its parasitics first, failed 14 to 16
chain inputs of quads 2 and 3 by up to 156.4 ps at SS.

The arrival is now read by a procedure of the shift constraints
(``set_quad_scan_clock_latency``) that they run as they are read, and that
the flow runs again after each extraction or estimate: in the placement
hold repair, the routed repair, the routed ECO and the stage reports. The
quad's constraints define no such procedure, so the quad's sessions do not
change. What the repairs then saw, flow figures:

.. list-table::
   :header-rows: 1

   * - step
     - fifth pass
     - this pass
   * - placement hold repair in shift: endpoints under margin, buffers
     - 9, 204
     - 43, 449
   * - routed ECO in shift: endpoints under margin
     - 0
     - 22 (A, 55 ps), 23 (B, 75 ps)
   * - shift hold at FF at the quads' chain inputs, flow
     - +14.0 ps (read with the early clock)
     - +55.3 ps (A), +73.5 ps (B)
   * - flat timing, shift hold at FF (``make flat-timing FLAT_MODES=shift``)
     - -161.1 ps, 26 endpoints (runs/15)
     - -7.9 ps on 8 chain inputs of quads 1 to 3 (A); passes at SS and FF (B)

The quads' views carry no arc from ``scan_clk``, so their clock latency in
shift counts from the functional clock pins; flat timing read the chain
inputs up to 63 ps worse than the flow on layout A, more than the 40 to 50 ps
of runs/15. The routed ECO holds these inputs to 75 ps in shift, which costs
nothing in setup against the 10 ns scan period.

Hold at FF
----------

On the fifth pass, the flow read every hold endpoint at FF at +1 ps or better
and sign-off failed 64 of them by up to 6.9 ps. The hold slack of each
endpoint under 30 ps in the flow (11,474 in ``high``) was set against
sign-off's slack of the same endpoint on the same layout (11,059 found in
both): sign-off read 0.5 ps less at the median and up to 8.9 ps less, most
on the AHB-Lite inputs and the TX crossbar's scan enables, whose capture
clocks come late on long tree branches.

The cause was traced on the worst path. Read with sign-off's parasitics in a
flow session, its capture clock arrives exactly as in sign-off (244.2 ps
late at FF, against 234.4 with the flow's extraction); the launch differs,
since that session chose the reference pin of the mean arrival before it
read the parasitics. The
clock net before the AHB-Lite leaf has the same totals in both extractions
(28.87 against 28.80 fF, 3,360 against 3,375 ohm of segments), and the same
via resistances (17.2, 11.8, 8.2, 6.3 ohm by layer), but sign-off's network
lumps it into 23 segments where the flow's has 75, which puts its far loads
later: 40.1 against 36.4 ps at one buffer. The flow's extraction options
that were tried (``-cc_model 10 -context_depth 5``, ``-exact -pairs``,
``-lef_res``) changed the path by 0.5 ps or less.

The routed ECO therefore holds every endpoint at FF to 10 ps, the AHB-Lite
inputs too (they were at 1 ps): 445 endpoints took delay buffers in
``high`` and 4 in ``low``, 780 cells were placed or moved and 1,468 nets
routed again, with no router violation left. Sign-off now reads the worst
hold at FF at +6.6 ps, on a rank 1 input of the feed-through, and +9.7 ps on
the AHB-Lite inputs.

AHB-Lite inputs
---------------

The 10 ps hold margin costs their setup about twice as much at SS, as
runs/13 worked out: -69.1 ps in the flow and -64.6 ps in sign-off at SS,
against -52.9 and -46.3 on the fifth pass; the worst endpoint also misses by
5.8 ps at TT. The worst path at SS on layout B, flow extraction::

    ahb_hwrite (in), external delay 460 ps from the mean arrival   838.8
    input572/Y (BUFx2_ASAP7_75t_SL)                           21.0   860.0
    _59111_/Y (INVx1_ASAP7_75t_SL)                             8.3   868.4
    _59112_/Y (AND5x1_ASAP7_75t_SL)                           38.3   906.8
    hold25746/Y, hold25747/Y (BUFx3_ASAP7_75t_SL)             34.8   941.9
    eco_hold32225/Y (BUFx2_ASAP7_75t_SL)                      15.8   957.9
    capture clock at phase_read (AHB-Lite leaf)                      925.6
    clock uncertainty, library setup time               -18.8, -18.0
    slack                                                            -69.1

The reference register's clock arrives at 376.8 ps late at SS, and the
AHB-Lite leaf at 300.6 ps early: the 5% derates over the whole insertion and
the leaf's 15 ps lead give 76 ps between them, and the hold buffers take
another 51. Setting the hold margin of these registers back to the fifth
pass's would give back about 10 to 20 ps at SS and leave the row open, with
hold at FF then resting on a margin that sign-off was seen to undercut by
8.9 ps; hold is kept. The row stays open with this figure.

Port buffers of the feed-through
--------------------------------

The north feed-through inputs run on held M7 wires to their rank 1
registers, and the placement's port buffering leaves held nets alone. On the
fifth pass hold repair had put a buffer at most of these inputs, and 41 had
none, which sign-off's port-buffer rule counted. Each north input that
reaches a rank 1 register straight now gets a port buffer at placement, in
that register's rank group, so that it stands where the wire ends (523 of
them, ``BUFx2_ASAP7_75t_L``, taken to the x3 size as every driver of a held
feed-through net is). The rule now counts only the 2,528 PIPE ports wired
straight to a quad pin, which it cannot follow into the quads' abstracts
(``tool:`` row); ``make port-buffers-top`` follows them into the quad's
netlist on layout B: 2,532 ports run to quad pins, 2,420 meet the quad's
port buffer, 112 are inputs the quad does not read, none meets logic.

Slew on one feed-through wire
-----------------------------

Sign-off's electrical check on layout B fails one pin: the D input of
``u_feedthrough/rank3_data[374]`` at 326.3 ps of slew at SS against 320 ps,
in all three modes. Layout A passed, with 309.9 ps at its worst pin. The net
is a held feed-through wire on M7 with no repeater, from an INVx5 at
(185.5, 256.8) um, in the crowded spot described under Routing, to the rank 3
register at (153.9, 126.4) um. Neither cell moved between A and B, but the
shift ECO's routing took this wire again and made it 220.5 um long against
197.9 um in A. The flow's extraction reads 294.6 ps on that pin, 31.7 ps
(11%) under sign-off's reading, which is the same lumping of long wires as
under Hold at FF; the flow's next worst held feed-through pin reads 258.1 ps.
With the driver an INVx8 the flow reads 267.7 ps there (tried on a copy of
layout B, not in the flow). Repair does not touch held nets, so their slew
has no margin of its own in the flow. The drivers of the longest held wires are sized up in layout C below;
keeping the routed ECO from routing held wires again was not tried.
The pin was listed in ``signoff/pending`` after B's run; layout C below
takes this step, and the row left again.

Routing
-------

Detailed routing took 1,588 s (26 minutes) on 8 threads, against 131 s on
the fifth pass, and ended with no violation. Its violations gathered at one
spot: 1,668 of the 1,898 drawn in the report of the sixth iteration lay in
x 180 to 200 um, y 240 to 260 um, the east end of the channel between quads
1 and 2, beside the RAM column. The placement there held 451 cells in that
20 um square against 344 on the fifth pass, mostly the logic of deskew lane
7, and nets to the rank 2 feed-through registers and the sequencer's lane
number registers. The port buffers of this pass stand in the rank 1 channel, not
there. Nothing was changed for it, since routing converged; it is the place
to watch if routing time matters.

Layout of this pass
-------------------

Flow reports of layout B (commit ``e84f678``), setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - figure
     - fifth pass
     - sixth pass
   * - ``core_clk`` setup WNS / TNS, routed before the ECO
     - -37.4 / -983 ps
     - -53.1 / -718 ps, AHB-Lite inputs alone
   * - ``core_clk`` setup WNS / TNS, final
     - -52.9 / -1,200 ps
     - -69.1 / -1,899 ps, AHB-Lite inputs alone
   * - ``fabric_clk`` setup WNS, final
     - +129.4 ps
     - +67.7 ps
   * - hold WNS at FF, ``high`` / ``low`` / shift
     - -5.4 / -4.4 / -8.0 ps
     - +10.0 / +10.0 / +5.5 ps (chain inputs +73.5)
   * - insertion and skew, ``core_clk``, SS
     - 349.8 to 404.9, 55.1 ps
     - 345.1 to 399.9, 54.8 ps
   * - insertion and skew, ``fabric_clk``, SS
     - 50.0 ps skew
     - 251.9 to 286.7, 34.8 ps
   * - standard cells, SLVT share
     - 52,275, 24.8%
     - 53,856, 27.8%
   * - router violations, wiring faults
     - 0, 0
     - 0, 0

.. image:: pictures/lsp_top_route_pass6.png
   :height: 480
   :alt: top level routed, sixth pass

Sign-off
--------

Slack and electrical rules on layout A, before the whole run
(``signoff run signoff/lsp_top.toml --only slack,electrical,...``; the run
was stopped during the exception audit once its timing lines were in)::

    OPEN  electrical   18 of 19 items passed
            fail port_buffers: 2528 ports meet logic with no buffer or pad between: pipe0_pclk, ...
    FAIL  slack        59 of 64 items passed
            fail pending/hold/*: nothing fails under the pending row lsp_top:slack:hold/*: remove the row
            fail setup/high/SS: -0.064649 ns (at least 0), ahb_hwrite to u_ahb_regs/phase_read$_SDFF_PP0_/D; 48 of 34516 endpoints miss
            fail setup/high/TT: -0.005755 ns (at least 0), ahb_hwrite to u_ahb_regs/phase_read$_SDFF_PP0_/D; 1 of 34516 endpoints miss

Hold passes in every mode at every corner, shift included, so its row left
``signoff/pending``; the port-buffer row is a ``tool:`` row again.

Whole run on layout B, with the release bars left out (the top has open
items), from the working build whose layouts a clean checkout of commit
``9169c0d`` rebuilt bit for bit in CI (both levels' final DEF equal)::

    signoff run signoff/lsp_top.toml -j 10 --record
    PASS  size, structure, design, bench (21), crossings, equiv, coverage, rtl, placement, gatesim (24),
          grid, parasitics, corners, power, lvs, macros, ir, mutants, drc, routing, exceptions, clocks,
          constrained, sdc, levels, goals
    FAIL  electrical   15 of 19 items passed
            fail slew/high/SS: 1 pins over; worst u_feedthrough/rank3_data[374]$_DFF_P_/D 0.3263 ns (at most 0.32)
            fail slew/low/SS, slew/shift/SS: the same pin
            fail port_buffers: 2528 ports meet logic with no buffer or pad between [open: tool: ...]
    OPEN  slack        59 of 63 items passed
            fail setup/high/SS: -0.064306 ns, ahb_hwrite to u_ahb_regs/phase_read; 48 of 34516 endpoints miss
            fail setup/high/TT: -0.005785 ns, the same path; 1 endpoint
            (low as high)
    SIGNOFF FAIL lsp_top (not signed off): 27 passed; failed: electrical; open: slack;
          not applicable: frozen, antenna, rebuilt, faults, record

Its figures (``runs/signoff.csv``): hold at FF +4.2 ps in ``high`` and
``low`` and +12.4 ps in shift (the quads' chain inputs +61.9 ps and more),
IR drop 1.67% / 1.72%, DRC 0 outside the rules that stock blocks break,
power 231.8 mW (181.7 mW of it the RAMs' and quads' own figures), mutants
86.7% caught, line and branch coverage 99.2% and 98.5%, 1,257,651 um of
wire. The run took 74 minutes on 10 cores. The slew pin was the one miss not listed in
``signoff/pending`` before the run.

Layout C: the long held wires' drivers
--------------------------------------

From layout B's routed database, with its earlier stages unchanged (the flow
repeats them bit for bit), the routed ECO now takes each inverter or buffer
that drives more than 180 um of routed held feed-through wire to the x8 size
in its first session, and routes its nets again (commit ``4124ad9``). Four
drivers were resized. Flow figures of layout C: worst held-wire slew at SS
266.1 ps (294.6 in B), setup -68.6 ps on the AHB-Lite inputs alone, hold at
FF +10.0 ps in ``high`` and ``low`` and +5.3 ps in shift, the quads' chain
inputs at +77.1 ps and more, router violations 0; flat timing in shift
passes at SS and FF, and ``make port-buffers-top`` passes as on B.

Whole run on layout C, from the working build, whose layouts a clean
checkout of commit ``b263a96`` rebuilt in CI::

    signoff run signoff/lsp_top.toml -j 12 --record
    OPEN  electrical   18 of 19 items passed
            fail port_buffers: 2528 ports meet logic with no buffer or pad between [open: tool: ...]
    OPEN  slack        59 of 63 items passed
            fail setup/high/SS: -0.063555 ns, ahb_hwrite to u_ahb_regs/phase_read; 48 of 34516 endpoints miss
            fail setup/high/TT: -0.005132 ns, the same path; 1 endpoint
            (low as high)
    SIGNOFF OPEN lsp_top (not signed off): 27 passed; open: slack, electrical;
          not applicable: frozen, antenna, rebuilt, faults, record

The slew limit passes, with 302.4 ps at the worst pin (``_55711_/A``); hold
at FF is +4.2 ps, at an output to the PHY, and +12.1 ps in shift. The run took
64 minutes on 12 cores. Every item that fails is in ``signoff/pending``: the
AHB-Lite setup and the port-buffer rule at the quads' abstracts.

Release 1.0
-----------

Release 1.0 is this pass: the quad as signed off in runs/13, and the top's
layout C. The quad's sign-off with the release bars, on its build that a
clean checkout rebuilt bit for bit::

    signoff run signoff/lsp_quad.toml --release -j 4
    SIGNOFF PASS lsp_quad: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top was not run with the release bars, as it has open items; its whole
run on layout C stands for it. ``make signoff`` was not run from a clean checkout
of the release commit: the runs above were made from the working build,
and CI's clean checkout rebuilt both levels' layouts equal to it.

What was not run or checked
---------------------------

* The quad was not laid out again; its sign-off is that of runs/13.
* No attempt at the AHB-Lite setup was made in this pass beyond the hold
  margin's cost; the three attempts of runs/13 stand.
* The flat timing of layout B was run in shift only; ``high`` and ``low``
  were not run on it.
