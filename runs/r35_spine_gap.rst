r35: the spine's met5 gap kept for the spine
============================================

r34's clock-route report showed two faults on the nets above the rib taps,
both in front of the spine drivers, whose inputs set the worst clock
transition (0.500 ns). The root's net ran the first 111 um of its riser on
met2, inside a guide stack that offered met1 to met4 over the whole climb,
and two gate tap nets held the spine's met5 gap over 60 um near
x = 1,900 um, so the east half spine ran round them on met3.

``f9a5c8a`` changed the route stage's trunk guides in two ways. A pin's
stack in the spine guides offered met4 up to the gap and the lower layers
only within one global cell of the pin. Any other trunk net whose met5
guide held the spine's gap centre had that guide turned to met4 and got
met5 in the nearest other gap instead.

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone of
``f9a5c8a``, on copies of r34's stages from synthesis to the clock tree,
whose content stamps matched, so make began at the route stage.

.. code-block:: text

   route: 557 trunk met5 guides stretched over a gap centre, 13 moved out of the spine's gap
   route: 0 signal nets with wires above the signal layers
   trim: pass 2, 108 buffers resized, sinks at 2.901 to 3.401 ns, skew 0.500 ns
   trim: extracted, sinks at 2.878 to 3.406 ns, skew 0.528 ns
   [ERROR ODB-0269] Unable to open 0/v�V to write markers
   Error: route.tcl, 339 ODB-0269

The stage stopped after 95 minutes, in the incremental global route of the
second trim round. The router could not open its congestion report under
a name read from freed memory (``0/v…``), the fault that r20 recorded as
stray report files. This time the name held a folder separator, so the
write failed and took the stage down. Nothing after the route stage ran.

What the first detailed route showed
------------------------------------

The clock-route check was run on the database written after the first
detailed route (``nagoya_bps_detailed.odb``) of both runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - r34 (``b0843e1``)
     - r35 (``f9a5c8a``)
   * - segments off met4 and met5, all trunk nets
     - 206 of 3,479
     - 205 of 3,576
   * - off the rule on the root's net and the spine halves
     - 4 (riser 111 um on met2, east half 14 um on met2, west half
       17 um on met1)
     - 1 (west half 17 um on met1, beside its driver)

The change cleared the riser and the east half, but the count over all
trunk nets did not move, because it is made on the tap, rib and
matching-buffer nets below the spine. The clock transition after the
change was not measured, since no extraction of a finished route was made.

Fix that followed
-----------------

The session had no time left for another route stage, so ``f9a5c8a`` was
reverted and the flow is release 1.3's. The guide change is still the
step to take for the trunk's own nets, and it needs a complete run. The
router's report names are a tool fault that can stop any route stage. The
congestion report of the trim rounds serves only for reading, so leaving
out its file name is the next change to try, with a run that shows the
stage still completes.

Not checked
-----------

The ECO stage, the clock checks on the final database and sign-off did not
run on r35.
