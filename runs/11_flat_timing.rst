Flat timing with the quads' own exceptions
==========================================

Flat timing (``make flat-timing``) reads the top's constraints for the whole
design, with the quad's netlist and parasitics in each of the four copies. The
top's shift constraints release only the top's own plain flops, so the
quads' synchronizer first stages and reset synchronizers were timed in shift,
where the quad's own shift constraints release them (runs/07). Each copy now
gets the exceptions of the quad's own constraints for the mode, set on the
copy's leaf pins by ``scripts/flat_constraints.tcl``:

.. list-table::
   :header-rows: 1

   * - mode
     - the quad's own constraint
     - on each copy
     - pins per copy
   * - shift
     - false path to the D pins of the scan flops
     - the same, on the copy's scan flops
     - 15,803
   * - shift
     - false path to the D pins of the plain flops (synchronizer first
       stages)
     - the same, on the copy's plain flops
     - 42
   * - shift
     - ``core_rst_n`` and ``pipe_rst_n`` bounded to 10,000 ps without clock
       latency, no hold check
     - the same, through the loads of the copy's pin
     - 1 and 1
   * - high, low
     - ``pipe_pclk_change_ok`` bounded to 1,000 ps without clock latency, no
       hold check
     - the same, through the loads of the copy's pins, where the flat session
       had a false path from the top's port
     - 4
   * - high, low
     - ``core_rst_n`` bounded to 625 ps and ``pipe_rst_n`` to 1,000 ps, no
       hold check
     - the same, through the loads of the copy's pin
     - 1 and 1

The clocks and crossings of the functional modes were carried over already.
The quad's port delays are not, since flat timing has the real paths in their
place. Each session lists the pins of every exception for each copy
(``quad_exceptions.tsv``) and the value that case analysis leaves on each
copy's ``scan_mode`` and ``scan_en`` (``quad_case.tsv``). The check fails
when the copies differ, or when a copy's test pins do not have the values of
the quad's own constraints. All four copies agree in every mode.

Results
-------

Both runs read the routed layouts of commit ``50d6983`` (runs/09) with the
same parasitics, the first with the scripts of ``11e8543`` and the second with
those of ``f905651``:

.. list-table::
   :header-rows: 1

   * - figure, flat
     - before
     - after
   * - shift hold, ``scan_clk``, FF
     - -289.1 ps, 70 endpoints
     - -145.9 ps, 18 endpoints
   * - shift hold, asynchronous, FF
     - -70.8 ps, 6 endpoints
     - +94.2 ps
   * - setup, asynchronous, SS, ``high`` and ``low``
     - +91.1 ps
     - +112.9 ps
   * - ``pipe_pclk_change_ok`` bound, SS, ``high`` / ``low``
     - not timed
     - +589.8 / +239.8 ps

The 52 endpoints that left the shift group are the copies' synchronizer first
stages, and the six asynchronous ones their reset synchronizers. The
asynchronous setup now counts the quads' reset bound without clock latency,
as the quad does. Every other group reads as before. Lines of the whole run
from ``flat_timing.txt``, where ``pclk0`` stands for the four copies, which read
alike::

    mode   group           setup wns        tns  ends   hold wns        tns  ends
    high   core_clk            -64.3    -2346.5    48       -0.3       -0.3     3
    high   fabric_clk          146.8        0.0     0        1.8        0.0     0
    high   pclk0                69.8        0.0     0       15.3        0.0     0
    high   path delay           53.4        0.0     0       none       none     0
    low    core_clk            -64.3    -2346.5    48       -0.3       -0.3     3
    low    pclk0               406.4        0.0     0       13.2        0.0     0
    shift  scan_clk            524.7        0.0     0     -145.9    -1454.7    18
    shift  asynchronous       9351.0        0.0     0       94.2        0.0     0

The ``core_clk`` misses are the 48 AHB-Lite inputs and three ``scan_en`` paths
into the deskew entry registers, as in sign-off (-63.1 and -0.9 ps).

Shift hold at the quads' scan inputs
------------------------------------

What is left in shift are 16 chain inputs of quads 2 and 3, from -33.4 to
-145.9 ps, and two feed-through outputs (-15.7 and -0.1 ps). The worst path
(``shift_FF/paths.rpt``)::

     0.4  192.2 ^ u_rx_crossbar/slot[0][703]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
          325.4   data arrival time
    28.3  254.6 ^ g_quad_scan_clock[3].u_gate/u_cell/GCLK (ICGx1_ASAP7_75t_R)
    67.0  344.0 ^ u_quad3/u_clkgen/u_test_mux/u_cell/Y (AO22x2_ASAP7_75t_SL)
     2.1  454.4 ^ u_quad3/g_lane[2].u_rx_lane/u_fifo/array[4][71]$_DFFE_PP_/CLK
          -145.9   slack (VIOLATED)

The tester drives ``scan_in`` 0 ps after the mean clock arrival of the top's
registers (192.2 ps at FF), while the first flop of these chains is on the
quad's pclk tree, behind the scan clock gate and the quad's test mux, 262 ps
later. No exception of the quad covers these paths, so they stay as misses.
Sign-off does not see them: the quad's view relates these inputs to
``pipe_max_pclk``, and the top's shift constraints apply ``scan_clk`` at the
PHY clock ports without the latency of the top's tree, the cause of the open
hold miss at the forwarded clocks. Sign-off reads +60.7 to +277.2 ps at the
same pins. Hold buffers on these chain inputs at the top, or a model of shift
that clocks the quads' pclk side from their ``scan_clk`` pins, would close
them.

Sign-off reads the two feed-through outputs at +12.5 and +25.4 ps with the
same reference register. The 28 ps between the two timers there was not
traced.

Own cases
---------

``make check-timing-cases`` runs the check's cases, each seen to fail, and
passes 9 of 9. With quad 1's shift exceptions taken back
(``tests/cases/timing/quad_exceptions_missing.tcl``) the flat check fails
at -289.1 ps on 31 ``scan_clk`` endpoints and -70.8 ps at quad 1's reset
synchronizer, the misses of the old check for that copy. Sessions written by
hand (``tests/cases/timing/copies_apart``) fail on one plain flop fewer in
quad 3 and on quad 2's ``scan_en`` at 0.

Not run: the flat check on a top rebuilt by the routed hold ECO of
``flow/lsp_top/final_eco.tcl``, and sign-off's own slack check on the same
layout since runs/09.
