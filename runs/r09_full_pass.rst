r09: full pass to GDS and the full sign-off
============================================

``make gds views`` (8 threads) rebuilt the block from the power grid on,
with the met5 straps on the track grid, and took it through routing, the
ECO stage, the final database, the GDS and the hand-off views. Then
``signoff run signoff/nagoya_bps.toml --record`` ran every check, and the
project's own checks ran with ``make -k layout_checks check_grade``.

.. code-block:: text

   route: trunk rule relaxed on 0 nets
   route: detailed route at 46.8 min
   route: antenna rounds after detailed route: 2 at 66.8 min
   route: 0 router violations
   route: extracted, slow: setup wns -0.013 tns -0.013, hold worst -0.013
   route: extracted, fast: setup wns 0.000 tns 0.000, hold worst -0.074
   eco: the func round left 336 router violations and is dropped
   eco: the shift round left 336 router violations and is dropped

Both ECO rounds mended the timing (after the functional round: setup met,
hold +0.030 ns at the fast corner), but each stalled at 336 router markers.
The router first stopped on a reset pin without an access point
(``u_regs.slot[2].field[3].shadow[8]``, DRT-1231), and after that net was
rerouted the markers stayed at met1 shorts and off-grid wires beside the
new cells for every later iteration. The final database is therefore the
routed one, and the timing misses below are those of the route stage.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL nagoya_bps (not signed off): 26 passed; failed: slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record
   figures: power_mw=96.817 ir_drop_pct=0.369 ir_drop_mv=6.647 drc_violations=0
            router_violations=0 utilisation_pct=52.4 placed_cells=46920
            clock_latency_ns=3.044 clock_skew_ns=1.080 clock_slew_ps=151.2
            setup_slack_ns=-0.01323 hold_slack_ns=-0.076393

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack
     - setup -0.013 ns on one path (plane 1 read data to a capture
       register); hold -0.074 ns at the fast corner on 37 endpoints,
       -0.076 ns at the typical corner on 30, -0.013 ns at the slow corner
       on 2, the same in both modes
     - the route's repair saw global-route parasitics. Four of the worst
       five hold endpoints lie in transposer bank 1 (the worst a scan input
       fed by its chain neighbour), where the trunk's met3 runs skew the
       tree.
   * - electrical
     - 999 pins over the 0.75 ns transition at the slow corner; 148 SRAM
       read-data pins over their 27.56 fF load
     - the plane buffers' port 1 outputs drive up to a millimetre of wire
       to the output stage with no buffer at the macro
   * - clocks
     - 151.2 ps clock transition, over 150 ps, on 6 of 10,508 clock pins at
       the typical corner
     - the same trunk runs on met3

The run wrote runs/signoff.csv (``--record``). Every other check passed,
among them gate-level simulation, equivalence and the RTL match (scan held
off), structure, crossings, placement, macros, grid, routing, antenna, LVS,
DRC, power and static IR drop (0.37%, 6.6 mV, fed at the met5 strap ends).
DRC treats the SRAMs as black boxes and does not check density, and the
routing check holds the trunk nets to the LEF's spacing rather than their
rule's. The three misses stand in signoff/pending. A second run with that list in
place, on the same build, gave:

.. code-block:: text

   PASS  record       16 of 16 items passed
   SIGNOFF OPEN nagoya_bps (not signed off): 27 passed; open: slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults

The project's own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock_latency_routed``
     - **fail**: core_clk insertion 3.924 ns, skew 1.161 ns over 10,431
       sinks (earliest 2.763 ns at ``u_lane1.primary_t8[0]``, latest at
       transposer bank 1), six stages; ring_clk 1.237 ns and 0.098 ns
   * - ``make clock_routes``
     - **fail**: 466 of 4,479 trunk segments off the rule. Trunk wire on
       met5 19.9 mm and met4 18.1 mm (all at the rule's width), off the
       rule on met3 12.4 mm, met1 2.5 mm, met2 0.4 mm
   * - ``make signal_layers``
     - pass, 43,041 routed signal nets
   * - ``make check_floorplan``, ``make check_grade``
     - pass
   * - ``make scan_shift_final``
     - pass on all nine chains of the final netlist

Snapping the straps to the track grid took the trunk from 990 to 466
segments off the rule and let the spine keep met5 for 1.2 mm, but the
insertion delay did not improve (3.850 ns in r07, 3.924 ns here). The
global router's 6.9 um rows do not line up with the 13.6 um strap gaps.
Its met5 guides for the spine lie in rows from 952.2 to 959.1 um, which
hold a strap edge at 952.9 um, and there the 9.6 um of the trunk rule
cannot fit, so the detailed router takes met3 again. Rows of 13.6 um
aligned to the gaps, or trunk guides drawn from the trunk's own geometry,
are the next step. A buffer beside each SRAM read-data pin, placed before
global placement, is the fix for the load and most transition misses. Not
tried in this pass: any placement or routing change after these results.

After the ECO script's header and entry condition were corrected (commit
``7921c1e``), ``make gds views`` ran both ECO sessions again. Both rounds
were dropped at 336 markers as before, and the ECO database came out the
same (sha256 ``79e3a89b...``), so the final database, the GDS and the views
were not rebuilt.
