Layout I: the AHB-Lite inputs' clock and their window at SS
=========================================================

On layout H all 48 AHB-Lite input registers of the top missed setup at SS in
sign-off, by up to 49.1 ps. This record finds where their time went, moves
their leaf and tunes their hold buffers on the routed layout. The RTL and the
quad are those of layout H; only the top was laid out again (layout I).

Where the time went
-------------------

Their budget of 460 ps counts from the mean clock arrival, through a
register chosen near that mean at each corner, and both clock paths take the
5% derates with no common-path credit. On layout H sign-off read, at SS, the
reference register 385.5 ps after the clock port (late) and the AHB-Lite
registers 309.6 ps after it (early), 76 ps apart; at FF, for hold, the
reference at 222.0 ps (early) and the registers at 238.2 ps (late). The
registers' leaf stood 26.5 ps before the mean at SS but only 15.4 ps before
it at FF (the clocks check's port skew): its branch ends in long wires, which
are as slow at FF as at SS, while the tree's buffers are about 1.5 times
faster at FF. Hold at FF then took two or three buffers on every path, which
cost 36 to 62 ps at SS, where a write-data path had 53 ps in all.

The registers gain where their clock is early at FF and not at SS. With each
picosecond of hold buffering at FF costing about 2.3 at SS, the leaves were
scored by their lead before the mean at SS less 2.3 times their lead at FF.
A script put other leaves on layout H's clock stage and estimated each at SS,
TT and FF: taps one to four levels above the leaf's old tap, leaves of SLVT,
LVT and RVT, and chains of none to three RVT or LVT buffers before them. A
chain placed at the registers loads the tap with the long wire to them and
moved the tap's other sinks; in a first layout with it, hold repair put three
buffers on a deskew path, which then missed setup by 32.5 ps. The 96 leaves
of the last estimate start their chain beside the tap's driver and space it
evenly to the registers. The best, two BUFx6f RVT from the net five levels
above the tree's leaf buffer and a BUFx12 SLVT leaf, scored 30.4 against 3.0
for layout H's leaf, with the registers 6.3 ps after the mean at SS, 10.5 ps
before it at FF and the leaf's slew 28.8 ps at TT.

.. list-table::
   :header-rows: 1

   * - top layout, RTL and quad of layout H
     - registers against the mean at SS, clock stage
     - ``core_clk`` skew (flow)
     - flow SS setup, worst / total
     - sign-off SS
   * - layout H: BUFx12 SLVT leaf one level up
     - 21.3 ps before
     - 50.1 ps
     - -44.5 / not kept
     - setup -49.1 ps on 48 registers
   * - BUFx3 RVT at the registers, BUFx6f RVT leaf, four levels up
     - 11.7 ps before
     - 48.8 ps
     - -37.1 / -1,284.6 ps, a deskew path at -32.5 ps
     - not run
   * - BUFx3 RVT beside the tap, BUFx12 RVT leaf, four levels up
     - 31.1 ps after
     - 40.5 ps
     - -31.3 / -1,005.1 ps
     - not run
   * - two BUFx6f RVT spaced to the registers, BUFx12 SLVT leaf, five levels up
     - 5.5 ps after
     - 33.5 ps
     - -26.0 / -167.8 ps
     - setup -20.4 ps on 11 registers; hold -4.8 ps at SS on 14
   * - the same, hold buffers tuned at SS on the routed layout: layout I
     - 5.5 ps after
     - 33.5 ps
     - -28.8 / -106.9 ps
     - setup -25.5 ps on 3 registers; hold +2.8 ps

The window at SS
----------------

With the leaf moved, sign-off read every AHB-Lite input register's setup
slack and hold slack at SS adding up to only 6.4 to 8.7 ps: at SS the derates
on both clock paths take about 100 ps of the 165 ps that the budget leaves,
and hold at SS, not at FF, now bound. The routed hold repair works at FF and
puts its buffers in steps of 8 to 17 ps at SS, so eight registers stood at
-7 to -9 ps of setup with 14 to 16 ps of hold, and fourteen at up to -4.8 ps
of hold. A last routed stage (``flow/lsp_top/final_tune.tcl``) gives each
hold buffer on these paths the threshold voltage, SLVT, LVT or RVT on the
same footprint, that sets its register best in its window: hold at least
1.5 ps, and setup and hold over that as equal as the steps allow. Nothing
moves and no wire changes. It scores with sign-off's offsets from the flow's
own extraction on the layout before it: setup 2.5 to 2.9 ps better and hold
5.6 to 5.7 ps worse in sign-off, for every one of the 48. It retuned 73
buffers on 46 registers.

Three registers cannot fit: ``phase_read``, ``phase_write`` and
``ahb_hreadyout`` take the bus's select, ready, transfer type and write
inputs through an AND5 gate, whose slowest input arrives 25 to 31 ps after
its fastest at SS, more than the window. They stand in ``signoff/pending``
at -25.5 ps.

Layout I in the flow
--------------------

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - layout H
     - layout I
   * - top cells, routed
     - 53,794
     - 53,916
   * - top SLVT share
     - 23.9%
     - 25.1%
   * - top ``core_clk`` setup, SS
     - -44.5 ps (48 AHB-Lite inputs; AHB-Lite outputs to -21.7 ps)
     - -28.8 ps (3 AHB-Lite inputs; ``ahb_hreadyout`` out -26.0 ps, 7 more inputs to -0.8 ps)
   * - top ``fabric_clk`` setup, SS
     - +99.5 ps
     - +155.5 ps
   * - top hold at FF, functional / shift
     - +5.5 on the forwarded clock, +10.0 elsewhere / +7.3 ps
     - +5.4 on the forwarded clock, +10.0 elsewhere / +6.4 ps
   * - top ``core_clk`` insertion at SS, first to last
     - 351.3 to 401.3 ps (skew 50.1)
     - 366.2 to 399.7 ps (skew 33.5)
   * - top routed ECO delay buffers in shift
     - 45
     - 154

The layout check lists the three AHB-Lite input registers, the
``ahb_hreadyout`` output and seven AHB-Lite input registers at up to -0.8 ps
in high and low at SS, from ``flow/layout_pending``; sign-off reads the
output at +1.2 ps and those seven at +1.7 ps or more. The flat clock report
of layout I passes: ``core_clk`` spreads over 46.2 ps across both levels at
SS and 46.3 ps at FF (limit 120), and over 33.5 ps in the top at SS. The
equivalence check and the scan shift of the top's final netlist pass.

Sign-off
--------

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=12`` ran from a clean checkout of
``242d3fb`` with an empty home folder. The build rebuilt both final DEF files
byte-equal to the working build (top ``cc6eda07``; quad ``c4a895a7``, layout
H's). The quad's whole run took 3,719 s and reads as on layout H::

    sign-off of lsp_quad: SIGNOFF OPEN lsp_quad (not signed off): 25 passed; open: mutants
    PASS  slack        63 of 63 items passed        setup +18.0 ps, hold +7.5 ps
    PASS  gatesim      24 of 24 items passed
    OPEN  mutants      1 of 2 items passed          25 of 30 caught (3 others proved equivalent)

The top's first whole run, with CI on 11 cores beside it, ended ``SIGNOFF
FAIL``: the single-threaded timing audit behind clocks, sdc, constrained and
exceptions had not finished after its 60 minutes, and those four checks
failed unrun; every other check read as below. Run again alone with
``signoff run signoff/lsp_top.toml -j 12 --record`` in the same checkout, it
took 4,386 s, the audit about 59 of its 60 minutes::

    SIGNOFF OPEN lsp_top (not signed off): 25 passed; open: slack, electrical, levels
    OPEN  slack        61 of 63 items passed
            fail setup/high/SS: -0.025469 ns (at least 0), ahb_hwrite to u_ahb_regs/ahb_hreadyout$_SDFF_PP1_/D;
                 3 of 34810 endpoints miss, by 0.06951 ns in all
            hold: +2.8 ps at SS, +8.1 ps at TT, +6.3 ps at FF, worst of high and low; setup +9.6 ps at TT
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       27 of 27 items passed        port skew core_clk 12.2 ps at SS, 25.2 ps at FF (at most 31.25)
    OPEN  electrical   18 of 19 items passed        port_buffers (tool: row); worst slew 282.7 ps of 320
    OPEN  levels       0 of 1 items passed          the quad's report says OPEN
    PASS  mutants      2 of 2 items passed          27 of 30 caught
    PASS  ir           2 of 2 items passed          VDD 1.79%, VSS 1.84%
    PASS  drc          3 of 3 items passed

The block's power on the workload is 267.9 mW at TT: 50.7 mW in the top's own
cells, 26.0 mW in the RAMs with 1.5 mW added to each, and 47.8 mW in each
quad. The top's configuration now sets a patience of 6, which gives the audit
120 minutes; it was not run with it.

CI
--

CI with an empty home folder on a clean clone of ``242d3fb`` passed 24 of 24
steps in 2,395 s on 11 cores beside the quad's sign-off and the start of the
top's, and built both final DEF files byte-equal to those signed off.

Not run or open
---------------

* The three AHB-Lite registers at SS (-25.5 ps in sign-off), the port-buffer
  tool row and the quad's mutants stay as listed in ``signoff/pending``. An
  RTL that registers the bus's inputs before any gate was not tried.
* The AHB-Lite margins at SS are thin (setup +1.7 ps, hold +2.8 ps, the
  ``ahb_hreadyout`` output +1.2 ps), and the routed tuning scores with
  offsets between sign-off and the flow measured on one layout.
* ``make views`` and ``make phy-view`` were not run on layout I, nor the
  rate-change trace.
* The quad was not laid out again; its figures are layout H's.
