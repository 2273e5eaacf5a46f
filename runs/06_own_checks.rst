Own checks on both routed levels
================================

The checks that sign-off does not make were run on the top's second pass
(runs/05) with the quad of runs/04 inside it, at commit ``d68f863`` of the
scripts. Each was seen to fail once on a bad input (the cases under
``tests/cases``).

Flat timing
-----------

``make flat-timing`` reads the top's final netlist and the quad's into one
session, with each level's parasitics (the quad's by ``read_spef -path`` for
every copy), one mode and corner a session. From ``flat_timing.txt``::

    mode   group           setup wns        tns  ends   hold wns        tns  ends
    high   core_clk           -135.2   -29302.5   796        3.9        0.0     0
    high   fabric_clk        -1731.0    -1731.0     1      -89.3   -29074.8   659
    high   pclk0                59.0        0.0     0        9.5        0.0     0
    high   asynchronous        -43.6      -80.9     2       87.2        0.0     0
    high   path delay         -121.4     -451.9     6       none       none     0
    shift  scan_clk             93.0        0.0     0     -811.1   -88722.4   581

It agrees with the flow on ``core_clk`` and ``fabric_clk``. The quads'
internal clocks meet setup and hold, read flat. The path-delay group is the
``ctl_rate`` bound into the quads' synchronizers and the asynchronous group
the reset recovery, both misses that the quad's views hide from the top.

Clock trees and gating
----------------------

``make clock-report-top``, from ``clock_report.txt`` and
``gating_report.txt``::

    high  SS     levels    core_clk      42737   366.3   439.0   72.6    120  ok
    high  SS     lsp_top   core_clk       8689   366.3   439.0   72.6     60  skew over
    high  SS     lsp_top   fabric_clk     1577   404.9   568.2  163.3     60  skew over
    high  SS     u_quad0   pclk0          7291   251.1   273.1   22.0     60  ok
    low   SS     u_deskew/g_lane[*].u_lane/u_storage/u_read_gate         32    -38.1    104.2
    low   SS     u_deskew/g_lane[*].u_lane/u_storage/u_write_gate        32    -84.6    210.4
    low   SS     u_quad*/u_clkgen/u_fast_gate                             4    134.1    737.6

``core_clk`` across the levels stays inside 120 ps, and every quad domain
inside 60 ps. The top's own ``core_clk`` (72.6 ps, the RAM clocks behind their
gates last) and ``fabric_clk`` (163.3 ps) are over. The RAM gates' enables
miss their gating setup by up to 84.6 ps at SS, because the gates now stand
beside the RAMs, far from the deskew logic that drives their enables. The
divider and mux gates of every quad's clock generator pass at SS and FF; the
test muxes have no gating check, since ``scan_mode`` is held by case analysis
in these modes, and the pclk OR's inferred check on a gated clock is listed
but not judged.

Other checks
------------

* ``make equiv-top``: the top's final netlist equals its RTL (15 s, quads and
  RAMs compared at their pins). ``make equiv-quad`` passes on the quad.
* ``make scan-shift-top``: all 40 chains of the top shift through, the
  quads' 32 included (10,224 of the top's own scan flops on chains, 28 s).
* ``make vt-report-top``: SLVT 15.8% of cells by count, 12.5% by area.
* ``make check-layout-top``: every miss is listed in ``signoff/pending``.
* ``make reset-sim``: 54 checks pass.
