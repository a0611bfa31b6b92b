r29: the drawn clock trunk in the clock and route stages
========================================================

In r28, 213 of 3,790 trunk segments were off met4 and met5, because the
router drops from the trunk to a buffer pin on met1 to met3. The r25 trial
showed that the trunk can be drawn by script instead and held as special
wiring while the signal nets are routed. This run puts that drawing into
the flow (commits ``fe283a1`` to ``19c70be`` on top of main's ``377e2ce``,
which cut the spine in two) and runs the route stage once on a scratch
build. The route stage did not finish. It was killed for lack of memory in
the first trim round, so the figures below come from the database written
after the first detailed route, before the antenna and trim rounds.

What changed
------------

In the clock stage, once the trunk buffers have their final sizes, the
spine and rib taps of each spine part are placed on the wires that the
route stage will draw (``place_on_trunk``). Then every trunk cell whose
pin lies under a met4 strap moves to a free site clear of it
(``place_clear_of_straps``), and every cell on a trunk net is made firm.
The rib columns are stored on their nets in the database, so that the
route stage finds them again. Without the firm status the route stage's
repair moved leaf and matching buffers back under the straps, and 13 more
nets could not be drawn (209 drawn in the first try, which we stopped).

In the route stage, after repair and the global antenna repair, the
diodes on trunk nets are taken out, every trunk net that fits is drawn on
met4 and met5, and the drawn nets are held as special wiring with no
guides. The nets that do not fit go through the trunk's own global route
pass as before. The signal nets are then routed around the held trunk.
For the clock trim each drawn net is released to routed wiring with the
``clock_trunk`` rule, so that extraction sees it, and held again for the
reroute. A net on a cell that the trim resized is drawn again from its new
pins after legalization. We chose the redraw over a trim on estimates
because extraction after signal routing is what the trim was built for
(r12 and r14), and the drawn nets add about 40% coupling once the signal
nets are routed (r25).

The drawing itself changed in three ways:

* Each 25.6 um met5 gap holds two tracks, 8.0 um either side of its centre
  line, each 3.2 um from its strap. That gives 126 tracks on the die.
* A load's met4 drop has no diffusion on it until met5 reaches the
  driver. The kit allows 400 times the gate area in side area on met4, so
  with the antenna repair's 30% margin and 0.8 um of met4 a drop may be
  175 um long per square micron of gate (34 um to a clkbuf_1). A longer
  drop is refused, a rib column off its driver is held to the same bound
  over its stacked gates and to 6.5 via4 cuts per square micron of gate,
  and a net from a block pin (``ring_clk``) is held to two thirds of the
  bound over its whole length.
* Each rib's column is taken over the height of its pins before the spine
  parts and the riser are drawn, so that their drops step round it.

Before the run, a drawing trial on the new clock stage's database drew
218 of 252 trunk nets, with 0 antenna violations on the drawn nets. A
redraw trial on an earlier clock stage (one spine, before ``377e2ce``),
with five cells resized by hand (three spine taps among them), drew all
six affected nets again.

The run
-------

``make route THREADS=6`` ran at ``19c70be`` from the clock stage on. The
clock stage placed 105 cells on the spine and ribs and moved 151 clear of
the straps. The route stage drew 218 of 252 trunk nets, and the first
detailed route closed at 0 violations in 10 iterations.

.. code-block:: text

   trunk draw: spine at y = 860.70 um, 4 ribs, 32 cells placed on the spine and ribs
   trunk draw: spine at y = 876.70 um, 16 ribs, 71 cells placed on the spine and ribs
   cts: 105 cells on the spine and ribs, 151 moved clear of the straps
   route: 16 rib columns from the clock stage, 70 diodes taken off trunk nets
   route: 218 trunk nets drawn and held, 34 left to the router, 67 cells made firm
   [INFO DRT-0199]   Number of violations = 29989.   (first of 10 iterations)
   [INFO DRT-0199]   Number of violations = 0.
   route: detailed route at 44.0 min
   route: antenna rounds after detailed route: 1 at 55.4 min
   trim: extracted, sinks at 2.461 to 3.574 ns, skew 1.113 ns
   trim: pass 2, 125 buffers resized, sinks at 2.755 to 3.431 ns, skew 0.676 ns
   route: trim round 1, 144 cells resized, 798 pins moved, 593 signal nets with met5 guides moved to met3
   route: trim round 1, 85 of 99 drawn nets drawn again, left to the router: clock_rib_0_north ...
   [ERROR DRT-0218] Guide is not connected to design for net clock_rib_0_north

The trim resized 125 clock buffers, so 99 drawn nets had to be drawn
again, and 14 of them no longer fitted, five ribs among them. Those nets
were given guides over the box of their pins, as the flow does for a net
whose guides the router cannot join. The router refused them
(DRT-0218, with rib tap pins not covered by the guides), and the session
grew to 47.7 GB and was killed 67 minutes after it started. Make then
deleted the route database.

Results
-------

We read the first detailed route's database in a scratch session,
released the held nets as the stage does, extracted both corners with the
kit's rules and ran ``scripts/clock_routes.tcl`` and
``scripts/clock_latency.tcl`` (with the slow corner's SPEF) on it. This
database has had no antenna round and no trim, so its clock figures
compare with r28's before its trim, not with its signed-off ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - r28 (signed off)
     - r29, first detailed route
   * - trunk nets drawn
     - 0 of 250
     - 218 of 252
   * - trunk segments off met4 and met5
     - 213 of 3,790
     - 35 of 2,358 (22 met3, 2 met2, 11 met1, 0.90 mm), all in 20 of
       the 34 nets left to the router
   * - router violations
     - 0
     - 0 (first detailed route)
   * - insertion delay, skew
     - 3.395, 0.485 ns
     - 3.570, 1.108 ns (not trimmed)
   * - worst clock transition
     - 0.547 ns (18 pins over 0.5 ns)
     - 0.623 ns (54 pins over 0.5 ns, at matching buffer inputs)
   * - setup, hold
     - +0.884, +0.050 ns (after ECO)
     - +1.23, +0.08 ns (extracted, no ECO)
   * - trunk nets over the antenna ratio
     - not recorded
     - 8, none of them drawn (no antenna round yet)

.. code-block:: text

   clock routes: 252 nets above the leaf buffers, 2358 segments
   FAIL clock_tap_5_south_register_1  met3  0.300  21.160  (2359.340 800.700) (2380.500 800.700)  off trunk layers
   core_clk    8383 sinks, insertion delay 3.570 ns (limit 3.5), skew 1.108 ns (limit 0.6), at most 6 stages
   clock pins 14108, worst transition 0.623 ns at clock_match_22/A (limit 0.5), 54 over

The nets left to the router are mostly register tap nets and matching
buffer nets whose loads spread further in y than the antenna bound allows
on one track, and a few whose pins stand under a strap. ``clock_rib_1_north``
found no column in the clock stage, and ``clock_spine_west`` could not be
drawn because two of its spine taps found no place under the spine.

What failed or was not checked
------------------------------

* The clock and route stage changes were not kept in the flow, because
  the route stage fails with them. They stay in the commits named above,
  and ``flow/trunk_draw.tcl`` at ``19c70be`` keeps the drawing procedures.
  The file left the flow folder after r35, since no stage sources it.
* The route stage failed in its first trim round, so there is no routed
  database, and the ECO and final stages, sign-off and the Makefile's
  ``clock_routes`` and ``clock_latency_routed`` targets were not run. The
  figures above are from a scratch session on an intermediate database.
* A drawn net that cannot be drawn again after the trim has no working
  fallback. Pin-box guides fail on long ribs. Two ways out are a global
  route pass for those nets alone, as the trunk pass does, or keeping the
  trim off cells whose nets cannot be drawn again. Neither was tried.
* The trim's own estimate after its second pass was 0.676 ns of skew, over
  the 0.6 ns limit, before any reroute.
* 34 trunk nets were not drawn, among them ``clock_spine_west`` and
  ``clock_rib_1_north``.
* The antenna check counted drawn nets only on the intermediate database.
  The geometry was checked by the router alone, and no GDS was written.
