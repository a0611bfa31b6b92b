r15: clock trim with the trunk guides kept, in two rounds
=========================================================

In r14 the trim's sizes were right for the wires it had measured, but the
incremental global route gave the resized buffers' trunk nets new guides,
the detailed router routed those nets again along other paths, and the
skew came out at 0.817 ns against 0.493 ns predicted. The route stage now
saves the guides of every trunk net on a resized buffer before the
incremental global route and puts them back after it, so the detailed
router finds the same corridors, and runs the trim a second time on the
new routes. ``make signoff`` (8 threads) ran from the route stage on, with
the clock stage of r13.

.. code-block:: text

   route: detailed route at 40.1 min
   clock trim: extracted, sinks at 2.657 to 3.913 ns, skew 1.255 ns
   clock trim: pass 2, 100 buffers resized, sinks at 2.901 to 3.394 ns, skew 0.493 ns
   route: trim round 1, 100 clock buffers resized, 12 signal nets with met5 guides moved to met3
   clock trim: extracted, sinks at 2.897 to 3.401 ns, skew 0.503 ns
   clock trim: pass 2, 2 buffers resized, sinks at 2.901 to 3.396 ns, skew 0.496 ns
   route: trim round 2, 2 clock buffers resized, 12 signal nets with met5 guides moved to met3
   route: clock trim at 59.4 min
   route: 1 signal nets with wires above the signal layers
   route: 0 signal nets with wires above the signal layers
   route: antenna rounds after detailed route: 3 at 91.0 min
   route: 0 router violations
   route: extracted, slow: setup wns 0.000 tns 0.000, hold worst 0.133
   route: extracted, fast: setup wns 0.000 tns 0.000, hold worst 0.025

The first round's result, measured on its own routes at the start of the
second, lay within 4 ps of its prediction (2.897 to 3.401 ns against 2.901
to 3.394 ns), so with their guides kept the trunk nets kept their loads.

The routed tree, though, came to 3.443 ns and 0.791 ns. The early sinks
(2.652 ns) again lie below ``clock_rib_tap_1_north_register_6``. Its tap net
``clock_tap_1_north_register_6`` carried 0.351 pF in both trim rounds and
0.107 pF after the antenna rounds. The first antenna check after the trim
found 112 nets over their ratio and the repair added 443 diodes, and each
net that gets a diode is given a new global route and routed again, trunk
nets included. The trim must therefore come after the antenna rounds, with
a last antenna check on its own routes, which is the next step. A run of
that was not started, because with the 95-minute route stage and the
sign-off run it could not finish within this working session.

The met5 step found one signal net above met4 after the antenna rounds and
none after routing it again, so ``make signal_layers`` passes for the first
time. As in r14, the incremental global route of each trim round wrote its
congestion report to a file in the checkout's top folder, this time named
by a newline, which points to a report name read from freed
memory. Such a file must be deleted after ``make route`` until the trim's
call names its own report.

Own checks and sign-off
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - r14
     - r15
   * - ``make clock_latency_routed``
     - 3.477 ns, skew 0.817 ns
     - 3.443 ns, skew 0.791 ns
   * - ``make clock_routes``
     - 668 of 5,250 segments off the rule, 9.7 mm on met3
     - 610 of 5,028, 10.4 mm on met3
   * - ``make signal_layers``
     - 1 net on met5
     - pass
   * - sign-off ``electrical``
     - 17 slew pins (worst 0.870 ns)
     - 8 slew pins (worst 0.870 ns)
   * - sign-off ``slack``
     - setup +0.352 ns, hold +0.006 ns
     - setup +0.441 ns, hold +0.025 ns

``make scan_shift_final check_floorplan check_grade rtl_checks`` passed.
The full sign-off of ``make signoff`` ran with r12's pending list, so
``clocks`` failed again only on its stale row:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 114 s
           fail slew/func/ss_100C_1v60: 8 pins over; worst place11758/A 0.8699 ns (at most 0.75)
   PASS  slack        42 of 42 items passed, 117 s
   FAIL  clocks       16 of 17 items passed, 192 s
           fail pending/*: nothing fails under the pending row nagoya_bps:clocks:*: remove the row
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL nagoya_bps (not signed off): 28 passed; failed: clocks; open: electrical;
   not applicable: frozen, rebuilt, levels, faults

With this commit's pending list, ``signoff run signoff/nagoya_bps.toml
--only clocks,electrical`` on the same build passed ``clocks`` (16 of 16)
and left ``electrical`` open on the 8 listed pins, so the full run stands
at 28 checks passed with ``electrical`` open. DRC, LVS, antenna, routing,
grid and IR drop (0.36% on VPWR) passed.
runs/r15_final.png is the final stage's picture of this build.
