Nagoya-BPS specification
========================

Nagoya-BPS is the bit-plane co-scheduler of one color channel in a
dual-modulation cinema projector formatter. It takes linear 16-bit target
pixels, two per clock, and chooses for each pixel a premodulator level and a
primary code whose combined light under the programmed slot table comes
closest to the target. The chosen codes are turned into bit planes for the two
DMDs (2048 x 1080 mirrors each), buffered one line deep and streamed to the
formatter's DRAM writer. The formatter carries three instances, one per color.

The block is one flat level, ``nagoya_bps``, in sky130hd with sky130 SRAM
macros. It runs at 75 MHz and is signed off at ss, 1.60 V, 100 C with the
long-life grade applied. What is visible at the ports and registers is in
the interface document (doc/interface.rst). This document covers the
structure behind it, the budgets and the physical plan.

Function
--------

A frame of 2048 x 1080 pixels at two pixels per clock takes 1,105,920 cycles,
or 14.75 ms at 13.333 ns. A 60 frames/s source leaves 16.67 ms, so the block
has 12% headroom over the frame rate.

Each pixel is solved in four steps. The target is compared against 32
breakpoints, and the highest breakpoint met gives the 8-bit premodulator level
``p``. The level table gives a reciprocal gain and an offset for ``p``, from
which the primary code is estimated to half a code. The nearest primary codes
are then scored against the slot table's light model, and the closest wins.
The slot table holds 16 PWM slots shared by both DMDs. As in the PWM section
of "High Definition Display System Based on Digital Micromirror Device"
(section 4, Data Formatting and Display), the host programs the lower slots
binary-weighted, and splits the upper weights into equal slots to avoid
transition flashes. The code-to-slot maps turn a code into the slots in which
its mirror is on.

Example. An 8-bit code fills the 16 slots when bits 0 to 3 each have a slot
of their own (1, 2, 4 and 8 ticks), bit 4 is split into two slots of 8, bit 5
into two of 16, bit 6 into four of 16 and bit 7 into four of 32. Every slot
of a split bit is on when that bit is set, so code 37 (bits 0, 2 and 5) has
slots 0, 2, 6 and 7 on, and its map entry holds ``0x00C5`` in the primary
half. The same table serves the premodulator, whose level selects a slot
vector from the premodulator half.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - Input stage
     - ``bps_input``
     - core
     - Pixel port, credit count, frame and line count, drop until frame
       start, hold at frame end
   * - Solver lanes (two)
     - ``bps_lane``
     - core
     - Breakpoint compare, level select, estimate multiplier, candidate codes,
       ``CANDIDATES`` scorers, pick
   * - Solver memories
     - ``bps_solver_mem``
     - core
     - Level table, ``CANDIDATES`` + 1 map copies, host port in hold
   * - Registers and tables
     - ``bps_regs``
     - core
     - Register decode, hold and run control, breakpoints, slot table
       (shadow, commit, active), DMD times, frame period
   * - Schedule checker
     - ``bps_sched_check``
     - core
     - Slot durations against plane-load and reset times, table total
       against the frame period
   * - Back end
     - ``bps_backend``
     - core
     - Code-pair FIFO, transposer, plane buffer, output stage
   * - Ring node
     - ``bps_ring_node``
     - ring
     - Packet decode and forwarding, request holding register
   * - Ring bridge
     - ``bps_ring_bridge``
     - core
     - Four-phase handshake, core side
   * - Wrappers
     - ``bps_sram_*``, ``bps_clock_gate``, ``bps_sync2``,
       ``bps_reset_sync``
     -
     - SRAM macros, clock gate cells, synchronizers

Size
~~~~

The number of candidate codes scored per lane, ``CANDIDATES``, sets most of
the size, and the customer accepts 1 to 3. It was chosen after the first
synthesis as the setting whose flat netlist comes nearest 35,000 cells. The
counts below are from the flow's own synthesis (runs/r02_sizing.rst).

.. list-table::
   :header-rows: 1

   * - ``CANDIDATES``
     - Flat netlist cells
     - SRAM macros
   * - 1
     - 27,530 (32,270 with the weights stored, r23)
     - 7
   * - 2
     - 46,358
     - 8
   * - 3
     - 54,084
     - 9

``CANDIDATES`` is therefore 1. Each lane reads the rounded estimate ``r`` and
no candidate needs a score, so the lanes carry no scorers and the slot
table stores no weights. Its weight fields take writes without effect and
read as zero (interface document, Register map). Storing them anyway would
have cost 2,048 flip-flops and their read-back multiplexers, 4,740 cells of
the flat netlist, with no effect on any output but read-back. Without them
the flat netlist has 27,530 cells (runs/r27_outline.rst), and 1 is still the
setting nearest 35,000. The units came out larger than planned, mainly the
lanes' 32 breakpoint comparators (about 6,600 cells per lane in the
hierarchical count) and the transposer (7,800 cells against 6,600).

.. list-table:: Cells by unit at ``CANDIDATES`` = 1 (hierarchical count, r27)
   :header-rows: 1

   * - Unit
     - Cells
   * - Solver lanes (two)
     - 19,242
   * - Registers, tables and checker
     - 5,550
   * - Transposer
     - 7,758
   * - Code-pair FIFO
     - 2,253
   * - Output stage
     - 1,005
   * - Ring node and bridge
     - 612
   * - Plane buffer control
     - 350
   * - Input stage
     - 255
   * - Solver memories
     - 242
   * - Reset synchronizers and top-level glue
     - 11
   * - Total before flattening
     - 37,278

Flat synthesis shares logic between the units, so the flat netlist is
smaller than the sum of the units.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Instances
     - Ports
   * - Level table, 256 x 32
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 1
     - port 0 lane 0 (host in hold), port 1 lane 1
   * - Premodulator map copy, 256 x 32
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 1
     - port 0 lane 0 (host in hold), port 1 lane 1
   * - Candidate map copy, 256 x 32
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``CANDIDATES`` (1)
     - port 0 lane 0, port 1 lane 1 (host writes on port 0 in hold)
   * - Plane buffer, 512 x 32
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 4
     - port 0 write, port 1 read

The map copies hold identical contents, because each lane reads the map once
for its premodulator level and once for each candidate in every cycle, and a
macro has only two ports. A host write goes to port 0 of every copy at once.
With one candidate per lane the two candidate reads share copy 1, lane 0 on
port 0 and lane 1 on port 1. The kit gives only a typical Liberty view of these macros,
so every timing figure that depends on them is an estimate.

Pipeline
--------

Edge t0 is the clock edge at which a pixel pair is transferred on the input
port. The lanes never stall, so every pair takes the same path.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered result
   * - t0
     - Input pair and frame-start tag
   * - t1
     - 32 breakpoint comparisons
   * - t2
     - Premodulator level ``p``, which drives the level-table and
       premodulator-map addresses
   * - t3
     - SRAMs latch ``p``
   * - t4
     - Gain, offset and premodulator slot vector captured
   * - t5
     - ``(T - O) x G`` partial products, compressed to carry-save form
   * - t6
     - Product, clamped, and the candidate codes
   * - t7
     - Map SRAMs latch the candidate codes
   * - t8
     - Candidate primary slot vectors captured
   * - t9
     - Per-slot weight select, with the 16 weights and minus the target
       compressed to two carry-save rows per candidate (with one candidate,
       a plain register stage)
   * - t10
     - One carry-propagate add per candidate, absolute value, compare and
       pick: the code pair

The latency from pixel to code pair is 10 cycles against a limit of 11. The
spare cycle is kept for one timing fix after placement.

Each stage is planned at 8 ns of slow-corner cell and wire delay before
derate. The ceiling is derived from the period:

.. code-block:: text

   13.333 ns period
   - 0.400 ns setup uncertainty
   - 1.300 ns clock-to-output and setup (scan flop, ss corner)
   = 11.633 ns, divided by the 1.113 late derate = 10.45 ns

The SRAMs register address and control at the rising edge and drive read data
after the following falling edge, at about 6.7 ns plus the macro's own delay.
Read data is captured at the next rising edge with no logic in between.

Frame-start table swap
~~~~~~~~~~~~~~~~~~~~~~

The input stage tags the first pair of a frame. If the shadow slot table is
committed when the tagged pair is taken, the schedule checker tests it while
the pair moves from t0 to t8, and a passing table is loaded into the active
table at edge t8. The tagged pair therefore selects its weights from the new
table at t9, and the pair ahead of it from the old one. Every pixel of a frame
is scored with one table, and no pair waits.

Back end
~~~~~~~~

The code pairs' slot vectors (64 bits for a pair) enter a 16-entry FIFO. The
transposer has two corner-turn banks of 64 pixels by 32 planes. One bank fills
at two pixels per cycle for 32 cycles while the other drains one 64-bit plane
word per cycle into the plane buffer. The plane buffer holds four segments of
512 pixels, one line, in two banks of two macros (64-bit words). A segment is
read only when complete and is written again only after it has been read
out, so a read and a write never meet on one address. The output stage streams
each segment plane by plane, eight words per plane.

Input, transposer, plane buffer and output all move one 64-bit word per clock,
so any bubble costs throughput directly. The input stage counts the pairs in
the lanes and the FIFO and keeps ``pix_ready`` low unless the FIFO has a place
for every one of them and for the next pair.

Control
-------

The register ring is a daisy chain of 16-bit words on ``ring_clk``. The packet
format and the reply slot are derived in the interface document. A request
crosses to ``core_clk`` by a four-phase handshake through two-flop
synchronizers, with its address and data held in the ring domain until the
handshake returns to idle. The core side takes the ring's reset through a
two-flop synchronizer and two more flip-flops and uses it only as a
synchronous clear, so a ring reset never disturbs a core register in its
setup window. The ring node takes the core's reset through a two-flop
synchronizer and uses it as a condition of its handshake, so it raises no
request while it sees the core in reset. After a core reset the bridge
ignores a request until it has seen the request low.

Hold and run, the commit rule and the check are given in the interface
document. Hold takes effect only at the end of a frame, after a full drain,
so a partial segment can never shift a later frame.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Sinks
   * - ``core_clk``
     - 13.333 ns
     - southwest corner pin
     - every core flip-flop, SRAM clock pins
   * - ``ring_clk``
     - 40 ns, asynchronous
     - south edge pin
     - ring node (about 90 flip-flops)
   * - scan shift
     - 50 ns on both
     - same pins
     - chains 0 to 7 on ``core_clk``, chain 8 on ``ring_clk``

The clock enters at the southwest corner. A designed trunk runs north along
the west channel on met4 and east along the band's centre line on met5 as a
spine, with met4 ribs north and south through the band and through the macro
gaps. The tree builder makes only the leaf levels below the rib taps, and its
own root and branch buffers are taken out again (flow/clock_trunk.tcl,
flow/cts.tcl). Every sink is exactly six stages from the pin: the root, one
of two spine drivers, a spine tap, a rib tap, then either a leaf buffer and
the clock gate, or a matching buffer (clkbuf_8, standing in for the gate's
delay) and a leaf buffer. Each SRAM clock pin has a leaf buffer of its own.
The root's net climbs the west channel on met4 and runs east in the next
met5 gap south of the spine to the two spine drivers, which stand just east
of the rib nearest the spine's midpoint (x = 1,376 um) and drive the west
and east halves of the spine.

The root and the spine drivers are clkinv_16 cells, not the clkbuf_16 of
the first plan. Up to r32 a trunk repeater at the spine's west end drove the
whole spine. A clkbuf_16 driving the 2.5 mm spine gave a
0.78 ns transition, over the 0.5 ns clock limit, and 0.9 ns of delay, where
the inverter pair gave 0.36 ns and 0.45 ns on placement estimates. On r23's
extracted wires the repeater's output reaches 0.492 ns and the pair takes
0.851 ns, because the routed spine carries 345 fF. About 8 fF more would
break the limit, so the spine's load (wire and tap pins) must stay under
about 340 fF. Routed, it came to about 0.52 pF and 0.547 ns in r28. Cutting
the spine in two, with a second repeater that the riser feeds, did not
serve (runs/r30_spine_cut.rst). The routed trunk carries about 0.23 fF/um,
so riser and spine together, about 3.2 mm, leave one of the three drivers
over 0.4 pF wherever the cut falls. The spine drawn in r25 carried
0.378 pF of wire, which with its 17 clkbuf_16 tap pins (0.13 pF) still
comes to about 0.5 pF. Closing it needs both a drawn spine and smaller spine
taps, or a seventh stage, which the insertion delay limit leaves little
room for. Driving the spine from its middle on two clkbuf_16 cells, fed by
the repeater, added a seventh stage that cost 0.66 ns and took the latest
sink to 3.519 ns after the route trim (runs/r33_spine_middle.rst). The
present split drops the trunk repeater, so the root drives riser and feed
(about 0.32 pF of wire in r33) and two clkinv_16 inputs, and each spine
driver one half (0.21 and 0.31 pF in r33). Routed and extracted, the root
carries 0.40 pF and the spine halves 0.20 and 0.31 pF. After the route
trim every sink was at 2.895 to 3.399 ns in r34, and the worst clock pin
was the east spine driver's input at 0.500 ns, exactly at the limit
(runs/r34_spine_inverters.rst). The router had left 111 um of the riser on
met2 and 60 um of the east half on met3, which add resistance in front of
the spine drivers. The route stage now keeps the spine's met5 gap for the
spine, turning another trunk net's met5 guide there into met4 with met5 in
the next gap, and a spine pin's guide stack offers met1 to met3 only
within one global routing cell of the pin. Since r36 the riser and both
halves lie on met4 and met5 from end to end. In r44 every sink is at 2.843
to 3.392 ns, and the worst clock pin is a matching buffer's input at
0.448 ns (runs/r44_release.rst).

The 308 clock gates of the RTL are cloned so that each copy drives at most
six registers within 80 um, because an sdlclkp_4 keeps the 150 ps typical
clock-pin transition only up to about 47 fF. A leaf buffer is placed at the
centre of its registers. A trim after the tree resizes the early taps and
buffers to slow them without moving the latest sink. Placement parasitics underestimate the routed clock nets by
a factor of 1.3 to 2.4, so after the detailed route and its antenna rounds
the clock buffers are sized once more on extracted wires
(flow/route_trim.tcl), in two rounds and with clkbuf_1 and the clkdlybuf4s
delay buffers available, to bring every sink into a window of 2.9 to
3.4 ns. Every clock net above the leaf buffers carries a non-default rule
of twice minimum width and spacing (met4 0.60 um and 0.60 um, met5 3.20 um and 3.20 um) and is routed on met4 and met5 only.
The targets at the slow corner with aging are an insertion delay of at most
3.5 ns and a skew of at most 0.6 ns over flip-flops and macro clock pins.

The router does not keep the trunk on met4 and met5 by itself. Up to r23 it
left 455 of 4,873 trunk segments on met1 to met3, mostly short hops between
a buffer pin and the nearest trunk wire, even with the trunk routed alone
(runs/r19_trunk_alone.rst), and r44 left 200 of 3,919. The detailed
router's search gives leaving the guides no cost, so guides do not hold
the trunk, and only a closed layer does. Routed first and alone with met1
to met3 closed to it by routing obstructions everywhere except windows of
3 um round its pins, and with every cell on a trunk net clear of the met4
straps, the trunk left 1 of 3,568 segments off the rule and no router
violation. The windows are much smaller than the two global routing cells
(13.8 um) that the clock-route report counts as pin access, because a run
may cross from one pin's window into another's. The signal nets must then
be routed with the trunk's place held, which obstructions grown by the
rule's extra spacing (0.3 um on met4, 1.6 um on met5) do, and the trunk
nets whose cells the trim resizes must be routed again at the end with
every other net held. That flow is not in this repository, because its
first run had not finished
(runs/r39_trunk_windows.rst). Before it, routing the trunk first with
met4 and met5 as its only layers left every segment on the rule, but the
main detailed route routed much of it again with every layer open
(runs/r38_trunk_first_two_sessions.rst), and a trunk drawn by script left
35 of 2,358 segments off the rule at its first detailed route
(runs/r29_drawn_trunk_flow.rst). The drawing procedures stay in the
history (``flow/trunk_draw.tcl`` at commit ``19c70be``).

Floorplan
---------

The logic lies in a band that runs west to east in data-flow order, between a
row of macros along the north edge and one along the south edge. The level
table and the premodulator map copy are read by both lanes in the same stage,
so they stand as an island pair in the west part of the band, with lane 0
passing north of them and lane 1 south. The candidate map copy of lane 0 sits
in the north row beside plane bank 0, and the other copies in the south row
beside plane bank 1. Macros are at least 60 um apart. The plane buffers face
their write ports to the band, where the transposer sits, and their read ports
to the die edge, where the edge channels run east to the output stage.

The macro rows stand 69.0 um in from the core's north and south edges, and
the strip of rows between a macro row and the core edge holds the buffers and
capture flip-flops of the read ports that face outward. A read-data output
of these macros may drive only 27.56 fF, which is under 180 um of met2 or
met3 wire at about 0.15 fF/um, so its first buffer must stand beside the
pin. The strip depth is set by two rules. Outside the 10 um macro halo it
must hold a whole met5 strap of each supply, so that both reach the strip's
met4 straps. With the straps alternating every 27.2 um (see Power) that
takes one full pitch and a strap, 54.4 + 1.6 = 56.0 um. It must also be a
whole number of global routing cells (6.9 um), so that the macro edges keep
their offsets from the global grid. Ten cells (69.0 um) give 59.0 um and 21
rows outside the halo.

The die is the core plus a margin that holds only the pins and the met5
strap ends, so the outline carries the cells and macros at close to the
46% of the core. The bottom margin is the first whole row at or above
10 um that puts the south plane buffers' tops 0.8 to 1.5 um above a global
routing cell boundary, and the sides take 1.5 times it, so that the die
keeps the core's aspect. The wires that ran along the die edge in the
earlier 81.6 um and 122.4 um margins now run over the strips. In r23 at
most 14 nets crossed any cut of the south margin, none the north margin and
22 the east margin, against about 80 met3 tracks over a strip and the
east rows of the output stage.

.. list-table:: Outline at the frozen netlist (r27)
   :header-rows: 1

   * - Item
     - Value
   * - Cells and macros of the synthesized netlist
     - 1.989 mm2 (0.279 mm2 of cells)
   * - Core
     - 2,543.80 x 1,700.00 um (4.324 mm2), 46.0% starting utilization
   * - Core origin
     - (28.52, 19.04) um
   * - Die
     - 2,600.84 x 1,738.08 um (4.521 mm2), 44.0% of it cells and macros
   * - Band between the macro rows
     - 729 um high

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - pixel stream, ``core_rst_n`` at the south end
   * - east
     - plane stream
   * - south
     - register ring, ``ring_clk``
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - southwest corner
     - ``core_clk``

The outline is a 1.5:1 rectangle sized for 46% starting utilization,
counted as OpenROAD's ``initialize_floorplan`` counts it (cells of the
synthesized netlist plus macros, over the core area).

Power
-----

The grid uses met1 rails, met4 vertical straps (1.6 um, every 13.57 um,
alternating between the supplies) and met5 horizontal straps (1.6 um, every
27.2 um, alternating). The macros' met4 supply pins are crossed by the met5
straps. The block is fed at the west and east ends of its met5 straps, where
the formatter's grid joins it, and the static IR-drop run is fed there. The
limit is 2.5% of the supply per rail, with 4 mW per 256 x 32 macro and 6 mW
per 512 x 32 macro.

That 2.5% is shared with the formatter's grid, because the drops of the two
levels add. The block takes at most 1.0% and leaves 1.5% to the parent. The
met5 pitch is derived from that share. With met5 straps every 13.6 um, r23
measured 0.36% on VPWR and 0.35% on VGND. Most of the drop builds up along
the met5 straps from the fed ends toward the middle, and each strap carries
the current of the stripe of core that it serves, so the drop grows about
in proportion to the strap pitch. Doubling the pitch to 27.2 um gives about
0.72%, and three times would reach about 1.08%, over the share. The doubled
pitch leaves 25.6 um between neighbouring straps. A trunk wire of 3.2 um with
3.2 um spacing needs 9.6 um, so every gap can hold a trunk wire with a
window of 16 um for its centre, or two wires side by side, along the spine
and any met5 branch. The strap offset puts one gap on the band's centre
line for the spine.

Long-life grade
---------------

The grade is applied by one script (``flow/grade.tcl``) to the installed kit.
It writes run-time copies of the SRAM Liberty without its 0.04 ns pin
transition limit, of the SRAM LEF with antenna gate area, and of the cell
LEF without the gate area on the antenna diode's pin, and defines the clock
trunk rule. The same Liberty copy holds the SRAM read data pins to 60%
of their 27.56 fF load limit. That is a flow margin rather than part of the
grade. A read net leaves the macro's pin side and turns along the edge
channel, and in r28 one came out at 28.49 fF after repair had left it under
80% of the limit on its global route. Sign-off reads the kit's view with
the full limit. Every SDC carries the grade's timing part in every mode and
corner: a late cell derate of 1.05 x 1.06 = 1.113 on top of an early 0.95
(1.10 x 1.06 and 0.90 on the typical-only SRAMs), net derates of 5% both
ways, a maximum transition of 0.75 ns on data and 0.5 ns on clock paths, and
clock uncertainty of 0.4 ns for setup and 0.05 ns for hold.

The LEF copies carry the antenna values that the repair and the checks
need. Every SRAM input pin gets an assumed gate area of 0.06 um2, since the
kit's SRAM LEF has no antenna values at all. The kit's cell LEF gives the pin of ``sky130_fd_sc_hd__diode_2`` a
gate area of 0.4347 um2, equal to its diffusion, although a diode has no
gate. OpenROAD's antenna check and repair would add that area to the gates
of every net that carries a diode, and a scan input (0.159 um2) with one
diode would be judged at about a quarter of its side-area ratio. The copy
keeps the diffusion and drops the gate area. It would also give 0.06 um2
to any input pin of a cell without a gate area, but every input pin of the
kit's cells has one.

Test
----

The design has full scan with clock gating. Chains 0 to 7 hold the
``core_clk`` flip-flops and chain 8 the ``ring_clk`` ones, so no chain changes
clock. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells with their test
enable on ``test_mode``. Reset synchronizers are bypassed while ``test_mode``
is high. No chain ends on a synchronizer's first stage. The scan ports are
declared in the RTL and tied off until the chains are stitched in the flow.

Sign-off
--------

The sign-off command checks the design against the specification's limits
(signoff/nagoya_bps.limits.toml). The project's own scripts measure what it
does not: latency by a probe on the code-pair register, insertion delay and
skew over all sinks, starting utilization, signal layers, the clock-route
report, scan shift through every chain, aged timing with the clock transition
limit, and the four-state reset check.

RTL freeze
----------

The RTL was frozen at commit ``d464ba4``. The first full sign-off run on
the routed block found nothing in the RTL to change: the bench, gate-level
simulation, equivalence, structure and crossing checks passed. A later
change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, and is recorded in ``runs/runs.rst`` with that reason.

Two changes have been made since. At commit ``08a3537`` the slot table's
weight fields are stored only where ``CANDIDATES`` is above 1, because at one
candidate they fed nothing but read-back (review finding R11), and r27 is the
first run on it. At commit ``dfd8bf1`` the port-0 write enable of the level
table and of every map copy takes the host's table request as well as
``tbl_write``, because a core reset in run could raise it with no request
(review finding R25, and the bench's SRAM model check, which fails on the
earlier RTL). The RTL is frozen again there, and r40 is the first run on it.
