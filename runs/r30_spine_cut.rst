r30: clock spine cut in two, and the SRAM read-data margin
==========================================================

r28 left two misses that this run went after. The spine's repeater
(clkinv_16) drove about 0.52 pF and its far taps saw 0.547 ns, over the
grade's 0.5 ns clock limit. One SRAM read-data pin drove 28.49 fF of its
27.56 fF limit.

For the spine, ``377e2ce`` cut it in two. A west repeater at the first rib
drove the spine taps west of the cut, and the riser ran on along the spine
to a second repeater at the cut, which drove the rest. The cut was placed
where the largest of the three estimated loads was smallest, at 0.17 fF/um.
The route trim also refused any size that took its input net over 0.45 ns.
For the SRAM pins, the flow's Liberty view (``flow/grade.tcl``) holds the
read-data pins to 60% of their limit, so repair buffers a long read net at
the macro. Sign-off keeps the kit's view.

The run was ``make signoff`` from a clean clone of ``377e2ce`` at 8
threads. It was stopped in the route stage after the first trim round, at
70 minutes, because that trim had broken the tree.

.. code-block:: text

   clock trunk: spine cut at rib 1, estimated loads 376 fF riser, 32 fF west spine, 357 fF east spine
   [INFO DRT-0199]   Number of violations = 0.
   route: detailed route at 36.0 min
   trim: extracted, sinks at 2.514 to 3.621 ns, skew 1.107 ns
   trim: pass 1, 165 buffers resized, sinks at 2.780 to 4.558 ns, skew 1.778 ns

What the routed block showed
----------------------------

The database written before the trim was read again in a session of its
own with the trim's slow-corner SPEF. The cut fell at rib 1, which stands
at the island macros' east edge. The east repeater found no row there and
was legalized 207 um north of the spine, so the east part took that
detour as well.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Wire
     - Pins
     - Driver output (rise/fall)
   * - ``clock_trunk`` (riser and feed)
     - ``clock_root``
     - 0.346 pF
     - 0.077 pF
     - 0.418 / 0.449 ns
   * - ``clock_spine_west``
     - west repeater
     - 0.008 pF
     - 0.025 pF
     - 0.118 / 0.106 ns
   * - ``clock_spine`` (east part)
     - east repeater
     - 0.392 pF
     - 0.065 pF
     - 0.481 / 0.510 ns

The routed trunk carries about 0.23 fF/um, not the 0.17 fF/um of the drawn
spine in r25, so the cut moved only 600 um of spine from the repeater to
the root. With the root at the clock pin and six stages to every sink,
riser and spine come to about 3.2 mm, and no pair of clkinv_16 loads stays
under about 0.4 pF at that wire capacitance. The west part also ran
0.35 ns ahead of the east (repeater outputs at 0.887 and 1.239 ns).

The trim's blow-up came from the new input slew rule, not from the cut.
The trim session was run twice on the same database and SPEF, once as in
``377e2ce`` and once as in r28:

.. code-block:: text

   with the input rule:    pass 1, 165 buffers resized, sinks at 2.780 to 4.558 ns, skew 1.778 ns
   without it (as r28):    pass 1, 109 buffers resized, sinks at 2.780 to 3.400 ns, skew 0.620 ns

A likely way for it to fail is that it can refuse clkbuf_16, the one size
that the output slew test always lets through, and so leave a buffer with
no size that passes. We did not trace which buffer took the 4.558 ns sink.

The SRAM margin worked. Before the trim, the worst read-data pin drove
16.35 fF (``u_solver_mem.u_map0.u_macro/dout0[8]``), against 28.49 fF in
r28. Repair in the route stage found 36 and then 13 capacitance violations
and added 562 and 123 buffers. Its setup and hold were met on global routes.

Fix that followed
-----------------

``6ba0adb`` put the single repeater and r28's trim back and kept the SRAM
margin. The spine transition stays open, since it needs less wire per
driver than the router gives. The drawn trunk, at about 0.17 fF/um, or a
seventh stage are what is left.

Not checked
-----------

The run did not reach the ECO stage, sign-off or the project's checks.
The cut was not tried with its repeater on the spine or with another cut
point. The SRAM figure is from the trim's extraction, before the trim and
the ECO stage.
