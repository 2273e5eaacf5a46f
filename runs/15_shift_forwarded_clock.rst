Shift timing of the forwarded clocks
====================================

Sign-off's slack check on the fourth-pass layout read an output hold miss in
shift on the four ``pipe<k>_pclk`` outputs (whole run of runs/09)::

    fail output_hold/shift/SS: -0.03277 ns (at least 0), pipe0_max_pclk to pipe0_pclk; 4 of 2679 endpoints miss
    fail output_hold/shift/TT: -0.039375 ns (at least 0), pipe0_max_pclk to pipe0_pclk; 4 of 2679 endpoints miss
    fail output_hold/shift/FF: -0.042575 ns (at least 0), pipe0_max_pclk to pipe0_pclk; 4 of 2679 endpoints miss

Only the top's shift constraints and the flat timing overlay changed. The
cause and the first results are from the fourth-pass layout, the final ones
from the fifth (runs/13). The quad's views are those of runs/09.

Cause
-----

In shift each quad's test muxes put its ``scan_clk`` pin on both of its clock
roots, and the quad forwards that clock on ``pipe_pclk``. The quad's timing
views cannot show this. They are written from the quad's ``high``
constraints, where ``scan_mode`` is held at 0, so in all three corners the
``scan_clk`` pin has no arc at all and ``pipe_pclk`` has only its combinational
arcs from ``pipe_max_pclk``. The top's shift constraints therefore applied
``scan_clk`` at the PHY clock ports, with no latency, and ``pipe<k>_pclk`` was
timed as data against the tester's window, which counts from the mean
arrival of ``scan_clk`` at the top's registers::

     2.2    2.2 ^ pipe0_max_pclk (in)
   160.0  162.3 ^ u_quad0/pipe_pclk (lsp_quad)
          205.2   data required time (reference register at 197.2, uncertainty 8.0)
          -42.6   slack (VIOLATED)

The top's tree reaches the quads' ``scan_clk`` pins well after the PHY ports'
zero (fourth pass, sign-off's FF parasitics, ps):

.. list-table::
   :header-rows: 1

   * - quad
     - early
     - late
   * - 0
     - 233.2
     - 269.6
   * - 1
     - 245.6
     - 283.0
   * - 2
     - 236.9
     - 273.1
   * - 3
     - 227.6
     - 263.2

runs/09 tried a generated clock on each PHY clock port with the quad's
``scan_clk`` pin as its source. We read the same refusal again::

    [WARNING STA-1062] generated clock try_port source pin pipe0_max_pclk missing paths from master clock scan_clk.

The clock then keeps a source latency of zero and the miss stays at -42.6 ps.
The same happens with the clock on ``pipe0_pclk`` or on the quad's
``pipe_max_pclk`` pin. The timer is right. A generated clock takes its latency
along a path from its source to its own pin, and there is none here, since an
input port only starts paths and the view has no arc from ``scan_clk``. No
``tool:`` row is needed.

Fix
---

* Each quad's ``core_clk`` pin and PHY clock port get a clock of their own,
  ``quad_scan_clk<k>``, whose source latency is the early and late arrival
  of ``scan_clk`` at that quad's ``scan_clk`` pin. The arrival is read when the
  constraints are read.
* ``pipe<k>_pclk`` carries ``pclk_fwd<k>``, generated from the PHY clock port
  as in the functional modes, and gets no output delay.
* The view's arcs from the quads' functional inputs (``ctl_*``, ``lane_tx_*``,
  ``pipe_rx_*``, ``pipe_phy_status``, ``pipe_pclk_change_ok``) end at scan
  flops' D pins and synchronizers' first stages, which shift never captures
  and the quad's own shift constraints release. With the later clock their
  hold missed by up to 228 ps on every PIPE RX input, so their hold check is
  dropped.
* The top's own D pins keep the same release, now for hold only. Setup on
  all these paths stays timed on the 10 ns scan period, which they meet, since
  sign-off's ``constrained`` check wants every path between two clocks
  bounded. Paths from the quads' outputs into the top's D pins meet hold by
  200 ps at FF anyway.
* Every functional input port (PIPE RX, AHB-Lite, link layer, fabric) reaches
  only such D pins in shift. A port timed for setup must keep a hold check,
  so these ports are taken as asynchronous in shift and held to the scan
  period.
* Flat timing redefines ``pclk_fwd<k>`` in shift from the quad's ``pclk`` mux
  output on ``scan_clk``, since the quad's test mux cuts the PHY port off when
  the quad is read flat. There ``pipe0_pclk`` reads 435.7 to 505.6 ps at FF on
  the fourth pass.

The version of commit ``5b5b649`` released these paths by full false paths.
Sign-off failed it::

    FAIL  constrained  25 of 26 items passed
            fail crossings/shift: scan_clk to quad_scan_clk0: no bound on the paths to
            u_quad0/ctl_lane_active[0], u_quad0/ctl_lane_active[1] and 536 more; ...

That of commit ``f7ff69b`` kept the full false paths into the top's D pins
for paths from ``scan_clk`` alone (``-from [get_clocks scan_clk]``). Each shift
session of sign-off then ran for more than 30 minutes, where the same session
with the hold-only release took 131 s, and was stopped. With the hold-only
release and only the PHY's ports asynchronous, sign-off failed::

    FAIL  constrained  25 of 26 items passed
            fail port_hold: 1391 ports are timed against a clock for setup, with hold cut
            (give an asynchronous one a set_max_delay): ahb_haddr[10], ahb_haddr[11], ...

The 1,391 ports were exactly the AHB-Lite, link-layer and fabric inputs that
the design reads, so making them asynchronous cuts no other hold check.

Results
-------

``signoff run signoff/lsp_top.toml --only slack,sdc,constrained,exceptions -j 4``
on the fifth-pass layout::

    fail hold/shift/SS: -0.15644 ns (at least 0), scan_in[30] to u_quad3/scan_in[6]; 14 of 11559 endpoints miss
    fail hold/shift/TT: -0.12109 ns (at least 0), scan_in[30] to u_quad3/scan_in[6]; 14 of 11559 endpoints miss
    fail hold/shift/FF: -0.1134 ns (at least 0), scan_in[31] to u_quad3/scan_in[7]; 16 of 11559 endpoints miss
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          35 of 35 items passed
    SIGNOFF PARTIAL lsp_top (not signed off): 3 passed; open: slack; ...

Every other slack miss of the run is listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth pass, old constraints
     - fourth pass, ``5b5b649``
     - fifth pass, this branch
   * - sign-off output hold, shift, FF / TT / SS
     - -42.6 / -39.4 / -32.8 ps, 4 endpoints
     - met
     - met
   * - sign-off hold, shift, FF / TT / SS
     - met
     - -96.1 / -95.3 / -115.8 ps, 12 / 11 / 11 endpoints
     - -113.4 / -121.1 / -156.4 ps, 16 / 14 / 14 endpoints
   * - layout check, shift hold, FF, worst quad clock
     - not a clock
     - +14.0 ps (quad 3)
     - +23.7 ps (quad 3)
   * - flat timing, shift hold, FF
     - -145.9 ps (runs/11)
     - not run
     - -161.1 ps, 26 endpoints

The output hold miss is gone. The quads' later clocks now show hold misses
from ``scan_in`` into the first flops of the chains, all eight of quad 3 and
eight of quad 2 on the fifth pass, which the zero latency had hidden
(sign-off read +60.7 ps and more there on the fourth pass). Flat timing
reports the same paths, worse still, and six of quad 1 (down to
-53.2 ps), 22 chain inputs and four feed-through outputs in all. The tester drives ``scan_in`` from the top's mean arrival, and these
flops sit behind the quad's scan clock gate, test mux and ``pclk`` tree. They
need hold buffers at the top on these ``scan_in`` inputs, those of quad 1
included. The
functional modes' constraints did not change, and sign-off's ``high`` and
``low`` lines were the same with the old and new shift constraints on the
fourth pass (setup -63.1 and -2.1 ps, hold -0.9 ps), as were the layout
check's reports of both modes line for line.

Open and unchecked
------------------

* The chain inputs of quads 2 and 3 are open (``signoff/pending``). The layout
  was not changed here.
* The routed ECO, the hold repair and the layout check read the constraints
  before their parasitics. At quad 3 they take a latency of 148.9 ps in place
  of 256.5 ps (fourth pass) and read +23.7 ps where sign-off reads -113.4 ps.
  On the fourth pass, the same session with the constraints read after
  extraction gave -95.0 ps at quad 3 and -63.1 ps at quad 2, close to
  sign-off. The flow's shift repair will only see these paths once it reads
  the constraints after extraction.
* The view's clock latency inside the quad counts from ``pipe_max_pclk`` and
  ``core_clk``, not from ``scan_clk``. Flat timing puts ``pipe0_pclk`` about
  40 ps later than sign-off (395.8 to 460.3 ps) and the chain inputs 40 to
  50 ps worse. A view with an arc from ``scan_clk`` would need the quad's
  abstract step and its sign-off to change.
* No whole sign-off run. The ``clocks`` check was not run on the new clocks.
