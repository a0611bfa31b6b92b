r33: clock spine driven from its middle
=======================================

r32 left 18 clock pins at 0.540 ns against the grade's 0.5 ns, at the far
taps of the spine. One clkinv_16 at the west end drove the whole spine,
2.1 mm with 17 tap pins, about 0.52 pF routed.

``81bb3c9`` drove the spine from its middle instead. The trunk repeater
drove a feed in the next met5 gap out to two clkbuf_16 spine drivers,
placed just east of the rib nearest the spine's midpoint (x = 1,376 um,
the east edge of the island macros, which leave no rows under the middle of
the spine). The west driver served that rib and the ribs west of it, and
the east driver the rest. That made every sink seven stages from the pin,
which the plan allows. On placement estimates the latest sink moved from
2.75 to 3.05 ns.

The run was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
clone of ``81bb3c9``. It was stopped at the route stage's extraction, after
132 minutes, because the route trim had left the tree over both clock
limits.

.. code-block:: text

   cts: leaf trim, 160 of 230 resized, sinks at 2.475 to 3.051 ns
   trim: extracted, sinks at 2.904 to 3.770 ns, skew 0.866 ns
   trim: pass 1, 134 buffers resized, sinks at 2.911 to 3.519 ns, skew 0.608 ns
   route: 0 router violations
   route: extracted, fast: setup wns 0.000 tns 0.000, hold worst -0.005

What the routed block showed
----------------------------

The database written before the trim was read again with the trim's
slow-corner SPEF. The trunk loads came out well under the limit.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Wire
     - Total
   * - ``clock_trunk`` (riser)
     - ``clock_root`` (clkinv_16)
     - 0.18 pF
     - 0.21 pF
   * - ``clock_spine_feed``
     - ``clock_trunk_repeater`` (clkinv_16)
     - 0.14 pF
     - 0.16 pF
   * - ``clock_spine_west``
     - ``clock_spine_driver_west`` (clkbuf_16)
     - 0.15 pF
     - 0.21 pF
   * - ``clock_spine_east``
     - ``clock_spine_driver_east`` (clkbuf_16)
     - 0.27 pF
     - 0.31 pF

The feed and the west half run over the island macros and carry about
0.13 fF/um, against about 0.28 fF/um for the east half over the logic. The
latest sink, a transposer register, showed where the time went:

.. code-block:: text

   core_clk (in)                                      0.15    0.15
   clock_root/Y (clkinv_16)               0.21 pF     0.28    0.43
   clock_trunk_repeater/Y (clkinv_16)     0.16 pF     0.31    0.74
   clock_spine_driver_east/X (clkbuf_16)  0.31 pF     0.66    1.40   slew 0.47
   clock_spine_tap_4_north_0/X (clkbuf_8) 0.12 pF     0.67    2.07
   clock_rib_tap_4_north_gate_1/X         0.07 pF     0.49    2.56
   leaf clkbuf_2                          0.06 pF     0.61    3.17
   clock gate, register                               0.60    3.77

The clkbuf_16 stage costs 0.66 ns under the aging derate, where each
clkinv_16 on a similar load costs about 0.3 ns. The added stage so cost
about 0.3 ns more than the faster spine gained, and the trim could not
bring the latest sink back under 3.4 ns.

Fix that followed
-----------------

The flow change was reverted, so the flow is again that of release 1.2.
The loads above show the way on. With the repeater taken out, the root
would drive riser and feed (about 0.32 pF of wire and two clkinv_16 pins,
about 0.40 pF), and two clkinv_16 spine drivers would drive the halves
(0.21 and 0.31 pF). That keeps six stages, every trunk driver near or
under 0.4 pF (0.42 pF gave 0.449 ns in r30), and two inverter stages where
r32 had a clkinv_16 on 0.52 pF. It has not been run.

Not checked
-----------

The run did not reach the ECO stage, sign-off or the project's checks. The
clock-route report was not made on this database. The fast-corner hold of
-0.005 ns is before the ECO stage, which repairs hold.
