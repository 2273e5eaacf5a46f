Specification
=============

The lane striping datapath sits between the four PHY quads of an x16 PCIe
root port and its link layer, at rates from 2.5 to 64 GT/s. On the west edge
each quad talks PIPE with the PCLK-as-PHY-input option. On the east edge the
link layer sees two 640-bit valid/ready buses on ``core_clk`` at 1.6 GHz, one
per direction, which carry 80 bytes per cycle, or 128 GB/s at 64 GT/s. The
fabric's 512-bit read channel crosses the outline from north to south on
``fabric_clk``.

We build it as two levels on ASAP7:

* ``lsp_quad``, hardened once and placed four times (``u_quad0`` to
  ``u_quad3``). It holds, for each of its lanes, the PIPE registers, the
  block aligner, the RX and TX gearboxes with their asynchronous FIFOs, the
  scrambler and descrambler, and the quad's clock generator.
* ``lsp_top``, which holds the sixteen deskew RAMs, the RX and TX byte
  crossbars, the rate-change sequencer, the AHB-Lite registers and the
  feed-through ranks, next to the four quads.

Everything seen at the ports (port lists, byte and flag formats, scrambler
rules, the link-layer, PIPE and AHB-Lite protocols, registers, resets and the
outcome of colliding requests) is given in the interface specification and
is not repeated here. This document describes how the block meets it, and
derives its main sizes and margins.

Sizing
------

``LANES`` is the number of lanes per quad, planned at 4 and accepted from 2 to
4. The link-layer data buses are ``4 * LANES * 40`` bits wide (640 at 4, 320
at 2), and the quad's core-side ports scale with it. The rest of this
document assumes ``LANES`` = 4.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - macros
     - cells in the sign-off limits
   * - ``lsp_quad``
     - 73,000 (60,000 in the first cut)
     - none
     - 120,000
   * - ``lsp_top``, own logic
     - 34,000 (35,000 in the first cut)
     - 16 ``fakeregfile_64x64``
     - 70,000
   * - whole block
     - about 370,000 placed (275,000 in the first cut)
     - 16
     -

One level must stay below about 110,000 synthesized cells to be signed off on
our machines. If trial synthesis of the quad gives more, ``LANES`` may go
below its range. The synthesized and placed counts are recorded in runs/.
The first complete synthesis gave 73,385 cells per quad with ``LANES`` = 4,
most of it in the gearbox FIFOs. ``LANES`` = 3 would come nearer the first
cut's 60,000 but gives an x12 link that cannot carry the 79 bytes per cycle
of the throughput goal, so we keep 4 and plan with the measured size.

The throughput target follows from the bus width and the SKP overhead. At 64
GT/s an x16 link carries 8 bytes per lane per nanosecond, which is exactly 80
bytes per core cycle. Our transmitter sends a 16-byte SKP ordered set every
5,920 symbol times (the reset value of ``SKP``), so the payload is
80 x 5,920 / 5,936 = 79.78 bytes per cycle. A partner that sends 24-byte SKP
ordered sets every 370 blocks gives 79.68 on RX. With ``max_pclk`` 600 ppm
slow against ``core_clk`` both fall by 0.05, which leaves about 0.6 bytes per
cycle above the goal of 79 in the workload run.

Receive path
------------

RX data moves through these stages, per lane:

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - clock
     - function
   * - PIPE input register
     - quad
     - ``pclk``
     - data, K flags, sync header, start-block, data-valid and ``rx_valid``
   * - block aligner
     - quad
     - ``pclk``
     - tracks symbols or blocks, removes SKP ordered sets, marks the framing ordered set and EIOS, writes the FIFO
   * - RX FIFO
     - quad
     - ``pclk`` to ``core_clk``
     - 16 entries of one PIPE word (up to 8 bytes with flags, size code and stream marks)
   * - RX gearbox
     - quad
     - ``core_clk``
     - packs FIFO entries into 5-byte words, read straight from the array
   * - descrambler and boundary register
     - quad
     - ``core_clk``
     - per-byte LFSR, drives ``lane_rx_*``
   * - deskew
     - top
     - ``core_clk``
     - per-lane FIFO of valid words in a RAM, with a bypass register
   * - RX crossbar and output register
     - top
     - ``core_clk``
     - unstripes active lanes by width and reversal, drives ``ll_rx_*``

The aligner removes every SKP ordered set before the FIFO. This matters at 64
GT/s, where the FIFO is written with 64 bits at 1.0 GHz and read with 40 bits
at 1.6 GHz, so both sides run at exactly the line rate and only the removed
sets leave room for the PPM offset (see SKP ordered sets and PPM).

The descrambler runs after the gearbox, where the removed sets are gone. The
aligner therefore marks the first byte after each removed set, and the
descrambler resets its LFSR there (8b/10b) or simply carries on (128b/130b
and flit), as the transmitter did. The same mark reaches the top as
``lane_rx_skp``. Every EIEOS seeds the LFSR at the first byte after it. The
lane's framing ordered set (see Deskew) marks the first byte after it for the
deskew (``lane_rx_eieos``), and the word that ends it (``lane_rx_frame_end``),
which the alignment window times.

The gearbox emits a partial word, with its byte count, in three places: ahead
of a removed SKP ordered set, at the end of the framing ordered set and at the
end of an EIOS. Packing restarts at byte 0 of the next word. Because a partner inserts
SKP ordered sets at the same stream point on every lane, word boundaries
restart at the same byte on every lane, even where the sets differ in length
at 8b/10b.

RX latency
----------

The requirement is 16 core cycles from the PIPE pin to the link-layer bus for
any byte at high rate with aligned lanes, at every link width. Aligned lanes
means no lane-to-lane skew at the PIPE pins; the quads' ``pclk`` phases are
free and count in the figure. We count the
worst byte, which is the first byte of a 5-byte word, because it waits in the
gearbox for the rest of its word. One ``pclk`` at 1.0 GHz is 1.6 core cycles.

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - Gen5 (cycles)
     - Gen6 (cycles)
   * - PIPE input register, one ``pclk``
     - quad
     - 1.6
     - 1.6
   * - aligner, SKP removal and FIFO write, one ``pclk``
     - quad
     - 1.6
     - 1.6
   * - pointer synchronizer and array read (two flops and one cycle of phase)
     - quad
     - 3
     - 3
   * - gearbox wait for the rest of the word
     - quad
     - 3.2
     - 1.6
   * - descrambler and boundary register
     - quad
     - 1
     - 1
   * - deskew, bypass register or RAM read
     - top
     - 2
     - 2
   * - crossbar and output register
     - top
     - 2
     - 2
   * - total
     -
     - 14.4
     - 12.8

The gearbox wait differs by rate. At Gen5 a PIPE word holds 4 bytes, so a
5-byte word needs the next PIPE word, and a data-valid gap (one low cycle in
every 16 blocks) can fall between them: two ``pclk`` cycles, 3.2 core cycles.
At Gen6 a PIPE word holds 8 bytes and data-valid stays high, so the wait is
at most one ``pclk``.

The byte just before a removed SKP ordered set is the case to watch. Without
a flush it would wait for the first data after the set. At Gen5 with a 16-byte
set that is four PIPE words of the set, the next data word and a data-valid
gap, six ``pclk`` cycles or 9.6 core cycles in place of 3.2, so 20.8 in all
(24.0 with a 24-byte set). We avoid this by flushing the residue as a partial
word as soon as the aligner sees the set begin. At 128b/130b and in flit mode
the set's first PIPE word identifies it (sync header 01, first byte AAh),
and that word follows the byte's own word by one ``pclk``, or by two across a
data-valid gap. The byte before a set therefore waits no longer than any
other byte.

.. list-table::
   :header-rows: 1

   * - worst byte
     - Gen5 (cycles)
     - Gen6 (cycles)
   * - inside the stream
     - 14.4
     - 12.8
   * - before a removed SKP ordered set, without the flush (16-byte set)
     - 20.8
     - 16.0
   * - before a removed SKP ordered set, with the flush
     - 14.4
     - 12.8

Partial RX beats keep this budget independent of the link width. A beat
leaves the deskew as soon as every active lane holds a word, so an x1 or x4
link does not wait to fill 80 bytes. This leaves 1.6 cycles at Gen5. The
crossbars and the deskew get no more stages. A long path is fixed by moving
logic between the stages above or by restructuring it. The bench reports the
longest latency measured as ``FIGURE rx_latency_cycles``.

Transmit path
-------------

TX mirrors RX without the RAM:

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - clock
     - function
   * - input register and skid buffer
     - top
     - ``core_clk``
     - takes ``ll_tx_*`` while ``ll_tx_ready`` is high
   * - SKP scheduler and TX crossbar
     - top
     - ``core_clk``
     - stripes bytes to active lanes by width, then by reversal into output registers held beside each quad, adds the SKP tag
   * - boundary register
     - quad
     - ``core_clk``
     - takes ``lane_tx_*``
   * - scrambler
     - quad
     - ``core_clk``
     - per-byte LFSR, reset at a tagged SKP position at 8b/10b
   * - DC balance
     - quad
     - ``core_clk``
     - at 128b/130b, positions and sums of the TS1 and TS2 bytes in one stage, the running balance and the DC Balance Symbols in symbols 14 and 15 in the next
   * - TX FIFO
     - quad
     - ``core_clk`` to ``pclk``
     - 16 entries of one 5-byte word with flags, count and SKP tag
   * - TX gearbox and SKP insertion
     - quad
     - ``pclk``
     - packs words into PIPE words, inserts the SKP ordered set at the tag
   * - PIPE output register
     - quad
     - ``pclk``
     - data, K flags, start-block, sync header, data-valid, electrical idle

At 64 GT/s the TX FIFO's read side runs at the line rate. The SKP ordered set
is therefore inserted on the ``pclk`` side after the FIFO, and
``ll_tx_ready`` follows the FIFO level through ``sts_tx_room`` (every TX FIFO
can take six more words, the words in flight between the skid buffer and the
FIFO write). Each inserted set stops FIFO reads for two ``pclk`` cycles, so
``ll_tx_ready`` drops for a few cycles after each set. At lower rates the core
side has at least twice the line rate, and the same insertion point is used.

The top chooses the insertion point once, on ``core_clk``. When the symbol
times sent per lane since the last set reach the interval in ``SKP``, the
scheduler takes the next byte position that ``ll_tx_skp_ok`` permits, and the
crossbar puts the same tag (``lane_tx_skp``) on the same word of every active
lane. Each quad inserts a set only at a tag. The four quads run on their own
``pclk`` phases, so nothing else could make them choose the same stream
point. The transmitted sets are the 16-byte and 4-symbol forms given in the
interface specification.

TX start and lane skew
^^^^^^^^^^^^^^^^^^^^^^

The top raises ``ctl_tx_start`` and writes the same words into every active
lane's FIFO in the same core cycle. Each quad's read side starts once its
synchronized write pointers show four words in every FIFO, so the fourth word
is the common release. All lanes of one quad start on the same ``pclk``
edge.

Across quads the start edges differ. The fourth word's pointer becomes
visible on the second or third ``pclk`` edge after its write, and the
quads' phases are unrelated, so the start edges of two quads lie less than
two ``pclk`` periods apart. We specify two periods (2 ns in ``high``, 4 ns in
``low``) between the ``pclk`` edges at which the first word leaves each quad.
This relies on one frequency for the four ``max_pclk`` inputs. Quads at
different frequencies would drift apart without bound. The figure is the
block's share only. The PHY's own TX skew adds to it, and the partner's
receiver must deskew the sum. The bench measures the skew with random quad
phases (``+test=skew``).

TX underrun
^^^^^^^^^^^

The link layer keeps ``ll_tx_valid`` high from the moment ``ll_tx_ready``
returns after reset, a rate change or a TX restart (idle symbols or NOP flits
when it has nothing to send). If a TX FIFO still runs empty after TX has
started and ``ctl_tx_drain`` is low, that lane sends electrical idle
and its quad pulses ``sts_tx_underrun``. The top sets ``ERROR.tx_underrun``
and restarts TX in all four quads together. It drops ``ll_tx_ready``, lowers
``ctl_tx_start`` (every FIFO is emptied and every lane idles), then raises it
again, and the four-word release above starts all lanes on the same word. A
restart in one quad alone would leave that quad's lanes skewed against the
others. Words taken but not yet sent when the underrun occurred are lost,
because the link layer broke its side of the protocol.

Deskew
------

Each lane has one ``fakeregfile_64x64`` in the top (64 entries of 64 bits,
write and read clock both on ``core_clk``). It holds a FIFO of valid words
only. An entry holds the 40 data bits, the 5 ``k`` and 5 ``os`` flags, the
byte count and the EIEOS and SKP marks. The other bits are tied and not read.

* Bubbles from one lane's pointer synchronizer, SKP ordered sets of different
  lengths at 8b/10b and the quads' different ``pclk`` phases delay words but
  never shift one lane against another, because only valid words are
  stored.
* All active lanes pop together, in one cycle, when each holds a word.
* A lane whose FIFO is empty and that is already aligned passes its word
  through a bypass register and pays neither the RAM write nor the read.
  Aligned lanes at the same phase therefore stay on the 2-cycle path of the
  latency budget.
* After reset or a rate change the deskew discards words on each lane until
  its marked word, the first after the lane's framing ordered set, and
  checks from the ends of those sets that every lane framed on the same set
  (see Alignment window).
* Once aligned, it checks the marks and byte counts of every pop. If the EIEOS
  or SKP marks or the counts of the popped words disagree, it sets
  ``ERROR.rx_align`` and carries on.
* Each lane's word carries its own byte count to the crossbar, and each
  output byte is enabled by the count of the lane it comes from, so a RAM
  output drives only the two reversal registers it can feed.

Alignment window
^^^^^^^^^^^^^^^^

A lane's framing ordered set is the first EIEOS, or at 8b/10b also TS1 or
TS2, that the lane received whole after it gained lock, after
``ctl_rx_frame`` rose, after its quad's part of a rate change ended, or
after the sequencer toggled ``ctl_rx_rearm``, which it does when RX runs
again after a core reset. The aligner drops a set in progress when framing
is held off, at a re-arm and when its rate input changes, because the
gearbox drops every entry while framing is held off, a set without its COM
or its first byte would leave the descrambler unset, and a set begun before
the re-arm belongs to a stream that the search must not take. A set that
begins in the cycle of the re-arm is whole. At 128b/130b an EIEOS followed
straight by another does not count, so a run of them frames on its last.
Lanes become ready at different times, because lock, the lane mask,
``ctl_rx_frame`` and the re-arms each pass a synchronizer in their quad, so
two lanes can frame on consecutive sets while one is in flight.

Each side of a quad counts re-arms modulo 2, and each RX FIFO entry carries
the count of the ``pclk`` side when it was written. The gearbox ignores a
frame end written under another count than its own and drops a mark it
holds when its count moves, so a re-arm must reach the ``core_clk`` side
first. The core reset's re-arm does, one cycle after RX runs, since the
``pclk`` side takes the toggle straight from the top like the TX start. Only
the words that left the gearbox before the toggle reached it can still carry
an old mark. They are through the descrambler, the quad output and the
deskew's entry register four cycles after RX runs, and the deskew starts its
search six cycles after RX runs. A set received whole after the re-arm takes
at least nine cycles to arrive: two ``pclk`` edges of synchronizer, two
words of a 16-byte set at 64 GT/s, the pointer synchronizer and the
gearbox, descrambler and entry registers.

A rate change re-arms each quad from its own rate control, so that the
partner's first set at the new rate frames wherever it arrives after the
quad's PHY handshake. The ``core_clk`` side counts the change when the rate
control takes the go (a toggle through a 2-stage synchronizer), and the
``pclk`` side when the PHY runs at the new rate: when the handshake ends,
or, in a quad that keeps its rate, eight ``max_pclk`` cycles after it took
the go. Entries written in between carry the old count, so no set received
before the PHY switched reaches the search, whatever the partner still
sends. The sequencer then runs RX again 12 cycles after ``ctl_rate_go``
rises, and the search starts six cycles later, at 18 cycles (11.3 ns). By
then every quad's ``core_clk`` side has taken the start and dropped the old
marks: up to 0.6 ns to the quad, up to 3 ns of go synchronizer, 2 ns for
the idle and load states, three core cycles of synchronizer and the four
cycles above, 10.1 ns in all. A set at the new rate cannot reach the
deskew before 16 ns: the 1 ns go synchronizer, 2 ns of states, the eight
cycles (or the 16-cycle wait of a handshake), two ``pclk`` edges, two words
and the pointer synchronizer. The deskew aligns during the change and holds
the words, which leave once TX restarts in step 5.

The deskew counts core cycles from the edge at which the first active lane
takes the word that ends its framing set. If every active lane has taken its
own within W cycles, the search stands, and each lane starts on its marked
word, the one after the set. Otherwise it discards every lane's words, lowers
``ctl_rx_frame`` for a hold-off and searches again. A set end taken in the
cycle in which the window ends still counts, so a search ends in a release or
in a retry, never both. A marked word counts only on a lane whose set end
the search has taken. At 8b/10b the window closes only once a lane past its
mark has taken a COM. Lanes cannot be one set apart before a later set has
begun, so a lone EIEOS still aligns lanes skewed beyond W.

W must exceed the largest spread L of lanes that framed on the same set and
stay two cycles below S - L, the smallest spread of lanes one set apart,
where S is the shortest spacing of framing sets. The two cycles are the
decision register and the discard reaching the lanes before a pop. L is the
link skew of the stall allowance table plus our own spread: one PIPE word of
quad phase at capture (one symbol at Gen1, where data valid is high every
other cycle), one data-valid gap at 128b/130b and one cycle of pointer
synchronizer.

.. list-table::
   :header-rows: 1

   * - rate
     - link skew
     - own spread
     - L (cycles)
     - S
     - S - L (cycles)
     - W (cycles)
   * - Gen1
     - 20 ns
     - 4.6 ns
     - 40
     - 64 ns (16 symbols)
     - 63
     - 50
   * - Gen2
     - 8 ns
     - 2.6 ns
     - 17
     - 32 ns (16 symbols)
     - 34
     - 24
   * - Gen3
     - 6 ns
     - 4.6 ns
     - 17
     - 528 ns (33 blocks)
     - 827
     - 48
   * - Gen4
     - 5 ns
     - 4.6 ns
     - 16
     - 264 ns (33 blocks)
     - 407
     - 48
   * - Gen5
     - 5 ns
     - 2.6 ns
     - 13
     - 132 ns (33 blocks)
     - 199
     - 48
   * - Gen6
     - 5 ns
     - 1.6 ns
     - 11
     - 66 ns (33 blocks)
     - 95
     - 48

At 8b/10b TS and EIEOS may follow each other directly, so S is one set.
Since the window times the end of each framing set, a SKP ordered set
between it and the marked word adds nothing to the spread, whatever its
length on each lane. A SKP ordered set that a PHY's elastic buffer delivers
with more or fewer than the three SKP that a transmitter sends shifts the
rest of that lane's stream by a symbol for each SKP added or removed. Each
aligner counts that shift from the start of the lane's stream (lock, or the
end of a rate change), from four symbols early to four late, and passes it
with the frame end. The lane then reports the end to the window later by
(1 - shift) symbols at Gen1 and by -shift symbols at Gen2, and on time from
there up (6.4 core cycles a symbol at Gen1, 3.2 at Gen2). For shifts from
four symbols early to two late the spread of lanes on one set so grows by at
most 6.4 cycles: one symbol at Gen1 and two at Gen2. At Gen2 an unshifted
lane keeps the timing that a search without the count had, because a later
decision at that rate missed the single set that a retry after a core reset
still had in the bench (runs/24). L at 8b/10b includes the 6.4 cycles: 46.4
cycles at Gen1 and 23.4 at Gen2, with S - L of 56 and 27.8. W is 50 at Gen1
and 24 at Gen2, which leaves 3.6 and 3.6 cycles at Gen1 and 0.6 and 1.8 at
Gen2, less the 0.4 cycles by which the delays are rounded.
At 128b/130b the partner sends an EIEOS every 32
TS1 or TS2 in training. One W serves every rate there, and it needs framing
sets at least 3, 6, 10 and 20 blocks apart from Gen3 to Gen6. A partner that
sends EIEOS runs closer together than that can leave lanes one run apart
undetected.

Before a retry the leading lane stores at most W + 3 words, 51 at 64 GT/s,
within its RAM. The hold-off is 64 cycles, and 13 more on each further try
over eight lengths (64 to 155 cycles). The 64 cycles cover ``ctl_rx_frame`` reaching the slowest
``pclk`` (a core register and up to three periods of 2 ns, 11 cycles), the
pointer synchronizer and then the gearboxes dropping what the RX FIFO holds
(43 cycles for a full FIFO that still fills at 64 GT/s), so no word marked
before the retry reaches the deskew. The steps of 13 cycles
(8.1 ns) move the moment the lanes become ready against the stream of
ordered sets, so lanes that met a set boundary on one try do not meet it at
the same point on the next.

RX stall allowance
^^^^^^^^^^^^^^^^^^

``ll_rx_ready`` is registered into a skid buffer at the output. While it is
low, words keep arriving and the RAMs fill. The allowance is what the fullest
lane can still take:

``ll_rx_stall_left`` = 64 - R - F

where F is the number of words held by the fullest active lane and R = 5 is
kept back for the words that reach the RAM after the drop decision (quad
boundary register, deskew write register, RAM write, the registered ready and
the registered count). With an empty, aligned deskew the earliest lane still
holds the lane-to-lane skew S, so F = S. We take S from the receiver's
lane-to-lane skew allowance of the PCIe Base Specification plus the block's
own spread:

.. list-table::
   :header-rows: 1

   * - rate
     - link skew
     - words of skew
     - quad phase and synchronizer
     - S (words)
     - allowance from empty
   * - Gen1
     - 20 ns
     - 1
     - 3
     - 4
     - 55
   * - Gen2
     - 8 ns
     - 1
     - 3
     - 4
     - 55
   * - Gen3
     - 6 ns
     - 2
     - 3
     - 5
     - 54
   * - Gen4
     - 5 ns
     - 2
     - 3
     - 5
     - 54
   * - Gen5
     - 5 ns
     - 4
     - 3
     - 7
     - 52
   * - Gen6
     - 5 ns (taken as at Gen5)
     - 8
     - 3
     - 11
     - 48

The words of skew are the bytes one lane receives in that time, rounded up to
5-byte words (Gen6 carries 8 bytes per nanosecond, so 40 bytes or 8 words).
One ``pclk`` of phase between quads is at most 1.6 words and one word of
pointer-synchronizer jitter is added, 3 in all. This gives the interface
specification's figure of at least 48 at every rate.

The count falls by one in each cycle in which ready is low and a word
arrives, and rises again as the backlog drains. In the RX drain, once the
sequencer has seen every EIOS and idle quads, no word can arrive any more,
and each cycle with ready low counts as if one did. Otherwise a link layer
that stalls while the count is above zero would wait for the drain, and the
drain for the link layer. At 64 GT/s the RAMs drain
only as fast as the removed SKP ordered sets and the PPM offset allow. With
8-byte sets every 375 blocks and ``pclk`` 600 ppm fast that is about one word
in 1,400 cycles.
Short stalls that follow each other therefore add up, and the count, not
the length of one stall, is the limit. When it is zero and ready is still
low, the next word arriving on every active lane is dropped, so the lanes
stay aligned, and ``ERROR.rx_drop`` is set. ``STALL`` mirrors the count.

SKP ordered sets and PPM
------------------------

The four ``max_pclk`` inputs come from one PHY PLL. Against ``core_clk`` each
may be off by up to 600 ppm (both clock sources at 300 ppm). The PHY's
elastic buffer takes up the partner's own offset, so RX data arrives at the
rate of ``pclk``. SKP removal on RX and SKP insertion on TX absorb the 600
ppm between ``pclk`` and ``core_clk``.

At 64 GT/s a lane carries 8 bytes per nanosecond, so 600 ppm is a drift of
4.8 bytes per microsecond. A partner sends a SKP ordered set at least every
375 blocks (6,000 bytes), 750 ns at 64 GT/s, and the drift over that interval
is 3.6 bytes. The shortest set we may remove at 64 GT/s is 8 bytes, and the set
we insert is 16 bytes, so every interval absorbs its own drift with room to
spare. At lower rates the core side runs at least twice the line rate, and
the FIFOs never fill.

.. list-table::
   :header-rows: 1

   * - at 64 GT/s and 600 ppm
     - RX FIFO
     - TX FIFO
   * - depth
     - 16 PIPE words (128 bytes)
     - 16 words (80 bytes)
   * - worst normal fill
     - 6 entries (5 for the pointer round trip, 1 held by the gearbox)
     - 4 words at the start, up to 10 before ``ll_tx_ready`` falls
   * - spare depth
     - 10 entries, 80 bytes, above the worst fill
     - 4 words, 20 bytes, below the start level
   * - drift in one SKP interval
     - 3.6 bytes
     - 3.6 bytes
   * - set that takes it up
     - at least 8 bytes removed
     - 16 bytes inserted
   * - drift time (spare depth over drift rate)
     - 16.7 us
     - 4.2 us

The drift time is how long a FIFO would last if SKP handling did nothing. The
PPM runs (``+test=ppm``, ``max_pclk`` offset by +600 ppm and by -600 ppm)
therefore last 20 us of traffic at 64 GT/s (32,000 core cycles), longer than
either drift time and about 27 SKP intervals, and must end with no byte lost
and no overflow or underrun flag.

Rate change
-----------

The rate-change sequencer in the top runs on ``core_clk``. The rate and the
mux select live in each quad's clock-generator domain on ``max_pclk``, so a
core reset does not lose them. The sequencer's steps and the PIPE handshake
are given in the interface specification. We implement them as follows.

#. The request is taken and ``LINK`` is sampled. ``ll_tx_ready`` falls at
   the edge that takes it, because the take clears the skid buffer's enable.
#. TX drains. The sequencer raises ``ctl_tx_drain`` and waits for
   ``sts_tx_idle`` in every quad, which covers the FIFOs, the bits left in
   the gearboxes and the PIPE output registers. A last block that does not
   fill a whole PIPE word is padded with 00h. The lanes then enter electrical
   idle.
#. RX drains. The sequencer waits until ``sts_rx_eios`` shows every active
   lane, then until ``sts_rx_idle`` in every quad and the deskew RAMs, bypass
   registers and output register are empty. The gearbox flushes the bytes
   of a partial word at the end of the EIOS, so the last word before the
   EIOS is delivered rather than held. Once every active lane has its EIOS
   the wait has no time-out. If a lane has none within 4,096 cycles, or the
   link is down, it goes on at once. Lanes that are out of step after a lost
   lock, an overflow or a count mismatch leave words on the lanes ahead that
   can never pop, so once the quads are idle an empty active deskew lane and
   an empty crossbar end the drain as an empty path does. A quad counts a
   lane's EIOS only once it follows the lane's framing ordered set, so an
   EIOS that arrived after an earlier drain, or before the link came up, is
   not taken for this one, and each re-arm clears the flags. A lane that
   frames again after it lost lock clears its flag too, since an EIOS of the
   stream that ended does not end the stream in force.
#. The sequencer loads ``ctl_rate``, from one register copy for each quad
   placed beside it, as the RX drain ends and raises ``ctl_rate_go`` three
   cycles later, so the rate is stable at every quad before the go can be
   seen there. The quad reads the synchronized rate one ``max_pclk`` cycle
   after the synchronized go, which covers the 625 ps by which the two
   crossings may differ. A quad already at that
   rate raises ``sts_rate_done`` at once, since a PHY answers only a moved
   rate. Each other quad drives ``pipe_rate`` and ``pipe_width``, waits for
   ``pipe_pclk_change_ok`` on all four lanes, switches its mux, waits 16
   ``max_pclk`` cycles and raises ``pipe_pclk_change_ack``, then waits for
   ``pipe_phy_status`` on all four lanes and lowers the ack. The handshake
   runs on ``max_pclk``, because ``pclk`` stops for a few nanoseconds during
   the switch. The quad then raises ``sts_rate_done``. Each quad re-arms its
   own lanes for the change (see Alignment window), and RX runs again 12
   cycles after ``ctl_rate_go`` rises, so the deskew aligns on the partner's
   first set at the new rate while the quads finish.
#. When every quad shows ``sts_rate_done``, the sequencer lowers
   ``ctl_rate_go``, and once every quad has lowered it, restarts TX through
   the four-word release and lets the aligned words leave. Once every active
   lane has ended its framing set within the alignment window and taken its
   marked word, the deskew releases RX, ``ll_ctl_link_up`` rises and
   ``ll_ctl_done`` pulses.

The deskew discards RX words from the end of the RX drain in step 3 until RX
runs again in step 4. The quads' own re-arm makes every lane frame again on
a set received whole after its PHY runs at the new rate, so a lane that
keeps its lock through a change to the rate in force still marks a set for
the search, and no set of the old stream or the old rate reaches the search.
The RX crossbar clears its stage and output slots from the end of the RX
drain, so a word left from the old link is never delivered with the new
width's byte count. No byte is lost, because both directions are empty
before ``pclk`` changes.

Valid RX data must resume within 64 core cycles of the first EIEOS at the new
rate reaching the PIPE pins. We count from the EIEOS's first byte and include
the largest link skew. The slower direction is the change back to 8 GT/s.

.. list-table::
   :header-rows: 1

   * - step
     - to 64 GT/s (cycles)
     - to 8 GT/s (cycles)
   * - the EIEOS itself, 16 bytes
     - 3.2 (2 ``pclk``)
     - 25.6 (8 ``pclk`` at 2 bytes)
   * - a data-valid gap
     - 0
     - 3.2
   * - input register and aligner
     - 3.2
     - 6.4
   * - pointer synchronizer and array read
     - 3
     - 3
   * - gearbox wait for the first word after the set
     - 1.6
     - 6.4
   * - descrambler and boundary register
     - 1
     - 1
   * - deskew, waiting for the latest lane
     - 2 + 8
     - 2 + 9.6
   * - crossbar and output register
     - 2
     - 2
   * - total
     - 24.0
     - 59.2

The change back to 8 GT/s leaves 4.8 cycles, and a stage added to the RX
path at low rate costs 3.2 of them. The bench reports the worse of the two
changes as ``FIGURE rate_change_resume_cycles``. Its rates run also sends the
partner's first EIEOS 2 to 27 ns after the last quad's handshake, where the
deskew aligns before step 5 and holds the words until TX restarts: at most
56.9 cycles to 8 GT/s and 24.7 to 64 GT/s on the RTL of runs/24.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - created on
     - period
     - modes
   * - ``core_clk``
     - both
     - port ``core_clk``
     - 0.625 ns
     - ``high``, ``low``
   * - ``fabric_clk``
     - top
     - port ``fabric_clk``
     - 0.833 ns
     - ``high``, ``low``
   * - ``max_pclk``
     - quad
     - port ``pipe_max_pclk``
     - 1.0 ns
     - ``high``, ``low``
   * - ``max_pclk0`` to ``max_pclk3``
     - top
     - ports ``pipe0_max_pclk`` to ``pipe3_max_pclk``
     - 1.0 ns
     - ``high``, ``low``
   * - ``pclk_div2``
     - quad
     - gate cell after the divide-by-2 register
     - 2.0 ns
     - ``high``, ``low``
   * - ``pclk``
     - quad
     - glitch-free mux output
     - 1.0 ns from ``max_pclk`` in ``high``, 2.0 ns from ``pclk_div2`` in ``low``
     - ``high``, ``low``
   * - ``pclk_fwd``
     - quad
     - output port ``pipe_pclk``
     - as ``pclk``
     - ``high``, ``low``
   * - ``pclk_fwd0`` to ``pclk_fwd3``
     - top
     - output ports ``pipe0_pclk`` to ``pipe3_pclk``
     - as ``pclk``
     - ``high``, ``low``
   * - ``scan_clk``
     - both
     - port ``scan_clk``
     - 10 ns
     - ``shift``

All sources are asynchronous to each other. Uncertainty is 3% of the period
for setup and 8 ps for hold. AHB-Lite runs on ``core_clk``. The three modes
share one layout and carry these names in every constraint file and sign-off
configuration:

* ``high``: Gen5 and Gen6, ``pclk`` at 1.0 GHz, the main mode.
* ``low``: Gen1 to Gen4, ``pclk`` at 500 MHz.
* ``shift``: scan shift at 100 MHz, ``scan_mode`` and ``scan_en`` at 1 by
  case analysis, only ``scan_clk`` defined.

Clock generator
^^^^^^^^^^^^^^^

Each quad divides its own ``max_pclk`` and forwards the result:

* A static test mux at the root of ``pipe_max_pclk``, ahead of the divider,
  selects ``scan_clk`` when ``scan_mode`` is 1. The same mux sits at every
  other domain root (``core_clk`` in the quad and in the top, and
  ``fabric_clk``). At the top, both muxes stand beside the ``core_clk``,
  ``fabric_clk`` and ``scan_clk`` pins, so that in ``shift`` the two trees
  start from one point. Each quad's ``scan_clk`` pin is driven from the top's
  core root, which carries ``scan_clk`` in ``shift``, through an integrated
  clock gate beside the quad that ``scan_mode`` opens. In the functional modes
  the pin stays low.
* The divider is a toggle register followed by a gate cell that carries
  ``pclk_div2``. It is started and stopped through an integrated clock gate
  on ``max_pclk``, so the divider has its own gating check.
* The glitch-free mux is two integrated clock gates, one per source, and an
  OR. Each gate's enable comes from a synchronizer on its own source's
  falling edge, and each enable waits for the other to fall before it rises.
  A switch takes at most two falling edges of the old source and two of the
  new one, about 7 ns from ``high`` to ``low``.
* The mux select is a register, never a case analysis, so the gating checks
  of both gates stay live in both functional modes. The mode is set by which
  generated clock the constraints put on the mux output. The other clock is
  stopped there.
* In ``shift``, ``scan_mode`` also forces the mux to its undivided branch, so
  the clock generator and the whole ``pclk`` tree shift on ``scan_clk``. In
  the functional modes ``scan_mode`` is 0 by case analysis.
* ``pclk_fwd`` is taken from a leaf of the ``pclk`` tree next to the PIPE
  registers. The forwarded clock and the PIPE registers thus pass through
  the same divider and mux in both modes, which lets hold at the PIPE pins
  and at the RX FIFO's write side close in both modes at once.

Insertion and skew
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - clock
     - insertion delay
     - skew
   * - ``pclk``, from ``pipe_max_pclk``
     - at most 450 ps
     - 60 ps
   * - ``core_clk``, from the top's port to every flop and RAM pin, quads included
     - at most 650 ps
     - 60 ps within a level, 120 ps across levels
   * - ``fabric_clk``
     -
     - 60 ps

The top's tree delivers each quad's ``core_clk`` pin early by that quad's own
insertion, and the RAM clock pins hang on the register tree. ``pclk``
insertion at low rate is the borderline figure (420 to 490 ps against 450
ps in the first estimate), because the divider and the mux add to it. The
measured values are recorded in runs/.

Clock-domain crossings
^^^^^^^^^^^^^^^^^^^^^^

Every crossing uses one of four schemes, each behind a wrapper:

* Gray-coded FIFO pointers through two-flop synchronizers (RX and TX FIFOs).
* Two-flop synchronizers for levels that are held until seen (``ctl_*`` into
  the quads' ``pclk`` and clock-generator domains, ``sts_*`` back).
* Pulse synchronizers by toggle (``sts_tx_underrun``, ``sts_rx_overflow``).
* Reset synchronizers and the FIFO reset bridges.

The PIPE handshake inputs are sampled on ``max_pclk``, which is synchronous
to ``pclk`` in both modes.

Resets
------

Each clock domain has its own reset input, asserted asynchronously and
released through a two-flop synchronizer in its domain. Registers behind the
synchronizers reset synchronously, because ASAP7 has no scan flop with an
asynchronous reset. The reset synchronizers are the only flops with an
asynchronous reset. What each reset clears alone, which ports it holds and
what follows its release are given in the interface specification. No port
accepts a transfer while the logic behind it is in reset.

* ``core_rst_n`` alone clears the top and every quad's ``core_clk`` side,
  and, through the bridges, both sides of every gearbox FIFO. TX idles. The
  rate and the mux select survive, and after release the sequencer reads the
  rate back from ``sts_rate`` instead of assuming Gen1, then starts TX and
  aligns on the next framing ordered set. A core reset can cut
  ``ctl_rate_go`` short, and the quads' synchronizers may then disagree on
  it. A quad that finds go gone when it reads the rate drops the change. One
  whose go falls during its handshake completes it, then changes back to the
  rate it had, with ``sts_rate_settled`` low meanwhile, so the start after
  the reset waits for it. A quad whose handshake ended before the go fell
  keeps the new rate. Since each PHY answers in its own time, the quads can
  so end at both rates. The sequencer then runs a rate change of its own to
  quad 0's rate before the start, without a drain, so every quad runs at
  one rate and ``ll_ctl_rate_now`` reports it. A rate change request is
  taken while the start waits, so the link layer can follow a partner that
  retrains at another rate.
* ``pipe<k>_rst_n`` alone clears quad k's clock generator and ``pclk`` side
  and, through the bridges, both sides of its FIFOs. Its rate returns to
  Gen1, so it no longer matches the other quads. The top sets
  ``ERROR.quad_reset`` and takes the link down. The link layer brings it up
  with a rate change request.
* ``fabric_rst_n`` alone clears the valid bits of the three feed-through
  ranks.

Reset bridges
^^^^^^^^^^^^^

Each gearbox FIFO has a reset bridge. A reset on either side holds both sides
in reset until both have been released, so a pointer is never cleared on one
side alone. Without it, a core reset in Gen6 traffic would clear the TX write
pointer while the read pointer stays, and the ``pclk`` side would read stale
words. While a bridge holds a FIFO, the lane's TX is in electrical idle and
its RX valid stays low.

The clock generator has its own reset, ``pipe_rst_n`` synchronized on
``max_pclk``. It starts the divider, puts both mux enables in a known state
and selects the divided branch (Gen1). The ``pclk`` reset is released only
after the mux has selected its clock, so ``pclk`` is never X when the
``pclk`` side leaves reset.

Minimum reset length
^^^^^^^^^^^^^^^^^^^^

A reset must be held until every register it clears has seen a clock edge
with the reset applied, on the slowest chain of clocks and handshakes. We
count at the slowest ``pclk`` (2 ns, Gen1, which is also the rate after a
PIPE reset).

.. list-table::
   :header-rows: 1

   * - reset
     - chain
     - time
   * - ``core_rst_n``
     - ``core_clk`` registers take reset on the next edge
     - 0.6 ns
   * -
     - bridge to each ``pclk`` side: two synchronizer flops, the bridge register and the pointer registers, four ``pclk`` edges
     - 8 ns
   * -
     - ``pclk`` stopped by a mux switch already under way, added to the above
     - 7 ns
   * -
     - longest chain
     - 15 ns
   * - ``pipe<k>_rst_n``
     - clock-generator registers on the next ``max_pclk`` edge, then the divider gate
     - 2 ns
   * -
     - undivided enable falls (two ``max_pclk`` falling edges), divided enable rises (two ``pclk_div2`` falling edges)
     - 6 ns
   * -
     - ``pclk`` registers on the first ``pclk`` edge
     - 2 ns
   * -
     - bridge register and pointers on the ``pclk`` side, two edges
     - 4 ns
   * -
     - bridge to the ``core_clk`` side, four edges (in parallel)
     - 2.5 ns
   * -
     - longest chain, the first four rows in series
     - 14 ns
   * - ``fabric_rst_n``
     - valid bits on the next ``fabric_clk`` edge
     - 0.8 ns

The longest chain is 15 ns. We specify 64 ns for every reset, more than four
times that, so that a synchronizer stage or a step of the clock
generator's start added in the implementation needs no change to the
specified figure. The bench drives each reset alone and all together at
exactly 64 ns, from random start states, in mid-traffic and in each cycle
of a transfer between clocks, and makes an access in the first cycle after
each release (``+test=resets``).

Floorplan
---------

The outline is tall, with the quads stacked on the west edge. The sizes
below were first derived from the cell estimate and the RAM's LEF. The routed
layouts of runs/09 now set them, and both outlines stand in the sign-off
limits as goals.

::

                north: fab_n_*, fabric_rst_n
     +--------------------------------------------------------+
     | channel                                                |
     | u_quad0 (lanes 0-3)   | ch | RAM x4 | ch | top logic    |  east: ll_* of lanes 0-3
     | channel, feed-through rank 1                           |
     | u_quad1 (lanes 4-7)   | ch | RAM x4 | ch | top logic    |
     | channel, feed-through rank 2                           |  clocks, scan_mode, core_rst_n
     | u_quad2 (lanes 8-11)  | ch | RAM x4 | ch | top logic    |
     | channel, feed-through rank 3                           |
     | u_quad3 (lanes 12-15) | ch | RAM x4 | ch | top logic    |  east: ahb_* at the south end
     | channel                                                |
     +--------------------------------------------------------+
   west: pipe<k>_* beside quad k       south: fab_s_*, scan_in/out, scan_en

Sizes
^^^^^

* RAM: ``fakeregfile_64x64`` is 8.36 by 28 um, with its signal pins on M4
  along one long edge. Four RAMs stand at each quad's height (they have no
  pins on their short edges), flipped so that their pins face the top's
  logic column. Their M4 obstructions cover the whole RAM, so neighbours
  keep 72 nm apart for the wide-metal spacing, rounded up to whole M4
  tracks. The stack is 112.24 um tall and centred on its quad.
* Quad: in the first cut, 60,000 cells at about 0.12 um2 each with scan, at
  66% utilization, need 10,900 um2. We make the quad as tall as its RAM
  stack, 112 um, so it was 97 um wide. Each lane gets a 28 um slice, level
  with its own RAM. The built quad has 77,289 synthesized cells (runs/09).
  Its floorplan places them at 60% of the core, because at 66% its
  scramblers overflowed global routing (runs/04), which gives a die 181.872
  um wide. The repairs fill that core to 66% once routed.
* Channels: 12 um above, between and below the quads, and 12 um between the
  quad column and the RAM column and between the RAM column and the logic
  column. The quad column starts 2.16 um from the west edge.
* Outline: 4 x 112 + 5 x 12 = 508 um tall. The logic column takes the top's
  own cells at 30% utilization over that height. Their 5,933 um2 at
  synthesis (flops at their scan size) need 38.9 um, which becomes 39.35 um
  once the die width is rounded up to the 0.432 um grid. The die is then
  2.16 + 181.872 + 12 + 8.36 + 12 + 39.352 = 255.744 um wide. The low
  utilization is deliberate, because the top is wire-bound and its width is
  set by the crossbars' routing, not by cell area.
* The tap script drops row pieces shorter than 14 um, such as those in the
  12 um vertical channels, so those channels hold wires only.

Outline goals
^^^^^^^^^^^^^

The outlines joined the sign-off limits at RTL freeze as goals on
``die_area_um2``. Each goal follows from the requirement's 66% utilization
of a quad and from the channels of the plan.

.. list-table::
   :header-rows: 1

   * - level
     - derivation
     - goal
     - routed (runs/09)
   * - ``lsp_quad``
     - 13,317 um2 of routed cells at 66% need a core of 20,177 um2. At the core's height of 111.24 um (412 rows inside 0.27 um margins) that core is 181.4 um wide. With 0.54 um of margin on each side, the die is 182.5 by 112 um, or 20,436 um2.
     - 20,450 um2
     - 181.872 by 112.000 um, 20,370 um2, cells at 66.2% of its 20,111 um2 core
   * - ``lsp_top``
     - 508 um tall. A quad at its goal (182.5 um), the 2.16 um west margin, the RAM column with its two channels (32.36 um) and the 38.9 um logic column make 255.9 um.
     - 130,000 um2
     - 255.744 by 508.000 um, 129,918 um2

The outline does not grow to close timing. A layout that misses timing is
mended inside these outlines, by placement, buffering, the clock tree or the
flow's settings, and a layout larger than its goal fails sign-off.

Pins
^^^^

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - tracks available
   * - west, beside quad k
     - ``pipe<k>_*``, each lane's pins at its slice
     - 633 per quad
     - 2,333 on M4 over 112 um
   * - east
     - ``ll_*`` by lane slot; ``core_clk``, ``fabric_clk``, ``scan_clk``, ``scan_mode`` and ``core_rst_n`` together at mid-height; ``ahb_*`` at the south end
     - 1,731
     - 10,583 on M4 over 508 um
   * - north
     - ``fab_n_*`` over the quad column, ``fabric_rst_n`` over the RAM column
     - 524 and 1
     - 2,841 on M7 over the 181.872 um quad column
   * - south
     - ``fab_s_*`` over the quad column, ``scan_in``, ``scan_out`` and ``scan_en`` east of it
     - 524 and 81
     - 2,841 on M7 over the quad column, and 778 on M5 along the logic column
   * - quad east edge
     - ``lane_*``, ``ctl_*``, ``sts_*``, ``core_clk``, ``core_rst_n``, ``scan_*``
     - about 510
     - 2,333 on M4 over 112 um

The three clock pins and ``scan_mode`` stand together, so that in ``shift``
the scan clock reaches the test muxes of both trees over a few microns. With
``scan_clk`` on the south edge and ``fabric_clk`` on the north one, the scan
clock reached the fabric registers 2.5 ns after the core registers (runs/07).

The link-layer pins are ordered by lane slot. The bytes an x16 link gives to
lane l leave at lane l's height, so the x16 crossbar runs east to west.
Narrower links and reversal move bytes vertically over distribution buses in
the logic column and over the RAM column on M5 and M7. Under x16 reversal
about 1,400 signals cross vertically, against about 2,800 M5 and M7 tracks
over the RAM and logic columns (first cut).

The TX crossbar's output registers stand beside their quad, in a 4 um strip
east of the quad's RAMs. Its first register of logical lane l feeds the
output registers of lanes l and 15 - l, which lie on either side of the
outline's middle at the same distance, so the 897 first registers stand in
an 18 um band across the middle of the logic column. No path from a first
register to an output register, reversed or not, is then longer than half
the column, about 230 um (runs/20).

Feed-through
^^^^^^^^^^^^

The fabric channel (524 signals) runs on M7 over the quad column, which the
quads leave free above M5: 524 of the 2,841 M7 tracks over the built quad's
width. Each south pin stands directly below its north pin. Its three
register ranks sit in the three channels between the quads, 124 um apart,
so a word takes three ``fabric_clk`` cycles from port to port and is captured
outside on the fourth. The end segments, from the north port to rank 1 and
from rank 3 to the south port, are each about 124 um. They must fit in the
433 ps that remain of the 833 ps period after the 375 ps port budget and 25
ps of uncertainty. The segments between ranks have the whole period. The
feed-through thus crosses the crossbars' flows on other layers and keeps the
logic column's vertical tracks for the crossbars.

Quad
^^^^

The PIPE pins are on the west edge and the core-side pins on the east edge,
each lane's pins at that lane's slice. ``pclk`` logic sits in a west band,
``core_clk`` logic in an east band, and the asynchronous FIFOs between them.
Every quad output leaves a register and every input reaches a register
through at most a few gates, so the quad's port budgets follow from the
top's. The quad routes signals on M2 to M5 and the top on M2 to M7.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on these layers:

.. list-table::
   :header-rows: 1

   * - layer
     - quad
     - top
   * - M1, M2
     - rails along every row
     - rails along every row
   * - M5
     - straps 0.12 um wide on a 5.4 um pitch, which carry the quad's supply pins
     - the same straps in the logic column, and straps on a 2.0 um pitch over the RAMs onto their M4 supply pins
   * - M6
     -
     - straps 0.288 um wide on a 5.4 um pitch; over each quad laid from its origin, with a pair astride the middle of its M5 pins, which they join
   * - M7
     -
     - straps 0.544 um wide on a 10.8 um pitch
   * - M8
     -
     - straps 1.0 um wide on a 4 um pitch, which divides the quads' 124 um and the feed points' 40 um
   * - M9
     -
     - straps 2.0 um wide on an 8 um pitch

The plan also gave the quad M3 straps. Under the M5 straps they made the
grid fill M4 along the whole length between them, which breaks the deck's
limit on the width of vertical M4, so the quad has none.

The top is fed at points on its M9 straps on a 40 um pitch, 84 for each rail
in seven columns of twelve, which are given to sign-off as the supply
sources. ``scripts/bump_points.py`` takes them from the routed DEF.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The first cut gave 1.0% to the quad and 2.0% to the top. At
RTL freeze the shares became 0.6% in the quad, from its M5 pins to its
cells, and 2.4% in the top, from the M9 points to the quads' pins, the RAMs
and its own cells. The routed quad drops 0.39% on ``VDD`` and 0.41% on
``VSS`` (layouts H and I, runs/23), so 0.6% leaves it a margin of 0.2%, and the
rest goes to the top. The top dropped 4.34% on ``VDD`` and 4.03% on ``VSS`` in its
sign-off run of runs/09, half of it on the thin M9 straps between the feed
points and much of the rest on the quads' M5 pins. With M8 and M9 half
covered and the M6 straps aligned over each quad's pins it drops 1.79% and
1.84% with 1.5 mW in each RAM (layout I, runs/23). M8 and M9 carry no signals.

The requirement assumes 1.5 mW per RAM. The kit's RAM view charges about
1.35 pJ on each edge of both clock pins, which gives 2 x 2 x 1.35 pJ x 1.6
GHz = 8.6 mW per RAM with both ports clocked every cycle, or 138 mW for the
sixteen. Sign-off takes the view's figure, which is the more pessimistic. We
size the grid over the RAM column for 10 mW per RAM and gate the clocks of
idle RAMs (inactive lanes, empty FIFOs). These figures rest on a
typical-only view and are estimates. Note that sign-off's power and drop
come from the bench's workload, in which aligned lanes pass through the
deskew's bypass registers and no RAM clock toggles, so the sixteen RAMs draw
about 2.1 mW in all there. The top's sign-off therefore adds 1.5 mW to each
RAM, the requirement's figure, in its power table. The drop over the RAM
column at full RAM traffic (8.6 mW per RAM) has not been measured.

Scan
----

Every flop is a scan flop, with these exceptions:

* Reset synchronizers. They are the only flops with an asynchronous reset,
  ASAP7 has no such scan flop, and shifting them would pulse the resets.
* The clock generator's enable synchronizers. They run on falling edges and
  drive the mux gates, and shifting them would stop ``pclk`` in mid-shift.

The RAMs are not on the chains. No chain ends on a synchronizer's first
stage. Each quad has 8 chains with its own scan ports, and the top has 8
more. The top brings the quads' chains to its own ``scan_in`` and
``scan_out`` (chains 8k to 8k+7 for quad k, 32 to 39 for the top). Chains are
stitched by location after global placement, balanced within 10% of each
other, with a lockup latch wherever a chain passes from one clock tree to
another (``core_clk``, ``pclk``, ``max_pclk`` and ``fabric_clk``, which all
carry ``scan_clk`` in ``shift``). Chain lengths are recorded in runs/. A
project script shifts a pattern through every chain of the final netlists.

Sign-off
--------

The quad is signed off alone first, then the top with the quad's views. Each
level has its own sign-off configuration with the locked limits. The
project's own scripts measure what the sign-off command does not: flat
timing across the levels in all three modes, skew and insertion delay,
utilization, the SLVT share (at most 35% of cells), the scan shift, a
four-state reset simulation, and the floorplan and scan rules in CI.

The bench prints the figures that the top's limits hold:

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - limit
   * - ``rx_bytes_per_cycle``, ``tx_bytes_per_cycle``
     - ``+test=workload``, at least 2,000 core cycles of x16 traffic at 64 GT/s
     - at least 79
   * - ``rx_latency_cycles``
     - ``+test=latency``, Gen5 and Gen6 at x16, x8, x4 and x1
     - at most 16
   * - ``rate_change_resume_cycles``
     - ``+test=workload``, changes from 8 to 64 GT/s and back
     - at most 64

Risks
-----

* The top is wire-bound. The crossbars gather bytes from lanes spread over
  the full height of the outline, and the feed-through crosses all of them.
* ``pclk`` insertion differs by mode through the divider and the mux. Hold at
  the PIPE pins and at the FIFO write sides must close in both modes at once.
* The quad's timing views are written per corner, not per mode, so the top
  reads both functional modes through one view. Flat timing covers the
  difference.
* The RAM has a typical view only. Its timing at the slow and fast corners
  rests on a 10% derate, and its power figure is an estimate.
* The latency budget leaves 1.6 cycles at Gen5, and the resume budget 4.8
  cycles at 8 GT/s.
* AHB-Lite leaves about 146 ps inside the block at each port, so its port
  registers sit at the pins and may need SLVT cells.
