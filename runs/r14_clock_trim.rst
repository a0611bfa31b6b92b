r14: clock buffer sizes chosen again on extracted wires
=======================================================

In every routed run so far the tree has missed its insertion and skew
targets, although the clock stage met both on placement parasitics (3.02 ns
and 0.52 ns in r12, 3.58 ns and 0.93 ns routed). Comparing the clock stage's
estimate of r12 with its extracted wires net by net showed the cause. The
routed clock nets carry 1.3 to 2.4 times their estimated wire capacitance
(the gate tap nets 2.3 times, the register tap nets 1.4 to 1.6, the leaf
nets 1.5), and the growth is largest under the rib taps that the clock
stage's trim had made small (clkbuf_4 with a 0.4 ns output slew grew by up
to 0.29 ns in one stage). A uniform scale on the estimate does not help,
because the sink-by-sink error left after the best scale still has a
standard deviation of 0.08 ns.

The route stage therefore sizes the clock buffers again after its first
detailed route. ``flow/clock_trim.tcl`` runs as a separate session on the
database just written, extracts it at the slow corner and, from the root
down, gives each clock buffer the size that brings the earliest and latest
sink below it nearest a window of 2.9 to 3.4 ns, keeping the output slew
under 0.22 ns where the buffer drives registers and under 0.4 ns elsewhere.
The sizes include clkbuf_1 and the clkdlybuf4s15_2, s25_2 and s50_2 delay
buffers. The route stage puts the new sizes in, legalizes, runs an
incremental global route, aligns the trunk guides of the changed nets to the
met5 gaps again and routes in the same session, as the antenna rounds do.
Resizing keeps the stage count at six.

On r12's routed database the trim predicted 2.899 to 3.391 ns with 77
buffers resized, and the slow-corner setup and hold slack grew (setup
+0.305 to +0.417 ns, fast hold +0.010 to +0.018 ns with the same wires).
r14 ran ``make signoff`` (8 threads) on the clock stage of r13.

.. code-block:: text

   route: detailed route at 46.4 min
   clock trim: extracted, sinks at 2.657 to 3.913 ns, skew 1.255 ns
   clock trim: pass 2, 100 buffers resized, sinks at 2.901 to 3.394 ns, skew 0.493 ns
   route: 100 clock buffers resized, 12 signal nets with met5 guides moved to met3
   route: clock trim at 59.3 min
   route: 2 signal nets with wires above the signal layers
   route: 0 router violations
   route: extracted, slow: setup wns 0.000 tns 0.000, hold worst 0.085
   route: extracted, fast: setup wns 0.000 tns 0.000, hold worst 0.006

The trim took 13 minutes with its detailed route. The routed tree came to
3.477 ns, under the 3.5 ns limit for the first time, but its skew was
0.817 ns, not the 0.49 ns predicted. The early sinks (2.66 ns) all lie
below ``clock_rib_tap_1_north_register_6``, which the trim had enlarged to
clkbuf_16 because its tap net carried 0.343 pF. With the new guides from
the incremental global route, that net was routed along another path and
came to 0.106 pF, so its sinks arrived 0.24 ns early. Keeping the trunk
nets' own guides through the trim, and a second trim round on the new
routes, is the next step (r15).

Own checks and sign-off
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - r12
     - r14
   * - ``make clock_latency_routed``
     - 3.583 ns, skew 0.933 ns
     - 3.477 ns, skew 0.817 ns
   * - ``make clock_routes``
     - 513 of 4,704 segments off the rule, 10.3 mm on met3
     - 668 of 5,250, 9.7 mm on met3
   * - ``make signal_layers``
     - 2 nets on met5
     - 1 net (``net13444``)
   * - sign-off ``electrical``
     - 94 slew pins (worst 0.914 ns), 1 SRAM output over its load
     - 17 slew pins (worst 0.870 ns), no load miss
   * - sign-off ``clocks``
     - 285.1 ps on 8 clock pins at the typical corner
     - pass
   * - sign-off ``slack``
     - setup +0.442 ns, hold +0.010 ns
     - pass

The full sign-off of ``make signoff`` ran with r12's pending list:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 158 s
   PASS  slack        42 of 42 items passed, 165 s
   FAIL  clocks       16 of 17 items passed, 307 s
           fail pending/*: nothing fails under the pending row nagoya_bps:clocks:*: remove the row
   PASS  drc          3 of 3 items passed, 1177 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL nagoya_bps (not signed off): 28 passed; failed: clocks; open: electrical;
   not applicable: frozen, rebuilt, levels, faults

``clocks`` failed only on its stale pending row, so the row was removed
and the two groups were run again on the same build with the new pending
list (``signoff run signoff/nagoya_bps.toml --only clocks,electrical``):
``clocks`` passed 16 of 16 items and ``electrical`` stayed open on its
17 slew pins, which the new row lists. Setup slack is +0.352 ns and hold
+0.006 ns (fast corner), with SRAM paths as estimates. The slew misses are
placement buffers on long wires whose extracted transition exceeds the
global-route estimate by more than the 25% margin, some with antenna
diodes. ``make scan_shift_final check_floorplan check_grade rtl_checks``
passed. runs/r14_final.png is the final stage's picture of this build.

The incremental global route of the trim wrote its congestion report (194
tracks of overflow on the met4 of ``clock_tap_4_north_register_1``, which
the detailed router then cleared) to a file in the checkout's top folder
whose name is the text of a regular expression in ``flow/route.tcl``. The
global router appears to keep the report name of an earlier call after
its string is freed. Giving the incremental call its own
``-congestion_report_file`` is the fix, and is not yet in the flow.
