r42: antenna diodes without gate area
=====================================

The GDS of release 1.5 was measured against the technology LEF's antenna
rules, with the metal and gates inside the SRAM macros, and four nets came
out over the side-area limit on one metal. check_antennas had passed the
same layout in the route stage, the ECO stage and sign-off.

.. list-table::
   :header-rows: 1

   * - Gate pin
     - Net
     - Layer
     - Ratio on the GDS (limit)
   * - ``u_backend.u_transposer.u_bank1.g_column[10].u_column.bits[17]$_DFF_P_/SCD``
     - ``net16223``
     - met3
     - 5,318 (2,774)
   * - ``place11680/A``
     - ``u_backend.read_data[21]``
     - met3
     - 4,490 (2,774)
   * - ``clock_match_118/A``
     - ``clock_tap_4_north_register_3``
     - met4
     - 4,059 (2,774)
   * - ``u_backend.u_transposer.u_bank1.g_column[20].u_column.bits[16]$_DFF_P_/SCD``
     - ``net14899``
     - met3
     - 7,222 (5,582)

Cause
-----

A limit of 2,774 is the technology LEF's side-area rule with the diffusion
of one ``sky130_fd_sc_hd__diode_2`` (0.4347 um2), so each of these nets
carried a diode that the route stage had placed. The kit's cell LEF gives
the diode's pin a gate area of 0.4347 um2 as well, and OpenROAD takes every
pin with a gate area as a gate. On a net with one scan input (0.159 um2)
and one diode, the gate area it divides by is 0.594 um2, so it read about
a quarter of the true ratio, and the repair stopped adding diodes once that
diluted ratio passed.

A two-cell test showed it: a ``buf_1`` driving the scan input of an
``sdfxtp_1`` over 294 um of met3, with a diode on the net. With the kit's
LEF, check_antennas found no violation. With the diode's gate area taken
off, it found one:

.. code-block:: text

   Layer: met3
     Partial area ratio: 3009.81
     Required ratio: 2910.12 (Side area) (VIOLATED)

Every other input pin of the kit's cells has a gate area, and the grade
already gave each SRAM input 0.06 um2, so no input pin was missing one.

To see the layout of release 1.5 with the honest view, ``make route`` was
run from a clean clone of ``7059c3e`` (the same flow and RTL as r41, so
the same layout), its route database was written as DEF and read with the
new cell LEF, and check_antennas was run on it. It found 31 nets over a
limit, among them all four from the GDS:

.. code-block:: text

   [INFO ANT-0002] Found 31 net violations.
   net16223 .../bits\[17\]$_DFF_P_/SCD met3 5304.91 2773.88
   u_backend.read_data\[21\] place11680/A met3 4481.52 2773.88
   clock_tap_4_north_register_3 clock_match_118/A met4 4031.85 2773.88
   net14899 .../bits\[16\]$_DFF_P_/SCD met3 7209.56 5581.88

Each of the four ratios is within 0.7% of the GDS figure. Of the other 27,
26 are SRAM inputs (``din0``, ``addr0``, ``addr1``, ``csb0``), judged with
the grade's 0.06 um2 where the GDS measurement used the macros' own gates,
and one is a register data input (``u_backend.u_plane_buffer.capture0[8]``,
3,359.90 against 3,130.28) that the GDS measurement did not list.

Fix
---

``d14cef4``: the grade writes a run-time copy of the cell LEF in which the
pins of antenna cells have no gate area (and an input pin without one
would get 0.06 um2). The floorplan reads that copy, so the database's
diode carries no gate area, and the route stage's repair and rounds, the
ECO stage and sign-off's antenna check on the final database all see the
true ratio. The ECO routing session and the views read the same copy, and
the abstract's pin gate areas no longer count the diodes.

``21d4075`` is for what the route stage leaves. The ECO stage gave each
gate pin over a ratio one diode, which the true ratios above would not
have closed. It now places as many as bring the pin within 90% of its
limit, counted from the technology LEF's diffusion rule, and it names a pin
that no count of diodes can protect and a pin on a trunk net, which a round
cannot route. On the release 1.5 database read with the new LEF, the round
placed 507 diodes on 28 pins:

.. code-block:: text

   eco: u_solver_mem.u_map0.u_macro/addr0[1] on met3 at a ratio of 14571.87 is beyond what diodes can protect
   eco: func mode, 31 antenna violations, 30 gate pins over a ratio
   eco: clock_match_118/A on trunk net clock_tap_4_north_register_3 is left, since a round cannot route a trunk net
   eco: 0 antenna violations on the round's nets
   eco: the func round left 1 router violations, 0 open nets, 0 antenna violations and 0 signal nets on met5, and is dropped

The first try of that round stopped in the held routing session on met5
guides (DRT-0155), for the trunk net and then for a signal net, because
the session's clock range reached met5. A round without a trunk net now
keeps the clock range on the signal layers.

Run
---

r42 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone
of ``d14cef4``. It took 128 minutes, with the ``7059c3e`` route above
running beside it for the first 86. Up to global routing both runs were
the same. With the true ratios, the repair after global routing placed 25%
more diodes and the rounds after detailed routing more again:

.. list-table::
   :header-rows: 1

   * - Step
     - ``7059c3e``
     - r42
   * - repair after global routing, diodes by iteration
     - 2,144, 103, 11, 2, 2
     - 2,144, 358, 153, 108, 62
   * - rounds after the detailed route, diodes
     - 376, 8
     - 465, 194, 161
   * - rounds after the first trim, diodes
     - 10
     - 141, 24
   * - diodes in the routed block
     - 2,656
     - 3,810
   * - antenna and router violations after routing
     - 0, 0 (31 antenna with the new LEF)
     - 0, 0
   * - hold after routing, fast corner (route stage's own timing)
     - +0.041 ns
     - +0.028 ns

The ECO stage then ran a hold round, since +0.028 ns is under its 0.05 ns
margin. Four delay cells were placed and their seven nets routed with no
marker:

.. code-block:: text

   eco: func mode, 0 antenna violations, 0 gate pins over a ratio
   eco: 4 cells added, resized or moved, 7 nets to route again: ...
   eco: 0 router violations
   eco: func mode after the round, setup 0.427 ns, hold 0.058 ns, 0 slew or capacitance violators
   SIGNOFF PASS nagoya_bps: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Sign-off read setup at +0.554 ns and hold at +0.058 ns. Insertion delay was
3.392 ns and skew 0.549 ns, 0.061 ns more than in r41, and the worst clock
transition 0.448 ns. The clock-route report found 200 of 3,919 trunk
segments off met4 and met5.

r42 was run before ``21d4075``. r43 took a copy of r42's build folder into
a clean clone of ``21d4075``, so that make, which compares the inputs'
content, ran the ECO stage and everything after it. Its ECO round was the
same four cells, and its ECO and final databases are byte for byte r42's.
The release run is r44 (runs/r44_release.rst).

Not checked
-----------

The GDS itself was not measured here with the macros' metal and gates. The
view that the flow and sign-off now use gave the four GDS ratios within
0.7%, but SRAM inputs are judged with 0.06 um2 of gate area rather than
their own gates. The ECO stage's diode count has run only on the release
1.5 database above, where its round was dropped on a router marker, since
neither r42 nor r43 left a pin over a ratio after routing.
