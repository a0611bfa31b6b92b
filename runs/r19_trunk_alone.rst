r19: the trunk routed alone, with and without lower layers and met5 straps
===========================================================================

The clock-route miss of r17 is 546 of 4,962 trunk segments off met4 and
met5, 9.8 mm of them on met3 (runs/r17_trunk_guides_kept.rst). We wanted to
know whether the signal nets crowd the trunk off its layers, or whether the
trunk cannot keep to met4 and met5 even on an empty block. Scratch sessions,
outside the flow, read r17's guide checkpoint
(``build/route/nagoya_bps_global.odb``, written before the first detailed
route). Each marked every net except the 300 trunk nets special and cleared
their guides, as in the trunk-first pass of r10, so the detailed router
routed the trunk nets alone on their own guides (met4 and met5).
``scripts/clock_routes.tcl`` then read each result. The sessions differed as
follows:

* free: the layers as they are.
* met3 blocked: met3 obstructions over the whole die except a window two
  global routing cells wide around every trunk pin, the reach that the
  check allows for pin access.
* met1 to met3 blocked: the same windows on met1, met2 and met3.
* half the straps: 28 of the met5 power straps in the band (and their 2,136
  vias) removed, so three gaps in every four became one 39 um gap, with
  room for five trunk wires instead of three.

.. code-block:: text

   free:          probe: trunk pass 156 s   clock routes: 300 nets above the leaf buffers, 4284 segments
   met3 blocked:  probe: trunk pass 167 s   clock routes: 300 nets above the leaf buffers, 4624 segments
   met1-3 blocked: [INFO DRT-0199]   Number of violations = 7.   probe: trunk pass 743 s
   half straps:   probe: trunk pass 110 s   clock routes: 300 nets above the leaf buffers, 4312 segments

.. list-table::
   :header-rows: 1

   * - Run
     - Segments off met4 and met5
     - on met3
     - on met1 and met2
     - Router markers
   * - r17, full route
     - 546 of 4,962
     - 9.8 mm
     - 222
     - 0
   * - free
     - 376 of 4,284
     - 263, 10.5 mm
     - 113, 2.6 mm
     - 0
   * - met3 blocked
     - 479 of 4,624
     - 235, 5.5 mm
     - 244, 5.8 mm
     - 0
   * - met1 to met3 blocked
     - 410 of 4,687
     - 269, 6.4 mm
     - 141, 2.5 mm
     - 7 (shorts of ``ring_clk`` with the obstructions at its pin)
   * - half the straps
     - 354 of 4,312
     - 242, 9.3 mm
     - 112, 2.5 mm
     - 0

With no signal net on the block, the trunk leaves its layers about as often
as in the full route, so the signal nets are not the cause. Half the straps
gave 1.5 times the met5 tracks in the band, and the count in the band fell
only from 256 to 234, so met5 room is not the main cause either.

The hops are short east-west runs near the trunk buffers. A typical one is
in ``clock_tap_5_south_register_1``. Its driver's output pin lies at
y 911.5 um, between the gaps at y 906.1 and 919.7 um, and the router leaves
it on met3 both ways, 17.5 um west and 27.6 um east, to met4 drops at
x 2,487.2 and 2,532.3 um. The net's guide gives met5 over that x range up
to y 924.6 um, and the net itself runs on met5 in the gap at y 919.7 um
just west of there, but the router prefers the lower layer for such a
join. Obstructions do not stop it,
because the trunk pins stand in clusters and the windows around them run
together, so the router makes the same hops inside the windows (and on met1
and met2 when met3 is shut). The router has no layer range of its own for a
net.

A fourth attempt therefore has to place the trunk's east-west runs itself:
the tap and rib wires drawn by script on met5 in the gap centres and on met4
over the drops, as the spine already is, with only the last drop into each
leaf buffer left to the router. That was not tried here. None of these
sessions' results was kept.
