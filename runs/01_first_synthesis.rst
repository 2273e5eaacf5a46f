First synthesis and the choice of LANES
=======================================

We synthesized each level at the slow corner (SS, 0.63 V, 100 C) with the
LVT, RVT and SLVT libraries and a 625 ps core clock, from the RTL of commit
``ba40048``. Registers are kept as written, so the count includes every
pipeline and FIFO flop at its final size.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area (um2)
     - plan
     - limit (1.5 x cells)
   * - ``lsp_quad``
     - 73,385
     - 15,845
     - 10,840
     - 60,000
     - 180,000
   * - ``lsp_top`` (own logic and 20 macros)
     - 33,742
     - 10,225
     - 7,260 without macros
     - 35,000
     - 105,000

An earlier synthesis of the quad gave 60,274 cells, but its TX gearbox was
not complete yet, so we do not use that figure.

The quad is 22% over the planned 60,000 cells with ``LANES`` = 4. Most of it is
the gearbox FIFOs: each TX lane has two 16-word FIFOs (about 6,600 cells)
and each RX lane a 16-entry FIFO of 72 bits (1,152 flops). ``LANES`` = 3
would come nearer to 60,000 (about 55,000 cells), but it gives a 480-bit bus
and an x12 link, which cannot carry the 79 bytes per cycle that the
specification's throughput goal asks for at x16. We keep ``LANES`` = 4 and
correct the planned size in the specification to about 73,000 cells per quad
and 34,000 in the top, about 330,000 synthesized cells in all.

The quad stays below the 110,000 synthesized cells that one sign-off run fits
on our machines.
