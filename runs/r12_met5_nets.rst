r12: signal nets on met5 routed again in the route stage
========================================================

r11 left three signal nets with wires on met5, and a new session on the
routed database could not route them again (the router stops on pin access,
DRT-1231, runs/r11_strip_floorplan.rst). The route stage now looks for
signal nets with wires above met4 after its antenna rounds, removes their
wires and runs the detailed router again in the same session, at most
twice. ``make gds views`` (8 threads) rebuilt the block from the route
stage on, with every earlier stage taken from r11.

.. code-block:: text

   route: detailed route at 40.6 min
   route: 3 signal nets with wires above the signal layers
   route: 2 signal nets with wires above the signal layers
   route: antenna rounds after detailed route: 2 at 67.1 min
   route: 0 router violations
   route: extracted, slow: setup wns 0.000 tns 0.000, hold worst 0.197
   route: extracted, fast: setup wns 0.000 tns 0.000, hold worst 0.010

Everything up to the end of the antenna rounds repeated r11 exactly (the
same repair counts, relaxed trunk nets and router marker counts in the
log). Each extra detailed route took about 2.5 minutes and ended with no
violations, from 89 and 34 markers at its first iteration. ``net12569`` came off met5, but ``net14787``
and ``net10156`` went back to it, because the global route that the antenna
repair ran had given each a guide on met5 (one and two guide boxes). The
router follows its guides, so removing the wires alone cannot bring these
nets below met5. Moving such guides to met3 before the second route, or
keeping the antenna repair's global route below met5, is the next step.
The comment above this step in ``flow/route.tcl`` was corrected after the
run, and the code was not changed.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - r11
     - r12
   * - ``make signal_layers``
     - 3 nets on met5
     - 2 nets on met5 (``net14787``, ``net10156``)
   * - ``make clock_routes``
     - 513 of 4,704 segments off the rule
     - the same
   * - ``make clock_latency_routed``
     - 3.583 ns, 0.933 ns
     - the same

Sign-off
--------

``signoff run signoff/nagoya_bps.toml --record`` ran on this build, with the
pending list that r11 left, and rewrote runs/signoff.csv:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 106 s
   OPEN  electrical   13 of 19 items passed, 103 s
   OPEN  clocks       14 of 16 items passed, 172 s
   PASS  drc          3 of 3 items passed, 1047 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN nagoya_bps (not signed off): 26 passed; open: clocks, electrical;
   not applicable: lock, frozen, rebuilt, levels, faults, record

The figures match r11's (setup +0.442 ns, hold +0.010 ns, 94 slew pins, one
SRAM output over its load, 285.1 ps clock slew on 8 pins at the typical
corner). The run was made from a second checkout outside the project
folder, where sign-off found no lock to compare, so ``lock`` was not
applicable here; it passed in the r11 run and passes in CI. ``make
scan_shift_final check_floorplan check_grade rtl_checks`` passed on this
build. runs/r12_final.png is the final stage's picture of it.
