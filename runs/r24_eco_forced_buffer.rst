r24: an ECO round that routes only its own nets, with one forced hold buffer
===========================================================================

No ECO round had landed on a routed database. In r18 a round of four cells
left 413 router markers, because the detailed router, run on the whole
database, also ripped up and rerouted untouched neighbours and trunk
wires (runs/r18_eco_met5_nets.rst). The ECO stage now routes a round's
nets in a session of its own (``flow/eco_route.tcl``). That session reads
a DEF of the patched database and turns every other net with wires into a
special net, whose segments, patches and vias are fixed shapes to the
routers. The new wires are then copied back by name into the ECO session's
database. There the held nets never lost their regular wires, widths and
rules. The stage checks that no held net's wire changed and that no
signal net is left special. It also checks antennas on the round's nets,
and that each of them has resistors in both SPEF files after extraction.
New and resized cells are legalized with every unchanged cell locked. A
round that cannot be legalized that way is dropped. With no miss, the
stage still copies its input.

To show a round landing on a database that needs none, ``ECO_FORCE_HOLD=1``
makes the functional session insert one ``dlygate4sd3_1`` at the load pin
of the worst hold path at the fast corner. This run used r23's stages up
to the route stage, copied from r23's build folder into a scratch build
folder, at 4 threads. The two ECO sessions, ``flow/final.tcl`` and
``flow/gds.py`` were run by their Makefile commands but not through make.
This commit's RTL is newer than r23's netlist, so make would have rebuilt
everything from synthesis.

.. code-block:: text

   ECO_FORCE_HOLD=1 MODE=func openroad -exit -no_splash -threads 4 -log build/eco/func.log flow/eco.tcl
   ECO_FORCE_HOLD=1 MODE=shift openroad -exit -no_splash -threads 4 -log build/eco/shift.log flow/eco.tcl
   openroad -exit -no_splash -threads 4 -log build/final/final.log flow/final.tcl
   python3 flow/gds.py
   signoff run signoff/nagoya_bps.toml --out <scratch build>/signoff

The round
---------

.. code-block:: text

   eco: func mode, setup 0.337 ns, hold 0.014 ns, 0 slew or capacitance violators
   eco: forced delay cell at u_lane0.primary_slots[1]$_DFF_P_/D, hold 0.014 ns at the fast corner, setup 11.868 ns
   eco: 1 cells added, resized or moved, 2 nets to route again: u_lane0.primary_t9\[1\], eco_hold_net_019478
   eco_route: 44443 nets held, 300 of them with a non-default rule, as 878172 special shapes
   eco_route: global route at 0.3 min
   [INFO DRT-0199]   Number of violations = 0.
   eco_route: detailed route at 0.6 min
   eco: 44443 of 44443 held nets with their wires as before, 0 altered, 0 signal nets special
   eco: 0 antenna violations on the round's nets
   eco: 0 router violations
   eco: func mode after the round, setup 0.337 ns, hold 0.019 ns, 0 slew or capacitance violators
   eco: u_lane0.primary_slots[1]$_DFF_P_/D after the round, hold 0.368 ns, setup 10.606 ns
   eco: slow.spef, resistors of the round's nets: {u_lane0.primary_t9[1]} 3 eco_hold_net_019478 1
   eco: func mode round done in 3.0 min
   eco: shift mode needs no change

``insert_buffer`` appends a number to the names it is given, hence
``eco_hold_019478``. The legalizer moved the buffer by 4.1 um. The router
made 35 um of wire and 10 vias on met1 and met2, and it found no violation
in its first iteration. The functional session took 183 s, of which the
routing session took 0.6 min. The shift session took 37 s.

Held nets were compared outside the flow, net by net, between r23's final
DEF and this run's. 44,619 of the 44,620 nets of r23 have the same wiring
text, among them all 300 trunk nets with their rule. The special nets are
the same. Only ``u_lane0.primary_t9[1]`` changed, and
``eco_hold_net_019478`` is new. Apart from fill, the one new component is
the buffer. The clock-route report (``scripts/clock_routes.tcl``) is byte
for byte r23's, and the signal-layer check passes.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
     - r24 (forced buffer)
   * - setup, worst of both corners (ECO session, extracted)
     - +0.337 ns
     - +0.337 ns
   * - hold, worst of both corners (ECO session, extracted)
     - +0.014 ns
     - +0.019 ns
   * - hold at ``u_lane0.primary_slots[1]$_DFF_P_/D``
     - +0.014 ns
     - +0.368 ns
   * - setup, hold at sign-off
     - +0.337, +0.014 ns
     - +0.337, +0.019 ns
   * - router violations
     - 0
     - 0 (round: 2 nets)
   * - nets whose wiring changed
     -
     - 1 of 44,620, plus the new net
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 passed

.. code-block:: text

   PASS  routing      5 of 5 items passed, 494 s
   PASS  antenna      1 of 1 items passed, 335 s
   PASS  lvs          11 of 11 items passed, 931 s
   PASS  drc          3 of 3 items passed, 1470 s
   figures: ... setup_slack_ns=0.33693 hold_slack_ns=0.018707 ...
   SIGNOFF PASS nagoya_bps: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Sign-off ran from an export of r23's commit (d9e5962), with its build
folder pointing at this run's. r23's netlist was made from that commit's
RTL, and this commit's RTL and die-area goal came after it. Run from this
commit, sign-off would have compared r23's netlist with RTL that it was
not made from. The lock check was not applicable there, as in r23.

The repair path
---------------

The stage's repair path was run on the same database in a scratch copy of
``flow/eco.tcl`` from which only the no-miss exit was taken out. That run
is not kept or signed off. Its first try showed a hole. Repair had inserted
a hold buffer on ``u_regs.slot_word[9]`` and taken it out again, so the net
kept its pins but lost its wire. The net was then held by name, but not
copied back, and the held-net check stopped the stage:

.. code-block:: text

   eco: 44433 of 44434 held nets with their wires as before, 1 altered, 0 signal nets special
   Error: eco.tcl, 410 eco: held nets changed: {u_regs.slot_word\[9\]}

A net whose wire the edits removed or changed now joins the round. The
second try landed: 10 delay cells and 21 nets, with router markers at 7,
8, 8 and 0 over four iterations. All 44,433 held nets kept their wires,
and hold went from +0.014 to +0.049 ns against the 0.05 ns margin. The
forced run above was repeated with that version of the stage in another
scratch folder. Its database came out byte for byte the same, and its
SPEF files differed only in their date lines.

Not checked, and weak points
----------------------------

- In the routing session the trunk nets are plain fixed shapes. So the
  router keeps the LEF's spacing from them, not the trunk rule's double
  spacing. Sign-off's routing check also holds rule nets to the LEF's
  spacing. A round net routed beside a trunk wire could therefore break
  the rule's spacing unseen. This round's wires lie on met1 and met2, and
  the trunk lies on met4 and met5.
- A round places no diodes. A round net with an antenna violation drops
  the round. A round net that the router takes to met5 also drops it,
  because the detailed router's top layer follows the clock range.
- The routing session keeps its DEF and database in ``build/eco``, about
  160 MB for each mode with a round.
- No round ran in the shift session. Neither the shift-mode round nor a
  round that needs setup repair has been run.
- The scan shift check, clock latency, floorplan, grade and RTL checks of
  the project were not run on this database.
- Nothing of this run goes into the release database. r23 stays the
  block's routed and final database.
