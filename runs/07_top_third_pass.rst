Top level, third pass
=====================

The build folder was lost with the machine, so both levels were rebuilt from
commit ``8a903a4``. The quad came back exactly as in runs/04 (+30.4 ps setup,
+7.1 ps hold). The top's second pass came back close to runs/05:

.. list-table::
   :header-rows: 1

   * - figure
     - second pass, rebuilt
     - third pass
   * - ``core_clk`` setup WNS / TNS, SS
     - -89.8 / -5,198 ps
     - -101.5 / -15,901 ps
   * - endpoints missing ``core_clk`` setup
     - not counted
     - 626
   * - ``fabric_clk`` setup WNS, SS
     - -10.1 ps
     - +182.5 ps
   * - ``fabric_clk`` hold WNS / TNS, FF
     - -152.0 / -47,395 ps
     - -14.0 / -124 ps
   * - shift hold WNS / TNS, FF
     - -344.9 / -271,855 ps
     - -88.8 / -505 ps
   * - skew within the top, ``core_clk`` / ``fabric_clk``, SS
     - 76 / 153 ps
     - 69.9 / 39.5 ps
   * - router violations
     - 13
     - 12
   * - standard cells, SLVT share
     - 63,860, 25.6%
     - 67,425, 12.8%

Figures are the flow's own reports (``final_high.rpt``,
``final_FF_*_hold.rpt``, ``final_high_insertion.txt``, ``final_figures.txt``)
of commit ``2855314``, whose RTL is that of ``b2f537f``.

Scan clock
----------

In the functional modes ``scan_clk`` is no clock, so repair took its wire for
data. In the quad it put two inverters (94 ps) ahead of the ``pclk`` test
mux, and the first flops of three chains then missed shift hold. At the top
the port sat on the south edge and the fabric mux near the north one, and
repair strung more than a hundred buffers along the way. In shift the fabric
registers were clocked at 2.9 ns and the core registers at 0.47 ns, the mean
arrival that the port budgets count from moved to 0.85 ns, and shift hold
repair padded every port path of the core domain::

    u_rx_crossbar   2521   min 463   mean 470   max 478  ps
    u_feedthrough   1572   min 2879  mean 2934  max 3009 ps

Now the scan clock's nets are held from repair, the top's two test muxes and
the scan clock's port buffer stand beside the clock pins, and each quad's
``scan_clk`` pin is fed from the core root by the leaf that drives its
``core_clk`` pin (an RTL change: the quads' scan clock is the core root,
which carries ``scan_clk`` in shift).

Feed-through tree
-----------------

The rank registers are held in the channels by regions, and the detailed
placer keeps every other cell out of a region. The tree's leaf buffers went
to the channels' ends, and the ranks' clocks spread over 153 ps. The regions
are now cut into 20 um pieces with 4 um gaps, where the leaves stand. Skew
fell to 32 ps. Hold repair may also buffer rank 1's inputs at the registers,
which takes the last 30 ps of hold at the north ports.

Crossbars
---------

Three placements of the reversal were tried, each judged at global route:

.. list-table::
   :header-rows: 1

   * - reversal
     - worst ``core_clk`` path at global route
     - slack
   * - ahead of the deskew entry registers
     - quad output to the entry register across the outline
     - -179.5 ps
   * - in the RX crossbar's second stage, with the width
     - first stage to the output slots
     - -180.9 ps
   * - in the RX crossbar's first stage (as before), TX output registers
       held beside their quad
     - TX first stage to output register
     - -105.3 ps

A quad's outputs leave 410 ps into the cycle, so no wire across the outline
can follow them. The crossbar's second stage already crosses the outline at
narrow widths, and reversal added a second multiplexer to it. The first
placement of the three was therefore kept for RX. Each lane's word now
carries its own byte count, so a RAM output drives two registers and not
sixteen. A count mismatch between lanes sets ``ERROR.rx_align``, which the
bench's skew run now tests.

On TX, the output registers and their select gates stand in a 4 um strip
beside each quad. With one reversal select, one count and one SKP tag
register for all sixteen lanes, repair strung 30 buffers from the count
register to the four strips (-1,258 ps). Each lane now has its own copy of
these registers.

The tree is built for balance alone (``-no_timing``), which took the worst
path from -141.0 to -120.2 ps at global route.

Tried and dropped, each at global route:

* Buffers at most 50 um apart in the tree: 3,764 hold buffers in place of
  2,503, and -133.4 ps.
* The clock pins at the south end, beside the AHB-Lite pins: -140.3 ps, with
  the AHB-Lite paths unchanged.

Rate register copies and scan clock gates
-----------------------------------------

Flat timing (``make flat-timing``) showed what the quads' views hide: the
sequencer's one ``ctl_rate`` register fed the synchronizers of all four quads
within their 625 ps bound and missed it by 130 ps at quad 0. Each quad now has
its own copy, held in the strip beside it with the TX output registers, and
the bound is met by 58.4 ps. That layout read -85.1 ps on ``core_clk``.

The quad's sign-off then found its ``scan_clk`` pin toggling at the core
period in the workload (runs/08), since the top fed it from the core root. An
integrated clock gate that ``scan_mode`` opens now stands beside each quad in
the same strip, so the pin is still in the functional modes. This last layout
reads -101.5 ps: the placement moved the TX first stage and the RX reversal
registers by a few tens of picoseconds, within the spread seen between runs of
this pass.

What is left
------------

From the flat timing of the layout with the rate register copies
(``flat_timing.txt``)::

    mode   group           setup wns        tns  ends   hold wns        tns  ends
    high   core_clk            -85.6    -6807.8   260        5.5        0.0     0
    high   fabric_clk          106.2        0.0     0      -21.5     -262.2    23
    high   path delay           58.4        0.0     0       none       none     0
    shift  scan_clk            504.0        0.0     0     -126.0    -2474.5    79

In the last layout the worst ``core_clk`` endpoints are the TX output
registers (-101.5 ps, 122 endpoints), the AHB-Lite inputs (-90.5 ps) and the
RX reversal registers (-66.3 ps, 341 endpoints). The datapath paths cross
the outline in one register-to-register hop, and their slack moves by tens of
picoseconds with the placement. The AHB-Lite inputs miss for another
reason::

    Startpoint: ahb_hwdata[28] (input port clocked by core_clk)
    Endpoint: u_ahb_regs/write_data[28]$_DFF_P_
      460.00  885.90 v input external delay
      28.10  945.06 v hold34429/Y (BUFx2_ASAP7_75t_R)
      39.63  984.70 v hold34430/Y (BUFx4_ASAP7_75t_R)
      31.01 1015.71 v hold36729/Y (BUFx2_ASAP7_75t_R)
      40.26 1055.96 v hold36730/Y (BUFx4_ASAP7_75t_R)
     -112.77   slack (VIOLATED)

(from the pass before the rate register copies). These registers are clocked
34 ps after the mean arrival at FF and 68 ps before it at SS. Their branch of
the tree runs to the south end and carries more wire than the average branch,
so it does not speed up at FF as much as the others. Hold against the mean at
FF then needs about 50 ps of buffers, which cost 140 ps at SS, and the 460 ps
input budget leaves 57. A tree whose port registers follow the mean at both
corners is the next step.

The flat shift hold miss lies at the quads' synchronizer first stages behind
``pipe_pclk_change_ok``. The quad's own shift constraints take those D pins
out of shift, and the quad's sign-off passes shift hold. The flat session
reads the top's shift constraints, whose filter for plain flops finds only the
top's own cells, so this miss belongs to the flat check and not to the
layout. It is listed as a weakness of that check.

The rank registers' hold at FF (-14.0 ps in the last layout) is what the
rank 1 input buffers left after the routed repair.

Sign-off
--------

A whole ``signoff run signoff/lsp_top.toml -j 4 --record`` on the last
layout, with the machine to itself (the run before it had been stopped by
running out of memory beside a run of the quad), took 1 hour 40 minutes::

    PASS  lock, size, structure, design, crossings, placement, equiv, rtl,
          coverage, power (8 of 8), grid, lvs, bench, parasitics, corners,
          macros, routing, mutants (2 of 2), exceptions, clocks (21 of 21),
          constrained, sdc (35 of 35), goals
    FAIL  slack        48 of 63 items passed
            setup/high/SS: -0.097839 ns, ahb_hwrite to u_ahb_regs/phase_read;
            543 of 34514 endpoints miss
            output_setup/high/SS: -0.009035 ns, ahb_hrdata[31]
            output_hold/shift/SS: -0.089849 ns, pipe0_max_pclk to pipe0_pclk
            hold/high/FF: -0.018926 ns, rank2_data[396] to rank2_data[431]/SI
    FAIL  electrical   15 of 19 items passed
            slew: u_quad2/pipe_tx_elec_idle[2] 0.3363 ns (at most 0.32), 6 pins
            port_buffers: 2528 ports meet logic with no buffer or pad between
    FAIL  ir           1 of 2 items passed
            drop/VSS: 2.274 % (at most 2), 15.9 mV at clkbuf_5_2_0__12363_
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row lsp_top:drc
    FAIL  levels       0 of 1 items passed
            the quad's report says FAIL, and rtl/top/lsp_top.sv changed since
    OPEN  gatesim      0 of 24 items passed

This is the top's first whole run to reach every check. The clocks check
passes, so the port registers lie within its bounds of the mean at every
corner, and the layout's DRC and LVS pass. Sign-off reads setup at -97.8 ps
where the flow read -101.5 ps. Its hold miss is a scan hop between two rank 2
registers at FF (-18.9 ps), which the flow's report did not list.

New misses, each now in ``signoff/pending``:

* The PIPE and feed-through ports are wired straight to the quads' pins and
  the rank registers, as the floorplan plans them, and sign-off asks for a
  buffer at every port that switches. Six PIPE outputs also reach 0.336 ns of
  slew, over the 0.32 ns limit, at the quads' own output pins.
* VSS drops by 2.27% against the top's 2% share, at the clock buffers beside
  the RAM column.
* The gate-level runs fail from two of the three random starts on their first
  check, ``pclk_change_ack`` at 1 at the first ``max_pclk`` edge after the
  PIPE reset takes effect. The all-ones start passes, and so does the quad's
  own gate-level check. This was not traced further.

The router's own check still reports 12 violations that the sign-off deck,
run on 266 of the 1,326 windows, did not find, so the ``drc`` row stays for
the layout check.
