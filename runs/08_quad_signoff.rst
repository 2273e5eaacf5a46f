Quad sign-off after the scan clock fix
======================================

The quad of commit ``660b3fe`` (scan clock held from repair, shift repaired
with a 20 ps hold margin) was taken through a whole ``signoff run
signoff/lsp_quad.toml -j 4``. The flow reads +25.7 ps setup and +14.1 ps hold
in every mode, with 89,347 cells, 10.7% of them SLVT, and no router
violation. The flat timing of the quad alone passes in all three modes
(shift hold +14.8 ps at FF, where it read -52.3 ps before the fix).

Whole run
---------

::

    PASS  lock, placement, size, structure, design, grid, lvs, equiv,
          crossings, coverage, rtl, routing, bench, parasitics, electrical,
          corners, gatesim (24 of 24), drc, clocks (27 of 27), sdc,
          constrained, exceptions
    FAIL  slack        63 of 64 items passed
            fail pending/hold/shift/*: nothing fails under the pending row
            lsp_quad:slack:hold/shift/*: remove the row
    FAIL  power        4 of 5 items passed
            fail period/scan_clk: the workload test=workload,seed=1 runs
            scan_clk at 0.625 ns, and the mode high signs it off at 10 ns
    ERROR ir           0 of 1 items passed (the workload's power is not known)
    OPEN  mutants      1 of 2 items passed
            fail all: 70 % (at least 85), 21 of 30 caught (2 others proved
            equivalent)
    FAIL  record       14 of 16 items passed

Every timing item passes, shift hold included (setup +30.5 ps, hold +7.9 ps),
so the pending row for shift hold was removed.

Power failed on the quad's own scan clock. Since the top feeds each quad's
``scan_clk`` pin from its core root, that pin runs at the core period in the
functional modes, and the quad's design file now gives it 0.625 ns. Its
shift target stays at 10 ns.

The record failed because this run's figures were new: they are written to
``runs/signoff.csv`` by the run of the failed checks below.

The mutant score with the current bench is 70%, against 73% with an earlier
one: the draw is the same, and the survivors are listed in
``signoff/pending``.

Runs of the failed checks
-------------------------

With the pending row removed, the figures recorded and the scan clock gated
at the top, the failed checks were run again on the same layout::

    PASS  slack        63 of 63 items passed
    N/A   record       3 figures were written to runs/signoff.csv, not compared
    PASS  power        4 of 4 items passed     (power_mw=44.709)
    PASS  ir           2 of 2 items passed

Power and IR drop were judged with the gated scan clock of commit
``b2f537f``. The first try, which gave the quad's scan clock the core period
in its design file, still failed, because the mode signs ``scan_clk`` off at
10 ns; the gate at the top is the fix that holds.

The bench gained tests for five of the nine survivors (commit ``2855314``),
and the mutant check then read::

    all      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The four survivors left were judged from the RTL. Two are equivalent on every
reachable state (the aligner's rate bit 0 below ``RATE_GEN2``, and bit 4 of a
TX FIFO write level, which is set only when the FIFO is full and the full
flag already clears the room). One needs a TX word with a byte count of 0,
which the crossbar never sends. One is a reset value of a lane-active bit
that only shows at the quad's own ports during the first ``pclk`` after
reset, where the top's deskew discards everything until an EIEOS.
