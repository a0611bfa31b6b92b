r07: first route of the designed trunk
=======================================

``make route`` (flow/route.tcl, 8 threads) routed the clock-tree database of
r06 to zero router violations. It runs two global routes: every net with the
trunk rule taken off and the clock range on met3 and met4, then the 282
trunk nets alone on met4 and met5 with the rule. The detailed router follows
the merged guides.

Two first attempts at the trunk pass never converged. With every net in the
pass, the global router gives the clock range to each clock net that has no
register pin, which here includes the nets into the 2,780 clock gates. With
those on met4 and met5 the pass ran extra overflow iterations for 14 minutes
and dropped the trunk rule on the spine and 24 other nets (GRT-0273).
Neither a signal type of ``SIGNAL`` on those nets nor disabled timing arcs
below the trunk changed that. Marking every other net special for the pass
left 282 nets to route, which took 7 s on the clock-tree database and
1.7 minutes after repair.

.. code-block:: text

   route: repaired, slow: setup wns 0.000 tns 0.000, hold worst 0.279
   route: repaired, fast: setup wns 0.000 tns 0.000, hold worst 0.091
   route: trunk rule relaxed on 8 nets
   [INFO DRT-0199]   Number of violations = 44709.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.         (46.3 min)
   route: antenna rounds after detailed route: 3 at 73.7 min
   route: 0 router violations
   route: extracted, slow: setup wns -0.091 tns -0.107, hold worst 0.166
   route: extracted, fast: setup wns 0.000 tns 0.000, hold worst -0.004

The project's own checks on the routed database failed:

.. list-table::
   :header-rows: 1

   * - Check
     - After the first detailed route
     - After three antenna rounds
   * - ``scripts/clock_routes.tcl``
     - 798 trunk segments off met4 and met5
     - 990 segments
   * - ``scripts/signal_layers.tcl``
     - pass
     - 7 nets with met5 wires (six repair nets and one leaf clock net)
   * - ``scripts/clock_latency.tcl`` with the slow corner's SPEF
     - not run
     - insertion 3.850 ns, skew 1.001 ns (limits 3.5 and 0.6)

Nearly all off-rule segments are the trunk's horizontal runs on met3
(7.5 mm on the south gate taps alone, 2.2 mm of the spine). The met5 straps
leave 12 um gaps, and a trunk wire of 3.2 um with 3.2 um spacing fits only
if its centre lies within 1.2 um of a gap's centre. The met5 tracks stand
at 1.7 um plus multiples of 3.4 um, and the gap on the band's centre line
was centred at 945.2 um, between tracks at 943.5 and 946.9 um. Since the
straps repeat every four tracks, no gap had a legal track, and the detailed
router fell back to met3. The slower met3 runs also explain most of the
0.83 ns added to the insertion delay. The power stage now snaps the spine
to the nearest met5 track before it sets the strap offset (spine at
946.90 um), so every gap's centre is a track. The met5 wires of signal nets
appear only after the antenna rounds, in which the detailed router reroutes
the repaired nets with met5 in range.

This run used the clock-tree database before the clock stage's matching
nets were renamed. OpenROAD named each matching buffer and its output net
``clock_match_N``, which Yosys cannot read back from the written netlist,
so sign-off's netlist checks stopped. The clock stage now names the nets
``clock_match_out_N`` and fails on any net named as an instance.
