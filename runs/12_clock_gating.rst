Clock-gating checks on every gate a clock passes
================================================

A clock passes through these gates in the functional modes: each quad's test
muxes at its ``pipe_max_pclk`` and ``core_clk`` roots, its divider (a clock
gate and an output mux), the two clock gates of its glitch-free mux and the
OR that joins them; at the top, the test muxes at the ``core_clk`` and
``fabric_clk`` roots, the quads' scan clock gates and the deskew RAMs' read
and write gates. The clock report now fails on any cell that passes a clock
and is missing from its gate list, buffers and inverters aside. The routed
quad has 7 such cells and the top 66, all listed, once the quads' scan clock
gates joined the top's list.

The table gives the worst slack over the copies of each gate in ps, setup and
hold each at SS / FF. The figures come from ``make clock-report-quad`` and
``make clock-report-top`` (``gating_report.txt``) at commit ``f905651``, on the
routed layouts of runs/09 with the parasitics of the project's timing rules.
The top's figures are flat, with the quad's netlist in every copy. Both
reports pass.

.. list-table::
   :header-rows: 1

   * - gate (level, copies)
     - pin
     - ``high`` setup
     - ``high`` hold
     - ``low`` setup
     - ``low`` hold
     - checked by
   * - quad: ``u_clkgen/u_test_mux`` (``pipe_max_pclk`` root)
     - select held at 0
     - none
     - none
     - none
     - none
     - neither, held
   * - quad: ``u_test_mux_core`` (``core_clk`` root)
     - select held at 0
     - none
     - none
     - none
     - none
     - neither, held
   * - quad: ``u_clkgen/u_div_clock_gate`` (divider)
     - ENA
     - 640.0 / 790.8
     - 257.8 / 138.1
     - 640.0 / 790.8
     - 257.8 / 138.1
     - sign-off of the quad, own report
   * - quad: ``u_clkgen/u_div_gate`` (divider output)
     - select held at 0
     - none
     - none
     - none
     - none
     - neither, held
   * - quad: ``u_clkgen/u_fast_gate``
     - ENA
     - 143.8 / 296.6
     - 728.9 / 619.7
     - 143.8 / 296.6
     - 728.9 / 619.7
     - sign-off of the quad, own report
   * - quad: ``u_clkgen/u_slow_gate``
     - ENA
     - 787.9 / 862.1
     - 1073.2 / 1036.3
     - 787.9 / 862.1
     - 1073.2 / 1036.3
     - sign-off of the quad, own report
   * - quad: ``u_clkgen/u_pclk_or`` (join)
     - idle branch, B in ``high``, A in ``low``
     - 328.6 / 391.8
     - 96.3 / 49.2
     - 525.0 / 487.8
     - -1140.2 / -1079.5
     - neither, inferred on the idle branch
   * - top: ``u_test_mux_core`` (``core_clk`` root)
     - select held at 0
     - none
     - none
     - none
     - none
     - neither, held
   * - top: ``u_test_mux_fabric`` (``fabric_clk`` root)
     - select held at 0
     - none
     - none
     - none
     - none
     - neither, held
   * - top: ``g_quad_scan_clock[*].u_gate`` (4)
     - ENA and SE held at 0
     - none
     - none
     - none
     - none
     - neither, held
   * - top: RAM read gates (16)
     - ENA
     - 67.3 / 289.7
     - 156.9 / 83.2
     - 67.3 / 289.7
     - 156.9 / 83.2
     - sign-off of the top, own report
   * - top: RAM read gates (16)
     - SE
     - 788.1 / 1292.2
     - 201.5 / 108.3
     - 788.1 / 1292.2
     - 201.5 / 108.3
     - sign-off of the top, own report
   * - top: RAM write gates (16)
     - ENA
     - 52.3 / 286.4
     - 203.3 / 104.0
     - 52.3 / 286.4
     - 203.3 / 104.0
     - sign-off of the top, own report
   * - top: RAM write gates (16)
     - SE
     - 726.1 / 1267.7
     - 252.5 / 135.7
     - 726.1 / 1267.7
     - 252.5 / 135.7
     - sign-off of the top, own report
   * - top: quads' ``u_div_clock_gate`` (4)
     - ENA
     - 640.0 / 790.8
     - 257.8 / 138.1
     - 640.0 / 790.8
     - 257.8 / 138.1
     - own report
   * - top: quads' ``u_fast_gate`` (4)
     - ENA
     - 153.7 / 302.0
     - 732.0 / 621.3
     - 153.7 / 302.0
     - 732.0 / 621.3
     - own report
   * - top: quads' ``u_slow_gate`` (4)
     - ENA
     - 787.9 / 862.1
     - 1073.2 / 1036.3
     - 787.9 / 862.1
     - 1073.2 / 1036.3
     - own report
   * - top: quads' test muxes and ``u_div_gate`` (12)
     - select held at 0
     - none
     - none
     - none
     - none
     - neither, held
   * - top: quads' ``u_pclk_or`` (4)
     - idle branch, B in ``high``, A in ``low``
     - 331.7 / 393.5
     - 96.3 / 49.2
     - 534.6 / 493.1
     - -1140.2 / -1079.5
     - neither, inferred on the idle branch

Clock gates
-----------

The enable of an integrated clock gate has setup and hold arcs in its Liberty
view, so both timers check it as a register input. Every quad and RAM gate
enable is among the endpoints of sign-off's slack check, with positive slack:
at the quad (``build/signoff/lsp_quad/timing``, a whole run on this layout) the
divider gate reads 642.0 / 791.6 ps of setup and 254.3 / 137.2 ps of hold, the
fast gate 154.0 / 301.0 and 735.3 / 623.8, the slow gate 798.4 / 866.6 and
1080.9 / 1040.5. At the top (the run of runs/09) the worst read gate enable
reads 73.7 / 290.3 and 153.4 / 82.0, the worst write gate 53.3 / 284.5 and
200.0 / 102.6. These are within 11 ps of the own report, whose parasitics are
extracted apart. At the top, sign-off sees each quad through its view, so the
copies' gates are checked there by the own report alone. The quads' scan clock
gates have their enable on ``scan_mode``, which is held at 0, and no check.

Test muxes and the divider's output mux
---------------------------------------

The select of every test mux and of the divider's output mux is
``scan_mode``, a static mode pin, which case analysis holds at 0 in both
functional modes, so no timer has a check there. The own report lists each such gate with the inputs that case
analysis holds and fails on a gate with neither a check nor a held input.

The OR that joins the branches
------------------------------

The mode stops the idle branch's clock at its gate output, and the timer then
takes that gate's output for a gating signal into the OR. In ``low`` the fast
branch is idle and the inferred hold check reads -1140.2 ps. The check does not
apply: the idle branch's gate is closed, and its output stays low. The OR
passes a clean clock when each gate's enable meets its own checks (the rows
above) and one gate opens only after the other has closed. Sign-off's timer
infers no check at the OR, and the own report lists the inferred one without
judging it. The bench's pclk pulse check stands in for the handshake. It
requires every ``pclk`` pulse on all four quads to be 0.5 or 1.0 ns wide,
across each rate switch. The bench passes all 12 runs, and sign-off's
gate-level check 24 of 24 at each level (runs/09); neither was run again
here.

Bad inputs
----------

``make check-timing-cases`` (runs/11) includes two cases for this report.
With the divider's output mux left out of the quad's gate list, the report
fails with ``u_clkgen/u_div_gate/u_cell (AO22x2_ASAP7_75t_SL) passes a clock
and is not in the gate list``. With 300 ps of hold margin on the PHY clocks it
fails at the divider gate's enable (-34.2 ps at SS, -153.9 ps at FF).

Shift was not part of this run, and neither level was timed at TT.
