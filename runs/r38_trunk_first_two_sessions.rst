r38: the trunk pass in a session of its own
============================================

r38 ran the trunk-first route of r37 with the main detailed route moved to
a second session (``0ed5563``, ``flow/route_detail.tcl``). ``make signoff
THREADS=6 SIGNOFF_FLAGS=--record`` ran in a clean clone of ``0ed5563`` and
stopped in the route stage after 90 minutes.

.. code-block:: text

   cts: 174 trunk cells moved clear of the met4 straps, 615 more made firm
   route: 21 cells on trunk nets moved clear of the met4 straps
   route: trunk detailed route at 16.6 min
   route: 252 trunk nets, 191 met5 blockages
   [INFO DRT-0199]   Number of violations = 0.
   route: detailed route at 39.9 min
   route: antenna rounds after detailed route: 2 at 63.7 min
   [ERROR STA-1670] /var/cache/nagoya_bps/clean_r38/build/route/trim.spef line 707149, syntax error

The trunk pass worked. ``scripts/clock_routes.tcl`` on the database that it
wrote (``nagoya_bps_trunk.odb``) found every one of the 3,756 trunk
segments on met4 and met5 at the rule's width, the first time the check
has passed on this block. The main pass then routed the signal nets and
cleared the trunk pass's 21 violations, but it also ripped up and routed
again much of the trunk, with the lower layers open:

.. list-table::
   :header-rows: 1

   * - Database
     - Trunk segments off met4 and met5
   * - r36, first detailed route (no trunk pass)
     - 205 of 3,576
   * - r38, after the trunk pass
     - 0 of 3,756
   * - r38, after the main detailed route
     - 155 of 3,726 (17 met1, 44 met2, 94 met3)

So wires that are in the database when the main pass starts are not
held by it, even on nets with the clock nets' rip-up priority.

The stage then stopped in the first trim round. The trim session's
extraction wrote the net from the clock pin to the root (``core_clk``) with
an empty connection list, and the timer's SPEF reader stopped on it. The
cause was not found in the time left. r36's extraction of the same net
was read without error. ``core_clk`` is the only trunk net whose pin is a
block pin on met4 at the die edge, which the trunk pass had to reach on
met4 alone.

Fix that followed
-----------------

The trunk-first flow was taken out again, so the flow is r36's. Two steps
are left for it. The trunk must be held through the main pass, as the ECO
stage holds nets (special wiring in a session of its own, copied back as
regular wires with the rule), and the clock pin's net must be left to the
main pass or its connection list explained. A probe of the first step is
below.

Probe: the trunk held through the main pass
-------------------------------------------

A scratch session read r38's trunk database, turned the wires of the 252
trunk nets into special wiring as the ECO stage's routing session does,
marked the nets special and cleared their guides. A second session read
that database and ran the main detailed route as ``flow/route_detail.tcl``
does. With the trunk's guides kept, that route stopped at once on
DRT-0218 for ``core_clk``, and with them cleared it ran:

.. code-block:: text

   #stdCellPinCnt         = 134386
   [INFO DRT-0199]   Number of violations = 29399.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:02:28, elapsed time = 00:27:23, memory = 4392.31 (MB), peak = 4761.48 (MB)
   [ERROR DRT-0300] Preferred access point is not found

The signal nets routed round the held trunk to no violation in 14
iterations and 27 minutes, and the router then stopped while writing its
result. The ECO stage's routing session, which holds nets in the same way,
reads a DEF and not a database, and that is the form to try next. The
probe did not reach the step that turns the held wires back into regular
wires for extraction.

Not checked
-----------

No trim, ECO, final database or sign-off ran for r38, so its clock and
timing figures are not known.
