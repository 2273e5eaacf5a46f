Top level, fifth pass
=====================

This pass worked through the fourth pass's misses at the top (runs/09) by
class: setup on the AHB-Lite inputs, hold at FF, the slew at quad 0's
``scan_mode`` pin and the placement of the TX crossbar's first registers. The
grid and the shift constraints have records of their own. The quad was not
laid out again; its whole sign-off run against the new limits (0.6% drop, the
die area goal) is at the end.

AHB-Lite inputs
---------------

The 48 registers that take the AHB-Lite inputs missed by -67.8 ps at SS in
the fourth pass. Their budget of 460 ps counts from the mean clock arrival,
and the input's arrival and the capture clock carry the 5% derates over the
whole insertion with no common-path credit. At SS that costs about 33 ps of
setup, and at FF hold against the same arrival needs about 50 ps of data
delay, which hold buffers give at about twice their FF delay at SS. The
fourth pass's path at SS, after the tree's hold repair::

    ahb_hwdata[1] (in)                 3.3   811.7
    input28/Y (BUFx2_ASAP7_75t_L)     24.2   835.9
    hold27374/Y (BUFx4_ASAP7_75t_SL)  24.2   860.2
    hold27375/Y (BUFx4_ASAP7_75t_SL)  25.1   885.3
    hold27376/Y (BUFx4_ASAP7_75t_SL)  25.2   910.5
    hold27377/Y (BUFx2_ASAP7_75t_SL)  18.4   928.9
    library setup time (SDFHx1_R)    -16.3   (30.7 on phase_read)

Hold at FF was met with 6 to 14 ps to spare, since each buffer adds 12.7 ps.
Each attempt below was judged after the tree and its hold repair
(``4_eco``), on the worst of the 48 endpoints at SS, with the failing path
read:

.. list-table::
   :header-rows: 1

   * - attempt
     - worst / median slack, SS
     - what limits it
   * - fourth pass as it was
     - -73.5 / -55 ps
     - hold repaired to 10 ps of margin; 4 buffers a path
   * - A. hold on these paths repaired apart, to no margin
     - -62.1 ps
     - buffers come in steps of 12.7 ps at FF, so 6 ps stay spare
   * - B. the registers on a leaf of their own, tapped two levels up
     - -65.6 ps
     - 26 ps earlier at SS buys 15 ps of hold at FF, worth about 30 ps of
       buffers: a net 4 to 8 ps
   * - A and B together
     - -55.6 / -35 ps
     - the logic paths (``phase_read``, ``phase_write``,
       ``ahb_hreadyout``) keep an AND5 and an RVT flop with 31 ps of setup
   * - C. the registers 90 um from their pins, so that the wire gives the
       hold delay (wire delay is the same at SS and FF)
     - -72.6 ps
     - the placer's BUFx2_R port buffer drives the 90 um in 74 ps at SS,
       and the slow edge costs a 55 ps setup time
   * - A and B, with the paths' cells and registers in SLVT and held, the
       tap chosen by measured arrival (15 ps before the mean)
     - -51.2 / -36 ps (fifth-pass placement)
     - hold repair had traded the SLVT flops back to RVT until they were
       held

The held SLVT cone, the leaf at the measured tap and the apart repair are in
the flow. What limits the rest is the derates over an insertion that the
quads fix: the top's registers are clocked after the quads' own 237 ps of
insertion plus the 84 ps to their pins, and every 100 ps of insertion costs
about 10 ps of setup at SS and, through the hold buffers, another 20.

Hold at FF
----------

The fourth pass left -1.1 ps on three ``scan_en`` paths into the deskew entry
registers and -6.4 ps at a rank 1 input of the feed-through. Routed repair
could not mend either: the scan enable tree is held, and the rank 1 input's
capture clock arrives 55 ps after the mean at FF, at the end of the fabric
tree's longest branch. The flow now has a scripted ECO on the routed
database (``flow/lsp_top/final_eco.tcl``): for each pin still under 1.5 ps of
hold at FF in ``high`` and then ``low``, a delay buffer sized to the miss is
inserted at the pin, opening a held net where it has to, only the new
buffers are placed, their nets are routed again, and fill follows.

Wider gaps between the rank pieces (6 um for 4) were tried for room: the
tree came out 25 ps later after clock tree synthesis in that placement, and
the gaps are 4 um again. The ECO places its buffers outside the regions.

Hold buffers behind the tree are now LVT. With SLVT ones, one layout of this
pass took 9,400 of them and the SLVT share went to 34% at global route,
against the 35% limit. The AHB-Lite inputs' own pass still takes SLVT, and so
does the routed repair: with LVT buffers its rounds were undone ("what it won
weighs less than what it lost"), and the undone rounds left 194 to 300 hold
buffers overlapping their neighbours, so that the placement check after fill
failed (``DPL-0033``) in three layouts.

``scan_mode``
-------------

Each quad now takes ``scan_mode`` from a buffer of its own, placed at the
floorplan east of the RAM column at the height of the quad's pin, on a net
and cell held against repair (``scan_mode_driver0`` to ``3``, nets ``scan_mode_quad0`` to ``3``).

Shift constraints
-----------------

In shift each quad's test muxes put its ``scan_clk`` pin on both of its clock
roots, which the quad's view, written in a functional mode, cannot show. The
shift constraints now give each quad's clock pins a clock of their own
(``quad_scan_clk<k>``), late by the arrival of ``scan_clk`` at the quad's
``scan_clk`` pin, read when the constraints are read, and forward
``pipe<k>_pclk`` from it as in the functional modes, with no output delay.
The fourth pass's output hold on the four ``pipe<k>_pclk`` outputs (-42.6 ps
at FF) is gone. Paths into scan flops' D pins and synchronizers' first stages
are released from ``scan_clk`` only, the quads' functional inputs for hold
only, and the PHY's PIPE inputs are asynchronous in shift with a bound of the
scan period: the early sign-off had failed on crossings without a bound and
then on ports with their hold cut. The first steps of this came from a
separate study of the timer's refusal of a generated clock on the PHY clock
ports (STA-1062): the quad's view has no arc from its ``scan_clk`` pin, so no
path joins that master to the port.

TX first registers
------------------

The first registers of logical lane l feed physical lanes l and 15 - l. They
were held at their lane slot's height in an 8 um strip of the logic column
(16 regions, one a lane):

* In the middle of the column, the crossing met after the tree and at global
  route in two layouts from different flow changes (the AHB-Lite leaf
  tapped two levels up with SLVT hold buffers, and the tap chosen by arrival
  with LVT hold buffers); their worst endpoints were the AHB-Lite inputs.
* At the east edge of the column, the count and SKP copies, which one
  register feeds to all 16 lanes, missed by -180.3 ps after the tree.
* In the middle, the strips split the tree's sink clusters: path depth 6 to
  12 against 5 to 11, and insertion 361 to 451 ps after hold repair against
  328 to 373. The wires from the strips into the TX lane strips beside the
  RAMs crowded one column of global-route cells (125 congested edges against
  50), and detailed routing took 17 iterations where the fourth pass took 3.

The strips are out of the flow again, and the TX first registers are placed
freely. Their crossing met after the tree in every layout of this pass
without the strips, where setup repair at the tree stage took the SLVT share
to 36% in one of them. The risk of the fourth pass stands.

Routed ECO
----------

The ECO first ran on its own after the routed repair's low session, which
failed the placement check after fill in four layouts of this pass: its
rounds were undone (``what it won weighs less than what it lost``) and left
3 to 300 hold buffers overlapping their neighbours. The ECO now runs in
``high``, ``low`` and ``shift`` in place of that session, legalizes, routes
every net on a moved cell again, and the last session fills and writes the
netlist. On the layout of this pass it inserted 43 delay buffers in ``high``
and 12 in ``low``, moved 213, 133 and 42 cells and routed 426, 281 and 90 nets
again, with no router violation left. A held load, such as an AHB-Lite input
register, is let go for the insertion; those registers take a margin of 1 ps,
the rest 3 ps.

Two misses remain at FF that the ECO does not reach (flow figures): a rank 1
input of the feed-through at -4.4 ps in ``low``, and three chain inputs of
quad 0 at -8.0 ps in shift. The shift constraints read each quad's clock
latency from the arrival at its ``scan_clk`` pin once, as they are read, and
the ECO session reads them before extracting, so it sees those paths about
100 ps too easy. Both are left for the next pass.

Layout of this pass
-------------------

The layout of commit ``3e63f86`` (this record's flow and the grid of runs/14),
which a clean checkout rebuilt bit for bit in CI (both levels' final DEF
equal); flow reports at SS for setup and FF for hold:

.. list-table::
   :header-rows: 1

   * - figure
     - fourth pass
     - fifth pass
   * - ``core_clk`` setup WNS / TNS, routed before the ECO
     - -67.8 / -2,514 ps
     - -37.4 / -983 ps, AHB-Lite inputs alone
   * - ``core_clk`` setup WNS / TNS, final
     - -67.8 / -2,514 ps
     - -52.9 / -1,200 ps, AHB-Lite inputs alone
   * - ``fabric_clk`` setup WNS, final
     - +164.5 ps
     - +129.4 ps
   * - hold WNS at FF, ``high`` / ``low`` / shift
     - -6.4 / -6.4 / -67.7 ps
     - -5.4 / -4.4 / -8.0 ps
   * - insertion and skew, ``core_clk``, SS
     - 330.1 to 373.3, 43.2 ps
     - 349.8 to 404.9, 55.1 ps
   * - skew, ``fabric_clk``, SS
     - 57.4 ps
     - 50.0 ps
   * - standard cells, SLVT share
     - 51,678, 28.2%
     - 52,275, 24.8%
   * - router violations
     - 0
     - 0

The ECO's hold buffers on the AHB-Lite inputs took 15 ps of their setup
between the routed layout and the final one. The layouts of this pass
differed by up to 50 ps of ``core_clk`` insertion after clock tree synthesis
(11 to 13 levels) with small changes to the floorplan, and the AHB-Lite
inputs moved with it: -87.4 ps routed in one layout, -37.4 in this one.

Sign-off
--------

The quad's whole run against the limits at RTL freeze (0.6% drop, the die
area goal), on its layout of runs/09::

    PASS  ir           2 of 2 items passed
            drop/VDD: 0.39871 % (at most 0.6); drop/VSS: 0.42443 % (at most 0.6)
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS lsp_quad: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's run on this layout was not a whole one: the first whole run
stopped at once, since sign-off's netlist reader refused a cell named like a
net (``scan_mode_quad0``, renamed since), and the early sign-off of CI then
failed the shift constraints twice (crossings without a bound, then ports
with hold cut), which commits ``f7ff69b`` and ``3e63f86`` mend. What time was
left served a run of the layout, timing and electrical checks, with ``drc``,
``gatesim``, ``bench``, ``coverage`` and ``mutants`` left out; the bench and
the mutants passed in CI on this commit, the RTL being frozen::

    signoff run signoff/lsp_top.toml -j 8 --only constrained,exceptions,sdc,slack,electrical,ir,clocks,levels,
        equiv,rtl,structure,crossings,power,parasitics,corners,routing,grid,placement,macros,size,design,lvs
    PASS  equiv, rtl, structure, crossings, grid, placement, power, macros, lvs, routing, parasitics, corners
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row lsp_top:ir: remove the row
    FAIL  electrical   18 of 20 items passed
            fail pending/slew/*: nothing fails under the pending row lsp_top:electrical:slew/*: remove the row
            fail port_buffers: 2569 ports meet logic with no buffer or pad between
    FAIL  slack        56 of 64 items passed
            fail pending/output_hold/*: nothing fails under the pending row lsp_top:slack:output_hold/*: remove the row
            fail setup/high/SS: -0.046319 ns, ahb_hwrite to u_ahb_regs/phase_read; 48 of 34516 endpoints miss
            fail hold/high/FF: -0.006932 ns, ahb_haddr[7] to u_ahb_regs/phase_index[5]; 64 of 32888 endpoints miss
            fail hold/shift/SS: -0.15644 ns, scan_in[30] to u_quad3/scan_in[6]; 14 of 12496 endpoints miss
            fail hold/shift/FF: -0.1134 ns, scan_in[31] to u_quad3/scan_in[7]; 16 of 12496 endpoints miss

The IR drop is 1.67% on ``VDD`` and 1.72% on ``VSS`` on this layout, the
slew at quad 0's ``scan_mode`` pin passes, and the forwarded clocks' shift
output hold is gone, so their three rows leave ``signoff/pending``. Setup on
the AHB-Lite inputs improved from -63.1 to -46.3 ps. The 64 hold endpoints at
FF are 42 AHB-Lite input registers, which the ECO held to 1 ps in the flow's
extraction, and 22 TX crossbar and skid registers that the flow read at +1.4
ps or better. The shift misses are new: the shift constraints read each
quad's clock latency from the arrival at its ``scan_clk`` pin once, as they
are read, and the flow's shift sessions read them before extracting, so
their hold repair saw the quads' clocks about 100 ps early. The port-buffer
rule now also counts 41 ``fab_n_data`` inputs that reach a rank 1 register
on their held M7 wire with no buffer, as the feed-through is planned; in the
fourth pass a hold buffer stood at each of them. The clock, constraint,
exception, sdc and level checks passed later in the same run, which ended
``SIGNOFF FAIL lsp_top: 19 passed; failed: ir, slack, electrical``: the three
failed checks fail on the rows above that had nothing left under them, and
on the misses that ``signoff/pending`` now lists.
