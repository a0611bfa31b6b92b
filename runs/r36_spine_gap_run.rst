r36: the spine's gap change, run to the end
===========================================

r35 tried the guide change of ``f9a5c8a`` and stopped in its second trim
round, when the global router failed to open a congestion report under a
name read from freed memory (ODB-0269). The router keeps a pointer to the
report name that it was last given, and the incremental routes of the
antenna rounds and the trim write through it after Tcl has freed the
string. ``1a42231`` puts the guide change back and holds the names of the
two full global routes in variables that live for the whole session. The
incremental routes name no report. Their reports now land in
``congestion_trunk.rpt``, and no stray file was left in the route folder.

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone of
``1a42231`` in 146 minutes (8,789 s), with every stage from synthesis on.

.. code-block:: text

   route: detailed route at 48.2 min
   trim: extracted, sinks at 2.601 to 3.474 ns, skew 0.874 ns
   trim: pass 2, 108 buffers resized, sinks at 2.901 to 3.401 ns, skew 0.500 ns
   route: 0 router violations
   eco: func mode, setup 0.792 ns, hold 0.008 ns, 0 slew or capacitance violators
   eco: func mode needs no change
   core_clk    8383 sinks, insertion delay 3.391 ns (limit 3.5), skew 0.508 ns (limit 0.6), at most 6 stages
   clock pins 14108, worst transition 0.471 ns at clock_match_94/A (limit 0.5), 0 over
   clock routes: 252 nets above the leaf buffers, 3817 segments, report in build/final/clock_routes.rpt
   Error: clock_routes.tcl, 145 clock routes: 190 segments off the rule, 0 nets unrouted
   SIGNOFF PASS nagoya_bps: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r34 (release 1.3)
     - r36
   * - sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - setup, hold (sign-off)
     - +0.705, +0.009 ns
     - +0.697, +0.008 ns
   * - insertion delay, skew
     - 3.399, 0.504 ns
     - 3.391, 0.508 ns
   * - worst clock transition
     - 0.500 ns at the east spine driver's input
     - 0.471 ns at a matching buffer's input
   * - trunk segments off met4 and met5
     - 220 of 3,728
     - 190 of 3,817 (72 met1, 14 met2, 104 met3)
   * - off the rule on the root's net and the spine halves
     - 4
     - 0
   * - power
     - 91.3 mW
     - 91.3 mW

The riser and both spine halves now lie on met4 and met5 from end to end,
so the spine drivers' inputs no longer set the worst clock transition. The
limit now has 29 ps of margin. The clock-route miss is smaller, and what
is left is on the tap, rib and matching-buffer nets, as in r35.

Not checked
-----------

Hold at sign-off is +0.008 ns in both modes at the fast corner, and the
ECO stage made no change because every slack was positive. The path is a
scan input fed by its chain neighbour across the two spine halves, as in
r34:

.. code-block:: text

   Startpoint: u_backend.u_transposer.u_bank1.g_column[5].u_column.bits[5]$_DFF_P_
   Endpoint: u_backend.u_transposer.u_bank1.g_column[9].u_column.bits[12]$_DFF_P_
        9  177.2701    0.1078    0.1779    0.3569 ^ clock_spine_driver_west/Y (sky130_fd_sc_hd__clkinv_16)
       11  265.4067    0.1488    0.2379    0.4436 ^ clock_spine_driver_east/Y (sky130_fd_sc_hd__clkinv_16)
                                           0.0084   slack (MET)

The worst setup path was not copied into this record.
