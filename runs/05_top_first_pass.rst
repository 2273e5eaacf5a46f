Top level, first passes to GDS
==============================

The top was taken through its clock trees, hold repair, global and detailed
routing to GDS for the first time, with the quad's views of commit
``221f11b`` and the flow of commit ``5e24794``. Global routing started from
-204.8 ps, far below the flow's -30 ps guard, so this pass lowered the guard
(``ROUTE_START_SLACK=-400``) to reach a layout and a first sign-off reading.
Its timing is not closed.

Clock tree
----------

After the first tree ``core_clk`` missed by 296 ps. Each RAM read clock gate
(ICGx1) sat among its enable logic and drove the RAM's 25 fF clock pin over a
long wire with a 730 ps slew, so the RAM clock arrived 380 ps after the
registers'. The gates are now ICGx4, placed beside the RAM's clock pin before
the tree is built. Worst ``core_clk`` slack after the tree became -4.5 ps.

Detailed routing first stopped with DRT-0073: the quads and RAMs had been
placed exactly, and 4,252 of their pins lay off the top's tracks. They are now
placed by ``place_macro`` onto the tracks, and each quad's RAMs stand a whole
number of M4 tracks apart so that the shift does not make them overlap.

Result
------

Detailed routing took 2,399 s on 6 threads and left 12 violations.

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - final
   * - ``core_clk`` setup WNS, SS, high / low
     - -204.8 ps
     - -154.4 / -154.4 ps (TNS -20,539)
   * - ``fabric_clk`` setup WNS
     - -2.9 ps
     - -12.3 ps
   * - hold WNS at FF, ``fabric_clk`` / shift
     - not read
     - -83.0 / -327.4 ps
   * - first global routing overflow
     - 36,521 tracks, resolved
     -
   * - router violations
     -
     - 12
   * - standard cells, SLVT share
     -
     - 63,262, 18.4%

The worst paths, from ``final_high.rpt``::

    Startpoint: u_tx_crossbar/lane_data[631]$_DFF_P_
    Endpoint: u_quad3 (rising edge-triggered flip-flop clocked by core_clk)
      441.9 v u_tx_crossbar/lane_data[631]$_DFF_P_/QN
      953.3 ^ u_quad3/lane_tx_data[151] (lsp_quad)
     -154.4   slack (VIOLATED)

    Startpoint: u_deskew/g_lane[10].u_lane/u_storage/u_ram
    Endpoint: u_rx_crossbar/stage1_word[10][22]$_DFFE_PP_
     -114.3   slack (VIOLATED)

Both cross the die. Under x16 reversal logical lane 0 comes from RAM 15, whose
output reaches the reversal register 264 um away, and the TX crossbar's last
register drives a quad's pin across the same height. The RX path cannot take
another cycle, because the latency run measures 15.10 cycles against 16. The
next step is in the RTL: reverse the lanes before the deskew RAMs, where the
write side has a whole cycle from a register, and give the TX crossbar an
output register beside each quad.

The flat timing (the quads' netlists and parasitics read into the top) agreed
with the flow on ``core_clk`` (-154.5 ps) and showed two misses that the views
hide: ``ctl_rate`` into quad 3's synchronizer misses its 625 ps bound by
201.9 ps, and reset recovery misses by 58.8 ps. ``core_clk`` skew across the
levels is 69.6 ps against 120. Within the top it is 69.6 ps against 60,
because the RAM clocks behind their gates arrive last, ``fabric_clk`` skew is
131 ps, and six RAM write-gate enables miss their gating setup by up to
85.5 ps.

Sign-off
--------

A whole ``signoff run signoff/lsp_top.toml`` on this layout stopped its timing
checks at the SPEF: one net ran to a quad pin that had moved, because the
quad's views had been replaced after the top was routed by those of a later
quad, 0.4 um narrower. Structure, crossings and equivalence also failed for want of
the scan and crossing entries, which were then added. The top was started
again from placement with the current quad.

Sign-off of the second pass
---------------------------

A whole ``signoff run signoff/lsp_top.toml -j 6`` on the second pass, with the
scan, structure and crossing entries in place, passed every check it reached::

    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed

and was then stopped by the machine running out of memory while it timed the
flat top with other runs beside it, so timing, DRC, LVS, power and IR drop of
the top were not judged by sign-off. The next run needs the machine alone and
fewer cores.

Second pass
-----------

From placement, with the quad of commit ``4a853d8`` and the flow of
commit ``11f3506`` (port buffers held, synchronizer first stages off the
chains, hold repair in shift), again with the guard lowered. Detailed routing
took 659 s and left 12 M4 spacing violations.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - ``core_clk`` setup WNS, SS
     - -154.4 ps
     - -135.2 ps
   * - ``fabric_clk`` setup WNS, SS
     - -12.3 ps
     - -1,731.0 ps
   * - ``fabric_clk`` hold WNS, FF
     - -83.0 ps
     - -79.6 ps
   * - shift hold WNS, FF
     - -327.4 ps
     - -811.1 ps
   * - SLVT share
     - 18.4%
     - 15.8%

The new ``fabric_clk`` miss is a scan hop between two feed-through registers.
Hold repair in ``shift`` strung 30 buffers on it, and the functional modes,
which leave ``scan_en`` free, then time the hop at the fabric clock. The
shift hold itself comes from the clock structure: the tree builder put four
levels of ``fabric_clk`` buffers ahead of the fabric test mux, so in shift
the scan clock reaches the fabric and core registers through paths of very
different depth. The next pass has to move the test mux to the root of each
tree and hold ``scan_en`` low in the functional modes' timing.

.. image:: pictures/lsp_top_route.png
