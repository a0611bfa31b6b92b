r23: met5 closed, and every net keeps its guides, diodes included
=================================================================

r21 closed met5 to signal nets and took both of them off met5, but a net
routed again in a trim round missed the transition limit
(runs/r21_met5_closed.rst). r22 kept every net's guides through the trim
and antenna rounds, except nets with a new diode, and a rib that took new
guides with its diodes left the met5 windows (runs/r22_guides_kept.rst).
r23 keeps the guides of a net with a new diode as well. Each new pin is
joined to the nearest pin that the kept guides already reach, by a stack
over the global cells between them, just as a moved pin is. So no trunk net
leaves the met5 windows that the blockages leave. Everything before the
route stage was r17's (content stamps matched). The route stage ran at 8
threads while the CI run of c74b942 was also running.

.. code-block:: text

   route: met5 closed to signal nets by 420 blockages
   route: antenna round, 201 nets with new diodes, 0 pins moved, 181 signal nets with met5 guides moved to met3
   trim: extracted, sinks at 2.900 to 3.401 ns, skew 0.501 ns
   route: 0 signal nets with wires above the signal layers
   route: 0 router violations
   route: extracted, fast: setup wns 0.000 tns 0.000, hold worst 0.014
   eco: func mode, setup 0.337 ns, hold 0.014 ns, 0 slew or capacitance violators
   signal layers: pass
   Error: clock_routes.tcl, 145 clock routes: 455 segments off the rule, 0 nets unrouted
   core_clk   10431 sinks, insertion delay 3.401 ns (limit 3.5), skew 0.505 ns (limit 0.6), at most 6 stages

The second trim found the tree as the first trim had left it, and nothing
was over the transition limit after the route stage. The ECO stage found no
setup or hold miss in either mode, so it left the database as it was. The
trunk also keeps more of its layers than in r17. The 455 segments off met4
and met5 are 294 on met3 (9.5 mm) and 161 on met1 and met2 (2.7 mm). The
blockages keep it in its own met5 windows, and the kept guides hold those
windows through every later round.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r21
     - r23
   * - signal nets on met5
     - 2
     - 0
     - 0
   * - trunk segments off met4 and met5
     - 546 of 4,962
     - 597 of 5,022
     - 455 of 4,873
   * - pins over the transition limit after routing
     - 0
     - 12
     - 0
   * - setup, hold after the route stage (extracted)
     - +0.000, +0.027 ns
     - +0.000, +0.025 ns
     - +0.000, +0.014 ns
   * - insertion delay, skew (final, slow corner)
     - 3.395, 0.494 ns
     - 3.385, 0.485 ns
     - 3.401, 0.505 ns
   * - router violations
     - 0
     - 0
     - 0
   * - route stage
     - 148 min
     - 97 min
     - 89 min

The full sign-off then ran on r23's GDS and views:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 130 s
   PASS  lvs          11 of 11 items passed, 771 s
   figures: ... setup_slack_ns=0.33693 hold_slack_ns=0.013624 ...
   SIGNOFF PASS nagoya_bps: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check was not applicable in the scratch checkout, which has no
lock beside it, and it passed in a run of its own
(``signoff run signoff/nagoya_bps.toml --only lock``) from this checkout.
r23 is kept. It replaces r17 as the block's routed database, and the met5
blockages and the guide keeping are now in the route stage. The hold slack
fell from +0.027 ns to +0.014 ns, against a 0.05 ns uncertainty already
counted.

The run was made from a scratch checkout. Its route-stage scripts differ
from this commit's in comments, and in one helper (``met5_straps``) taken out
of two procedures of flow/trunk_route.tcl. Both versions gave the same gap
centres and the same 420 blockages on r23's guide checkpoint. The own checks were run by
their scripts on r23's final database (clock latency, clock routes, signal
layers, scan shift through all nine chains). The floorplan, grade, latency
and four-state checks were not run again, because the placement and RTL are
r17's.
