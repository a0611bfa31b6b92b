Nagoya-BPS verification
=======================

``nagoya_bps`` takes pairs of linear 16-bit pixels, solves a premodulator and a
primary code for each pixel, and sends the slot vectors of every 2048-pixel
line as 64-bit plane words. Its tables are loaded through the register ring.
We verify the block at its ports only, against ``doc/interface.rst``. The
testbench never looks inside ``dut``, so the same runs serve the RTL and the
netlists.

The self-checking testbench is ``tb/nagoya_bps_tb.sv`` with the
``tb/nagoya_bps_tb_*.svh`` files it includes. A reference model in Python
(``model/nagoya_bps_model.py``) writes its directed solver cases, and two
scripts of our own check the latency and the reset behaviour that the bench
cannot see from the ports.

Reference model and cases
-------------------------

The model computes the solver of the interface document step by step
(breakpoint level, estimate in half codes, candidate set, light score, lowest
score with the lower code on a tie), the plane format of a line, and the
schedule check with exact 17-bit and 20-bit sums. ``--self-test`` runs a set of
hand-worked cases, for example a tie between codes 0 and 1 at a target of 91
and the candidate sets at codes 0 and 255 for one, two and three candidates.

The model also knows which slot fields the block keeps. ``stored_fields``
gives all five where ``CANDIDATES`` is above 1 and only ``DURATION`` at one
candidate, ``write_slot_field`` gives the status of a ``SHADOW`` write and its
effect, and ``read_slot_field`` the value read back. The self-test writes a
weight at one candidate (``OK``, reads ``0x0000``), a duration (kept), both
while committed (``BUSY``, nothing changes) and a weight at two candidates
(kept). It also clears the weights of the tie case, which moves the answer at
two candidates from code 1 to code 0 and leaves code 0 at one candidate. With
``stored_fields`` returning five at every setting, the self-test fails:

.. code-block:: text

   FAIL weight read, one candidate: got 4660, expected 0
   model self-test failed

``gen_cases.py`` builds one table set in which every directed class occurs,
searches all 65,536 targets for members of each class, and writes a frame of
three lines. The classes are estimates clamped at 0 and at 511, products that
would exceed 511, targets below the level offset, exact score ties for two and
for three candidates, and fractions of one half whose two scores differ by one
or two. Breakpoint targets come on top: each breakpoint at small distances, and
with one bit or all bits below a position inverted, so that every carry group
of a comparator decides once. These fill both pixels of a pair, so both lanes
see them, and neighbouring bands have different levels, so every comparator
decides a level. Three levels have large gains, two of them with doubled
radix-4 digits, and their offset just below one of their bands. The rest of the
frame is random. Each file starts with a line that names its generator.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``clamps_writes.hex``
     - 432 register writes (address, data), ending with ``FRAME_LINES`` = 3
       and ``COMMIT``
   * - ``clamps_targets.hex``
     - 3072 pixel pairs, later pixel in the upper half
   * - ``clamps_codes_cN.hex``
     - code pair and slot vectors of every pixel for ``CANDIDATES`` = N
   * - ``clamps_planes_cN.hex``
     - the 3072 plane words of the frame, ``{sof, eol, 0, plane}`` and data
   * - ``straddle_writes.hex``, ``straddle_targets.hex``,
       ``straddle_codes_cN.hex``, ``straddle_planes_cN.hex``
     - the same for a second table written in hold, with breakpoint 28 at
       0x2D3B and 29 at 0x8C00, and one line of targets on both sides of
       bit 14 within band 28

The files are rebuilt with ``python3 tests/cases/gen_cases.py``. The generator
is seeded, so a second run gives the same files.

Testbench
---------

The bench drives and checks all three interfaces at once.

Ring. A host queue sends 16-word packets, back to back unless a run asks for
gaps. A model of the node predicts the word that must leave ``ring_out_*`` one
ring cycle after each word arrives: the header with ``DONE`` set or ``HOP``
less one, every other word unchanged, and words 14 and 15 replaced by status
and read data when the packet is executed here. Every ring cycle is compared,
``ring_out_valid`` included, so a dropped, added or late word fails at once.
The model also knows the two-flop reset synchronizer, so it expects nothing
during a ring reset and nothing until the first start after it.

Pixels and planes. A source sends frames of ``FRAME_LINES`` lines with correct
markers and optional gaps, and a sink drives ``pln_ready`` at a chosen rate.
Half of the random targets fall near a breakpoint, at distances of up to 4096,
and the rest are uniform. For every pair taken the scoreboard solves both
pixels with its own copy of the tables and, once a 512-pixel segment is
complete, queues its 256 plane words. Every word that is offered is compared with the head of the
queue, whether or not it is taken, and a word held by ``pln_ready`` low must
not change. The scoreboard also follows the block state: pairs taken in hold
fail, pairs before the first ``pix_sof`` after run are dropped, a committed
table is checked and copied on the first pair of a frame, and markers that
disagree with the count set the expected ``FRAMING_ERROR``.

Registers. A mirror holds every value written, and ``STATUS`` is read back at
fixed points and compared bit by bit. The mirror follows ``CANDIDATES`` in the
slot tables as well. With one candidate it drops every weight write, so each
weight field of ``SHADOW`` and ``ACTIVE`` is expected to read ``0x0000``. The
expected reply to a run request comes from the mirror (check result, active
table, hold pending). Run and hold
requests carry random values in the reserved bits of ``CONTROL``. Most runs end
by reading every register back, each shadow field twice, because a read must
not change a register.

SRAM models. The bench's model of the 256 x 32 macro
(``tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v``) reports ``$error`` at
any rising clock edge where ``web0`` is low and ``csb0`` high. A real macro
could write on such an enable when it comes from an asynchronous reset, so
the level table and the maps could lose a word that they must keep. Sign-off
uses the same model in the gate-level runs. Every bench run fails the check
on the RTL before ``dfd8bf1`` (runs/r40_write_enable.rst). The 512 x 32 model has no such check, because the
plane buffers need not keep their contents through a reset.

``pix_ready`` must be low during a core reset and in hold. In the workload and
ring_reset runs, where ``pix_valid`` and ``pln_ready`` stay high, it must also
be high in every cycle of a frame. ``pln_valid`` must be low during a core
reset and whenever no word is expected.

``CANDIDATES`` is one localparam at the top of ``tb/nagoya_bps_tb.sv``. It must
match the RTL default, and the bench picks the candidate set and the case file
from it. The core clock period comes from ``+period_ns``, and the ring clock is
fixed at 40 ns. Inputs change and outputs are sampled at falling edges. Each run
has a deadline in simulated time, every wait on the ring or the pixel stream
has its own limit, and the run stops after twelve errors. The last line is
``BENCH PASS`` or ``BENCH FAIL``.

Runs
----

Every run starts from a power-up reset and programs only the tables it needs.
The breakpoints rise in steps of 512, 1024 or 2048 from a random start, and
eight levels are spread over the bands so that neighbouring bands differ. The
workload uses full tables. In each group of four levels, two have their offset
at the start of one of their bands and a gain from 512 to 16,383 that spreads
the band over the codes, one spreads the whole target range, and one has a
random 16-bit gain. The other
runs, clamps aside, use a reduced table whose estimates stay below code 64, so
that fewer map entries have to be written. The maps are written before the
level table, so a level-table write that reached a map would show in the
planes.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it checks
     - Covers
   * - ``workload``
     - Full tables, ``FRAME_LINES`` = 3, three frames with ``pix_valid`` and
       ``pln_ready`` always high. Every plane word, ``pix_ready`` high in every
       cycle of the frames, and ``FIGURE pixels_per_cycle`` measured from the
       first to the last pair taken. Then hold at a frame boundary.
     - DR6, throughput goal
   * - ``backpressure``
     - Random ``pix_valid`` gaps, random and bursty ``pln_ready``, and 3000
       cycles with ``pln_ready`` low, after which ``pix_ready`` must be low
       and no pair may have been taken in the last 500 cycles. No word lost,
       repeated or changed while stalled.
     - Throughput section (flow control)
   * - ``ring``
     - Reset values, back-to-back writes and reads that each return their own
       data, level-table and map entries of one index written in both orders,
       reserved register bits, ``HOP`` 1 to 15 passed on with ``HOP``
       less one and not executed, ``DONE`` headers passed unchanged with an
       upstream reply, each reserved header bit (``ERROR``), 20 bad addresses
       (``ERROR``), writes to read-only registers (``ERROR``), words outside a
       packet dropped, a packet cut by a start keeping the node ``BUSY``,
       shadow and schedule writes ``BUSY`` after ``COMMIT``, a failing
       committed table refusing run, reserved bits of ``CONTROL``, ``COMMIT``
       and ``STATUS_CLEAR`` without effect, a frame period above 16 bits,
       ``ACTIVE`` after a passing run, and ``BLOCK_ID``.
     - DR4, DR2 (lock)
   * - ``ring``, weight step
     - In hold with an active table and nothing committed, a non-zero value
       is written to every weight field of ``SHADOW``, after the duration in
       even slots and before it in odd ones. With ``CANDIDATES`` = 1 every
       weight write is answered ``OK``, every weight field of ``SHADOW`` and
       ``ACTIVE`` reads ``0x0000`` with ``OK``, and the durations read back as
       written. After ``COMMIT`` a write to any field, weight or duration, is
       ``BUSY`` and changes nothing. The run request that follows copies the
       durations to ``ACTIVE``, whose weights still read zero. The expected
       values are written into the step rather than taken from the mirror.
       With 2 or 3 candidates the same step expects the weights back.
     - Register map, weight fields at one candidate
   * - ``swap``
     - Frames of two lines with no gaps. A new shadow written across a frame
       start without a commit changes nothing. A commit in mid-frame takes
       effect at the next frame with shadow, schedule and ``COMMIT`` writes
       ``BUSY`` until then. A failing table at a frame start keeps the old
       table and sets ``CHECK_FAILED``. Targets of the last pair of the frame
       and of the first pairs of the next are chosen so that the two tables
       give different planes.
     - DR1, DR2
   * - ``run``
     - Run with no table, with a first table that fails on ``LOAD0 + RESET0``,
       on ``LOAD1 + RESET1``, on the frame period by one tick, on a 17-bit
       load and reset sum and on a 20-bit duration sum (all ``ERROR``, no pair
       taken). The 20-bit sum at its limit passes, and hold before any
       ``pix_sof`` stops at once. A failing table is refused with an older
       active table. Five random tables are each tried with one slot a tick
       short, with the period a tick short, and exactly at both limits (run,
       then hold). A table exactly at its limits is run while the source is
       in mid-line, so the planes start at the next frame with ``pln_sof``.
       Misplaced ``pix_eol`` and ``pix_sof`` set ``FRAMING_ERROR`` without
       moving the planes, and ``STATUS_CLEAR`` clears each sticky bit.
     - DR3
   * - ``hold``
     - Hold requested after 100 pixels of the last line of a frame. Map,
       level-table, breakpoint and ``FRAME_LINES`` writes are ``ERROR`` and run
       is ``BUSY`` while hold is pending. The block takes every pair to the end
       of the frame and no more, drains every plane word before ``STATUS``
       shows hold, and keeps ``pln_valid`` low. New maps and breakpoints are
       written in hold, and after run the next frame is exact from its first
       word with no pair dropped.
     - R1
   * - ``tables_in_run``
     - Four bursts of map and level-table reads and writes (``ERROR``, read
       data 0), breakpoint and ``FRAME_LINES`` writes (``ERROR``) and ordinary
       reads (``OK``) during frames with random flow control. The planes stay
       exact, and in hold the tables read back unchanged.
     - R5
   * - ``core_reset``
     - Core reset while a ``BLOCK_ID`` read crosses to the core (``ERROR``).
       During the reset, ``pix_ready`` and ``pln_valid`` are low, packets for
       other nodes pass, and a packet for this node is answered ``ERROR``. The
       reset is released one ring cycle before a header arrives, which is
       answered ``OK``, and every register reads its reset value. Pixels are
       offered from the first core cycle after release and are not taken. Run
       is refused with no active table, and the SRAM tables have kept their
       contents. A core reset of one ring cycle while a map write crosses is
       answered ``ERROR`` and the entry is unchanged, and a core reset while a
       breakpoint write executes leaves the breakpoint at its reset value.
       A header that arrives in core reset, with the pin released 8 ns before
       the next ring edge, is answered ``ERROR`` because the core leaves reset
       only at its second edge after that. Frames then run again on the kept
       tables.
     - DR5
   * - ``ring_reset``
     - Ring reset after word 1 of a shadow write, with the rest of the packet
       and write-like words sent during and after the reset. Words at the two
       synchronizer edges are dropped, a header at the next edge is executed,
       and the register is unchanged. A reset of three cycles after word 4,
       with the write in the core, and a reset after word 13 each leave the
       write done once, and the next packet gets its own reply. Then ring
       resets of 2 ns come at words 4 to 9 of a write, each at ten points of
       the ring cycle, with the next header at the second or third edge after
       the node leaves reset. Each write is done once and each header is
       executed. All shadow fields and other registers read back as written,
       and the planes do not lose a cycle meanwhile. The shadow fields used
       are ones that the block keeps at the configured ``CANDIDATES`` (the
       durations at one candidate).
     - DR5, R2, R4
   * - ``clamps``
     - The writes and targets of ``tests/cases``. The bench first checks that
       its own solver gives the case planes, then the block's planes are
       compared word by word over two frames of three lines with 90%
       ``pln_ready``. A second table then moves breakpoints 28 and 29 apart
       across bit 14 and bit 15, and one-line frames are compared again.
     - DR6 (clamps, near-half fractions, ties)

Results on the RTL
------------------

All ten runs pass on the RTL with ``CANDIDATES`` = 1 (the RTL default when the
bench was last run), with seeds 1 to 7 and with core periods of 10, 13.333,
17.1 and 25 ns. With the RTL default and the bench's ``CANDIDATES`` both set to
2, and then both to 3, in a scratch copy outside the repository, the ten runs
pass at seed 1 and 13.333 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Wall time (s)
   * - workload
     - pass, ``FIGURE pixels_per_cycle 2.000``
     - 0.4
   * - backpressure
     - pass
     - 0.4
   * - ring
     - pass
     - 1.1
   * - swap
     - pass
     - 0.6
   * - run
     - pass
     - 0.8
   * - hold
     - pass
     - 0.6
   * - tables_in_run
     - pass
     - 0.4
   * - core_reset
     - pass
     - 1.0
   * - ring_reset
     - pass
     - 0.6
   * - clamps
     - pass
     - 0.4

The ten runs take about 6.5 s together, and the bench builds in about 30 s.
``signoff run signoff/nagoya_bps.toml --only design,bench,mutants`` and
``--only design,bench,coverage`` pass, and ``--only mutants --seed N`` passes
for seeds 1 to 3. Over the four mutant draws the runs catch these:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 85%)
     - Control logic (bar 70%)
   * - default
     - 28 of 30
     - 19 of 20
   * - ``--seed 1``
     - 30 of 30
     - 18 of 20
   * - ``--seed 2``
     - 29 of 30
     - 19 of 20
   * - ``--seed 3``
     - 28 of 30
     - 19 of 20

Two directed steps catch mutants that the random runs miss. The second
table of the clamps run moves breakpoint 28 below 0x4000 and breakpoint 29
just above 0x8000, out of order with the rest, so band 28 covers both places
where the top carry groups of comparator 28 decide. This catches the generate
of bit 14 dropped from the group at bit 15 (``--seed 2``, number 28). Note that
this mutant shows for a target with bit 14 set against a clear bit 14 of the
breakpoint and an equal bit 15 (breakpoint 28 below 0x4000 with a target from
0x4000 to 0x7FFF, or below 0xC000 with a target above it), and not at 32,768.
The generator checks that the line holds enough targets
of both kinds in both pixels of a pair. In the core_reset run, a header now
arrives in core reset and the pin is released 8 ns before the next ring edge.
The core leaves reset only at its second edge after that, so the request must
be refused with ``ERROR``. A core reset synchronizer that is bypassed
(``--seed 1``, number 90) executes the write instead:

.. code-block:: text

   ERROR 425011.0 ns [core_reset] status word 0x0001, expected 0x0003 (packet 607 word 14, address 0x200b)

The second table fails on its first plane word with comparator 28 cut:

.. code-block:: text

   ERROR 381955.4 ns [clamps] plane word 6144 (segment 0, plane 0, word 0): got sof 1 eol 0 plane 0 data c3898a492084608a, expected sof 1 eol 0 plane 0 data c3818a4100044008

The weight step of the ring run was seen to fail on three changes to a
scratch copy of ``bps_regs.v`` at one candidate. These ran in a scratch bench
that writes only durations before the step, because the earlier steps of the
ring run touch the weight fields too and would otherwise fail first.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Change
     - First error of the weight step
   * - Weights kept at every setting (``FIELDS`` = 5)
     - ``read data 0xce4b, expected 0x0000 (packet 108 word 15, address 0x0201)``
   * - ``COMMITTED`` locks only ``DURATION``
     - ``status word 0x0001, expected 0x0002 (packet 254 word 14, address 0x0201)``
   * - Weight fields not writable
     - ``status word 0x0003, expected 0x0001 (packet 28 word 14, address 0x0201)``

The remaining survivors cannot be told apart at the ports with the specified
clocks (core 75 MHz, ring 25 MHz), for the reasons below. The default draw
leaves 9, 20 and 104, the same three as before the weight change.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Draw, number
     - Place and change
     - Why no run catches it
   * - default 9
     - ``bps_ring_bridge.v:70``, ``keep_reply`` without ``req_seen``
     - The bridge sends a one-cycle ``ack`` for a request whose ``req`` was
       dropped by a ring reset, when ``reg_done`` comes at the third or fourth
       core edge after the reset (``req_seen`` already low, ``ring_ready``
       still high). It then returns to ``WAIT_LOW`` with the same reply
       registers, so the pulse is the only difference. The pulse ends within
       five core cycles (67 ns) of the reset, while the node is held in reset
       until the second ring edge after ``ring_rst_n`` rises and samples
       ``ack`` one ring cycle after that, at least 80 ns after the reset. It
       would show only with a core period above 16 ns.
   * - default 20, seed 2 number 15
     - ``bps_sync2.v:11``, ``u_ring_node.u_ack_sync.meta`` without reset
     - The first stage matters only if ``ack`` is still high at the ring edge
       that releases the node from reset. After a ring reset drops ``req``,
       ``ack`` falls within three core cycles, and that edge comes more than
       one ring cycle after the reset. Three core cycles at 75 MHz are exactly
       one ring cycle, so the window is empty (the bench's 13.333 ns leaves it
       1 ps short). Unlike the other two, this has no margin. A core clock
       slower than a third of the ring clock opens the window for ring reset
       pulses shorter than three core cycles less 40 ns.
   * - default 104, seed 3 number 95
     - ``bps_ring_bridge.v:113``, load of ``ack_status`` and ``ack_rdata``
       inverted (104) or in every cycle (95)
     - The reply registers take their value one core cycle after ``ack``
       rises, or all the time. ``reg_status`` and ``reg_rdata`` hold until the
       next access, which cannot start before the handshake is idle, and the
       node takes the reply at the third ring edge after ``ack`` rises, more
       than 80 ns later.
   * - seed 2 number 90
     - ``bps_ring_bridge.v:108``, ``reg_wdata`` loaded in every cycle except
       the start
     - ``req_wdata`` is loaded at word 2 of the packet, a ring cycle before
       ``req`` rises, and held until the handshake is idle, so ``bps_regs``
       sees the same data.
   * - seed 1 number 91
     - ``bps_ring_bridge.v:72``, ``reg_req`` without reset
     - ``reg_req`` can stay high until the first core edge of a core reset.
       Every register that it enables in ``bps_regs`` has an asynchronous
       reset, and the flip-flops without one are used only under ``tbl_req``
       or ``quick_done``, which are held in reset. The reset spans at least
       two core edges, so ``reg_req`` is low again at release.
   * - seed 1 number 105
     - ``bps_plane_buffer.v:79``, ``slot_sof[2]`` never loaded
     - In the RTL slot 2 is only ever loaded with 0. Frames are whole
       2048-pixel lines and the input stage stops only at a frame boundary,
       so the first segment of every frame lands in slot 0.
   * - seed 3 number 7
     - ``bps_clock_gate.v:9``, clock of the gate of FIFO entry 4 inverted
     - The entry loads at the falling edge instead of the next rising edge,
       with the same data, because the enable and ``push_data`` come from
       flip-flops. The credits keep the entry free of unread pairs when it is
       written, and ``head_valid`` is low while the FIFO is empty.
   * - seed 3 number 17
     - ``bps_lane.v:41``, ``u_lane1.valid_pipe`` without reset
     - Lane 1's ``pair_valid`` is not connected, and its ``valid_pipe`` only
       starts port 1 reads of the level and map SRAMs. After a core reset the
       stale bits cause a few reads in the first nine cycles, when no pair is
       in the lanes, and every later pair reads its own data.

The 2 ns ring resets at the end of the ring_reset run were added to test the
reasons given for 9, 20 and 104 (95 has the same reason as 104). We wrote the
three mutants by hand into scratch copies of the RTL outside the repository
and ran the ring_reset run at several core periods. At 75 MHz none is caught,
as argued above. With slower core clocks the resets catch 9 and 20, while 104
passes at every period tried.

.. list-table::
   :header-rows: 1

   * - Core period (ns)
     - 9
     - 20
     - 104
   * - 10
     - pass
     - pass
     - pass
   * - 13.333, seeds 1 to 7
     - pass
     - pass
     - pass
   * - 17.1
     - pass
     - **fail**
     - pass
   * - 25
     - **fail**
     - **fail**
     - pass

In both failures the stale ``ack`` keeps the node's handshake busy, so the
header after the reset (at the second edge for 20, at the third for 9) is
answered ``BUSY``:

.. code-block:: text

   20 at 17.1 ns:  ERROR 205731.0 ns [ring_reset] status word 0x0002, expected 0x0001 (packet 325 word 14, address 0x0230)
   9 at 25 ns:     ERROR 167771.0 ns [ring_reset] status word 0x0002, expected 0x0001 (packet 250 word 14, address 0x0230)

Mutant 20 was not caught at 13.4, 13.6, 14, 14.5 or 15 ns, and mutant 9 not
at 16.5, 18, 20 or 22 ns. The windows there are a few nanoseconds wide and
the 120 resets of the run do not land in them. The sign-off runs the bench at
13.333 ns only, so 9, 20 and 104 stay survivors there.

Our own scripts
---------------

``scripts/latency_probe.sh [limit]`` builds its own simulation of the whole
design (``tb/latency_probe_tb.sv``) with Verilator. It runs one-line frames
with random gaps and 75% ``pln_ready``, enters run in mid-line, and swaps a
passing and then a failing table at frame starts. For every pair taken on the
pixel port it checks that ``dut.t0_valid`` rises in the next cycle, then
counts the cycles to the matching ``dut.pair_valid`` and fails if any pair
exceeds the limit (11 by default), if a pair never arrives or if fewer than
five frame-start pairs were measured. On the RTL it measures 6,149 pairs,
seven of them frame starts, all at 10 cycles.

It was seen to fail with a limit below the design's latency:

.. code-block:: text

   $ scripts/latency_probe.sh 9
   probe: pair registered 10 cycles after its transfer, limit 9
   probe: 6149 pairs (7 frame starts), latency 10 to 10 cycles, limit 9
   latency_probe: FAIL (limit 9)

``scripts/fourstate_check.sh [input]`` runs a short four-state simulation of
the RTL in Icarus (``tb/fourstate_tb.v``). Both resets are asserted with every
input defined, and from the third ring cycle of reset on, ``pix_ready``,
``pln_valid``, ``pln_sof``, ``pln_eol``, ``pln_plane``, ``ring_out_valid``,
``ring_out_start`` and ``scan_out`` must never be X or Z. The run goes on
through ring packets, run, one line of pixels with its planes, and each reset
alone. The SRAMs start unknown, as on silicon. On the RTL it passes over 1,919
core and 640 ring cycles, in about a minute.

An optional argument names one input that is left unknown. It was seen to fail
with ``core_rst_n`` never driven:

.. code-block:: text

   $ scripts/fourstate_check.sh core_rst_n
   fourstate: 106.7 ns pix_ready x pln_valid x pln_sof x pln_eol x pln_plane xxxxx scan_out 000000000
   ...
   fourstate: 16643 core and 5548 ring cycles checked, 16636 with an unknown control output
   fourstate_check: FAIL

Note that an unknown ``ring_in_valid`` or ``pln_ready`` did not reach a
control output on this RTL, because the node drops words until a start and
Verilog ``if`` statements take an unknown condition as false. Both scripts
exit with a non-zero status on failure.

Layout checks
-------------

The layout scripts run from make on the build's databases. Each exits with a
non-zero status on failure and was seen to fail on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Target and script
     - Judges
     - Seen to fail
   * - ``make check_grade``, ``scripts/check_grade.tcl``
     - every mode's SDC, as OpenSTA reads it, carries the grade's derates,
       clock transition and uncertainty
     - a copy of the constraints with a late cell derate of 1.05:
       ``FAIL func cell derate, late missing (at least 1.113)``
   * - ``make check_floorplan``, ``scripts/check_floorplan.tcl``
     - starting utilization, macro spacing and halos, channel blockages,
       scan cells, signal layer setting
     - the final netlist in place of the synthesized one:
       ``FAIL utilization 0.00% (target 46% within 1 point)``
   * - ``make scan_shift_final``, ``scripts/scan_shift_check.sh``
     - a pattern shifted through each of the nine chains of the final
       netlist arrives intact after the chain's length
     - a chain report with chain 8 one flip-flop short:
       ``scan shift: failed on 1 of 9 chains``
   * - ``make clock_latency_routed``, ``scripts/clock_latency.tcl``
     - insertion delay (3.5 ns) and skew (0.6 ns) over every register and
       SRAM clock pin, slow corner with aging, extracted parasitics
     - fails on the routed block itself (runs/r07_first_route.rst,
       runs/r09_full_pass.rst)
   * - ``make clock_routes``, ``scripts/clock_routes.tcl``
     - every trunk segment on met4 or met5 at twice minimum width, pin
       access aside
     - fails on the routed block itself (r07, r09)
   * - ``make signal_layers``, ``scripts/signal_layers.tcl``
     - no signal wire above met4
     - a trial route in which the antenna rounds put seven nets on met5
       (r07)

Readings of the interface
-------------------------

Where the interface leaves room, the bench takes these readings:

* Word 15 is ``0x0000`` in every reply other than an ``OK`` read.
* The first ring edge after a ring reset is the third edge after
  ``ring_rst_n`` rises, after the two synchronizer flip-flops. The bench sends
  only non-start words at the first two edges, which every reading drops.
* A packet whose header arrives one ring cycle after ``core_rst_n`` rises
  raises its request after the core reset has ended and must be answered
  ``OK``.
* A hold request at a frame boundary, or before the first ``pix_sof``, stops
  the block at once. ``RUNNING`` is not judged while hold is pending.
* The shadow table keeps its contents after a commit is used or dropped.
* "One pair in every cycle of a frame" holds across line and frame
  boundaries.

Not covered
-----------

With ``CANDIDATES`` = 1 the block keeps no weights and the code is the rounded
estimate, so the active table never shows in the planes. The swap run then
checks the frame-start swap only through ``STATUS`` and the durations read
from ``ACTIVE``, and the exact pair at which the table changes is not seen at
the ports. The distinguishing targets come back as soon as ``CANDIDATES`` is 2
or 3. At those settings the bench, weight step included, has been run only in
a scratch copy, at seed 1 and 13.333 ns.

Frames use 2 or 3 lines, so high bits of the line count are not exercised at
1080 lines. The bench does not show that ``pix_ready`` is independent of
``pix_valid``, and it does not judge ``ring_out_word`` or the plane outputs
while their valid is low, because the interface does not define them there.
``test_mode`` and the scan ports are held low.

Simulator notes
---------------

The bench is written for Verilator 5 with ``--binary --timing``. Its tasks are
static methods of a chain of classes (``bench_ring`` to ``bench_runs_d``),
because a class method is compiled once while a module task is copied into
every caller. DUT inputs and reset pins are written only by module-level
processes, since logic that reads an input written inside a class method is
not woken. Verilator 5.046 also loses a task's local variable that is written
in a loop that waits and is read only after the loop, so such values are kept
in module variables or read inside the loop.
