Layout H: five port defects after the re-arm, and the top's skew and AHB-Lite setup
===================================================================================

Checks at the ports with a PIPE PHY model and a link partner model found five
more defects on layout G's RTL: lanes aligning on sets of the old stream or
the old rate after the re-arm, an EIOS that counted for the next drain, a
core reset that left one quad at another rate, lanes released one set apart
at 2.5 GT/s, and a TX DC balance cut at 255. Each is mended in the RTL and
has a check in the bench that fails on layout G's RTL. The layouts since
layout D had also lost the top's ``core_clk`` skew limit and some of the
AHB-Lite inputs' setup. Both levels were laid out again (layout H) and signed
off from a clean checkout.

The defects, their mends and their checks
------------------------------------------

.. list-table::
   :header-rows: 1

   * - defect
     - mend
     - bench check, and its failure on layout G's RTL
   * - after the re-arm at the end of the RX drain, a lane frames on a set of
       the old stream or the old rate, its mark waits in the gearbox through
       the switch and the search of step 5 takes it
     - the sequencer toggles ``ctl_rx_rearm`` when RX runs again (step 5 and
       the start after reset), and the quad's ``pclk`` side takes it straight
       from the top with the TX start; RX FIFO entries carry the re-arm count
       modulo 2, so the gearbox ignores older frame ends and drops a mark it
       holds; the deskew starts its search six cycles after RX runs; the
       aligner drops a partial set when its rate changes. The retry that
       followed a lane framing before step 5 is gone: such a lane frames
       again
     - widths run, Gen1 to Gen4 with locked lanes, no EIOS and the partner's
       Gen1 training running into the switch: ``RX lanes start at different
       positions of the partner's stream ... -1 0 0 0 -1 0 0 0``; and a PIPE
       reset of quad 2 at Gen3 with a change to Gen5 and the partner's EIEOS
       and EIOS placed around the handshakes' end (fails at two of three
       placements)
   * - an EIOS that arrives after a drain has ended counts for the next
       change
     - a lane's EIOS counts only once it follows the lane's framing set, and
       the flags clear at each re-arm
     - stall run, a change to Gen3 ended by its time-out with the partner's
       EIOS in step 5, then a change to Gen4 with no EIOS: ``quads not
       changed 4297 cycles after TX idle, the RX drain's time-out is 4096
       cycles``
   * - a core reset one cycle after ``ctl_rate_go`` rises sends one quad to
       Gen1
     - a quad drops a go already gone when it reads the rate; one whose go
       falls later completes the PHY handshake, changes back to the rate it
       had and keeps ``sts_pipe_ready`` low meanwhile, so the start after
       reset waits
     - resets run, Gen4 to Gen2 with the core reset swept over six edges
       around the go, the quads' ``max_pclk`` a quarter period apart:
       ``quads not at one rate when TX started (pipe_rate 3 0 0 0 ...)``
   * - at 2.5 GT/s, with 18 ns of skew and SKP sets of one and five SKP after
       the framing set, lanes are released one set apart
     - the quad flags the word that ends the framing set
       (``lane_rx_frame_end``, a new output), and the window times that word
       instead of the marked word after it, so a SKP set between them adds
       nothing to the spread
     - skew run, Gen2 to Gen1 with lanes 8 to 15 18 ns late: ``RX lanes start
       at different positions ... 48 48 ... 32 32``
   * - the TX DC balance saturates at 255
     - an 11-bit balance that saturates at 511 either way
     - rates run, ten TS1 at Gen3 whose symbols 1 to 13 leave the scrambler as
       FFh then 00h; the PHY model's check follows the Base rule up to 511:
       ``TS1 symbol 14 is dfh where DC Balance Symbol 20h is due, balance 140
       after symbol 11``

The re-arm moved to step 5 first hung every change to 64 GT/s in the bench:
the PHY model releases RX with the TX restart, so the partner's EIEOS
reached the aligners in the very cycle of the re-arm, which then dropped it
as a set begun earlier. The re-arm now clears the framing state ahead of the
symbol taken with it, and the quad's ``pclk`` side takes the toggle straight
from the top, as it takes the TX start, so it is never later than the
restart it comes with. The deskew's six-cycle start lies between the four
cycles in which words marked before the re-arm can still reach it and the
nine that a set received whole after it needs.

Two bench authors who did not write the RTL wrote the checks from the defect text
and the interface, and a third answered the quad's surviving mutants. The
bench on layout G's RTL and on layout H's::

    FAIL  bench    (layout G's RTL, each new check on its own)
            resets:  core reset 13 cycles after the RX drain of a change from rate 3 to 1:
                     quads not at one rate when TX started (pipe_rate 3 0 0 0, ...)
            skew:    Gen1 with lanes 8 to 15 late by 4 symbols and 1 pclk cycles, SKP sets of 1 and 5
                     after the EIEOS: RX lanes start at different positions ... 48 48 ... 32 32 ...
            rates:   TX lane 0: TS1 symbol 14 is dfh where DC Balance Symbol 20h is due, balance 140
            stall:   quads not changed 4297 cycles after TX idle, the RX drain's time-out is 4096 cycles
            widths:  Gen4 requested at Gen1 with no EIOS ...: RX lanes start at different positions
                     of the partner's stream ... -1 0 0 0 -1 0 0 0 -1 0 0 0 -1 0 0 0

    PASS  bench        21 of 21 items passed
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow

The new phases cost about 8 us of simulated time, most of it two 4,096-cycle
drains in the stall run that the EIOS check needs, and the twelve runs now
take 42 to 44 s together on a loaded machine (36 s before).

The top's clock tree and the AHB-Lite inputs
--------------------------------------------

On layout G the top's ``core_clk`` skew read 61.9 ps against 60: the RAMs'
read clock pins, behind ICGx4 gates that take about 56 ps at SS to drive
their 25 fF, arrived up to 14 ps after the latest register. The read gates
are now ICGx6p67, one row high like the x4, which drive the pin 12 to 15 ps
sooner. The tree's other end is the AHB-Lite input registers' own leaf, tapped
up the tree to clock them before the mean arrival that their 460 ps budget
counts from, since each picosecond of hold buffering at FF costs about two at
SS. Tapped two levels up with a BUFx12f, that leaf stood 28.5 ps before the
mean and set the skew alone. The leaf now takes the fastest buffer that keeps
the span from its registers to the latest sink within 50 ps at the clock
stage, which the routed tree has read up to 8 ps wider.

.. list-table::
   :header-rows: 1

   * - top layout of the new RTL
     - ``core_clk`` skew (flow)
     - AHB-Lite setup, flow SS
     - AHB-Lite setup, sign-off SS / TT
   * - layout G's clock stage
     - 70.3 ps (RAM read clocks to 427.0)
     - -54.2 ps
     - -52.9 / -0.2 ps
   * - ICGx6p67 read gates, AHB-Lite hold left to the routed ECO, x2 AHB-Lite gates
     - 66.0 ps
     - -53.8 ps
     - not run
   * - ICGx6p67 read gates, x2 AHB-Lite gates
     - 52.5 ps
     - -62.1 ps
     - -66.6 / -8.1 ps
   * - ICGx6p67 read gates, BUFx12f leaf
     - 62.9 ps
     - -52.3 ps
     - not run
   * - the same, BUFx8 leaf (16.8 ps before the mean)
     - 50.9 ps
     - -52.2 ps
     - -55.3 / -2.4 ps
   * - the same, BUFx12 leaf (21.3 ps before the mean), layout H
     - 50.1 ps
     - -44.5 ps
     - -49.1 ps / met

The x2 gates on the AHB-Lite paths and the AHB-Lite hold left to the routed
ECO came from a study on layout G (skew 56.9 ps, sign-off -66.9 ps at SS and
-9.0 ps at TT there); on the new RTL's layout the routed ECO put a third hold
buffer on the worst paths with them, so they were taken out. The same study
tried the read gates two levels up the tree: the skew fell to 49.5 ps, but
the RAM clocks then sat at the mean arrival, the flow took one as the port
budgets' reference, and routed hold repair added 2,847 buffers.

Layout H in the flow
--------------------

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - layout G
     - layout H
   * - quad cells, synthesized / routed
     - 81,782 / 94,838
     - 81,069 / 93,957
   * - quad SLVT share
     - 20.0%
     - 13.9%
   * - quad ``core_clk`` setup, SS
     - +11.5 ps
     - +13.3 ps
   * - quad ``pclk`` insertion in ``low``, first to last, SS
     - 385.4 to 408.9 ps (flat report)
     - 375.0 to 385.1 ps
   * - top cells, routed
     - 52,757
     - 53,794
   * - top SLVT share
     - 27.2%
     - 23.9%
   * - top ``core_clk`` setup, SS
     - -74.8 ps (AHB-Lite inputs)
     - -44.5 ps (AHB-Lite inputs; AHB-Lite outputs to -21.7 ps)
   * - top ``fabric_clk`` setup, SS
     - +199.2 ps
     - +99.5 ps
   * - top hold at FF, functional / shift
     - -1.0 on ``pipe<k>_tx_data[179]``, +7.7 elsewhere / +6.3 ps
     - +5.5 on the forwarded clock, +10.0 elsewhere / +7.3 ps
   * - top ``core_clk`` insertion at SS, first to last
     - 364.2 to 426.1 ps (skew 61.9)
     - 351.3 to 401.3 ps (skew 50.1)
   * - top routed ECO delay buffers in shift
     - 279
     - 45

The top's layout check lists the AHB-Lite inputs and, from
``flow/layout_pending``, 27 AHB-Lite outputs at up to -21.7 ps in high and low
at SS, which sign-off's extraction meets. Its row for the forwarded clock's
hold is gone, since the flow reads +5.5 ps there now. The flat clock report of
layout H passes: ``core_clk`` spreads over 62.4 ps across both levels at SS
(limit 120) and 50.1 ps in the top. ``make views phy-view`` built every view
and the PHY view from layout H (2,532 PIPE pins read back, no fault).

Sign-off
--------

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=12`` ran from a clean checkout of
``08d0077`` with an empty home folder. The build rebuilt both final DEF files
byte-equal to the working build (quad ``c4a895a7``, top ``4236a0a9``). The
quad's whole run took 3,145 s::

    sign-off of lsp_quad: SIGNOFF OPEN lsp_quad (not signed off): 25 passed; open: mutants
    PASS  slack        63 of 63 items passed        setup +18.0 ps, hold +7.5 ps
    PASS  gatesim      24 of 24 items passed
    PASS  electrical   19 of 19 items passed        worst slew 187 ps of 320
    PASS  crossings    18 of 18 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  ir           2 of 2 items passed          VDD 0.39%, VSS 0.41%
    PASS  power        4 of 4 items passed          47.79 mW on the workload at TT

The top's whole run took 4,371 s::

    sign-off of lsp_top: SIGNOFF OPEN lsp_top (not signed off): 25 passed; open: slack, electrical, levels
    OPEN  slack        61 of 63 items passed        hold +4.9 ps, worst of all modes and corners
            fail setup/high/SS: -0.049102 ns (at least 0), ahb_hwrite to u_ahb_regs/phase_read$_SDFF_PP0_/D; 48 of 34810 end
    PASS  gatesim      24 of 24 items passed
    OPEN  electrical   18 of 19 items passed        port_buffers (tool: row); worst slew 289.4 ps of 320
    OPEN  levels       0 of 1 items passed          the quad's report says OPEN
    PASS  mutants      2 of 2 items passed          27 of 30 caught
    PASS  ir           2 of 2 items passed          VDD 1.79%, VSS 1.84%
    PASS  clocks       21 of 21 items passed        port skew core_clk 26.5 ps (at most 31.25)
    PASS  drc          3 of 3 items passed

The skew run's case at 2.5 GT/s, which failed at gate level from some random
starts at both levels on layout G, passes from every start at both levels.
The block's power on the workload is 267.4 mW at TT: 50.1 mW in the top's own cells, 26.0 mW in the
RAMs with 1.5 mW added to each, and 47.8 mW in each quad.

The quad's mutant bar
---------------------

The quad's mutant check caught 25 of 30 drawn mutants, one short of its bar;
layout G's had caught 26. A bench author who did not write the RTL traced the five
survivors and tightened the resets run (ERROR must read exactly
``quad_reset`` after each PIPE reset), which catches none of them:

* a mask bit of the RX descrambler at 128b/130b for byte 4 of a word in which
  two of bytes 0 to 3 moved the LFSR, which needs SKP ordered-set bytes in
  the RX stream; the aligner removes every SKP block at its block start;
* a placement bit of the TX gearbox used only for a word of no bytes, which
  the TX crossbar never sends;
* the reset value of one lane-active bit, which only logic still in reset or
  before any framing reads;
* bit 4 of TX FIFO B's level, set only in a full FIFO, which the room limit
  never lets it reach;
* lane 3's RX FIFO read side kept out of a PIPE reset: in a debug bench its
  stale words left the quad 2.4 and 3.0 ns after the reset, before RX
  stopped, and the deskew never popped them since the quad's other lanes
  stopped with it. A lane several words behind the others was not tried.

The design and the draw were not changed; the row stands in
``signoff/pending`` with these reasons.

CI
--

CI with an empty home folder on a clean clone of ``c8ae5a1`` (main with the
pending lists and documents of layout H, the design and layout of
``08d0077``) passed 24 of 24 steps in 2,757 s on 8 cores beside the quad's
sign-off, and built both final DEF files byte-equal to those signed off. On
a clean clone of ``c9f9167`` (this record's commit) it passed 24 of 24 in
1,570 s on 15 cores, with the same DEF files.

Not run or open
---------------

* The AHB-Lite inputs at SS (-49.1 ps in sign-off) and the port-buffer tool
  row stay as listed in ``signoff/pending``; the quad's mutants are listed
  with the reasons above.
* The new checks are narrow in places: the stale mark of the re-arm shows on
  layout G's RTL at one placement of the partner's training (a 4 ns window)
  and the link-down case at two of three placements; the core-reset sweep
  takes fixed offsets from the ports; the window's case at 2.5 GT/s runs at
  one placement; the DC balance's swing stays below 511; the link-down
  variant of the late EIOS is not run. In the top's control draw a mutant
  that takes every frame end as written after the re-arm survives, so no
  check shows an older frame end being ignored.
* The window was not swept again after its timing moved to the end of the
  framing set; the sweeps of runs/19 and runs/20 timed the marked word.
* The rate-change trace was not run on layout H.
* The bench takes 42 to 44 s in all on a loaded machine.
