r19: the trunk routed alone, with and without met3
==================================================

The clock-route miss of r17 is 546 of 4,962 trunk segments off met4 and
met5, 9.8 mm of them on met3 (runs/r17_trunk_guides_kept.rst). We wanted to
know whether the signal nets crowd the trunk off its layers, or whether the
trunk cannot keep to met4 and met5 even on an empty block. Two scratch
sessions, outside the flow, read r17's guide checkpoint
(``build/route/nagoya_bps_global.odb``, written before the first detailed
route). Each marked every net except the 300 trunk nets special and cleared
their guides, as in the trunk-first pass of r10, so the detailed router
routed the trunk nets alone on their own guides. One session (free) left the
layers as they are. The other (blocked) put met3 obstructions over the whole
die except a window two global routing cells wide around every trunk pin,
which is the reach that ``scripts/clock_routes.tcl`` allows for pin access.
``scripts/clock_routes.tcl`` then read each result.

.. code-block:: text

   free:    [INFO DRT-0199]   Number of violations = 0.    probe: trunk pass 156 s
   blocked: [INFO DRT-0199]   Number of violations = 0.    probe: trunk pass 167 s
   free:    clock routes: 300 nets above the leaf buffers, 4284 segments
   blocked: clock routes: 300 nets above the leaf buffers, 4624 segments

.. list-table::
   :header-rows: 1

   * - Segments off met4 and met5
     - r17, full route
     - trunk alone, free
     - trunk alone, met3 blocked
   * - count
     - 546 of 4,962
     - 376 of 4,284
     - 479 of 4,624
   * - on met3
     - 9.8 mm
     - 263, 10.5 mm
     - 235, 5.5 mm
   * - on met1 and met2
     - 222
     - 113, 2.6 mm
     - 244, 5.8 mm

With no signal net on the block, the trunk still leaves its layers about as
often as in the full route. The met3 obstructions halved the met3 length,
but the router then made the same east-west hops on met1 and met2 under the
obstructions. The hops are spread over the tap, rib and matching nets
(``clock_match_out_*`` 78, ``clock_tap_0_south_gate_*`` 58,
``clock_rib_0_south_*`` 27 in the free session).

So the signal nets are not the cause. We read the cause as met5 room. A
met5 gap between two power straps
is 12 um wide and holds one 3.2 um trunk wire with its 3.2 um spacing, so
where several tap nets must run east-west within a few gaps of each other,
only one of them gets each gap, and the rest take a lower horizontal layer.
Guides and obstructions cannot change that. The next attempt has to give
the trunk more met5 room in the band, for example by leaving out met5
straps there, which the IR-drop margin allows (0.36% against 2.5% in r17).
That changes the plan's power grid, so it needs a review case of its own
and a full rebuild, and it was not tried here. Neither session's result was kept.
