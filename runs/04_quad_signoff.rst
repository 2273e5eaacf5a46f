Quad closure and its first sign-off runs
========================================

The quad was taken to GDS three more times and given two whole sign-off runs.
Each change below came from reading a report; none came from a sweep.

Routed reports without wires
----------------------------

The hold misses of runs/03 (-44.0 ps on ``pclk_fwd``, -21.5 ps on
``core_clk``) were not real. After ``extract_parasitics`` the router's timer
sees the wires only when the extraction is handed to it at once, so every
routed report and the quad's Liberty views had been timed without wires. With
the extraction handed over (commit ``1126478``), the same database read
+5.6 ps hold at FF and +18.1 ps setup at SS. The views are now written with
the wires too.

Congestion at 66%
-----------------

On a clean checkout global routing of the 66% outline overflowed by 9,387
tracks around the eight scramblers, which stand out in the RUDY map, and the
detours cost up to 176 ps. Two outlines were run side by side to global route:

.. list-table::
   :header-rows: 1

   * - outline
     - cells
     - first overflow (tracks)
     - ``core_clk`` WNS at global route
     - hold WNS at FF
   * - 62%, weakest full adder allowed
     - 81,445
     - 10,217
     - +9.8 ps
     - -8.2 ps
   * - 60%, weakest full adder barred
     - 85,081
     - 8,354
     - +8.6 ps
     - +2.2 ps

We kept 60% and the bar on FAx1, whose sum output had reached a 240 ps slew.
PclkChangeOk also missed by 35 ps in ``low``: it goes to a synchronizer on
``max_pclk`` but was timed against the forwarded clock. It is now declared
asynchronous and listed as a crossing.

First sign-off run
------------------

``signoff run signoff/lsp_quad.toml`` on the layout of commit ``221f11b``
ended SIGNOFF FAIL, 17 checks passed::

    FAIL  structure    4 of 6 items passed
            fail latch: 3 latches not listed under [[allow]] what = "latch"
            fail unread_input: 32 unread inputs not listed
    FAIL  crossings    2 of 4 items passed
            fail unlisted/high: 78548 crossings with no [[crossing]] entry
    FAIL  slack        57 of 63 items passed
            fail setup/low/SS: -0.2352 ns, pipe_pclk_change_ok[3] to u_rate/u_change_ok_sync/stage1[3]
            fail hold/shift/FF: -0.15294 ns, .../u_fifo_a/wr_gray[3] to .../u_sync_wr_gray/stage1[3]; 1200 of 31635 endpoints miss
    FAIL  drc          3 of 4 items passed
            fail rule/M4.W.2: 64 of 'Max. vertical width of M4 : 480nm'
    FAIL  exceptions   1 of 3 items passed
            fail reasons: 6 of 24 exceptions have no reason

and bench, coverage, mutants and gatesim failed on the five bench runs that
still failed then. The fixes:

* Sign-off adds the forwarded clock's latency to PclkChangeOk's input delay, so
  a bound from the pin still missed. The input is now a false path into its
  synchronizer.
* In ``shift`` every clock is ``scan_clk``, and the core and pclk trees differ
  by their own insertion. Paths into D pins of scan flops are never captured
  in shift (the Liberty's next state is SI alone with SE high), so they are
  untimed there, and hold is repaired in ``shift`` after the tree and after
  routing.
* The M4 breaches were the power grid's: M3 straps under the M5 straps made
  it fill M4 along the whole strap. The M5 straps now join the M2 rails
  directly. Detailed routing then took 14 s instead of 783 s, since the M3
  straps had also blocked pin access.
* Lockup latches, unread PIPE and lane-number bits and every crossing were
  listed with their reasons, and each exception's reason was moved right above
  it.

Second sign-off run
-------------------

On the layout of commit ``25148fc`` (87,067 cells, SLVT 11.9%), with
``--record``: 18 checks passed, among them bench, coverage, equiv, rtl, lvs,
grid, ir, power, routing, drc and slack in all 63 items::

    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed
    FAIL  crossings    8 of 14 items passed
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ctl_lane_active[2]
    FAIL  mutants      1 of 2 items passed
            fail all: 73.333 % (at least 85), 22 of 30 caught
    FAIL  gatesim      0 of 24 items passed
    figures: ... power_mw=45.244 period_ns=0.625 setup_slack_ns=0.025164 hold_slack_ns=0.007577

The constraints were edited while this run was going on, and its last four
checks (sdc, exceptions, clocks, constrained) read the new file and stopped on
a command that its timer does not know. They were not judged by this run.
What was changed after it:

* Crossings: the synchronizer first stages came off the scan chains (one fed
  a lockup latch besides its second stage), every chain end to ``scan_out``
  is listed as static, and the ``ctl_*`` synchronizers are listed by their
  first stages.
* Port buffers: the nets between the ports and their buffers are held, since
  a repair step had removed the buffer of ``ctl_lane_active[2]``.
* Gate-level runs fail at cycle 0, because the bench checks the PclkChangeAck
  handshake before any reset has acted. That is a bench fault, being
  corrected.
* The surviving mutants get better tests in the bench.

Own checks on the layout of ``25148fc``: equivalence with the RTL passes
(29 s), the scan shift passes on all 8 chains (15,846 flops), the layout rule
check then listed unread inputs and synchronizer stages as misses, which it
now counts as notes.

Third layout
------------

The layout of commit ``f34ba1d`` carries those changes (85,647 cells, SLVT
12.7% by count). The flow reads +30.4 ps setup at SS and +7.1 ps hold at FF
in every mode, with no router violation. A sign-off run of the checks that
had failed or not been judged (``--only structure, crossings, electrical,
sdc, exceptions, clocks, constrained, slack, equiv, rtl, drc``) gave::

    PASS  structure    7 of 7 items passed
    PASS  crossings    16 of 16 items passed
    PASS  equiv        5 of 5 items passed
    PASS  rtl          5 of 5 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  slack        60 of 63 items passed
            fail hold/shift/SS: -0.092791 ns, scan_in[5] to g_lane[0].u_tx_lane/u_gearbox/hold_q[2][18]$_SDFFE_PP0P_/SI; 3 of 15816 endpoints miss
            fail hold/shift/FF: -0.049837 ns, same path
    PASS  drc          3 of 3 items passed

The three shift hold misses are the first flops of chains, right after their
``scan_in`` pin. The flow repairs hold at FF only and its own timer reads
+7.1 ps there, 57 ps more than sign-off; the repair needs the SS corner and
a margin for that gap. The gate-level runs pass (24 of 24) with the bench
that waits for the resets, on the netlists of this layout.

Own checks on the layout of the commit before, ``4a853d8``, which differs in
PclkChangeOk's constraint only: equivalence passes (38 s), the scan shift passes
on all 8 chains (15,804 flops), the layout rule check passes with its notes,
the clock report gives at most 28.0 ps of skew per domain and 402 ps of
``pclk`` insertion at low rate, and SLVT is 15.1% by count.

.. image:: pictures/lsp_quad_route.png
