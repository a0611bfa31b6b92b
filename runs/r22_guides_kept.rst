r22: every net's guides kept through the trim and antenna rounds
=================================================================

r21 (runs/r21_met5_closed.rst) took every signal net off met5, but a net
that a trim round had routed again ended 0.21 ns over the transition limit.
r22 kept r21's met5 blockages and extended the guide keeping of the route
stage from the trunk nets to every net. Before each incremental global
route of the trim and antenna rounds the stage saved every net's guides and
pin places, and afterwards it put them back, with a stack over each moved
pin. A net with new pins (a diode) took its new guides, as the trunk nets
already did. Everything before the route stage was r17's, at 8 threads.

.. code-block:: text

   route: antenna round, 201 nets with new diodes, 0 pins moved, 1 signal nets with met5 guides moved to met3
   route: trim round 1, 135 cells resized, 649 pins moved, 440 signal nets with met5 guides moved to met3
   route: antenna round, 8 nets with new diodes, 0 pins moved, 0 signal nets with met5 guides moved to met3
   trim: extracted, sinks at 2.899 to 4.226 ns, skew 1.327 ns
   trim: pass 2, 75 buffers resized, sinks at 2.900 to 3.813 ns, skew 0.914 ns
   route: 0 router violations
   route: extracted, slow: setup wns 0.000 tns 0.000, hold worst -0.071
   route: extracted, fast: setup wns 0.000 tns 0.000, hold worst -0.119

The second trim found the clock tree 0.43 ns later at its latest sink than
the first trim had left it, and it could only bring the skew to 0.914 ns.
Its worst transitions are on one rib, ``clock_rib_2_north_0``, driven by
``clock_spine_tap_2_north_0``: 0.96 ns at four rib tap inputs. That rib got
three diodes in the antenna round after the first trim, so it took the new
guides of that round's global route, and 12 of its 26 met5 guides lay over
the met5 blockages, which were placed once from the guides of the first
detailed route. The detailed router could not follow them on met5 and took
the rib round on met3 and met4.

.. list-table::
   :header-rows: 1

   * - ``clock_rib_2_north_0``, routed
     - met3
     - met4
     - met5
   * - r17
     - 92 um
     - 244 um
     - 174 um
   * - r21
     - 169 um
     - 210 um
     - 70 um
   * - r22
     - 1,783 um
     - 1,648 um
     - 283 um

In the final databases, 26 of the 300 trunk nets in r21 and 35 in r22 had a
met5 guide over a blockage. In r21 none of them came out late, which was
chance. So the blockages, as made in r21, conflict with the rule that a
net with a new diode takes new guides. A next attempt has to keep every
trunk net's guides through the antenna rounds as well, with a stack over
each new diode pin, so that the trunk stays inside the met5 windows that
the blockages leave.

The make run was stopped in the ECO stage, which had started a hold round
(23 cells, 46 nets) for the -0.119 ns. No sign-off ran on r22. r22 is not
kept, and the flow went back to r17's route stage until r23
(runs/r23_met5_closed_guides_kept.rst) took this fix.
