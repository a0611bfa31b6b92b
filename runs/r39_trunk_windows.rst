r39: the trunk routed inside pin windows and held by obstructions
=================================================================

The clock-route report counts a trunk segment on met1 to met3 as pin
access only while it stays within two global routing cells (13.8 um) of a
pin of its own net. The detailed router's search gives leaving the guides
no cost, so only a closed layer keeps a net off it (r38). We therefore
close the lower layers to the trunk everywhere except small windows round
its pins, with routing obstructions, and route the trunk first and alone
(``flow/route.tcl``). The signal nets are then routed in a second session
with the trunk's wires taken out and their place held by obstructions,
grown by the trunk rule's extra spacing (0.3 um on met4, 1.6 um on met5),
while the trunk nets stay special (``flow/route_detail.tcl``). A third
session puts the trunk wires back and routes again, with every other net
held, the trunk nets whose cells the trim resized, those off the rule and
those beside a router violation (``flow/route_finish.tcl``). The flow was
on an experimental branch (head ``f8cc2a3``) that is not kept in this
repository, and it is not in the release flow, because this run had not
finished when this record was written.

Probes
------

Each probe routed the trunk nets alone on r38's global-route database
(cells clear of the met4 straps), every other net special and without
guides, and ``scripts/clock_routes.tcl`` read the result.

.. list-table::
   :header-rows: 1

   * - Windows round each trunk pin
     - Router iterations, violations
     - Trunk segments off the rule
   * - none, met4 and met5 only (r38's pass)
     - 8, 21 (shorts with the met4 straps)
     - 0 of 3,756
   * - 12.8 um
     - 13, 0
     - 130 of 3,402
   * - 4.0 um
     - 7, 0
     - 5 of 3,492
   * - 3.0 um
     - 17, 0 (3.9 minutes)
     - 1 of 3,568

Large windows let a run cross from one pin's window into another's, which
the report does not count as pin access. At 3 um the one segment left
(``clock_tap_4_south_register_1``, 12.9 um on met3) crossed the windows of
a rib tap buffer and its diode. The flow uses 3 um and routes such nets
again with windows round their own pins only.

Routing the trunk last instead, on r36's routed database with every signal
net held, did not converge: with 12.8 um windows the router stood at 15
violations after 11 iterations, and three trunk nets with 3 um windows
left 10 violations (met4 shorts and spacing with held signal wires) after
20 minutes. The trunk needs its room before the signal nets take it, which
is why it goes first and is held.

Development run
---------------

``make signoff THREADS=8`` ran in a clean clone of the branch and was taken
up again after each fix below. The stages before the route stage are
unchanged by the fixes.

- The clock stage stopped on ``supply_boxes``, which ``flow/trunk_pins.tcl``
  needs from ``flow/trunk_route.tcl`` and which had not come back with it
  (``5ae99d5``).
- The trunk pass itself took 2.3 minutes and left no violation.
- The signal routes stopped in the router's last step with DRT-0300
  (preferred access point not found), as the probe of r38 did. The trunk
  pass leaves preferred access points on the trunk pins, and with those
  nets special the router no longer finds them. Clearing every pin's
  points before the signal routes cured it (``135b9c5``).
- The signal routes came to 12 markers by the 9th iteration and kept them
  (16 after 20 iterations).
  Each is a met1 short or spacing between a signal wire and a trunk
  obstruction, where a signal pin beside a trunk pin has no way out past
  the held trunk. The first detailed route now stops after 20 iterations
  and every later one after 8, since one antenna round had spent
  24 minutes on 12 iterations over those markers (``00fc0e6``). The last
  session routes the signal nets of each marker first, with the trunk
  nets within 2 um of it taken out, and then those trunk nets.
- In the last session's held routing, a leaf clock net got a met5 guide
  from the clock range and stopped the router with DRT-0155. The clock
  range now reaches met5 only in a round of trunk nets (``950d716``).

The signal session was taken up again from its first detailed route's
database (``nagoya_bps_detailed.odb``) with the iteration limit of
``00fc0e6``, by a copy of ``flow/route_detail.tcl`` that reads that
database, so the first detailed route of this run had the 20-iteration
limit and no later one.

.. code-block:: text

   route: trunk detailed route at 11.7 min
   route: detailed route at 52.8 min
   route: antenna round, 132 nets with new diodes, 0 pins moved
   trim: extracted, sinks at 2.647 to 3.592 ns, skew 0.945 ns
   trim: pass 2, 88 buffers resized, sinks at 2.899 to 3.401 ns, skew 0.501 ns
   route: trim round 1, 117 cells resized, 18 moved clear of the straps, 384 pins moved
   [WARNING RCX-0114] Net 35282 clock_match_out_111 does not start from an iterm or a bterm.
   trim: extracted, sinks at 2.275 to 3.388 ns, skew 1.114 ns
   trim: pass 2, 74 buffers resized, sinks at 2.875 to 3.451 ns, skew 0.575 ns
   route: trim round 2, 77 cells resized, 10 moved clear of the straps, 155 pins moved
   route: signal routes at 73.1 min
   route: 64 router violations left by the signal routes, 10 signal nets in them
   route: 126 trunk wires back from the trunk pass, 126 nets to route again ({cells changed} 122 {beside a router violation} 4)
   route: trunk pass 1, 126 trunk nets, 5577 signal nets taken out

Where it stood
--------------

``scripts/clock_routes.tcl`` on the run's trunk database
(``nagoya_bps_trunk.odb``) found 1 of 3,568 segments off the rule, the same
segment as the 3 um probe, since the run's placement equals r38's.

The signal session's trims worked on the trunk pass's wires, which
``flow/route_trim.tcl`` copies onto the special trunk nets. In the second
round, 66 of those nets had a driver that the first round had resized, and
the extractor warned that their wires did not start at a pin (RCX-0114).
Their sinks read as early as 2.275 ns, and the round sized 74 buffers on
those figures, so its result (skew 0.575 ns) rests on wrong parasitics.

The last session's first signal-first pass left 8 markers. Its first trunk
pass routed the 126 trunk nets in 3.7 minutes with 2 violations left. The
5,577 signal nets taken out round their windows came back to 50,543
violations at the first iteration of their pass and 30,547 at the second,
with every other net held, and stalled near 700. It ended after its 30
iterations with 629 markers. A window of 4 um round 618 pins takes out
far more nets than the trunk needs.

After that first pass, with every trunk wire in place, the clock-route
report found 5 of 3,757 trunk segments off the rule, all on met3, on two
nets (``clock_spine_east``, 7.4 and 11.0 um, and
``clock_tap_2_north_gate_11``, up to 17.5 um). Those and two nets in the
trunk pass's two violations went into a second pass, which took out 384
signal nets and was still running when this record was written.

Not checked
-----------

No finished route database, ECO, GDS or sign-off came out of r39 by the
time of writing, so its timing, clock, DRC and LVS figures are not known.
The clock-route report ran on the trunk database and after the last
session's first pass. The 3 um windows were not tried on another
placement. The flow is not in the release flow.

Next steps
----------

- Route the resized cells' trunk nets inside the signal session's trim
  rounds, or size the trunk cells only in the first round, so that no
  round measures a wire that does not reach its pin.
- Take out only the signal nets that block a new stack, on met2 to met4
  over each moved trunk pin, and not every net within 4 um of each
  window.
