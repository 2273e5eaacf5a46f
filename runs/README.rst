Runs
====

One row per run that decided something; the records beside this table give
cause, fix and figures. Timing is WNS at SS with 5% derates and uncertainty,
worst clock of ``high`` and ``low``; hold is at FF.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - router DRC
     - area (um2)
   * - 01_first_synthesis
     - quad
     - synthesis
     - +2 (estimate)
     - 0
     - not timed
     -
     -
     - 10,840 (cells)
   * - 01_first_synthesis
     - top
     - synthesis
     - -110 (estimate)
     -
     - not timed
     -
     -
     - 7,260 (cells)
   * - 02_placement
     - quad
     - placement
     - +11.9
     - 0
     - not timed
     - 1,850 (trial)
     -
     - 12,566
   * - 02_placement
     - top, before
     - placement
     - -216.0
     - -55,222
     - not timed
     - 251 (trial)
     -
     - 85,088 (with macros)
   * - 02_placement
     - top, after
     - placement
     - +6.6 (``core_clk``)
     - 0
     - not timed
     -
     -
     - 85,088 (with macros)
   * - 03_quad_routing
     - quad
     - GDS and views
     - +9.7
     - 0
     - -44.0
     - 0
     - 0
     - 18,045 (core)
   * - 04_quad_signoff
     - quad
     - GDS, views, sign-off
     - +30.4
     - 0
     - +7.1 (sign-off: -92.8 in shift at SS)
     - 0
     - 0
     - 20,111 (core)
   * - 05_top_first_pass, first
     - top
     - GDS
     - -154.4
     - -20,539
     - -327.4 (shift)
     - 0
     - 12
     - 129,665 (core)
   * - 05_top_first_pass, second
     - top
     - GDS
     - -1,731.0 (``fabric_clk``), -135.2 (``core_clk``)
     - -29,246 (``core_clk``)
     - -811.1 (shift)
     - 0
     - 12
     - 129,445 (core)
   * - 06_own_checks
     - both
     - flat timing, clocks, gating
     - -1,731.0 (flat)
     - -29,302 (``core_clk``)
     - -811.1 (shift)
     -
     -
     -
   * - 07_top_third_pass, rebuilt second pass
     - top
     - GDS
     - -89.8 (``core_clk``)
     - -5,198
     - -344.9 (shift)
     - 0
     - 13
     - 129,445 (core)
   * - 07_top_third_pass
     - top
     - GDS
     - -101.5 (``core_clk``)
     - -15,901
     - -88.8 (shift), -14.0 (``fabric_clk``)
     - 0
     - 12
     - 129,665 (core)
   * - 08_quad_signoff
     - quad
     - sign-off
     - +30.5 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - 20,111 (core)
   * - 09_top_fourth_pass
     - quad
     - sign-off, SIGNOFF PASS
     - +9.1 (sign-off)
     - 0
     - +12.4 (sign-off)
     - 0
     - 0
     - 20,111 (core)
   * - 09_top_fourth_pass
     - top
     - GDS
     - -67.8
     - -2,514
     - -6.4
     - 0
     - 0
     - 129,884 (core)
   * - 10_rate_change
     - both, netlists
     - simulation, 12 of 13 runs pass
     -
     -
     -
     -
     -
     -
   * - 11_flat_timing
     - flat, layouts of 09
     - flat timing, shift hold -145.9 ps at 16 chain inputs
     - -64.3
     -
     - -145.9 (shift)
     -
     -
     -
   * - 12_clock_gating
     - both, layouts of 09
     - clock report, every gate passes
     -
     -
     -
     -
     -
     -
   * - 13_top_fifth_pass (strips)
     - top
     - routed; ``final`` stopped at its placement check
     - -49.2 (routed)
     - -1,029
     - not reached
     - 0
     - 41
     - 129,884 (core)
   * - 13_top_fifth_pass (one layout)
     - top
     - global route, stopped at -103.2 ps; routed later to -87.4
     - -87.4 (routed)
     - -6,346
     - not reached
     - 0
     - 0
     - 129,884 (core)
   * - 13_top_fifth_pass
     - top
     - GDS; sign-off of the timing, electrical and layout checks
     - -46.3 (sign-off; flow -52.9)
     - -898 (sign-off)
     - -6.9 (sign-off), -156.4 (shift, SS)
     - 0
     - 0
     - 129,884 (core)
   * - 13_top_fifth_pass
     - quad
     - sign-off against the limits at RTL freeze, SIGNOFF PASS
     - +9.1 (sign-off)
     - 0
     - +12.4 (sign-off)
     - 0
     - 0
     - 20,111 (core)
   * - 14_top_ir
     - top
     - routed, ``final`` stopped at its placement check; sign-off ``ir`` 1.67% / 1.72%
     - -57.6
     - -1,860
     - -5.1 (before the routed hold repair)
     - 0
     - 0
     - 129,884 (core)
   * - 15_shift_forwarded_clock
     - top
     - sign-off slack on the fifth pass, shift constraints
     - -46.3 (sign-off)
     - -898 (sign-off)
     - -113.4 (shift, sign-off)
     -
     -
     -
   * - 16_top_sixth_pass (layout A)
     - top
     - GDS; sign-off of slack and electrical rules
     - -64.6 (sign-off; flow -69.1)
     - -1,716 (sign-off)
     - +6.6 (sign-off; shift passes)
     - 0
     - 0
     - 129,884 (core)
   * - 16_top_sixth_pass (layout B)
     - top
     - GDS; whole sign-off run, SIGNOFF FAIL on one slew pin
     - -64.3 (sign-off; flow -69.1)
     - -1,699 (sign-off)
     - +4.2 (sign-off), +12.4 (shift)
     - 0
     - 0
     - 129,884 (core)
   * - 16_top_sixth_pass (layout C, release 1.0)
     - top
     - GDS; whole sign-off run, SIGNOFF OPEN
     - -63.6 (sign-off; flow -68.6)
     - -1,690 (sign-off)
     - +4.2 (sign-off), +12.1 (shift)
     - 0
     - 0
     - 129,884 (core)
   * - 16_top_sixth_pass
     - quad
     - sign-off with the release bars, SIGNOFF PASS
     - +9.1 (sign-off)
     - 0
     - +12.4 (sign-off)
     - 0
     - 0
     - 20,111 (core)
   * - 17_release_and_ahb_study (direct leaf, tree stage)
     - top
     - tree and its hold repair
     - -30.0 (flow; -3.1 on the 45 direct registers)
     - -77.9
     - not timed at FF
     -
     -
     - 129,884 (core)
   * - 17_release_and_ahb_study (direct leaf, routed)
     - top
     - GDS; one wiring fault
     - -42.9 (flow)
     - -158.2
     - +10.1 (flow), -11.3 (shift)
     - 0
     - 0
     - 129,884 (core)
   * - 17_release_and_ahb_study (direct leaf, output-port ECO)
     - top
     - GDS; sign-off of slack and electrical rules
     - -44.3 (sign-off; flow -42.9)
     - -285.7 (sign-off)
     - -4.8 (sign-off, 279 endpoints)
     - 0
     - 0
     - 129,884 (core)
   * - 17_release_and_ahb_study (release 1.0, clean checkout)
     - top
     - make signoff from a clean checkout, SIGNOFF OPEN
     - -63.6 (sign-off; flow -68.6)
     - -1,690 (sign-off)
     - +4.2 (sign-off), +12.1 (shift)
     - 0
     - 0
     - 129,884 (core)
   * - 17_release_and_ahb_study (release 1.0, clean checkout)
     - quad
     - make signoff, then the release bars, from a clean checkout: SIGNOFF PASS
     - +9.1 (sign-off)
     - 0
     - +12.4 (sign-off)
     - 0
     - 0
     - 20,111 (core)
   * - 18_feed_through_columns (layout D)
     - top
     - GDS; sign-off of slack and electrical rules
     - -63.5 (sign-off; flow -76.3)
     - -1,642 (sign-off)
     - +0.3 (sign-off)
     - 0
     - 0
     - 129,884 (core)
   * - 18_feed_through_columns (TX first-register strips, not taken)
     - top
     - GDS
     - -68.1 (flow; 2 RX endpoints -4.7 and -2.2)
     - -1,599 (flow)
     - +10.0 (flow)
     - 0
     - 0
     - 129,884 (core)
   * - 18_feed_through_columns (release 1.1, clean checkout)
     - top
     - make signoff from a clean checkout, SIGNOFF OPEN
     - -63.5 (sign-off; flow -76.3)
     - -1,642 (sign-off)
     - +0.3 (sign-off), +9.5 (shift)
     - 0
     - 0
     - 129,884 (core)
   * - 18_feed_through_columns (release 1.1, clean checkout)
     - quad
     - make signoff from a clean checkout, SIGNOFF PASS
     - +9.1 (sign-off)
     - 0
     - +12.4 (sign-off)
     - 0
     - 0
     - 20,111 (core)
   * - 19_port_defects (quad width from utilization)
     - quad, top
     - GDS
     - not judged
     -
     -
     - 0
     - 664 (top, V6 cut spacing)
     - 20,611 (quad die)
   * - 19_port_defects (descrambler outputs under hold buffers)
     - quad
     - GDS
     - -27.9 (flow)
     - -45.2 (flow)
     -
     - 0
     - 0
     - 20,111 (core)
   * - 19_port_defects (retry after a dropped mark, not taken)
     - top
     - GDS
     - -70.3 (flow; TX crossbar -50.1 on 54 endpoints)
     - -2,868.6 (flow)
     -
     - 0
     - 0
     - 129,884 (core)
   * - 19_port_defects (layout E, clean checkout)
     - quad
     - make signoff from a clean checkout, SIGNOFF OPEN (mutants)
     - +21.8 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 20,111 (core)
   * - 19_port_defects (layout E, clean checkout)
     - top
     - make signoff from a clean checkout, SIGNOFF FAIL (gate-level runs; 24 of 24 on a7cd751)
     - -64.7 (sign-off; flow -65.4)
     - -2,260 (sign-off)
     - +3.0 (sign-off), +9.6 (shift)
     - 0
     - 0
     - 129,884 (core)
   * - 20_layout_f (band over the TX lane strips)
     - top
     - GDS; sign-off placement failed
     - -70.3 (flow; TX crossbar +41.0, after the ECO fix)
     - -2,218.5 (flow)
     - +10.0 / +8.0 (flow, shift)
     - 0
     - 0
     - 129,884 (core)
   * - 20_layout_f (band east of the strips)
     - top
     - GDS
     - -63.6 (flow; TX crossbar +3.7, fabric_clk +2.4)
     - -2,193.1 (flow)
     - +10.0 / +6.9 (flow, shift)
     - 0
     - 0
     - 129,884 (core)
   * - 20_layout_f (TX crossbar timed 30 ps early in repair, not taken)
     - top
     - GDS
     - -74.3 (flow; TX crossbar -18.1)
     - not read
     - +6.6 (flow)
     - 0
     - 0
     - 129,884 (core)
   * - 20_layout_f (layout F, clean checkout)
     - quad
     - signoff run from a clean checkout, SIGNOFF OPEN (mutants)
     - +21.8 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 20,111 (core)
   * - 20_layout_f (layout F, clean checkout)
     - top
     - signoff run from a clean checkout, SIGNOFF FAIL (levels: quad GDS written again)
     - -69.8 (sign-off; flow -72.4)
     - -2,608 (sign-off)
     - +3.0 (sign-off), +8.9 (shift)
     - 0
     - 0
     - 129,884 (core)
   * - 21_layout_g (first layout of the new RTL)
     - quad
     - global route, stopped
     - -256.7 (DC balance in one cycle)
     - not read
     - not read
     - 0
     - not routed
     - 20,111 (core)
   * - 21_layout_g (first sign-off, ``dd94c37``, stopped)
     - quad
     - signoff run from a clean checkout, FAIL (crossings, slew, gate-level runs, mutants)
     - passed (not recorded)
     - 0
     - passed (not recorded)
     - 0
     - 0
     - 20,111 (core)
   * - 21_layout_g (layout G, clean checkout of ``13b63f1``)
     - quad
     - signoff run from a clean checkout, SIGNOFF OPEN (gate-level runs)
     - +15.3 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0
     - 20,111 (core)
   * - 21_layout_g (layout G, clean checkout of ``13b63f1``)
     - top
     - signoff run from a clean checkout, SIGNOFF OPEN
     - -72.7 (sign-off; flow -74.8)
     - -3,132 (sign-off)
     - +0.0 (sign-off)
     - 0
     - 0
     - 129,884 (core)
   * - 22_layout_h (first layout of the new RTL, layout G's clock stage)
     - top
     - routed, slack check only
     - -52.9 (sign-off; flow -54.2), -0.2 at TT
     - -1,616 (sign-off)
     - +6.4 (sign-off)
     - 0
     - 0
     - 129,884 (core)
   * - 22_layout_h (ICGx6p67 read gates, x2 AHB-Lite gates)
     - top
     - routed, slack check only
     - -66.6 (sign-off; flow -62.1), -8.1 at TT
     - -2,190 (sign-off)
     - +6.3 (sign-off)
     - 0
     - 0
     - 129,884 (core)
   * - 22_layout_h (BUFx8 AHB-Lite leaf)
     - top
     - routed, slack check only
     - -55.3 (sign-off; flow -52.2), -2.4 at TT
     - -1,229 (sign-off)
     - +6.3 (sign-off)
     - 0
     - 0
     - 129,884 (core)
   * - 22_layout_h (layout H, clean checkout of ``08d0077``)
     - quad
     - signoff run from a clean checkout, SIGNOFF OPEN (mutants)
     - +18.0 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0
     - 20,111 (core)
   * - 22_layout_h (layout H, clean checkout of ``08d0077``)
     - top
     - signoff run from a clean checkout, SIGNOFF OPEN
     - -49.1 (sign-off; flow -44.5), met at TT
     - -1,251 (sign-off)
     - +4.9 (sign-off)
     - 0
     - 0
     - 129,884 (core)
   * - 23_layout_i (AHB-Lite leaf behind two RVT buffers, before the routed tuning)
     - top
     - routed, slack check only
     - -20.4 (sign-off; flow -26.0)
     - -112 (sign-off)
     - +10.0 (flow); -4.8 at SS (sign-off)
     - 0
     - 0
     - 129,884 (core)
   * - 23_layout_i (layout I, clean checkout of ``242d3fb``)
     - quad
     - signoff run from a clean checkout, SIGNOFF OPEN (mutants)
     - +18.0 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0
     - 20,111 (core)
   * - 23_layout_i (layout I, clean checkout of ``242d3fb``)
     - top
     - signoff run from a clean checkout, SIGNOFF OPEN
     - -25.5 (sign-off; flow -28.8), +9.6 at TT
     - -70 (sign-off)
     - +6.3 (sign-off); +2.8 at SS
     - 0
     - 0
     - 129,884 (core)
   * - 24_layout_j (layout J, clean clone at ``c1b4a24``)
     - quad
     - signoff run, SIGNOFF FAIL on a stale pending row (mutants met)
     - +13.9 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0
     - 20,111 (core)
   * - 24_layout_j (layout J, clean clone at ``c1b4a24``)
     - top
     - signoff run, SIGNOFF FAIL (IR, hold at SS, levels)
     - -41.9 (sign-off; flow -45.0), +10.1 at TT
     - -280 (sign-off)
     - +1.0 (sign-off); -4.7 at SS
     - 0
     - 0
     - 129,884 (core)
