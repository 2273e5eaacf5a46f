Interface
=========

The lane striping datapath connects four PHY quads on the west edge to the
link layer on the east edge, and carries the fabric's read channel through its
outline from north to south. Everything a user of the block can see is given
here: ports, data formats, the link-layer and PIPE protocols, registers,
resets, and the outcome wherever two requests meet on one resource. Figures
that the testbench checks are given once, in this document.

Two levels are built. ``lsp_quad`` serves one PHY quad of four lanes
(``LANES`` = 4), and ``lsp_top`` holds four quads (``u_quad0`` to
``u_quad3``), the deskew RAMs, the crossbars, the rate-change sequencer, the
AHB-Lite registers and the feed-through.

Rates and PIPE formats
----------------------

The PIPE interface uses the PCLK-as-PHY-input option. The PHY supplies
``max_pclk`` at 1.0 GHz, the quad divides it and returns ``pclk`` on
``pipe_pclk``, and every PIPE signal is timed against that forwarded clock.

.. list-table::
   :header-rows: 1

   * - rate code
     - generation
     - GT/s
     - encoding
     - pclk
     - PIPE width
     - ``pipe_width``
     - ``tx_data_valid`` pattern
   * - 0
     - Gen1
     - 2.5
     - 8b/10b
     - 500 MHz
     - 8 bits
     - 0
     - high every other cycle
   * - 1
     - Gen2
     - 5.0
     - 8b/10b
     - 500 MHz
     - 8 bits
     - 0
     - always high
   * - 2
     - Gen3
     - 8.0
     - 128b/130b
     - 500 MHz
     - 16 bits
     - 1
     - one low cycle every 8 blocks
   * - 3
     - Gen4
     - 16.0
     - 128b/130b
     - 500 MHz
     - 32 bits
     - 2
     - one low cycle every 16 blocks
   * - 4
     - Gen5
     - 32.0
     - 128b/130b
     - 1.0 GHz
     - 32 bits
     - 2
     - one low cycle every 16 blocks
   * - 5
     - Gen6
     - 64.0
     - flit (1b/1b)
     - 1.0 GHz
     - 64 bits
     - 3
     - always high

Rate codes 6 and 7 are treated as 5. Data occupies the low bytes of the 64-bit
PIPE data bus of each lane, and the upper bytes are driven to zero. Byte 0 is
the first in time. The TX low cycle of a 128b/130b rate is placed before the
first word of a block. On RX the quad takes whatever ``rx_data_valid``
pattern the PHY gives.

The rate belongs to the quad's clock generator. After ``pipe_rst_n`` the quad
is at rate 0 (Gen1, ``low`` mode).

Stream rules
------------

Each lane carries a stream of bytes. Every byte has two flags, ``k`` and
``os``, which travel with it on the link-layer buses, between the levels and
through the deskew RAMs.

* At 8b/10b, ``k`` marks a control (K) symbol, and ``os`` is zero.
* At 128b/130b and in flit mode, ``k`` marks the first byte of a block, and
  ``os`` at that byte marks an ordered-set block (sync header 01) instead of
  a data block (sync header 10). ``os`` is set only on the first byte of a
  block, and on TX the ``os`` of other bytes is ignored. Blocks are 16 bytes, except SKP ordered
  sets, and always begin at byte 0 of a PIPE word.

Flit mode at 64 GT/s uses the same block marking as 128b/130b: the PHY marks
ordered-set blocks with ``rx_start_block`` and sync header 01, and data with
sync header 10 every 16 bytes. The block treats the two encodings alike
except for the rate-matching gaps and the SKP lengths below.

The ordered sets that the block recognises:

.. list-table::
   :header-rows: 1

   * - ordered set
     - 8b/10b
     - 128b/130b and flit
     - RX action
   * - SKP
     - COM (BCh, K) followed by 1 to 5 SKP (1Ch, K)
     - OS block starting AAh, 8, 12, 16, 20 or 24 bytes long (8, 16 or 24 at Gen6)
     - removed before the RX FIFO
   * - EIEOS
     - COM, 14 EIE (FCh, K) and D10.2, 16 symbols in all
     - OS block starting 00h
     - passed; frames the lane
   * - TS1, TS2
     - COM followed by a D symbol or PAD (F7h, K), 16 symbols in all
     - OS block starting 1Eh (TS1) or 2Dh (TS2)
     - passed; frames the lane at 8b/10b
   * - EIOS
     - COM followed by IDL (7Ch, K), 4 symbols in all
     - OS block starting 66h
     - passed; ends the RX stream before a rate change

Other ordered sets and all data pass unchanged. On TX the block acts on no
ordered set that the link layer sends. They pass like other blocks, scrambled
by the rules below. A 128b/130b SKP ordered set that the block transmits is
16 bytes: twelve AAh, E1h and three 00h. An 8b/10b SKP ordered set that it
transmits is COM and three SKP.

A lane's framing ordered set is the first set that frames, as above, and
that the lane received whole at the rate in force after it gained lock
(``pipe_rx_valid`` rising), became active, left a reset, after its quad's
PHY handshake of a rate change ended (for a quad that keeps its rate, once
it has taken the change), after RX ran again at the start after a core
reset, or after the deskew started a new search. Only a set received whole
from such a point on frames. At 128b/130b an EIEOS followed straight by
another does not count, so a run of EIEOS frames on its last. The lanes are
aligned on the word after their framing ordered sets. The deskew checks that
they framed on the same set by the time each lane's framing set ended, so
SKP ordered sets after it, of whatever length, do not count against the
lane-to-lane skew. At 8b/10b each lane also counts the SKP symbols that its
PHY's elastic buffer added or removed, against the three that a transmitter
sends, from the start of the lane's stream (lock, or the end of a rate
change), and the deskew takes that shift out of the set's end, all of it
from four symbols early to one late at Gen1 and to none at Gen2. SKP ordered
sets before the framing set so count for at most one symbol at Gen1 and two
at Gen2, for a shift of up to four symbols early and two late.

Scramblers
----------

Bits of a byte are scrambled LSB first. For each bit, the output is the input
XOR the LFSR's top bit, and the LFSR then shifts left by one with the
polynomial's taps XORed in when the top bit was one (Galois form).

.. list-table::
   :header-rows: 1

   * - encoding
     - LFSR
     - tap mask
     - reset value
   * - 8b/10b
     - 16 bits, x^16 + x^5 + x^4 + x^3 + 1
     - 0039h
     - FFFFh
   * - 128b/130b and flit
     - 23 bits, x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1
     - 210125h
     - seed of logical lane n mod 8

The seeds for logical lanes 0 to 7 are 1DBFBCh, 0607BBh, 1EC760h, 18C0DBh,
010F12h, 19CFC9h, 0277CEh and 1BB807h. The logical lane number of each
physical lane comes from the link width and reversal (see below).

Both directions follow the PCIe Base Specification for every ordered set.
At 8b/10b a COM followed by a D symbol or PAD (F7h, K) starts a TS1 or TS2,
and a COM followed by EIE starts an EIEOS, each 16 symbols long. At
128b/130b and in flit mode the first byte of an ordered-set block names the
set: 1Eh a TS1, 2Dh a TS2, and the others as in the table above.

At 8b/10b:

* COM sets the LFSR to FFFFh. COM itself is not scrambled and does not
  advance the LFSR.
* SKP symbols are not scrambled and do not advance the LFSR.
* Other K symbols are not scrambled but advance the LFSR by 8 bits.
* D symbols advance the LFSR by 8 bits. They are scrambled, except in a TS1,
  TS2 or EIEOS.
* The LFSR is also set to FFFFh at every point where a SKP ordered set is
  inserted (TX) or was removed (RX), because that set began with a COM. A
  TS1, TS2 or EIEOS in progress ends there.

At 128b/130b and in flit mode:

* Data-block bytes are scrambled and advance the LFSR by 8 bits.
* Symbol 0 of every ordered-set block is not scrambled. Symbols 1 to 15 of a
  TS1 or TS2 are scrambled, and those of every other ordered set are not.
* Every ordered-set byte advances the LFSR by 8 bits, except those of a SKP
  ordered set.
* The LFSR is set to the lane's seed at the first byte after an EIEOS.

At 128b/130b each TX lane keeps the running DC balance of the TS1 and TS2
bits it sends and replaces symbols 14 and 15 with DC Balance Symbols by the
Base Specification's rule. The balance is cleared while TX is stopped, which
is when the lanes are in electrical idle, and by an EIEOS that follows a data
block, also where the block inserted a SKP ordered set between them. The link
layer sends the TS identifier in symbols 14 and 15 as usual.
In flit mode both symbols are scrambled like the others. RX descrambles
symbols 14 and 15 in every case, so a partner's DC Balance Symbols reach
``ll_rx`` altered, and the link layer must identify a training set by
symbols 0 to 13.

Link-layer buses
----------------

Both buses run on ``core_clk`` and use valid/ready: a beat moves at a rising
edge where both are high. A beat holds one word of up to 5 bytes for each
active lane. With link width W and ``c`` bytes per lane (1 to 5), byte
``j * W + l`` of the beat is byte ``j`` of logical lane ``l``, and the beat
holds ``c * W`` bytes. Bytes above ``c * W`` are ignored on TX and zero on RX.

.. list-table:: Link-layer TX (east edge)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ll_tx_valid``
     - in
     - 1
     - beat offered
   * - ``ll_tx_ready``
     - out
     - 1
     - beat taken at this edge if valid is high; driven by a register
   * - ``ll_tx_data``
     - in
     - 640
     - byte ``b`` on bits ``8b+7:8b``
   * - ``ll_tx_k``
     - in
     - 80
     - ``k`` flag of byte ``b``
   * - ``ll_tx_os``
     - in
     - 80
     - ``os`` flag of byte ``b``
   * - ``ll_tx_bytes``
     - in
     - 7
     - bytes in the beat, ``c * W``
   * - ``ll_tx_skp_ok``
     - in
     - 5
     - bit ``j``: a SKP ordered set may be inserted before byte ``j`` of every lane; bits at or above the beat's bytes per lane are ignored

.. list-table:: Link-layer RX (east edge)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ll_rx_valid``
     - out
     - 1
     - beat offered; held with its data until taken, or until the RX drain of a rate change ends or a PIPE reset takes the link down
   * - ``ll_rx_ready``
     - in
     - 1
     - beat taken at this edge if valid is high
   * - ``ll_rx_data``
     - out
     - 640
     - byte ``b`` on bits ``8b+7:8b``
   * - ``ll_rx_k``
     - out
     - 80
     - ``k`` flag of byte ``b``
   * - ``ll_rx_os``
     - out
     - 80
     - ``os`` flag of byte ``b``
   * - ``ll_rx_bytes``
     - out
     - 7
     - bytes in the beat, ``c * W``
   * - ``ll_rx_stall_left``
     - out
     - 7
     - cycles that ``ll_rx_ready`` may still stay low without loss

.. list-table:: Link-layer control (east edge)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ll_ctl_valid``
     - in
     - 1
     - rate-change request
   * - ``ll_ctl_rate``
     - in
     - 3
     - requested rate code
   * - ``ll_ctl_ready``
     - out
     - 1
     - request taken at this edge if valid is high; while the link is up, high only in cycles in which ``ll_tx_ready`` is high
   * - ``ll_ctl_done``
     - out
     - 1
     - one-cycle pulse when a change (or the start after reset) has ended and both buses run
   * - ``ll_ctl_link_up``
     - out
     - 1
     - RX aligned and TX started
   * - ``ll_ctl_rate_now``
     - out
     - 3
     - current rate code

TX beats are taken from the moment TX has restarted after reset or a rate
change (``ll_tx_ready`` high), which is before RX is aligned, so that the link
layer can send its EIEOS and training sets at the new rate. The link layer
must keep ``ll_tx_valid`` high from the moment ``ll_tx_ready`` returns after
reset, a rate change or a TX restart, sending its own idle symbols or
NOP flits when it has nothing else, because the PHY needs data in every PIPE
cycle. ``ll_tx_ready`` follows the fill of the TX FIFOs, so at 64 GT/s it
drops briefly after each SKP ordered set that the quads insert. A link layer
must end its stream before a rate change at a block boundary, with an EIOS.
At 64 GT/s every beat carries 5 bytes per lane while the link is up, except
the last beat before a rate change, because the PHY takes exactly the rate
that full beats give.

SKP ordered sets are scheduled in the top on ``core_clk``. When the number of
symbol times sent on each lane since the last SKP ordered set reaches the
interval in the ``SKP`` register, the next byte position that
``ll_tx_skp_ok`` permits receives one. A new interval applies from the
scheduler's next decision, so which of the beats taken around the write it
governs is not defined. The position is carried with the word
to every active lane, and each quad inserts the set there, so the set stands
at the same place in every lane's stream.

RX beats are partial: a beat leaves the deskew as soon as every active lane
holds a word. Words are 5 bytes, except the word before a removed SKP ordered
set, the word that ends an EIOS, and the word that ends the lane's framing
ordered set, which carry the bytes that remain. Later EIEOS, TS1 and TS2 pass
without ending a word, because at 64 GT/s each partial word costs read
bandwidth that training sequences, with an EIEOS every 32 TS, would never give
back.

``ll_rx_ready`` may be low for as long as ``ll_rx_stall_left`` is above zero.
The count falls by one in each cycle with ready low and a word arriving, and
recovers as the backlog drains, so short stalls that follow each other are
allowed only while it lasts. In the RX drain of a rate change, once every
active lane's EIOS has arrived, it falls by one in each cycle with ready low
whether a word arrives or not, so the link layer must then take the words
left before the EIOS. From an empty, aligned deskew it is at least 48
at every rate. When it is zero and ready is still low, the next word arriving
on every active lane is dropped, so the lanes stay aligned, and
``ERROR.rx_drop`` is set.

A lane that loses lock in mid-stream leaves RX data undefined until the next
rate change realigns every lane.

Link width and reversal
-----------------------

The ``LINK`` register gives the width W (1, 2, 4, 8 or 16) and reversal.
Without reversal, physical lanes 0 to W-1 are active and logical lane ``l``
is physical lane ``l``. With reversal, physical lanes 16-W to 15 are active
and logical lane ``l`` is physical lane ``15 - l``. Physical lane ``p`` is
lane ``p mod 4`` of quad ``p / 4``. Inactive lanes transmit electrical idle
and their RX input is ignored.

PIPE ports
----------

At the top each quad's signals carry the prefix ``pipe<k>_``, for k = 0 to 3;
in ``lsp_quad`` they carry ``pipe_``. Lane ``i`` of a quad occupies bits
``64i+63:64i`` of data, ``8i+7:8i`` of K flags, ``2i+1:2i`` of sync headers,
and bit ``i`` of the per-lane strobes.

.. list-table::
   :header-rows: 1

   * - port (quad)
     - dir
     - width
     - meaning
   * - ``pipe_max_pclk``
     - in
     - 1
     - 1.0 GHz from the PHY
   * - ``pipe_rst_n``
     - in
     - 1
     - reset of the quad's PIPE side, asynchronous, low
   * - ``pipe_pclk``
     - out
     - 1
     - forwarded ``pclk``
   * - ``pipe_rate``
     - out
     - 3
     - rate code
   * - ``pipe_width``
     - out
     - 2
     - width code
   * - ``pipe_pclk_change_ack``
     - out
     - 1
     - pclk is stable at the new rate
   * - ``pipe_pclk_change_ok``
     - in
     - 4
     - PHY ready for the pclk change
   * - ``pipe_phy_status``
     - in
     - 4
     - one-pclk pulse: rate change complete
   * - ``pipe_tx_data``
     - out
     - 256
     - TX data
   * - ``pipe_tx_datak``
     - out
     - 32
     - TX K flags (8b/10b)
   * - ``pipe_tx_data_valid``
     - out
     - 4
     - TX word carries data
   * - ``pipe_tx_start_block``
     - out
     - 4
     - first word of a block (128b/130b, flit)
   * - ``pipe_tx_sync_header``
     - out
     - 8
     - with start block: 10 data, 01 ordered set
   * - ``pipe_tx_elec_idle``
     - out
     - 4
     - lane in electrical idle; data valid is then low
   * - ``pipe_rx_data``
     - in
     - 256
     - RX data
   * - ``pipe_rx_datak``
     - in
     - 32
     - RX K flags (8b/10b)
   * - ``pipe_rx_valid``
     - in
     - 4
     - PHY has symbol or block lock; the lane's input is ignored while low
   * - ``pipe_rx_data_valid``
     - in
     - 4
     - RX word carries data
   * - ``pipe_rx_start_block``
     - in
     - 4
     - first word of a block (128b/130b, flit)
   * - ``pipe_rx_sync_header``
     - in
     - 8
     - with start block: 10 data, 01 ordered set

TX timing at the pins: outputs are valid from 350 ps before to 60 ps after
the rising edge of ``pipe_pclk``. RX inputs are valid 350 ps after it in
``high`` mode and 700 ps after it in ``low`` mode.

Rate-change handshake
---------------------

A rate change in a quad follows PIPE's PCLK-as-PHY-input sequence:

#. The quad drives the new ``pipe_rate`` and ``pipe_width``.
#. The PHY raises ``pipe_pclk_change_ok`` on each lane when it is ready for
   the new pclk.
#. Once all four lanes show it, the quad switches its pclk mux, waits 16
   ``max_pclk`` cycles and raises ``pipe_pclk_change_ack``.
#. The PHY pulses ``pipe_phy_status`` on each lane and lowers
   ``pipe_pclk_change_ok``.
#. Once all four lanes have pulsed, the quad lowers ``pipe_pclk_change_ack``
   and the change is complete in that quad.

A quad that is already at the requested rate runs no handshake, because a
PHY raises ``pipe_pclk_change_ok`` only after the rate has moved. Its
``pipe_rate`` and mux stay as they are, and its part of the change is
complete at once. This also holds after a PIPE reset, where the quad that was
reset is at Gen1 and the others keep their rate.

The whole change, run by the sequencer in the top:

#. The request is taken (``ll_ctl_valid`` and ``ll_ctl_ready``), and the
   ``LINK`` register is sampled. ``ll_tx_ready`` is low from the edge that
   takes the request until TX restarts in step 5, so no beat is taken after
   that edge at the old rate.
#. TX drains: every beat taken so far is sent, including the bytes left in
   the gearboxes, which are padded with 00h to a whole PIPE word if the link
   layer did not end on a block boundary. The padding is 00h at the PIPE
   pins, not scrambled. The lanes then enter electrical
   idle.
#. RX drains: the sequencer waits until every active lane has received an
   EIOS and every word before it has been delivered on ``ll_rx``. Once every
   EIOS has arrived there is no time-out, since the stall allowance then runs
   out. If the lanes are out of step, for example after a lane lost lock or
   an RX FIFO overflowed, the words after the last complete beat can never
   leave in order, and the drain ends once a lane has none left. An EIOS
   counts only once it follows the lane's framing ordered set, since only
   from there on is it part of the stream delivered on ``ll_rx``. If an
   active lane has no EIOS within 4,096 cycles of the end of the TX drain, or
   the link was down, it goes on at once. Words still in the RX path at the
   end of this step are discarded, and ``ll_rx_valid`` falls if it was high,
   so no word of the old link leaves after the change.
#. All four quads change rate as above.
#. TX restarts at the new rate (``ll_tx_ready`` returns). Every lane frames
   again on the next framing ordered set that it receives whole once its
   quad's part of step 4 has ended, also where the rate and lock stay as
   they are, and the deskew searches from then on, during step 4. It
   discards RX words until every active lane has passed its framing ordered
   set. If the lanes framed on different sets, it discards their words and
   searches again. Once they agree it releases RX, ``ll_ctl_link_up`` rises
   and ``ll_ctl_done`` pulses, and the words aligned before TX restarted
   leave.

For a change to 8 GT/s or above, valid RX data resumes within 64 core cycles
of the first EIEOS at the new rate reaching the PIPE pins, wherever it
arrives after every quad's PHY handshake has ended. After reset the
sequencer reads the current rate back from the quads and runs step 5 alone.

While step 5 waits for alignment, after reset or a change, ``ll_ctl_ready``
is high under the same conditions as with the link up, so the link layer can
request another change when its partner has moved to another rate. That
change treats the link as down and skips the RX drain. No ``ll_ctl_done``
pulses for the start it ends.

TX start and lane skew
----------------------

Each quad starts reading its TX FIFOs on a common release from the top once
every FIFO holds four words. Every lane of every quad then starts on the same
word, and the TX lane-to-lane skew at the pins, across quads, is at most two
``pclk`` periods (2 ns in ``high``, 4 ns in ``low``). The four ``max_pclk``
inputs must come from one PHY PLL: one frequency with unknown phases. Each
may be offset by up to 600 ppm from 1.0 GHz relative to ``core_clk`` (both
partners at 300 ppm); SKP removal and insertion absorb the offset.

A TX FIFO that runs empty after TX has started is an underrun. The lane then
sends electrical idle, ``ERROR.tx_underrun`` is set, and the sequencer
restarts TX in all quads together: it stops taking beats, flushes the FIFOs,
and releases them again. A TX restart, from an underrun or ``CONTROL``, lowers
``ll_ctl_link_up`` and ``ll_tx_ready`` until TX runs again. The link layer
then begins a new stream at a block boundary, with an EIEOS (128b/130b and
flit) or a COM (8b/10b), in the first beat it offers.

Feed-through
------------

The fabric read channel enters at the north edge and leaves at the south
edge, on ``fabric_clk``, through three register ranks. A word present at
``fab_n_*`` before a rising edge appears at ``fab_s_*`` after the third
following edge, so it is captured outside on the fourth. There is no
backpressure.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``fab_n_valid``, ``fab_s_valid``
     - in, out
     - 1
     - word valid; reset to 0 by ``fabric_rst_n``
   * - ``fab_n_data``, ``fab_s_data``
     - in, out
     - 512
     - read data
   * - ``fab_n_last``, ``fab_s_last``
     - in, out
     - 1
     - last word of a burst
   * - ``fab_n_id``, ``fab_s_id``
     - in, out
     - 8
     - transaction ID
   * - ``fab_n_resp``, ``fab_s_resp``
     - in, out
     - 2
     - response

AHB-Lite
--------

The slave has a 12-bit address space of 32-bit registers on ``core_clk``.
Writes complete with no wait state. Reads take one wait state
(``ahb_hreadyout`` low for one cycle), because the read data leaves a
register. ``ahb_hresp`` is always OKAY. Only word transfers act; other sizes
and unmapped addresses read zero and ignore writes, as do register bits not
listed below.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
   * - ``ahb_haddr``
     - in
     - 12
   * - ``ahb_htrans``
     - in
     - 2
   * - ``ahb_hsize``
     - in
     - 3
   * - ``ahb_hwdata``
     - in
     - 32
   * - ``ahb_hrdata``
     - out
     - 32
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1

.. list-table:: Registers
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
     - reset
   * - 000h
     - ``ID``
     - RO
     - block identifier
     - 4C535031h
   * - 004h
     - ``LINK``
     - RW
     - [2:0] width as log2 (0 x1 to 4 x16; 5 to 7 act as 4), [8] reversal
     - 00000004h
   * - 008h
     - ``SKP``
     - RW
     - [15:0] interval at 8b/10b, [31:16] interval at 128b/130b and flit, both in symbol times per lane; values below 32 act as 32
     - 1720049Ch
   * - 00Ch
     - ``CONTROL``
     - WO
     - [0] write 1 to restart TX in all quads; reads zero
     - 0
   * - 010h
     - ``STATUS``
     - RO
     - [2:0] current rate, [3] busy (the start after reset, a TX restart or a rate change under way), [4] link up, [11:8] PIPE side of quad k out of reset
     - 0
   * - 014h
     - ``ERROR``
     - W1C
     - [0] rx_drop, [1] rx_align, [2] tx_underrun, [3] rx_fifo_overflow, [4] quad_reset
     - 0
   * - 018h
     - ``STALL``
     - RO
     - [6:0] ``ll_rx_stall_left``
     - 0

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - hardware sets an ``ERROR`` bit in the cycle software writes 1 to clear it
     - the bit stays set
   * - a write to ``LINK`` during a rate change
     - stored; the change in progress keeps the value sampled at its start, and the next one takes the new value
   * - a write to ``CONTROL`` during a rate change or while the link is down
     - ignored, because the change restarts TX anyway
   * - ``ll_ctl_valid`` during a rate change
     - not taken: ``ll_ctl_ready`` is low until TX restarts in step 5
   * - a TX underrun and a rate change request in the same cycle
     - the rate change is taken; its own drain and restart serve for the underrun
   * - a PIPE reset during a rate change
     - the change ends without ``ll_ctl_done``; ``ll_ctl_ready`` returns with the link down, and the link layer asks again
   * - ``ll_rx_ready`` low with ``ll_rx_stall_left`` at zero
     - the next word on every active lane is dropped and ``ERROR.rx_drop`` is set
   * - the deskew pops words whose EIEOS or SKP marks or byte counts disagree
     - ``ERROR.rx_align`` is set; data goes on, each lane's bytes up to its own count (also above ``ll_rx_bytes``) and zero beyond it, and ``ll_rx_bytes`` follows logical lane 0
   * - an RX FIFO in a quad is full when a word arrives
     - the word is dropped and ``ERROR.rx_fifo_overflow`` is set

Resets
------

Each clock domain has its own reset input, asserted asynchronously and
released through a synchronizer in its domain. Registers behind the
synchronizers reset synchronously. Every reset must be held low for at least
64 ns, which covers the synchronizers, the clock generator's start and the
gearbox FIFOs' reset bridges at the slowest ``pclk``.

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - ports held meanwhile
     - afterwards
   * - ``core_rst_n``
     - the top's ``core_clk`` logic, every quad's ``core_clk`` side, and through the reset bridges both sides of every gearbox FIFO; registers to their reset values
     - ``ll_tx_ready``, ``ll_ctl_ready``, ``ll_rx_valid`` low; AHB writes ignored and reads zero with ``ahb_hreadyout`` high; TX in electrical idle
     - the sequencer reads the rate from the quads, starts TX and aligns on the next framing ordered set; the rate is kept, and a rate change request is taken once TX runs. A quad whose rate change the reset cut short completes its PHY handshake and keeps the new rate if the handshake ended first, else changes back. Where the quads so end at two rates, the sequencer changes every quad to quad 0's rate before the start, so every quad runs at one rate and ``ll_ctl_rate_now`` reports it
   * - ``pipe<k>_rst_n``
     - quad k's clock generator, its ``pclk`` side and through the reset bridges both sides of its FIFOs; its rate returns to Gen1
     - quad k's TX in electrical idle, its RX ignored
     - ``ERROR.quad_reset`` is set and the link goes down; the link layer brings it up again with a rate change request. A PIPE reset that is under way while the core side is in reset or booting, as at power-up, sets nothing
   * - ``fabric_rst_n``
     - the feed-through's valid bits
     - ``fab_s_valid`` low
     - words present at ``fab_n_*`` from the third rising edge after release pass

A reset input takes effect at the first rising edge of its domain's clock
after it falls: the ports listed above are in their reset state from that
edge on. On the PIPE side a core reset reaches the TX pins through the reset
bridges, so they enter electrical idle within 15 ns of that edge (four
``pclk`` edges and a mux switch under way, as the specification's minimum
reset length table derives). The logic leaves reset at the second rising edge after the input
rises, because the release passes two synchronizer stages. A transfer offered
in the first cycle after that, which is the third edge after the input
rises, is taken normally. A port that has a ready signal shows it, so a user
need not count edges: ``ll_tx_ready`` and ``ll_ctl_ready`` rise only once the
logic behind them is out of reset and running.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width (top, quad)
     - meaning
   * - ``scan_clk``
     - in
     - 1
     - 100 MHz shift clock
   * - ``scan_mode``
     - in
     - 1
     - selects ``scan_clk`` at every clock root and the undivided pclk branch
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``
     - in
     - 40, 8
     - chain inputs
   * - ``scan_out``
     - out
     - 40, 8
     - chain outputs

At the top, chains 8k to 8k+7 are quad k's and chains 32 to 39 are the top's
own. ``scan_out`` is tied low in the RTL and driven by the stitched chains in
the layout.

Quad boundary
-------------

These ports of ``lsp_quad`` are internal to ``lsp_top``. All run on
``core_clk``, and every output leaves a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock and reset
   * - ``lane_tx_valid``
     - in
     - 4
     - word for lane ``i``
   * - ``lane_tx_data``
     - in
     - 160
     - 5 bytes a lane, byte 0 first
   * - ``lane_tx_k``, ``lane_tx_os``
     - in
     - 20 each
     - flags of each byte
   * - ``lane_tx_count``
     - in
     - 12
     - bytes in the word, 1 to 5
   * - ``lane_tx_skp``
     - in
     - 12
     - 0: none; v = 1 to 5: insert a SKP ordered set before byte v-1
   * - ``lane_rx_valid``
     - out
     - 4
     - word from lane ``i``
   * - ``lane_rx_data``
     - out
     - 160
     - 5 bytes a lane, descrambled
   * - ``lane_rx_k``, ``lane_rx_os``
     - out
     - 20 each
     - flags of each byte
   * - ``lane_rx_count``
     - out
     - 12
     - bytes in the word, 1 to 5
   * - ``lane_rx_eieos``
     - out
     - 4
     - the word's first byte follows the lane's framing ordered set
   * - ``lane_rx_frame_end``
     - out
     - 4
     - the word ends the lane's framing ordered set
   * - ``lane_rx_frame_timed``
     - out
     - 4
     - the end of the lane's framing ordered set as the alignment window times it: with the word at 128b/130b, and at 8b/10b (1 - shift) symbols after it at Gen1 and -shift symbols after it at Gen2, where positive, with the lane's shift the SKP symbols beyond three in each SKP ordered set since the stream began, from -4 to 4   * - ``lane_rx_skp``
     - out
     - 4
     - the word's first byte follows a removed SKP ordered set
   * - ``ctl_rate``
     - in
     - 3
     - rate for the next change, stable from at least two cycles before ``ctl_rate_go`` rises until it falls
   * - ``ctl_rate_go``
     - in
     - 1
     - level: run the rate change; lowered after ``sts_rate_done``
   * - ``ctl_lane_active``
     - in
     - 4
     - lanes in the link
   * - ``ctl_lane_number``
     - in
     - 16
     - logical lane number of each lane, for the scrambler seed
   * - ``ctl_tx_start``
     - in
     - 1
     - level: transmit; while low every TX FIFO is emptied and the lanes idle
   * - ``ctl_tx_drain``
     - in
     - 1
     - level: an empty FIFO is the end of the stream, not an underrun
   * - ``ctl_rx_frame``
     - in
     - 1
     - level: lanes may frame; low for at least 64 cycles while the deskew searches again, and meanwhile every RX word is dropped
   * - ``ctl_rx_rearm``
     - in
     - 1
     - toggle when RX runs again after a core reset: every lane frames again on the next framing ordered set it receives whole, marks made before are dropped and the EIOS flags clear. A change of the quad's rate control does the same on its own, from the go on the ``core_clk`` side and from the end of the PHY handshake on the ``pclk`` side
   * - ``sts_rate``
     - out
     - 3
     - rate in force
   * - ``sts_rate_done``
     - out
     - 1
     - high from the end of a change until ``ctl_rate_go`` falls
   * - ``sts_pipe_ready``
     - out
     - 1
     - the PIPE side is out of reset
   * - ``sts_rate_settled``
     - out
     - 1
     - no change back after a go that fell early is under way
   * - ``sts_tx_room``
     - out
     - 1
     - every TX FIFO can take six more words
   * - ``sts_tx_idle``
     - out
     - 1
     - every TX FIFO, gearbox and PIPE output register is empty
   * - ``sts_rx_idle``
     - out
     - 1
     - every RX FIFO and gearbox is empty
   * - ``sts_rx_eios``
     - out
     - 4
     - lane has received an EIOS after its framing ordered set since the last re-arm, and has not framed again since
   * - ``sts_tx_underrun``
     - out
     - 1
     - one-cycle pulse per underrun
   * - ``sts_rx_overflow``
     - out
     - 1
     - one-cycle pulse per dropped RX word
