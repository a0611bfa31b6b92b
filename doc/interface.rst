Nagoya-BPS interface
====================

This document gives everything that can be seen at the ports and through the
registers of ``nagoya_bps``. A testbench written from it alone must be able to
check the block. Where two requests can meet on one address or resource, the
outcome is given, or it is said that the order is free.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Data path and table clock, 75 MHz (13.333 ns).
   * - ``core_rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released through a
       two-flop synchronizer on ``core_clk``.
   * - ``ring_clk``
     - in
     - Register ring clock, 25 MHz (40 ns), asynchronous to ``core_clk``.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asserted asynchronously and released through a
       two-flop synchronizer on ``ring_clk``.

Both clocks are rising-edge. Every input is sampled and every output is
launched on the rising edge of its clock. Every output comes straight from a
flip-flop.

Pixel stream (core_clk, west edge)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pix_valid``
     - in
     - A pixel pair is offered.
   * - ``pix_sof``
     - in
     - The pair is the first of a frame.
   * - ``pix_eol``
     - in
     - The pair is the last of a line.
   * - ``pix_data[31:0]``
     - in
     - Two linear 16-bit target pixels. Bits 15:0 hold the earlier pixel
       (even index on the line), bits 31:16 the later one.
   * - ``pix_ready``
     - out
     - The block takes the pair offered in this cycle.

A pair is transferred at a rising edge where ``pix_valid`` and ``pix_ready``
are both high. ``pix_ready`` does not depend on ``pix_valid``, and an offer
may be withdrawn (``pix_valid`` may fall again without a transfer). A line
holds exactly 2048 pixels (1024 pairs) and a frame holds ``FRAME_LINES``
lines.

The block counts pairs and lines itself from the first ``pix_sof`` after it
enters run. A transferred pair whose ``pix_sof`` or ``pix_eol`` disagrees with
that count sets ``STATUS.FRAMING_ERROR``. Pairs dropped before that
``pix_sof`` never set it. The count is not changed by the markers, so the
plane output keeps the frame format that the count gives.

Plane stream (core_clk, east edge)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pln_valid``
     - out
     - A plane word is offered.
   * - ``pln_sof``
     - out
     - The word is the first of a frame.
   * - ``pln_eol``
     - out
     - The word is the last of a line.
   * - ``pln_plane[4:0]``
     - out
     - The plane of the word, ``{DMD, slot}``. DMD 0 is the premodulator,
       DMD 1 the primary.
   * - ``pln_data[63:0]``
     - out
     - One bit for each of 64 neighbouring pixels.
   * - ``pln_ready``
     - in
     - The DRAM writer takes the word offered in this cycle.

A word is transferred at a rising edge where ``pln_valid`` and ``pln_ready``
are both high. While ``pln_valid`` is high and ``pln_ready`` low, every
``pln_*`` output holds its value. While ``pln_valid`` is low, ``pln_sof``,
``pln_eol``, ``pln_plane`` and ``pln_data`` may take any value.
``pln_valid`` does not depend on ``pln_ready``.

Each line is sent as four segments of 512 pixels, in pixel order. A segment is
sent plane by plane, planes 0 to 31 in order (premodulator slots 0 to 15, then
primary slots 0 to 15), eight words per plane. Word ``g`` of a plane (``g`` from
0 to 7) holds pixels ``64g`` to ``64g + 63`` of the segment, and bit ``i`` of
``pln_data`` belongs to pixel ``64g + i``. A segment is therefore 256 words and
a line 1024 words. ``pln_sof`` is high on the first word of a frame's first
line, and ``pln_eol`` on the last word of every line.

The plane bit of a pixel is its slot-vector bit: for plane ``{0, s}`` bit
``s`` of the premodulator slot vector, for plane ``{1, s}`` bit ``s`` of the
primary slot vector (see Solver below).

Register ring (ring_clk, south edge)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in_valid``
     - in
     - A ring word arrives.
   * - ``ring_in_start``
     - in
     - The word is the first word (header) of a packet.
   * - ``ring_in_word[15:0]``
     - in
     - The ring word.
   * - ``ring_out_valid``, ``ring_out_start``, ``ring_out_word[15:0]``
     - out
     - The same word to the next node, one ``ring_clk`` cycle later.

The ring has no flow control. Every valid word is taken. A packet is exactly
16 words. Word 0 carries ``ring_in_start``, and the host may send packets back
to back, word 0 of one right after word 15 of the last. The node counts valid
words, so idle cycles (``ring_in_valid`` low) may fall inside a packet.
``ring_out_start`` and ``ring_out_word`` may take any value while
``ring_out_valid`` is low.

.. list-table:: Packet words
   :header-rows: 1

   * - Word
     - Sent by the host
     - Leaves the executing node as
   * - 0
     - Header
     - Header with ``DONE`` set
   * - 1
     - Register address
     - unchanged
   * - 2
     - Write data (any value for a read)
     - unchanged
   * - 3 to 13
     - Gap, any value
     - unchanged
   * - 14
     - ``0x0000``
     - Status
   * - 15
     - ``0x0000``
     - Read data, or ``0x0000``

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:12
     - ``HOP``
     - Nodes to pass before the target. A node decrements a non-zero ``HOP``.
   * - 11
     - ``DONE``
     - Set by the node that executed the packet.
   * - 10
     - ``WRITE``
     - 1 for a write, 0 for a read.
   * - 9:0
     - reserved
     - Must be zero. A packet with a non-zero field here is answered ``ERROR``.

A node forwards every word of a packet after one register. A header with
``HOP`` non-zero leaves with ``HOP`` less one, whether ``DONE`` is set or not,
and the node takes no other action on the packet. A header with ``HOP`` zero
and ``DONE`` clear is for this node, which executes it and sets ``DONE``. A
header with ``HOP`` zero and ``DONE`` set passes unchanged. Words that do not
belong to a packet (after word 15, and before the first start after a ring
reset) are dropped. A start always ends an unfinished packet, and the
unfinished packet gets no reply. A packet cut after its word 2 has already
handed its request to the core, so the access is still done.

.. list-table:: Status word
   :header-rows: 1

   * - Value
     - Name
     - Meaning
   * - ``0x0000``
     - none
     - No node executed the packet.
   * - ``0x0001``
     - ``OK``
     - The access was done.
   * - ``0x0002``
     - ``BUSY``
     - Refused for now, with no effect: the node's previous request was still
       in the core, or the target is locked by a pending commit or hold.
   * - ``0x0003``
     - ``ERROR``
     - Refused: a bad header or address, a write to a read-only register, an
       access that the present state forbids, a core reset during the
       request (see Resets of one domain), or no reply from the core by word
       14.

Reply slot
~~~~~~~~~~

The node registers the request after word 2 and hands it to the core by a
four-phase handshake with two-flop synchronizers. Counting ring edges from the
one that registers word 0 at the node (edge 0), the request is raised at edge
3. The core sees it within three ``core_clk`` cycles (40 ns, one ring cycle),
executes it within twelve ``core_clk`` cycles (160 ns, four ring cycles, the
longest being the table check on a run request), and the acknowledge reaches
the ring side within three ring cycles. The reply is held in the node by edge
3 + 1 + 4 + 3 = 11, three cycles before word 14 arrives at edge 14. The
handshake returns to idle within another four ring cycles (edge 15), before
word 2 of a back-to-back packet is registered at edge 18, so a node can take a
packet in every 16-word slot.

Register map
------------

Addresses are 16-bit word addresses and every register is 16 bits wide.
Reserved bits read zero and are ignored on write. An address not listed is
answered ``ERROR``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x0000``
     - ``BLOCK_ID``
     - R
     - ``0x4250``
     - Constant.
   * - ``0x0001``
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 ``RUN``. Writing 1 requests run, writing 0 requests hold.
       Reads the last value accepted.
   * - ``0x0002``
     - ``STATUS``
     - R
     - 0
     - Bit 0 ``RUNNING`` (run or hold pending), bit 1 ``HOLD_PENDING``, bit 2 ``COMMITTED``, bit 3
       ``ACTIVE_VALID``, bit 4 ``CHECK_FAILED`` (sticky), bit 5
       ``FRAMING_ERROR`` (sticky).
   * - ``0x0003``
     - ``STATUS_CLEAR``
     - W
     -
     - Writing 1 to bit 4 or 5 clears that sticky bit. An event in the cycle
       of the clear wins, and the bit stays set. Reads return 0.
   * - ``0x0004``
     - ``COMMIT``
     - W
     -
     - Writing 1 to bit 0 commits the shadow slot table. A write with bit 0
       clear is answered ``OK`` and has no effect, also while ``COMMITTED``.
       Reads return 0.
   * - ``0x0008``, ``0x0009``
     - ``FRAME_PERIOD_LO``, ``_HI``
     - RW
     - 0
     - Frame period in ticks, 32 bits.
   * - ``0x000A``
     - ``FRAME_LINES``
     - RW
     - 1080
     - Lines per frame, bits 10:0, 1 to 2047. A write of 0 is taken and
       counts 2048 lines.
   * - ``0x000C``, ``0x000D``
     - ``LOAD0``, ``RESET0``
     - RW
     - 0
     - Premodulator DMD plane-load and reset times in ticks.
   * - ``0x000E``, ``0x000F``
     - ``LOAD1``, ``RESET1``
     - RW
     - 0
     - Primary DMD plane-load and reset times in ticks.
   * - ``0x0100 + i``
     - ``THRESHOLD[i]``
     - RW
     - 0
     - Breakpoint ``i`` (0 to 31) threshold, 16 bits.
   * - ``0x0120 + i``
     - ``LEVEL[i]``
     - RW
     - 0
     - Breakpoint ``i`` premodulator level, bits 7:0.
   * - ``0x0200 + 8s + f``
     - ``SHADOW[s].f``
     - RW
     - 0
     - Shadow slot table, slot ``s`` (0 to 15). Field ``f``: 0 ``DURATION``,
       1 ``W_ONON``, 2 ``W_ONLEAK``, 3 ``W_LEAKON``, 4 ``W_LEAKLEAK``.
       Fields 5 to 7 are not registers. The weight fields are stored only
       where ``CANDIDATES`` is above 1 (below).
   * - ``0x0300 + 8s + f``
     - ``ACTIVE[s].f``
     - R
     - 0
     - Active slot table, same layout.
   * - ``0x1000 + 2e + h``
     - ``LEVEL_TABLE[e]``
     - RW
     -
     - Entry ``e`` (0 to 255). ``h`` = 0 is the reciprocal gain, ``h`` = 1 the
       offset.
   * - ``0x2000 + 2c + h``
     - ``MAP[c]``
     - RW
     -
     - Code ``c`` (0 to 255). ``h`` = 0 is the premodulator slot vector,
       ``h`` = 1 the primary slot vector. A write goes to every map copy.

The level table and the maps are SRAM and keep their contents through a core
reset. Their contents after power-up are unknown.

The weights carry the light of one slot and include its duration: ``W_ONON``
is the light when both DMDs are on for the slot, ``W_ONLEAK`` when the
premodulator is on and the primary off (leak), ``W_LEAKON`` the reverse, and
``W_LEAKLEAK`` both off. ``DURATION``, ``LOAD*``, ``RESET*`` and
``FRAME_PERIOD`` share one tick unit, chosen by the host.

With ``CANDIDATES`` = 1 no pair is scored, so the block stores no weights.
A write to a weight field of ``SHADOW`` is answered as a write to
``DURATION`` would be (``OK``, or ``BUSY`` while ``COMMITTED``) and has no
effect, and a read of a weight field of ``SHADOW`` or ``ACTIVE`` returns
``0x0000`` with ``OK``. Host software written for any setting therefore runs
unchanged, and a read-back of the weights tells it which kind of block it
has (a weight written as non-zero reads back as zero).

Which access is allowed when
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Hold
     - Run or hold pending
   * - ``THRESHOLD``, ``LEVEL``, ``FRAME_LINES`` write
     - OK
     - ``ERROR``
   * - ``LEVEL_TABLE``, ``MAP`` read or write
     - OK
     - ``ERROR``
   * - ``SHADOW``, ``LOAD*``, ``RESET*``, ``FRAME_PERIOD`` write
     - OK, or ``BUSY`` while ``COMMITTED``
     - OK, or ``BUSY`` while ``COMMITTED``
   * - ``COMMIT`` write of 1
     - OK, or ``BUSY`` while ``COMMITTED``
     - OK, or ``BUSY`` while ``COMMITTED``
   * - ``CONTROL`` write of 1 (run)
     - run is checked (below)
     - OK in run (no change), ``BUSY`` while hold is pending
   * - ``CONTROL`` write of 0 (hold)
     - OK (no change)
     - OK, hold becomes pending
   * - any other register read
     - OK
     - OK

The level table and the maps are read by the solver on both SRAM ports in
every cycle of run, so the ring can reach them only in hold. A refused access
has no effect, except a table write cut by a core reset (see Resets of one
domain).

Operation
---------

Hold and run
~~~~~~~~~~~~

After a core reset the block is in hold with no active table
(``ACTIVE_VALID`` clear) and ``pix_ready`` is low.

A write of 1 to ``CONTROL`` in hold is a run request. If the shadow is
committed, the schedule check runs on it. A passing table is copied to the
active table, ``ACTIVE_VALID`` is set, ``COMMITTED`` is cleared and the block
enters run. A failing table is dropped (``COMMITTED`` cleared,
``CHECK_FAILED`` set), the block stays in hold and the write is answered
``ERROR``, even when an older active table exists. Without a committed shadow
the block enters run only if ``ACTIVE_VALID`` is set, and otherwise answers
``ERROR``.

On entering run, the input stage takes and drops pairs until a pair with
``pix_sof``. That pair is the first of a frame and the first one processed.

A write of 0 to ``CONTROL`` in run makes hold pending (``HOLD_PENDING``). The
block goes on taking pairs until the last pair of the current frame (line
``FRAME_LINES`` - 1, pair 1023) has been taken, then holds ``pix_ready`` low.
If no frame has started yet, it stops taking pairs at once. Once every taken
pair has left as plane words, the block is in hold, with ``RUNNING`` and
``HOLD_PENDING`` clear from the second ``core_clk`` edge after the last plane
word is transferred. Hold therefore never leaves a part of a frame inside the
block, and the next frame after run starts on a clean line.

Hold pending ends only when the frame has been taken whole and has left as
plane words. If the source stops inside the frame, or ``pln_ready`` stays
low, hold stays pending, and a core reset is then the only way to hold. It
also clears every register and the active table.

Slot table commit
~~~~~~~~~~~~~~~~~

The host writes the shadow table and then writes 1 to ``COMMIT``. From then
until the table has been used or dropped, writes to the shadow, the DMD times
and the frame period are answered ``BUSY``.

In run, a committed table is checked while the first pair of the next frame
moves through the solver. If ``COMMITTED`` is set when the frame's first pair
is taken, the check runs, and at the edge that registers that pair at stage t8
a passing table is copied to the active table. That pair and every later one
are scored with the new table and every earlier pair with the old one. A
failing table is dropped and ``CHECK_FAILED`` set. ``COMMITTED`` clears, and
``CHECK_FAILED`` is set for a failing table, at that same edge. A commit made
after the first pair of a frame has been taken waits for the next frame.

The check passes when, for every slot, ``DURATION`` is at least
``LOAD0 + RESET0`` and at least ``LOAD1 + RESET1``, and the sum of the 16
durations is at most ``FRAME_PERIOD``. Sums are exact (17 and 20 bits).

Solver
~~~~~~

Each pixel is solved by one lane, the earlier pixel of a pair by lane 0.
For a target ``T``:

1. Premodulator level. ``p = LEVEL[j]`` for the highest ``j`` with
   ``T >= THRESHOLD[j]``, or 0 where there is none.
2. Estimate. The level-table entry ``p`` gives gain ``G`` and offset ``O``.
   ``D = max(T - O, 0)``, ``x2 = min(floor(D * G / 2**15), 511)``. ``x2`` is
   the estimated primary code in half steps: ``x = x2 / 2``, ``floor(x) =
   x2 >> 1``, and the fraction bit is ``x2 & 1``.
3. Candidates. With ``CANDIDATES`` = 2 they are ``floor(x)`` and
   ``floor(x) + 1``, with 1 the rounded code ``r = min(floor(x) + (x2 & 1),
   255)``, and with 3 ``r - 1``, ``r`` and ``r + 1``. A set that would leave 0
   to 255 is moved inward to stay inside it with distinct codes (at
   ``floor(x)`` = 255 with 2, the codes are 254 and 255).
4. Score. For premodulator slot vector ``P = MAP[p][15:0]`` and candidate
   primary slot vector ``Q = MAP[q][31:16]``, the light is the sum over the
   16 slots of the active table's weight selected by ``(P[s], Q[s])``:
   ``W_ONON`` for (1, 1), ``W_ONLEAK`` for (1, 0), ``W_LEAKON`` for (0, 1) and
   ``W_LEAKLEAK`` for (0, 0). The score is ``|light - T|``, exact.
5. The candidate with the lowest score wins, the lower code on a tie. The code
   pair is ``(p, q)``, and its slot vectors ``P`` and ``MAP[q][31:16]`` go to
   the planes.

The code pair is registered 10 ``core_clk`` cycles after the pair is
transferred on the pixel port, for every pair. This latency may not exceed 11
cycles.

Throughput
~~~~~~~~~~

With ``pln_ready`` held high, the block takes one pair in every cycle of a
frame (``pixels_per_cycle`` of at least 1.98 over a run of whole lines). With
``pln_ready`` low, ``pix_ready`` falls once the pairs in flight fill the
block's buffers, and no pair is ever lost or repeated. How many pairs are
taken before it falls is free. From an empty block it is a little over one
line (1024 pairs), since the plane buffers hold one line.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain
     - Ring domain
   * - ``core_rst_n`` low
     - Returns to hold, no active table, registers at reset values, SRAM
       contents kept. ``pix_ready`` and ``pln_valid`` are low from the
       asynchronous assertion until the block is in run again. Pairs and
       plane words in flight are dropped.
     - Keeps forwarding. A request in the core is answered ``ERROR``, never
       lost and never repeated. A table write answered ``ERROR`` because of
       a core reset may have been done: the entry holds the old or the new
       word. A packet for this node that overlaps a core reset, from its
       header to the core's answer, is answered ``ERROR``, or executed if the
       core left reset before its request was raised. A packet whose header
       arrives after ``core_rst_n`` has risen is executed.
   * - ``ring_rst_n`` low
     - Keeps running. A request that reached the core before the ring reset
       did is executed once, its reply is dropped, and nothing else reaches
       the core. The ring reset raises no request.
     - Forwards nothing (``ring_out_valid`` low) and the ring is broken. After
       release the node drops words until a start.

No port takes a transfer while the logic behind it is in reset:
``pix_ready`` is low during a core reset, and a node in ring reset drops every
word. A reset ends inside the block at the second edge of its clock after the
pin rises, when the synchronizer releases it. The first cycle after that is
ordinary: a packet whose header arrives at the next ring edge (the third
after ``ring_rst_n`` rises) is executed, and the block is in hold from the
first core edge after its release.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - Low in functional use. High in test: clock gates pass the clock and
       reset synchronizers are bypassed.
   * - ``scan_en``
     - in
     - Shift enable of the scan chains.
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - Chains 0 to 7 hold the ``core_clk`` flip-flops, chain 8 the
       ``ring_clk`` ones. ``scan_out`` is zero until the chains are stitched.
