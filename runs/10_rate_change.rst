Rate change in the workload run
===============================

The workload run brings the x16 link up at Gen1, changes to 8 GT/s, changes
to 64 GT/s, measures throughput over 2,400 cycles, changes back to 8 GT/s and
ends with a change to the rate in force. We traced the two changes between 8
and 64 GT/s at the ports of ``lsp_top``, on the RTL and on the routed
netlists of both levels of runs/09, with the bench and scripts of commit
``f95f7d9``. Both changes lose no byte on any lane, and valid RX data resumes
16.5 to 17.5 cycles after the first EIEOS at 64 GT/s and 46.7 cycles after it
at 8 GT/s, against 64. One netlist run of the thirteen fails, at 3 ns and for
a reason outside the rate change (see below).

How it is measured
------------------

``make rate-change-trace`` runs the workload run (``+test=workload +seed=1``)
with ``+rate_trace``, under which the bench prints each step of a change at
the port where it shows, and the bytes of every finished epoch on each PIPE
lane. ``scripts/rate_trace.py`` reads the lines, prints the tables below into
``build/rate/rate_trace.txt`` and fails a run on a missing or unparsed trace
line, a step out of order, a resume over 64 cycles or a lost byte. ``make
rate-trace-cases`` shows it fail on the two cases in
``tests/cases/rate_trace`` (one RX byte missing on lane 9, and a resume of
70.0 cycles).

* The resume runs from the first byte of the first EIEOS at the new rate
  leaving the PHY model on the earliest lane to the core edge that takes the
  first valid RX beat, as the bench's ``FIGURE rate_change_resume_cycles``.
* TX bytes are those taken on ``ll_tx`` for a lane and those the PHY model
  matched at that lane's TX pins, SKP ordered sets and padding left out. RX
  bytes are those the PHY model sent that the bench expects on ``ll_rx``
  (the EIOS included, the opening EIEOS that the deskew discards left out)
  and those matched on ``ll_rx``.
* A step of the quads is taken at the latest quad. The quads were within 1.6
  cycles of each other at every step of every run.

The netlists are those that sign-off's gate-level check flattened from the
layouts of runs/09. Cells are zero-delay functions from Liberty, as in that
check, and the RAM is its behavioural model.

.. list-table::
   :header-rows: 1

   * - level
     - design simulated
     - start states
   * - ``rtl``
     - RTL
     - four states from X
   * - ``quad``
     - the quad's netlist in all four copies, RTL top
     - three random and all ones, in two states
   * - ``top``
     - the top's netlist over RTL quads, as sign-off simulates the top
     - three random and all ones, in two states
   * - ``both``
     - the top's netlist with the quad's netlist in all four copies
     - three random and all ones, in two states

Resume and bytes
----------------

From ``rate_trace.txt``::

    run                  8 GT/s to 64 GT/s     64 GT/s to 8 GT/s  bytes lost  verdict
    rtl/x                             16.5                  46.7           0  PASS
    quad/random1                      17.5                  46.7           0  PASS
    quad/ones                         16.5                  46.7           0  PASS
    top/random3                       17.5                  46.7           0  FAIL
    both/random1                      16.5                  46.7           0  PASS
    both/ones                         16.5                  46.7           0  PASS

.. list-table::
   :header-rows: 1

   * - level
     - 8 to 64 GT/s (cycles)
     - 64 to 8 GT/s (cycles)
     - bytes lost
   * - ``rtl``
     - 16.5
     - 46.7
     - 0
   * - ``quad``, 4 starts
     - 16.5 to 17.5
     - 46.7
     - 0
   * - ``top``, 4 starts
     - 16.5 to 17.5
     - 46.7
     - 0
   * - ``both``, 4 starts
     - 16.5
     - 46.7
     - 0
   * - budget in the specification (Rate change)
     - 24.0
     - 59.2
     -
   * - limit
     - 64
     - 64
     - 0

The same bench built by sign-off's bench check gives 15.9 and 46.7 cycles
with ``+rate_trace``. The change to 64 GT/s differs by up to one core cycle
between runs, with the ``pclk`` phase that each start gives against the core
clock.

Every lane carried the same count in every run, and every count sent was
received:

.. list-table::
   :header-rows: 1

   * - epoch
     - rate
     - TX bytes a lane
     - RX bytes a lane
   * - 2, ended by the change to 64 GT/s
     - 8 GT/s
     - 479 (459 in three runs)
     - 336
   * - 3, between the changes
     - 64 GT/s
     - 13,044 (13,039 in three runs)
     - 13,008
   * - 4, ended by the last change
     - 8 GT/s
     - 467
     - 336

Steps
-----

Cycles from the core edge that took the request, RTL run. The netlist runs
put every step within 5.6 cycles of these (the RX drain to 64 GT/s within
38 cycles), in the same order.

.. list-table::
   :header-rows: 1

   * - step, as the ports show it
     - 8 to 64 GT/s
     - 64 to 8 GT/s
   * - last TX beat taken on ``ll_tx`` (end of traffic)
     - 1.0
     - 1.0
   * - last RX beat before the change on ``ll_rx`` (RX drained)
     - 48.0
     - 9.0
   * - last TX word at the PIPE pins
     - 278.7
     - 31.3
   * - every lane in electrical idle (TX flushed)
     - 281.9
     - 32.9
   * - new rate at the PIPE pins
     - 294.7
     - 47.3
   * - PclkChangeOk on all four lanes
     - 294.9
     - 39.5
   * - last ``pclk`` pulse of the old branch
     - 305.9
     - 49.7
   * - first ``pclk`` pulse of the new branch (mux switch)
     - 309.1
     - 56.9
   * - PclkChangeAck raised
     - 325.1
     - 72.9
   * - PhyStatus
     - 326.9
     - 76.3
   * - PclkChangeAck lowered
     - 333.1
     - 84.1
   * - ``ll_tx_ready`` back (TX restart)
     - 346.0
     - 97.0
   * - first EIEOS at the new rate at the RX pins
     - 347.5
     - 111.3
   * - first valid RX beat, realigned, and ``ll_ctl_done``
     - 364.0
     - 158.0

Against the requirements and the specification
----------------------------------------------

* No byte is lost across either change, on any of the 16 lanes, in either
  direction, and valid data resumes well inside 64 cycles, as the
  requirements ask. The resumes also stay inside the specification's budgets
  of 24.0 and 59.2 cycles.
* The order is that of the specification (Rate change). ``ll_tx_ready``
  stops TX one beat after the request, which is the one beat that its
  register allows. Both directions are empty 12.8 cycles (to 64 GT/s) and 14.4
  cycles (to 8 GT/s) before the rate moves at the pins, and ``pclk`` moves
  only after that.
* The TX flush before the change to 64 GT/s takes 282 cycles, because at 8
  GT/s the TX FIFOs fill to their room limit (25 words a lane) and drain at
  the line rate. The flush at 64 GT/s takes 33 cycles.
* ``pclk`` stops for 2.0 ns on the way to 64 GT/s and 4.5 ns on the way back.
  The quad counts its 16 ``max_pclk`` cycles from the mux select, so the new
  branch has run for 10 ns when PclkChangeAck rises, 18.9 and 20.9 ns after
  PclkChangeOk.
* On the change to 8 GT/s the PHY model raises PclkChangeOk once every lane
  is in electrical idle, before the rate moves. The quad takes it only after
  its own request, so its mux still switches after the rate.
* The EIEOS is sent by the bench four cycles after the last PhyStatus, and
  the PHY model holds RX for 8 ``pclk`` after a change, so the time from the
  TX restart to the EIEOS is the bench's and not the design's.

The failing run
---------------

The top's netlist over RTL quads from the third random start fails at 3 ns,
before any traffic::

    BENCH FAIL phy model quad 3: pipe_width 2 with pipe_rate 0, expected 0
    ERROR: tb/lsp_phy_model.sv:72: phy model quad 3: pipe_width 2 with pipe_rate 0, expected 0
           Time: 3002  Scope: lsp_tb.u_phy3.report

Quad 3's ``clock_selected`` started at 0 there, so the asynchronous reset of
its ``pclk`` reset synchronizer (``pipe_rst_n`` and ``clock_selected``) was
low from time zero. The simulator acts on the falling edge of an
asynchronous reset, and none came, so the synchronizer kept its random 1
until the first ``pclk`` edge at 2 ps. At that edge ``pipe_rate`` and
``pipe_width`` took the random codes of the rate register (0 and 2) instead
of Gen1's, and the PHY model read the pair at its first judged edge. In
silicon the clear is a level and holds the synchronizer from power-up, so we
take this for a fault of the simulation's start and not of the quad. The
run's two changes traced as the others (17.5 and 46.7 cycles, no byte lost),
but the run stays failed, and so does ``make rate-change-trace``.

What was not checked
--------------------

* The workload run has no skew between lanes. The first and last lane's
  EIEOS arrive together (within 1.6 cycles), so the deskew's wait for the
  latest lane, 8 and 9.6 cycles of the specification's budgets, is not
  measured here.
* Only seed 1 of the workload run and four start states a netlist were run,
  with zero-delay cells and the RAM's behavioural model.
* The netlists were flattened by sign-off's gate-level check in the runs/09
  sign-off runs and not again here. The target checks that each flattened
  netlist is newer than its layout.
* With the new bench, sign-off's ``design`` and ``bench`` pass at both levels
  (12 runs each). Its ``lock`` was not compared in that run, and the
  gate-level, coverage and mutant checks were not run again.
