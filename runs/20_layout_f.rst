Layout F: the deskew's retry, with the TX crossbar's first registers in a band
=============================================================================

Layout E left one liveness defect open. A lane that regains lock during a
rate change frames on the partner's first framing ordered set at the new
rate, and when that set reaches the deskew before the search starts in step
5, the cleared deskew drops the lane's mark. The lane then marks nothing
more, and with every lane so the start waits until the link layer requests
another change. The mend, in which the deskew notes a marked word that
arrives while the search is stopped and begins its search with a hold-off of
framing, was laid out in runs/19 and missed setup on the TX crossbar's
reversal paths by 50.1 ps, so it was taken out. Layout F carries the mend,
a floorplan that bounds those paths, and three flow changes that the new
floorplan called for. Only the top changed: the quad's final DEF is layout
E's, byte for byte.

The defect and its check
------------------------

The rates run has one more change, Gen6 to Gen5, in which the partner queues
its opening EIEOS and 32 TS1 as soon as its PHY agrees to the change, so that
the PHY sends them with ``phy_status``, ahead of the TX restart. The lanes
frame on that EIEOS before the search starts, and the link must come up on
the partner's next EIEOS with RX byte-exact. The bench also checks that the
EIEOS left the PHY before ``ll_tx_ready`` returned. On layout E's RTL the run
fails, and with the mend all twelve runs pass (41 s in all)::

    FAIL  bench        20 of 21 items passed, 98 s
            fail run/test=rates,seed=3: BENCH FAIL change to rate 4: no ll_ctl_done within 8000 cycles

    PASS  bench        21 of 21 items passed, 81 s

The TX crossbar's reversal paths
--------------------------------

The first register of logical lane l drives lane l's output register beside
quad l / 4 and, with reversal, lane 15 - l's beside quad 3 - l / 4. The two
lie on either side of the outline's middle at the same distance. Left free,
the placer put each lane's first registers near its own quad, since its
inputs from the skid buffer stand at its lane slot (median y of lane 0's first
registers 392.6 um on layout E, lane 7's 276.5 um, lane 15's 122.0 um). A
reversed path from lane 15's first registers to lane 0's output register then
ran about 390 um, through long wires that repair drove from BUFx2 cells, and
met or missed by placement::

    u_tx_crossbar/stage1_byte[15][3][2]  ->  u_tx_crossbar/lane_data[26]
      stage1_byte[15][3][2]/QN      96.9
      load_slew12883 (BUFx2)        55.7
      load_slew21007 (BUFx2)       114.6   slew 172.8
      remap23172 (INVx2)           142.0   slew 194.5
      ...                                  slack -50.1 ps (layout E with the mend, SS)

In layout F the 897 first registers are held in an 18 um band across the
middle of the logic column, from the TX lane strips' east edge to 10 um short
of the east edge, where the clock and control pins stand. Every path from a
first register to either of its output registers is then at most half the
column long, about 230 um, and so is every path into it from the skid buffer.

.. list-table::
   :header-rows: 1

   * - worst setup slack at SS, flow (ps)
     - layout E
     - layout E with the mend
     - layout F
   * - into the output registers
     - +65.7
     - -50.1
     - +53.1 (``stage1_byte[9][3][5]`` to ``lane_data[269]``)
   * - into the first registers
     - +93.6
     - not read
     - +62.2 (``u_tx_skid/out_data[32]`` to ``stage1_byte[0][4][0]``)

Trials on the way
-----------------

Each row is one layout of the top from the same RTL, judged on the routed
database in the flow at SS; the quad was the same in all of them.

.. list-table::
   :header-rows: 1

   * - trial
     - TX crossbar worst
     - ``fabric_clk`` worst
     - what it showed
   * - band over the TX lane strips' east end
     - +41.0
     - -171.3 (15 south outputs)
     - the routed ECO's hold chains were pushed out of rank 3's region, up to 120 um from their pins (mended, below); then +52.9. Sign-off's placement check failed 133 cells of the band where it lay over the strips of quads 1 and 2
   * - band east of the strips
     - +3.7
     - +2.4
     - a first register to ``lane_data[578]`` behind an INVx1 driving 190 um with 209 ps of slew; south outputs with up to five hold buffers from shift
   * - the same, with the TX crossbar's registers timed 30 ps early in every repair
     - -18.1
     - +122.0
     - more repair around the band, and new misses on ``ll_rx_data`` (-14.3) and the sequencer (-5.3); taken out
   * - layout F: band east of the strips, fabric tree delayed in shift, routed setup repair to 10 ps
     - +53.1
     - +155.7
     - only the 48 AHB-Lite inputs below 0, and one sequencer register below 15 ps (+11.5)

The band cost the ``core_clk`` tree: its registers are reached about 27 ps
later at SS than on layout E (368.5 to 433.0 ps against 340.1 to 407.0 ps in
the final insertion report). The AHB-Lite inputs' budget counts from the mean
arrival, and their worst slack went from -65.4 to -72.4 ps in the flow.

A buffer that the routed ECO puts inside a region
-------------------------------------------------

The routed ECO's shift session put chains of delay buffers at the inverters
in rank 3's channel. The detailed placer keeps a cell of no group out of a
region and pushes it to the region's ends, so one chain stood from x 26 to x
70 um and up to y 250 um, 120 um from its pin::

    fab_s_data[190], high, SS
      eco_hold38051 (BUFx2) at (70.2, 132.0)     87.5   slew 139.7
      eco_hold38052 (BUFx2) at (49.6, 250.3)    108.0   slew 137.5
      ...                                               slack -171.3 ps

The ECO now joins a buffer inserted inside a region to its group before
legalizing, as the earlier stages do.

The fabric tree in shift
------------------------

In shift both roots take ``scan_clk``, and every port's budget counts from
the mean arrival over both trees, which the core tree's 8,900 registers set.
The fabric tree is the shallower, and with the band its registers launched to
the south feed-through outputs about 110 ps before that mean at SS. Hold
repair in shift then put up to five buffers on each output path, which cost
it up to 196 ps of setup in high::

    u_feedthrough/rank3_data[298]  ->  fab_s_data[298], high, SS
      hold39285 (BUFx3)    47.6
      hold39286 (BUFx4)    45.4
      hold33690 (BUFx3)    24.8
      hold33691 (BUFx3)    19.5
      hold33692 (BUFx3)    23.8
      ...                          slack +2.4 ps

After the tree, the flow measures both trees' mean arrival below their muxes
at SS and puts delay buffers on the fabric test mux's ``scan_clk`` input,
which no functional clock passes, until the fabric tree stands within 30 ps
of the shift mean. On layout F it measured 61.0 ps and put in two BUFx4. The
functional modes are unchanged, and ``fabric_clk`` meets by 155.7 ps in
high.

Routed setup repair to 10 ps
----------------------------

Repair stops at zero slack, and sign-off reads long wires about 4% slower,
with 11% more slew, than the flow's extraction (runs/16). The top's routed
setup repair now aims at 10 ps, as its hold repair keeps a margin. On layout
F the only endpoints under 15 ps are the 48 AHB-Lite inputs and
``u_rate_sequencer/ctl_rate[1]`` at +11.5 ps. The quad keeps a margin of 0
and its layout is unchanged.

The layout check's own gaps
---------------------------

Two gaps in the layout check were closed, each with a case of its own set
that fails without the change:

* Blocks were not held to any grid, so the check's case of a quad moved by
  one database unit failed. A block now stands with its origin on the track
  pitch of its pins' layers in both directions (48 nm, where the floorplan
  puts every quad and RAM) and every signal pin on a track of its layer.
* The flow's placement check passed the band over the TX lane strips, which
  sign-off's failed. The check now reports regions that overlap and members
  outside their region; the case grows one rank's region over another's and
  moves a register out of its region.

``make check-layout-cases`` passes 18 of 18. Its quad views now come from
``CASES_QUAD_VIEWS``, since the Makefile's ``QUAD_VIEWS`` is the list of
the quad's view files.

The alignment window at 8 to 64 GT/s
------------------------------------

The window had been swept at 2.5 and 5 GT/s only (runs/19). A scratch copy of
the bench, outside the repository, swept core resets at 8, 16, 32 and 64 GT/s
x16 on layout F's RTL. The partner sends EIEOS, 32 TS1, EIEOS, 32 TS2 and so
on without pause, an EIEOS every 33 blocks, and each TS carries the number of
the EIEOS before it, so that the set each lane framed on can be read. Quads 2
and 3 receive late by 0, about half the specification's lane-to-lane
allowance and about the allowance (the PHY model rounds to whole PIPE words:
4 and 6 ns at 8 and 16 GT/s, 3 and 5 ns at 32 and 64 GT/s), with four seeds,
each also setting the quads' ``max_pclk`` phases. The release phase was
stepped over one EIEOS interval in 264 steps, then in 0.125 ns steps over 12
ns around the phase where the alignment time jumps. Each reset passes when RX
is byte-exact against the partner's stream, ERROR stays 0 and the rate is
kept.

.. list-table::
   :header-rows: 1

   * - rate
     - skews (ns)
     - resets
     - failed
     - retried once
     - longest, release to ``ll_ctl_done`` (cycles)
     - largest spread of the marks taken (cycles)
   * - 8 GT/s
     - 0, 4, 6
     - 4,320
     - 0
     - 200
     - 1,004
     - 11
   * - 16 GT/s
     - 0, 4, 6
     - 4,320
     - 0
     - 402
     - 529
     - 11
   * - 32 GT/s
     - 0, 3, 5
     - 4,320
     - 0
     - 376
     - 293
     - 10
   * - 64 GT/s
     - 0, 3, 5
     - 4,320
     - 0
     - 462
     - 281
     - 10

Every one of the 17,280 resets aligned, with every lane on the same EIEOS,
and no reset retried twice. Every retry was a window that expired with the
late quads not yet ready, never a dropped mark. The widest spread of the
marks taken, 11 cycles, lies below the lane skew L of the specification's
table and well inside W = 48. Not swept: data between the EIEOS during the
search, EIEOS runs closer than 33 blocks, a PPM offset, SKP ordered sets of
different lengths by lane, widths below x16, and the 8b/10b rates (runs/19
swept those). A probe with 66 ns of skew, to force lanes one set apart, never
released, since the window expired on every try, so the bench's detection of
a misaligned release was not shown in this setup.

Layout F in the flow
--------------------

.. list-table::
   :header-rows: 1

   * - figure (flow, top)
     - layout E
     - layout F
   * - cells, routed
     - 53,151
     - 54,224
   * - SLVT share
     - 25.2%
     - 28.2%
   * - ``core_clk`` setup, SS
     - -65.4 ps (AHB-Lite inputs)
     - -72.4 ps (AHB-Lite inputs)
   * - ``fabric_clk`` setup, SS
     - +188.2 ps
     - +155.7 ps
   * - hold at FF, functional / shift
     - +8.8 / +10.0 ps
     - +8.4 / +8.5 ps
   * - ``core_clk`` insertion at SS, first to last
     - 340.1 to 407.0 ps (skew 66.8)
     - 368.5 to 433.0 ps (skew 64.4)
   * - ``fabric_clk`` insertion at SS
     - 288.9 to 316.5 ps
     - 263.1 to 285.5 ps
   * - routed ECO delay buffers in shift
     - 64
     - 129
   * - all top stages, 8 threads
     - 268 s
     - 321 s

The layout check of layout F lists the 48 AHB-Lite inputs alone, within the
pending rows' bound, which moved to layout F's -72.4 ps. The ``core_clk``
skew row carries layout F's 64.4 ps, from the AHB-Lite registers at 368.5 ps
to the RAMs' read clock pins behind their gates (lane 13 at 433.0 ps); the
latest register is at 417.8 ps.

Sign-off
--------

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=10`` ran from a clean checkout of
``3553a05`` with an empty home folder, on the first trial above (the band
over the strips). The quad's whole run took 2,713 s and ends as on layout E::

    sign-off of lsp_quad: SIGNOFF OPEN lsp_quad (not signed off): 25 passed; open: mutants
    OPEN  mutants      1 of 2 items passed, 1356 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  slack        63 of 63 items passed        setup +21.8 ps, hold +9.3 ps
    PASS  ir           2 of 2 items passed          0.36%

The top's whole run on that trial failed its placement check on the 133
cells of the band that lay over the TX lane strips, which led to the changes
above. The same checkout was then brought to ``ad7f5dc``, the top built again
(its final DEF equal, byte for byte, to the working build of layout F) and
the top's whole run made with ``signoff run signoff/lsp_top.toml -j 10
--record`` (4,055 s)::

    SIGNOFF FAIL lsp_top (not signed off): 25 passed; failed: levels; open: slack, electrical
    OPEN  slack        59 of 63 items passed
            fail setup/high/SS: -0.069832 ns, ahb_hwrite to u_ahb_regs/phase_read; 48 of 34674 endpoints miss
            fail setup/high/TT: -0.010274 ns, the same path; 28 of 34674 endpoints miss
    PASS  placement    4 of 4 items passed
    PASS  ir           2 of 2 items passed          VDD 1.57%, VSS 1.54%
    PASS  clocks       21 of 21 items passed        port skew core_clk 27.5 ps (at most 31.25), fabric_clk 7.4 ps
    PASS  mutants      2 of 2 items passed          26 of 30 caught, control 17 of 20
    FAIL  levels       0 of 1 items passed
            fail lsp_quad: no run of its own has judged this GDS

The build of the top wrote the quad's files again, since the flow's common
scripts had changed. The quad's final DEF came out byte-equal to layout E's,
but a GDS written again is a new file, which the quad's earlier run had not
judged. A second whole run of the quad from the same checkout, on that GDS,
took 2,596 s and ends as the first (SIGNOFF OPEN, 25 passed, mutants 25 of 30,
setup +21.8 ps, hold +9.3 ps). The top's levels check alone
(``--only levels``, in a folder of its own) then reads::

    OPEN  levels       0 of 1 items passed, 21 s
            fail lsp_quad: build/signoff/lsp_quad/report.json says OPEN [open: listed at the block's level]

The top's whole run was not made again after it.

Hold passes at every corner in all three modes: +3.0 ps at FF on a quad's
PIPE output, +8.4 ps on a north feed-through input, +8.9 ps in shift. No pin
breaks a slew or capacitance limit (worst slew 299.2 ps of 320). The top's
power on the workload is 79.3 mW, 26.1 mW of it in the RAMs with the 1.5 mW
each; the quads' power was not added, as their run had not judged the GDS,
and with their 46.7 mW each the block draws about 266 mW.

The rate-change trace ran again on the RTL and on the top's sign-off netlist
over RTL quads from four starts: 16.3 and 47.1 cycles on the RTL, up to 18.1
and 47.3 cycles on the netlist, no byte lost. The start random3 failed at 3
ns as in runs/10 ("pipe_width 2 with pipe_rate 0"). The quad's netlist was
not traced, since its sign-off netlist predated the rebuilt quad files.

``make views phy-view`` built every hand-off view and the PHY view from layout
F in 157 s (2,532 PIPE pins, read back by the timer, no fault). The flat clock
report of layout F fails, as on layout E, on the top's ``core_clk`` skew
alone (64.4 ps against 60); the integration notes take its figures.

CI with an empty home folder on a clean clone of ``78d941a`` passed 24 of 24
steps in 2,167 s on 8 cores, beside the top's sign-off, and built both final
DEF files byte-equal to those signed off. A clean clone of ``6097bed``, the
commit of this record, passed 24 of 24 in 1,502 s on 15 cores with both
final DEF files equal again; the commits after it change only documents.

Not run or open
---------------

* The AHB-Lite setup, the quad's mutants, the top's ``core_clk`` skew and
  the port-buffer tool row stay as listed in ``signoff/pending``.
* The quad's netlist was not put through the rate-change trace.
* The sweeps of the alignment window ran in a scratch copy of the bench,
  which is not in the repository.
