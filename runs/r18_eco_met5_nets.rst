r18: the two met5 signal nets of r17 routed again on the routed database
========================================================================

r17 left two signal nets with wires on met5, ``net14397`` and ``net17695``
(runs/r17_trunk_guides_kept.rst). The route stage's own passes after the
last antenna round had removed their wires and routed them again twice, and
the router put both back on met5 each time, although neither net had a met5
guide. The detailed router may leave its guides at a cost, and it took met5
where met3 and met4 were full. This run tried the ECO way. It ran in
scratch sessions outside the flow, on r17's ``build/route/nagoya_bps.odb``
at 8 threads, and nothing of it is in the flow.

Each session removed the wires of the two nets and put temporary met5
obstructions over their pin boxes, grown by 40 um. The obstructions cover
only the met5 space that is at least 3.2 um clear of the power straps and of
the trunk wires already there, so no routed net touches one. The detailed
router then ran on the whole block with met5 still in its range, since the
trunk wires lie there, and the obstructions were removed after it.

The nets
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Driver and loads
     - Where
     - met5 in r17
   * - ``net14397``
     - repair buffer ``place14397`` (clkbuf_16), 12 gates and buffers, 2 diodes
     - x 1,679 to 2,074 um, y 1,201 to 1,283 um, in the transposer beside
       the write ports of plane bank 0
     - one 53 um hop at y 1,276.7 um
   * - ``net17695``
     - ``max_cap17695`` (buf_6) on ``reg_wdata[5]``, 2 table registers, 1
       buffer, 2 diodes
     - x 531 to 620 um, y 434 to 606 um, lane 1's part of the band south of
       the level table
     - one 61 um hop at y 460.7 um

What the router did
-------------------

The first call in every session stopped on pin access, on a net that the
session had not touched, as in r11:

.. code-block:: text

   [ERROR DRT-1231] Pin u_regs.slot\[14\].field\[3\].active\[13\]$_DFF_PN0_/RESET_B does not have access point

With that net's wires removed as well, the second call ran to the end, so
the retry that ``flow/eco.tcl`` already makes gets past it here. The results
were:

.. list-table::
   :header-rows: 1

   * - Session
     - Guides of the two nets
     - Markers, first and last iteration
     - Nets on met5 after
   * - C, 12 iterations
     - their r17 guides (met1 to met4)
     - 98, 38
     - none
   * - D, 30 iterations
     - the same, after an incremental global route that did not route them
       again
     - 98, 38 (no change after the sixth)
     - none
   * - E, stopped after 5
     - one box over the pins on met1 to met4
     - 173, 82
     - not read
   * - F, 30 iterations
     - their r17 guides, with 15 neighbouring signal nets also unrouted
     - 483, 184
     - none

In session D, 31 of the 38 markers are shorts and spacing faults of
``net14397`` on met3 and met1, against 17 neighbouring nets (two of them
clock leaf nets) and VPWR, and 2
are ``net17695``'s, one against VGND on met3 and one on its own met4. The
other five are one-net spacing faults on met4 at the via stacks that drop
trunk nets to their pins (``clock_match_out_37``, ``clock_match_out_113``,
``clock_rib_2_north_0``, ``clock_tap_0_south_gate_28``,
``clock_tap_1_south_register_4``), which nobody touched and which r17's route
session finished with no marker:

.. code-block:: text

   violation type: Metal Spacing
        srcs: net:clock_match_out_37
        bbox = (606.9050, 484.3350) - (607.0700, 484.6650) on Layer met4

Diagnosis
---------

Below met5 there is no room for ``net14397`` across the transposer under
plane bank 0. That region is the one that the plan names as wire-dense, and
in this layout every met5 gap there also carries a trunk tap wire, whose
met4 drops at twice minimum width and spacing take met4 tracks. Opening the
neighbours made it worse, not better. ``net17695`` nearly fits. An ECO on
the routed database therefore cannot bring the two nets below met5 without
router markers, and the ECO stage drops any round that leaves markers.

A new session's router also reports the five trunk markers above on this
database, so any ECO round that routes in a new session would be dropped
for them alone.

A forced timing round
---------------------

To see whether the ECO stage can land any round on this database, a scratch
copy of ``flow/eco.tcl`` ran its functional round although timing was met.
Repair at the stage's margins (0.02 ns setup, 0.05 ns hold) added one hold
buffer and changed four cells in all. The router stopped twice on pin
access before it ran, and then left 413 markers:

.. code-block:: text

   eco: 4 cells added, resized or moved, 8 nets to route again
   eco: no access point on u_regs.slot\[4\].field\[3\].active\[7\]$_DFF_PN0_/SCD, rerouting u_regs.shadow_words\[695\]
   eco: no access point on u_regs.slot\[14\].field\[3\].active\[13\]$_DFF_PN0_/RESET_B, rerouting net13130
   [INFO DRT-0199]   Number of violations = 413.
   eco: the func round left 413 router violations and 0 open nets and is dropped

They were 237 shorts, 93 spacing, 76 off-grid and 7 cut markers, most on
the round's new nets, the two rerouted nets and their neighbours, and they
did not fall after the fourth of the 12 iterations. We also tried counting
only markers on the round's nets or near its cells. That rule would have
passed 47 markers, among them shorts of ``u_regs.slot_word[9]``, a net that
the router had ripped up and routed again on its own. The rule was
therefore not kept, and the stage still drops a round with any marker.
On this database the ECO stage cannot land a round, so timing fixes have to
go into the route stage. That is listed as a weakness.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r18 (session C)
   * - signal nets on met5
     - 2
     - 0
   * - router markers
     - 0
     - 38

The r18 database was not kept, and r17 stays the best routed database.
The signal-layer miss stays listed with r17's figure. This is its third
attempt, after the route stage's reroute passes (r12) and its met5 guides
moved to met3 (r13). A fix needs room below met5 where the two nets
cross, which means a placement change, and it was not tried in this run. No
sign-off, extraction or timing was run on the r18 sessions.
