Layout D: the feed-through in its bits' columns
===============================================

This record holds the top's seventh layout, layout D, made for the time the
flow takes (CI's aim of 30 minutes), and what it changed in the routed
repair and the routed ECO. The quad was not laid out again. The RTL, the
constraints and the outline are those of release 1.0.

The cause: ranks at the ends of their channels
----------------------------------------------

In the clean build of release 1.0 (runs/17) the top took 39 minutes of
stages on 8 threads, 18 of them in detailed routing and 18 in the three
routed sessions after it that route again (``final_shift`` 320 s,
``final_eco_high`` 362 s, ``final_eco_shift`` 407 s). In CI the same stages
took 53 minutes. runs/16 and runs/17 placed the router's worst windows at the
east end of the channel between quads 1 and 2, over rank 2 registers of the
feed-through.

Counted by the 24 um pieces of their regions, west to east, on layout C's
placement, the rank registers were::

    rank 1   155 105   0   0   0   0 140 124
    rank 2   191  67   2   0   0   0 110 154
    rank 3   184  49  21   7   9  14  69 171

The fabric's north and south ports of bit b stand at the same x, spread over
the quads' width in bit order, and each bit runs north to south through one
register of each rank. The placer had put almost every register in the two
ends of its channel, up to 100 um from its bit's ports (bit 300: ports at
x 106.3 um, its three registers at 162.7, 163.4 and 115.7 um), so the held M7
wires ran along the channels to their ends and back: the last 14 um piece of
rank 2's region held 154 registers and 347 inverters, the crowded spot.

The fix
-------

``place_feed_through_columns`` (``flow/lsp_top/setup.tcl``) runs ahead of
global placement. Each rank register stands, with the inverter that its QN
drives and in rank 1 with its port buffer, on the free sites nearest its
north port's x in one of its region's rows, the rows taken in turn, and stays
there (FIRM); the placer then places the rest around them. 3,665 cells are
placed so, the farthest 2.9 um from its column.

A first version placed the registers alone. The router then took 171 s, but
the placer put some of their inverters far off (one 92 um off its column,
another in the next rank's channel and 66 um to the side), and sign-off's
electrical check read 444 pins over the 320 ps slew limit at SS, the worst
504 ps on an inverter input 218 um from the SDFHx1 that drives it
(``_55016_/A``). With the clusters the check passes (below).

Routed repair and the routed ECO
--------------------------------

The routed shift session repaired hold to 20 ps, a margin set when the
chain inputs were not yet the routed ECO's. On the columns it found 3,355
endpoints under 20 ps and took 8,121 hold buffers (58,794 cells, SLVT 30.0%).
It now repairs to 5 ps, as the functional sessions do: 297 endpoints and
1,617 buffers. Sign-off's slack check on that layout failed one shift hold
at FF: ``scan_in[36]`` to an AHB-Lite register's scan input, -1.7 ps, where
the flow read +11.2 ps; the five worst chain heads fed from ``scan_in`` read
12.9 ps below the flow. The routed ECO now holds every endpoint fed from a
``scan_in`` port to 25 ps in shift (the flow reads the five at 28.6 to
31.5 ps after it).

The ECO's output branch, written for the fourth AHB-Lite attempt and taken
out with it (runs/17), is back: an output port under its margin takes its
delay buffer at the input of its one-input driver. On layout D the ECO put
one ahead of 17 south feed-through outputs, whose wires lost their runs
along the channels. A column driver that the ECO's x8 step enlarges is
let go (PLACED) first, so that legalizing finds room for it; none was
enlarged on layout D, as no held wire reaches 180 um.

Layout D against layout C
-------------------------

Flow on 8 threads; layout C from the clean build of runs/17, layout D from
the build of commit ``f099c00``.

.. list-table::
   :header-rows: 1

   * - figure
     - layout C
     - layout D
   * - top stages, total
     - 2,330 s
     - 267 s
   * - detailed routing / routed sessions after it
     - 1,061 s / 1,089 s
     - 28 s / 45 s
   * - global route, first routes' overflow
     - 40,493 gcell edges
     - 27,012 gcell edges
   * - router's first round, violations
     - 40,070
     - 8,501
   * - wire length
     - 1,254,504 um
     - 1,163,693 um
   * - held feed-through wire: total / longest / over 180 um
     - 351,412 um / 249.3 um / 192 nets
     - 275,666 um / 138.2 um / 0 nets
   * - cells / SLVT share
     - 53,858 / 27.8%
     - 52,360 / 21.3%
   * - setup WNS at SS, ``core_clk`` / ``fabric_clk`` (flow)
     - -68.6 / +61.7 ps
     - -76.3 / +90.1 ps
   * - hold WNS at FF, functional / shift (flow)
     - +10.0 / +5.3 ps
     - +10.0 / +9.1 ps
   * - router violations / wiring faults
     - 0 / 0
     - 0 / 0

The flow's setup misses on layout D are the 48 AHB-Lite input registers
alone. The TX crossbar's crossing met: +23.5 ps at its worst endpoint
(``lane_valid[1]``) in the flow. On the first version above it read -8.1 ps
in the flow on ``lane_data[42]`` and met in sign-off, so it stays
placement-dependent, as runs/13 recorded.

Sign-off
--------

``signoff run signoff/lsp_top.toml --only slack,electrical`` on layout D::

    OPEN  electrical   18 of 19 items passed, 442 s
            fail port_buffers: 2528 ports meet logic with no buffer or pad between ... [open: tool: ...]
    OPEN  slack        59 of 63 items passed, 444 s
            fail setup/high/SS: -0.063468 ns (at least 0), ahb_hwrite to u_ahb_regs/phase_read$_SDFF_PP0_/D;
                 48 of 34514 endpoints miss, by 1.642 ns in all [open: ...]
            fail setup/high/TT: -0.001737 ns (at least 0), ahb_hwrite to u_ahb_regs/phase_read$_SDFF_PP0_/D;
                 1 of 34514 endpoints miss, by 0.001737 ns in all [open: ...]
    figures: period_ns=0.625 setup_slack_ns=-0.063468 hold_slack_ns=0.000274

Hold passes at every corner in all three modes; its worst is +0.3 ps at FF
on ``ahb_hwdata[7]`` to its AHB-Lite register, which the ECO holds to 10 ps
in the flow (layout C: +4.2 ps). The port-buffer row, tried again with
signoff 1.6d, is unchanged.

Release 1.1, from a clean checkout
----------------------------------

Release 1.1 is commit ``22adb08``: the quad of runs/13 and the top's layout
D. ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=12`` was run from a clean clone
of that commit with an empty home folder. The build took about 8 minutes
(210 s of the quad's stages, 281 s of the top's), and both levels' final DEF
files came out equal, byte for byte, to the quad of runs/13 and to layout D
as signed off in part above. Then::

    sign-off of lsp_quad: SIGNOFF PASS lsp_quad: 26 passed; not applicable: lock, frozen, macros,
        antenna, rebuilt, levels, faults, record (2624 s)
    sign-off of lsp_top: SIGNOFF OPEN lsp_top (not signed off): 26 passed; open: slack, electrical;
        not applicable: lock, frozen, antenna, rebuilt, faults, record (3620 s)

The top's open items are the two rows of ``signoff/pending``: setup on the 48
AHB-Lite inputs (-63.5 ps at SS, -1.7 ps at TT on one) and the port-buffer
``tool:`` row. Among the checks that pass, from the same run: hold at every
corner in all three modes (worst +0.3 ps at FF in ``high`` and ``low``,
+9.5 ps in ``shift``); slew with no pin over its limit (the closest,
``u_quad3/scan_in[3]``, 210.4 ps against 244.7 ps at SS); port skew 14.3 ps
on ``core_clk`` and 7.8 ps on ``fabric_clk`` at SS against 31.25 and 41.7 ps;
IR drop 1.67% on VDD and 1.72% on VSS against 2.4%; power 229.3 mW
(231.8 mW on layout C); DRC, LVS, gate-level runs, mutants (26 of 30),
clocks, constraints and exceptions. ``make views phy-view`` then wrote every
hand-off view and the PHY view from that checkout in 227 s.

Flat timing
-----------

``make flat-timing`` on the clean build of ``22adb08`` (both netlists, each
quad copy with its own exceptions), setup at SS and hold at FF, in ps::

    mode   group           setup wns        tns  ends   hold wns        tns  ends
    shift  scan_clk            541.0        0.0     0       10.0        0.0     0
    high   core_clk            -66.0    -1731.4    48        3.0        0.0     0
    high   fabric_clk           81.2        0.0     0       10.3        0.0     0

Shift passes (84 s for both corners). ``high`` and ``low`` fail on the 48
AHB-Lite inputs alone, as sign-off does (-66.0 ps at ``phase_read``); every
other group passes in both, and the worst hold through a quad's boundary is
+16.2 ps (a PIPE sync header output against its forwarded clock).

The TX crossbar's first registers at their lane slots, tried again
------------------------------------------------------------------

runs/13 took the lane-slot strips out (16 regions, 8 um wide, in the middle
of the logic column, each at its lane slot's height) because they cost the
tree a level and detailed routing 17 iterations. On layout D's flow they were
tried once more (branch of commit ``22adb08``, 4 threads, not committed),
judged on the routed layout in the flow:

.. list-table::
   :header-rows: 1

   * - figure
     - layout D
     - with the strips
   * - ``core_clk`` insertion after the tree, first to last
     - 340.9 to 391.7 ps
     - 338.8 to 387.4 ps
   * - detailed routing
     - 28 s (8 threads)
     - 44 s (4 threads)
   * - TX crossing, worst endpoint
     - +23.5 ps
     - +24.9 ps
   * - setup WNS at SS, ``core_clk`` / ``fabric_clk``
     - -76.3 / +90.1 ps
     - -68.1 / +20.2 ps
   * - misses besides the 48 AHB-Lite inputs
     - none
     - 2 RX crossbar stage-1 registers, -4.7 and -2.2 ps
   * - cells
     - 52,360
     - 55,568

Neither cost of runs/13 came back, but the strips stand as a wall across the
middle of the logic column, and the reversed RX path from RAM 15 to
``stage1_word[0]`` (239.8 ps of RAM read, then 314 ps of gates and
buffers) missed by 4.7 ps. The strips were not taken; the TX first registers
stay placed freely, and their crossing met in layouts C and D, from
different flow changes.

CI
--

``bash .ci/run`` with an empty home folder on a clean clone of ``22adb08``
(15 cores): 24 of 24 steps passed in 1,359 s (22.7 minutes), against 3,674 s
for ``45c52da`` in runs/17. The top's flow took 229 s on 5 cores, the top's
early sign-off 1,104 s and the mutants 1,000 s; the early sign-off of the top
is now the longest step. Both levels' final DEF files came out equal, byte
for byte, to the builds signed off here.
