r10: route stage attempts with repair margins and trunk-first routing
=====================================================================

After r09 the route stage was changed in three ways: slew, load, setup and
hold are repaired with margin, the trunk's met5 guides are stretched over
the met5 gap centres and the spine gets a straight guide along its gap
(flow/trunk_route.tcl), and the trunk nets were to be routed first and held
as fixed metal while the signals were routed. The stage ran on the
clock-tree database of the r09 floorplan (macro rows flush with the core
edge) and, side by side, on a floorplan with the macro rows 41.4 um in from
the core edge (doc/specification.rst, section Floorplan). Every run used 8
threads. None of them reached the end of the stage, and each stop changed
the flow as below.

Repair with margin
------------------

``repair_design -slew_margin 40 -cap_margin 20`` on global-route parasitics
had not finished after 13 minutes. A stack sample showed it in
``grt::FastRouteCore::run`` under ``est::EstimateParasitics::updateParasitics``,
so every repaired net was routed again at once. The margin pass was moved to
placement estimates, followed by a pass without margin on the global routes.
That second pass then stopped:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
    3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)

The nets of the buffers from the first pass had no global routes. The first
pass now runs inside an incremental global route with a legalization, and
the stage then passed its repair on both floorplans.

Floorplans at global route
--------------------------

.. list-table::
   :header-rows: 1

   * - After repair, global-route parasitics
     - Rows flush with the core edge
     - Rows 41.4 um in
   * - Slow corner setup WNS
     - -0.255 ns (plane 1 ``dout1[18]`` to its capture register)
     - 0.000 ns
   * - Hold, slow and fast corners
     - +0.495 ns, +0.097 ns
     - +0.515 ns, +0.107 ns
   * - Slew and load violators left
     - 176
     - 6
   * - Load violations found by the second repair pass
     - 144
     - 18

Of the six violators on the second floorplan, four are spine tap inputs at
0.75 ns on the global route's estimate of the spine, and two are SRAM
outputs (``level_rdata0[26]``, ``read_high0[13]``) whose buffer stands 12 to
20 um from the pin, so their global routes detour at the macro edge. The
flush floorplan was dropped and the strip floorplan taken on (r11).

Trunk-first detailed route
--------------------------

With every other net marked special, the first detailed route stopped in
guide processing:

.. code-block:: text

   [ERROR DRT-0218] Guide is not connected to design for net _00000_

The router takes the guides of special nets too. With their guides cleared
(``dbNet clearGuides``) it still read all 429,407 guides in the session that
had run the global route, and stopped the same way. In a fresh session on
the guide checkpoint the trunk pass alone routed the 292 trunk nets from
9,101 guides to zero violations in 1.8 minutes. The signal pass that
followed in the same session, with the trunk held as special wires and the
signal guides read again, stopped on DRT-0218 for the signal nets. The
trunk-first route was dropped. The stage now runs one detailed route on the
merged guides, with the trunk's met5 guides aligned to the gaps and the
spine's guide drawn straight, and writes the guide checkpoint
``build/route/nagoya_bps_global.odb`` before it.

The trunk's global route relaxed its rule (GRT-0273) on 7 nets on the flush
floorplan and 18 on the strip floorplan, against none in r09. The detailed
router then routed them at the rule's widths, which the clock-route report
of the routed database checks (runs/r11_strip_floorplan.rst).
