r37: the trunk routed first on met4 and met5 alone
=================================================

In r34 and r36, about 205 trunk segments were off met4 and met5 at the
first detailed route. They are met1 to met3 runs between trunk pins, and
changing the guides did not move the count (runs/r35_spine_gap.rst). The
reason is in the detailed router itself. Its maze search gives a wire
outside the guides no extra cost (the guide cost is switched off in the
router's public source), so guides only seed the first routes, and a short run on a lower
layer beats a climb to met4 and met5 whenever the two pins are close.
Blockages on met1 to met3 do not help either, because the windows that pin
access needs run together where trunk pins cluster (r19). What the router
does obey is its routing layer range, which is one range for all nets of a
run.

Probes
------

Scratch sessions read r34's guide checkpoint
(``build/route/nagoya_bps_global.odb``), made every other net special
without guides, routed the 252 trunk nets alone and ran
``scripts/clock_routes.tcl`` on the result. The flow was not changed for
them.

.. list-table::
   :header-rows: 1

   * - Probe
     - Router violations
     - Segments off the rule
     - Time
   * - every layer open (met1 to met5)
     - not printed
     - 177 of 3,315 (81 met1, 16 met2, 80 met3)
     - 122 s
   * - trunk rule 2.0 um wide on met1 to met3
     - not printed
     - 258 of 3,893 (1 met1, 31 met2, 226 met3)
     - 229 s
   * - routing layers met3 to met5
     - 0 after four iterations
     - 150 of 4,208 (all met3)
     - 259 s
   * - routing layers met4 and met5
     - 228 after 22 iterations, stopped
     - not measured
     - over 20 min
   * - met4 and met5, with 182 trunk cells moved clear of the met4 straps
     - 22 after eight iterations, 20 after ten, stopped
     - not measured
     - about 25 min

A wider rule on the lower layers moved the runs from met1 to met3, where
nothing stands in their way on an empty block. With met4 and met5 alone,
each pin must reach its wire by a via stack straight up. That failed where
a pin lies under a met4 supply strap (135 shorts and 93 spacing violations
on met4 at the 22nd iteration), and moving every cell with such a pin to
the nearest site clear of the straps took the count to 22 after eight
iterations. A full route stage with the wide rule, started from a scratch
branch, was stopped in its first detailed route once the probe had shown
the met3 runs.

What changed
------------

``60b2db0`` put the last probe into the flow. The clock
stage moves every cell on a trunk net whose pin has no access point 1.0 um
clear of a strap edge (``flow/trunk_pins.tcl``) and makes every cell on a
trunk net firm. In r37 it moved 174 cells, and the clock stage's timing
stayed at 0 ns WNS with 0.088 ns of hold at the fast corner. The route
stage moves the antenna diodes on trunk nets the same way (21 in r37), and
before the main detailed route it routes the trunk nets alone with met4
and met5 as the routing layers, every other net special and without
guides, for eight iterations.

The run
-------

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran in a clean clone of
``60b2db0``. The trunk pass came to 21 violations after nine iterations in
seven minutes:

.. code-block:: text

   route: 21 cells on trunk nets moved clear of the met4 straps
   [INFO DRT-0199]   Number of violations = 1400.
   [INFO DRT-0199]   Number of violations = 21.
   route: trunk detailed route at 17.4 min
   #stdCellPinCnt         = 3228
   [ERROR DRT-0218] Guide is not connected to design for net _09518_

The main detailed route then stopped on more than a thousand signal nets
whose guides the router found unconnected. Its pin access counted 3,228
standard-cell pins, where a route of the whole block counts about 134,700
(r38's second session), so it still took the signal nets for special
wiring. The nets had been unmarked and their guides put back, but the
router reads which nets are special only in its first run of a session.

Fix that followed
-----------------

``0ed5563`` splits the route stage into two sessions. ``flow/route.tcl``
ends with the trunk pass and writes ``nagoya_bps_trunk.odb``, and
``flow/route_detail.tcl`` reads it in a new session and runs the main
detailed route, the antenna rounds, the clock trim and extraction. A new
session starts the global router's incremental mode from the guides in the
database, and a scratch session on r36's guide checkpoint showed that
start to run clean (0.6 min). The result is r38
(runs/r38_trunk_first_two_sessions.rst).

Not checked
-----------

Nothing after the trunk pass ran in r37, and the probes' routes were not
extracted or timed.
