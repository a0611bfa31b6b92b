Nagoya-BPS design review
========================

The plan was reviewed against the requirements before design work. Each
finding below was worked through as a concrete case, and the plan was changed
as the fix column says. A second set of cases (R1 to R5) was raised on the
plan later and is handled the same way, R6 and R7 on the floorplan change
that followed the first full pass, R8 to R15 on the routed block of r23
before closure, R16 to R24 on the plan changed for closure (outline,
power grid, drawn trunk and weight table), R25 and R26 on two defects of
release 1.4 (SRAM write enables, ECO margins), and R27 on a defect of
release 1.5 (antenna ratios). The test or run named in the last
column covers the finding. Bench runs are those of ``tb/nagoya_bps_tb.sv``
(doc/verification.rst), and scripts are the project's own.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - ``pix_ready`` is registered, so the frame-start pair is always taken
       before it can be seen. Stalling it until the lanes emptied and the
       table was checked put its code pair 20 to 37 cycles after t0, over
       the 11-cycle limit.
     - requirement
     - No stall. A frame-start tag travels with the pair, the check runs
       from t0 to t8, and a passing table is loaded at edge t8.
     - Latency probe on every pair, frame starts included; bench run
       ``swap`` (last pair of a frame on the old table, first of the next on
       the new one)
   * - DR2
     - A frame start during an 80-write shadow update, or a write during the
       check, activated a table that was never written whole or never
       checked.
     - requirement
     - Commit bit. Only a committed shadow is checked, and shadow writes are
       answered busy from commit until the table is used or dropped.
     - Bench run ``swap`` (writes after commit, frame start during an
       update)
   * - DR3
     - After reset there is no old table, so a failing first table left a
       frame scored with zero weights. New maps could be paired with an old
       table after the new one failed. Run could start in mid-line.
     - requirement
     - Run is refused unless a table has passed, and a committed table that
       fails refuses it. On entering run, pairs are dropped until a
       ``pix_sof``.
     - Bench run ``run`` (failing first table, run set in mid-line)
   * - DR4
     - The core answers three to five ring cycles after the request words
       have left the node, so read data and status had no word to go into.
     - requirement
     - 16-word packets with the reply in words 14 and 15, derived from the
       worst round trip. A packet for a busy node is answered busy.
     - Bench run ``ring`` (back-to-back packets, each read returning its own
       data)
   * - DR5
     - With a toggle handshake a core reset re-ran the held request, and a
       ring reset raised a request that was never sent.
     - requirement
     - Four-phase handshake cleared by either reset, each reset synchronized
       into the other domain, and an error reply for a request cut by a core
       reset.
     - Bench runs ``core_reset`` and ``ring_reset`` (mid-traffic, and an
       access in the first cycle after release)
   * - DR6
     - Rounding the estimate before reading two codes lost which side was
       nearer. An estimate of 10.6 read codes 11 and 12 while 10 was
       nearest, for about half of all pixels.
     - requirement
     - Keep ``floor(x)`` and one fraction bit. Two candidates read
       ``floor(x)`` and ``floor(x) + 1``, moved inward at the clamps.
     - Bench runs ``workload`` and ``clamps`` against the reference model
       (random targets, fractions near one half, both clamps)
   * - DR7
     - Nine macros at ``CANDIDATES`` = 3 needed 3,046 um in the south row
       of a 2,850 um core.
     - target
     - The level table and premodulator map stand as an island pair in the
       band, so a row holds at most two map copies and a plane bank
       (2,506 um).
     - Floorplan at the chosen setting, held by
       ``scripts/check_floorplan.tcl``
   * - DR8
     - A trunk from the corner, a four-level H-tree and two leaf levels came
       to 4.6 ns after derate, over the 3.5 ns limit.
     - requirement
     - met5 spine with met4 ribs, at most seven stages from pin to
       flip-flop, planned at 3.1 ns.
     - Insertion delay and skew over every sink after the clock tree
   * - DR9
     - Final adder, subtract, absolute value, compare and select in series
       needed about 10.5 ns at t10, over the 10.4 ns ceiling.
     - target
     - Minus the target joins the carry-save compression at t9, so t10 holds
       one adder, the absolute value and the compare.
     - Placed timing at the slow corner with the t9 and t10 paths listed
   * - DR10
     - One free met5 track pair leaves 8.6 um, but a 3.2 um trunk with
       3.2 um spacing needs 9.6 um.
     - acceptance
     - Three free met5 tracks along the spine and every met5 branch.
     - Clock-route report and the router's check on the routed block
   * - R1
     - Hold set after 100 pixels of a line left 36 pixels in a corner-turn
       bank and one group in the plane buffer. After run, the next frame
       completed the old segment and every later segment was shifted by
       100 pixels.
     - requirement
     - Hold takes effect only after the frame's last pair has been taken and
       the lanes, FIFO, transposer and plane buffer have drained. Until then
       hold is pending and table writes are refused.
     - Bench run ``hold`` (hold in mid-line, map update, run, next frame
       exact)
   * - R2
     - A ring reset cleared core-side handshake flip-flops asynchronously,
       so the write enable of 16 table flip-flops could fall inside their
       setup window. A core reset did the same to the ring node.
     - requirement
     - The ring's reset reaches the core side through a synchronizer and
       two more flip-flops and is used only as a synchronous clear. The ring
       node takes the core's reset through a synchronizer as a condition of
       its handshake. Request address and data are not reset. After a core
       reset a request is ignored until seen low.
     - Bench run ``ring_reset`` (core keeps running, tables read back
       unchanged); the crossings check on the netlist
   * - R3
     - The locked limits hold neither the aging derate nor the 0.5 ns clock
       transition. A path needing 12.13 ns with aging passes at 1.05 and
       fails at 1.113.
     - acceptance
     - Every mode's SDC carries the grade (1.113 late cell derate, 0.5 ns
       clock transition), so sign-off's slack and electrical checks time the
       routed design with it at every corner. ``scripts/check_grade.tcl``
       fails when a mode's constraints, as OpenSTA reads them, lack any part
       of the grade.
     - ``make check_grade`` (in CI), and sign-off's slack and electrical
       checks
   * - R4
     - After a ring reset in mid-packet a node took a data word as a header
       and could execute a write that was never sent.
     - requirement
     - ``ring_in_start`` and ``ring_out_start`` mark headers. After reset a
       node drops words until a start, and a start ends an unfinished
       packet.
     - Bench run ``ring_reset`` (reset in mid-packet, tables read back)
   * - R5
     - A host read of the level table or a map in run either took an SRAM
       port from a lane or returned a pixel's entry with good status.
     - requirement
     - Reads as well as writes of the level table and maps are refused with
       ``ERROR`` outside hold, and the ring never drives their ports then.
     - Bench run ``tables_in_run``
   * - R6
     - Read port 1 of the plane buffers and map copies faces the die edge,
       and with the macro rows flush to the core edge the nearest row was
       143 to 530 um from those pins. 148 read-data outputs drove more than
       their 27.56 fF (r09).
     - target
     - The macro rows stand in from the core edge by a strip of rows, so
       the first buffer stands beside the pin.
     - Sign-off ``electrical`` on the routed block
   * - R7
     - With a 34.5 um strip, the north row's last VPWR met5 strap lay inside
       the macro halo, 0.12 um over the strip's met4 straps, so 86 of their
       95 ties to met5 were missing (PDN-0110 on 60 vias).
     - note
     - The strip holds two whole met5 straps outside the halo and is a
       whole number of global routing cells: 41.4 um.
     - No PDN-0110 in the power grid stage's log; sign-off ``grid`` and
       ``ir``
   * - R8
     - The die was 2,833.6 x 1,890.4 um (5.36 mm2), and its 81.6 um and
       122.4 um margins held no cells, so the outline carried the cells and
       macros at 38% and not at 46%. Each of the formatter's three instances
       paid 0.89 mm2 for it.
     - target
     - The die is the core plus a margin for the pins and met5 strap ends
       only. The edge wiring runs over the strips, which are derived again
       (69.0 um).
     - Sign-off goal ``die_area_um2``; ``make check_floorplan``
   * - R9
     - Three ways of steering the router left 455 or more trunk segments off
       met4 and met5, and the trunk alone on an empty block still left 376
       (r19). The buffer pins stand off the trunk wires, and the router
       joins them on met1 to met3.
     - acceptance
     - Draw the trunk. Buffers stand under the wire that feeds them, the
       wires are written by script at the rule's width and held as special
       wiring through signal routing, then made regular wiring for
       extraction.
     - ``make clock_routes``; the drawn-trunk trial r25
   * - R10
     - The met5 straps stood every 13.6 um, which left a 2.4 um window for
       the trunk's centre in each 12 um gap, while static IR drop was 0.36%
       against 2.5%.
     - note
     - The met5 pitch comes from the block's share of the drop (1.0%): the
       straps stand every 27.2 um, with 25.6 um gaps.
     - Sign-off ``ir``
   * - R11
     - At ``CANDIDATES`` = 1 the slot table's 1,024 weight bits, shadow and
       active (2,048 flip-flops with their read-back multiplexers), fed
       nothing but read-back, at 4,740 cells of the flat netlist.
     - note
     - Weights are stored only where ``CANDIDATES`` is above 1. At 1 a
       weight write is answered as a duration write and has no effect, and
       a weight read returns zero.
     - Bench; flat netlist count in synthesis
   * - R12
     - No ECO round had landed. Four forced cells left 413 router markers
       in the next session (r18), and hold stood at +0.014 ns.
     - target
     - The ECO round routes its changed nets while every other net is held
       as special wiring, and splices their wiring back.
     - A forced hold buffer on a scratch copy of the routed block (r24)
   * - R13
     - The README's figures came from r23, which ran in a scratch checkout
       whose route scripts differed from the commit's.
     - acceptance
     - ``make signoff`` from a clean checkout of the commit that the README
       names, and every README figure from that run.
     - r27
   * - R14
     - No timing path had been committed since r03.
     - note
     - The final run's record holds the worst setup path of each mode, the
       worst hold path and the clock-route report's summary.
     - r27's record
   * - R15
     - The route stage holds about 1,000 lines of blockages, guide surgery
       and fallbacks for the trunk.
     - note
     - Cut it back to plain tool commands once the trunk is drawn.
     - Open until the drawn trunk is in the flow
   * - R16
     - The 0.5 ns clock transition of the grade was not checked below the
       trunk's buffers. The timer does not count those pins as clock pins,
       so ``set_max_transition -clock_path`` left them to the 0.75 ns data
       limit. In r23, 23 pins were over 0.5 ns, up to 0.579 ns at
       ``clock_match_59/A`` behind a clkbuf_16 driving 0.35 pF of tap net.
     - requirement
     - ``scripts/clock_latency.tcl`` reads every pin on every sink's clock
       path against 0.5 ns. Tap nets must stay under about 0.30 pF, which a
       drawn trunk with a tap for each strip can hold.
     - ``make clock_latency_routed``
   * - R17
     - The specification gave the root and repeater pair 0.36 ns of
       transition. On r23's extracted wires the repeater output reaches
       0.492 ns with a 345 fF spine, 8 fF short of the limit.
     - target
     - Figures corrected, and the spine load budgeted below about 340 fF
       or split between two repeaters. The split did not serve (r30): the
       routed trunk carries about 0.23 fF/um, so one of the three drivers
       stays over 0.4 pF.
     - ``make clock_latency_routed`` (R16's transition check)
   * - R18
     - The block's 1.0% share of the IR-drop limit is a design goal that
       no limit holds, since the locked limit is 2.5%.
     - target
     - The share is compared with sign-off's ``ir`` figure in each closure
       run's record and the README.
     - Sign-off ``ir`` figure
   * - R19
     - Ribs at x = 876 to 2,373 um stand over the macro rows, which block
       met1 to met4. The 160 capture flip-flops and five SRAM clock leaves
       in the strips behind the rows are reached only through the 60 um
       gaps or the east margin, about 0.2 pF of extra trunk for the
       farthest.
     - target
     - A drawn trunk gives each strip a met5 branch of its own, entered
       through a macro gap with its own tap.
     - The drawn-trunk trial r25 and ``make clock_latency_routed``
   * - R20
     - The Clocks section placed a leaf buffer at the centre of its
       registers and also directly under the wire that feeds it, which can
       be 300 um apart.
     - note
     - A leaf stays at the centre of its registers, and the drawn trunk
       reaches it by a met4 drop from the nearest met5 gap (at most 13.6 um).
     - Specification text
   * - R21
     - The RTL freeze section named ``d464ba4`` after ``rtl/`` changed at
       ``08a3537``.
     - note
     - The section gives the change, its reason (R11) and the new freeze.
     - Specification text
   * - R22
     - The size figures disagreed (31,748 against 32,270 cells with the
       weights stored, and a unit total 11 cells over its rows).
     - note
     - Figures taken from r23's and r27's synthesis reports.
     - Specification text
   * - R23
     - Starting utilization counts over the core (46.0%), and over the die
       it is 44.0%.
     - note
     - The requirement counts as ``initialize_floorplan`` does, over the
       core. The die goal of 4.60 mm2 holds the margin.
     - ``make check_floorplan``; sign-off goal ``die_area_um2``
   * - R24
     - With the weights gone, r23's second and third worst hold paths
       (shadow to active table, +0.02 and +0.03 ns) are gone, but the worst
       one (``u_lane0.primary_t9[1]``, +0.014 ns) rests on local skew that
       a new tree changes.
     - target
     - No change to the plan. The route stage repairs hold with margin and
       the ECO stage can now land a hold buffer (R12).
     - Sign-off ``slack`` in r27
   * - R25
     - The port-0 write enable of the level table and of every map copy was
       ``mem_host & tbl_write``. ``tbl_write`` keeps the direction of the
       last host access through run, and a core reset sets ``mem_host``
       asynchronously, so after a host table write the enable rose at a
       core reset in run, with chip select and address switching at the
       same instant and no timing to the macro clock. A macro could write a
       stale word that the tables must keep through the reset.
     - requirement
     - Each macro's write enable is its host select and ``tbl_write``, so it
       is high only with its chip select for a host request (RTL freeze in
       the specification). The bench's 256 x 32 model flags a write enable
       without chip select at any clock edge.
     - Bench run ``core_reset`` on the RTL and both netlists; its model
       check fails on the earlier RTL
   * - R26
     - The ECO stage compared setup and hold with zero rather than with its
       own margins, so it made no change while hold was +0.008 ns (r36) and
       the 50 ps hold margin that it states was not carried to sign-off.
     - target
     - A round runs whenever setup is below 0.02 ns or hold below 0.05 ns,
       and the delay cells that follow repair take every hold endpoint left
       below the margin.
     - The ECO stage's log and sign-off ``slack`` in r41
   * - R27
     - The GDS of release 1.5 had four nets over the antenna side-area
       limit, up to 7,222 against 5,582 on met3, and the flow's and
       sign-off's checks passed them. The kit's cell LEF gives the diode's
       pin a gate area equal to its diffusion, and OpenROAD adds it to the
       gates of every net that carries a diode, so a net with one scan
       input and one diode was judged at about a quarter of its ratio.
     - requirement
     - The grade's copy of the cell LEF has no gate area on the diode, and
       the floorplan reads it, so the repair and every later check use the
       true ratio. The ECO stage places the diodes that a pin still over a
       ratio needs, not one.
     - check_antennas with the new LEF on release 1.5's layout, which
       gives the four GDS ratios; sign-off ``antenna`` in r44

Status at the chosen size
-------------------------

``CANDIDATES`` is 1 (runs/r02_sizing.rst), so the lanes carry no scorers. The
t9 and t10 paths of DR9 therefore do not exist in this design. With one
candidate the weights never change a code, so the bench checks the
frame-start swap of DR1 through ``STATUS`` and the active table read back,
not through the planes. The exact-pair check turns itself on again at 2 or
3 candidates.

The table below gives each finding's test or run on the routed block of
r44 (runs/r44_release.rst), ``make signoff`` from a clean checkout
of ``21d4075``, unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Id
     - Result
     - Run
   * - DR1
     - pass: every probed pair at 10 cycles, frame starts included;
       ``swap`` passes
     - ``make latency_probe``, bench
   * - DR2, DR3, DR4, DR5, DR6
     - pass
     - bench runs on the RTL and the final netlist (sign-off ``bench`` and
       ``gatesim``)
   * - DR7
     - pass: seven macros, 60 um apart, 46.0% starting utilization
     - ``make check_floorplan``
   * - DR8, R16, R17
     - pass: insertion delay 3.392 ns and skew 0.549 ns over every sink at
       the slow corner with aging and extracted parasitics, six stages
       (3.356 ns and 0.488 ns in r41), and the worst clock pin at 0.448 ns
       (0.471 ns in r36), with the spine
       driven from its middle by two clkinv_16 that the root feeds and
       lying on met4 and met5 from end to end (r34: 0.500 ns with the riser
       partly on met2; r32: 0.540 ns with one clkinv_16 on the whole spine;
       r30: 0.510 ns with the spine cut in two; r33: the latest sink at
       3.519 ns with a clkbuf_16 stage added)
     - ``make clock_latency_routed``
   * - DR9
     - no t9 or t10 path at one candidate; setup met by +0.554 ns
     - sign-off ``slack``
   * - DR10, R9
     - **miss**: 200 of 3,919 trunk segments off met4 and met5 (200 of
       3,904 in r41); the
       router's check is clean. The drawn trunk left 35 of 2,358 at its
       first detailed route in the flow's route stage (r29), which then
       failed in the trim's redraw. The trunk routed first and alone on
       met4 and met5 left none (r38), but the main detailed route routed it
       again with every layer open (155), and that stage stopped in its
       trim. The trunk routed first with met1 to met3 closed outside 3 um
       windows round its pins left 1 of 3,568 (r39), but the flow that
       holds it through the signal routes was not run to a routed database
       and its scripts are not in this repository. None is in the release
       flow.
     - ``make clock_routes``, sign-off ``routing``
   * - R1, R2, R4, R5
     - pass
     - bench runs ``hold``, ``ring_reset``, ``tables_in_run``; sign-off
       ``crossings``
   * - R3
     - the grade check passes; sign-off's ``slack`` and ``clocks`` pass
       with the grade
     - ``make check_grade``, sign-off
   * - R6
     - pass: every SRAM read-data load within its limit, with the pins
       held to 60% in the flow's view (r28 had one at 28.49 fF), and every
       transition within 0.75 ns (r31 had one SRAM address pin at
       0.755 ns)
     - sign-off ``electrical``
   * - R7
     - **miss** on this finding's own test: r31's power grid log has 30
       PDN-0110 warnings on VGND, 24 ties from met4 to met5 at
       y = 1,073 um and 6 from met1 to met4 at y = 655 um, where the
       shapes overlap by 0.42 um and 0.02 um. Both lines are the edges of
       the island macros' 10 um halo (the island spans y = 665.9 to
       1,063.4 um), where the core's met4 straps stop just inside a VGND
       met5 strap and a met1 rail, so those straps lose one tie each at
       their island end. Sign-off ``grid`` and ``ir`` pass. The floorplan
       and grid are r28's, so r28's row, which said pass, was wrong.
     - r31, ``build/pdn/pdn.log``
   * - R8, R23
     - pass: die 4.521 mm2 (goal at most 4.60 mm2), aspect 1.497, 46.0%
       starting utilization over the core (44.0% over the die)
     - sign-off ``goals``, ``make check_floorplan``
   * - R10, R18
     - pass: 0.446% on VPWR and 0.430% on VGND, within the 1.0% share
     - sign-off ``ir``
   * - R11
     - pass: 27,494 cells in the flat netlist; the bench's weight step
       passes
     - synthesis, bench run ``ring``
   * - R12, R24
     - pass: r24 landed a forced hold buffer with every other net held;
       in r28 the ECO stage took hold from -0.019 ns to +0.050 ns, in
       r34 it landed an antenna diode that the route stage had left out,
       and in r44 four delay cells took hold from +0.028 ns to +0.058 ns
     - r24, r28, r34, r44
   * - R13
     - r44 is ``make signoff`` from a clean checkout of the release commit
       that the README names, with SIGNOFF PASS
     - r44
   * - R14
     - pass: r31's, r32's, r34's, r41's and r44's records hold the worst
       setup path of each mode and the worst hold path as sign-off printed
       them
     - r31, r32, r34, r41, r44
   * - R15
     - open until the drawn trunk is in the flow
     -
   * - R19
     - open with the drawn trunk; the rib reach to the strips stays as in
       r23
     - r25
   * - R20, R21, R22
     - specification text corrected
     -
   * - R25
     - pass: every bench run passes on the RTL and on both netlists with
       the model check; on the RTL before ``dfd8bf1`` every bench run
       failed it
     - sign-off ``bench`` and ``gatesim``; runs/r40_write_enable.rst
   * - R26
     - pass on this layout: the route stage left hold at +0.028 ns, the ECO
       stage compared it with its 0.05 ns margin and ran a round of four
       delay cells, and sign-off's hold is +0.058 ns (r41: +0.051 ns with
       no round). A round that must add 72 delay cells (margin raised to
       0.10 ns on r40's database) left 30 router markers on met1 and was
       dropped
     - r44's ECO log and sign-off ``slack``; r40's probe
   * - R27
     - pass: no net over an antenna ratio with the diode's gate area taken
       out; on release 1.5's layout the same check finds 31 nets, among
       them the four of the GDS at ratios within 0.7% of its figures. An
       ECO round on that layout placed 507 diodes and left no pin over a
       ratio but one router marker, and was dropped. Not measured here:
       the GDS with the macros' own metal and gates
     - sign-off ``antenna``; runs/r42_antenna_diodes.rst

DR8 and DR10 share a cause. The trunk's local tap and rib nets make short
east-west hops between met5 gaps 13.6 um apart, and the detailed router
takes met3 for them at minimum width, whose resistance per micron is about
20 times that of the 3.2 um met5 trunk. Aligning the met5 guides to the gap
centres (r11) put the spine on met5 for its whole length and took the
insertion delay from 3.924 ns to 3.583 ns, but the hops stayed on met3.
Those hops also make the routed clock nets carry 1.3 to 2.4 times the wire
capacitance that the clock stage estimates, so the route stage sizes the
clock buffers once more on extracted wires (r14 to r17). In r15 the
antenna rounds after the trim routed some trunk nets again along other
paths, and the skew of the final routes was 0.791 ns. Since r17 the trim
comes after the antenna rounds, and every trunk net keeps its guides
through each later reroute, so the final routes hold the trim's skew
(0.494 ns in r17). Since r23 every other net keeps its guides too.
The met3 hops remain, and they are the DR10 miss. Routed alone on an
otherwise empty block, the trunk still left 376 segments off met4 and met5
(runs/r19_trunk_alone.rst), and neither obstructions on the lower layers
nor half the met5 straps removed brought it much below that. The router
prefers met3 for short east-west joins at the trunk buffers and has no
layer range for one net. Its search gives leaving the guides no cost, so
guides cannot hold the trunk either. A run of the router with met4 and
met5 as the only layers does hold it, and r38 routed the trunk that way
first, with no segment off the rule, but the main pass after it must then
hold those wires as well (runs/r38_trunk_first_two_sessions.rst). Drawing
the tap and rib wires by script is the other fix.
