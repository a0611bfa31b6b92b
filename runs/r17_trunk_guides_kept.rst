r17: every trunk net keeps its guides through the trim and antenna rounds
=========================================================================

r16 stopped in its second trim round on DRT-0218 for ``clock_spine``
(runs/r16_trim_after_antennas.rst). In r17 every trunk net gets back the
guides it had before each incremental global route of a trim or antenna
round, with a stack from met1 to met5 to any pin that legalization or a new
cell size moved, and the trim also sizes clkbuf cells on data nets. ``make
signoff`` (8 threads) ran from the route stage on, with the earlier stages
of r16, which were built on this machine from the same files.

.. code-block:: text

   route: detailed route at 46.1 min
   route: antenna rounds after detailed route: 2 at 78.9 min
   trim: extracted, sinks at 2.659 to 3.802 ns, skew 1.143 ns
   trim: pass 1, 94 buffers resized, sinks at 2.900 to 3.397 ns, skew 0.497 ns
   trim: 50 data drivers resized, 6 other drivers over 0.6 ns left as they are
   route: trim round 1, 144 cells resized, 175 trunk pins moved, 14 signal nets with met5 guides moved to met3
   route: trim round 1, antenna rounds after it: 2 at 120.0 min
   trim: extracted, sinks at 2.892 to 3.395 ns, skew 0.503 ns
   trim: pass 1, 1 buffers resized, sinks at 2.900 to 3.395 ns, skew 0.494 ns
   route: trim round 2, 5 cells resized, 5 trunk pins moved, 18 signal nets with met5 guides moved to met3
   route: trim round 2, antenna rounds after it: 1 at 146.9 min
   route: 0 router violations
   route: extracted, slow: setup wns 0.000 tns 0.000, hold worst 0.284
   route: extracted, fast: setup wns 0.000 tns 0.000, hold worst 0.027
   eco: func mode, setup 0.367 ns, hold 0.027 ns, 0 slew or capacitance violators
   eco: func mode needs no change

The second trim round routed without a guide fault. The 175 moved pins of
the first round are the resized clock buffers themselves, whose pins lie
elsewhere in the new size. The tree came out at 2.900 to 3.395 ns on the
final routes, the figure that the trim predicted, so with the trim after
the antenna rounds and every trunk net's guides kept, the prediction held
through the last route. ``make clock_latency_routed`` passes for the first
time:

.. code-block:: text

   core_clk   10431 sinks, insertion delay 3.395 ns (limit 3.5), skew 0.494 ns (limit 0.6), at most 6 stages
              earliest 2.900 ns at u_backend.u_plane_buffer.slot_sof[0]$_DFFE_PN0P_/CLK
              latest   3.395 ns at u_regs.reset0[0]$_DFFE_PN0P_/CLK
   ring_clk      91 sinks, insertion delay 1.289 ns (limit 3.5), skew 0.058 ns (limit 0.6), at most 2 stages
   clock latency: pass

The data part of the trim sized 54 drivers over the two rounds, three of
them clkbuf_8 to clkbuf_16. The ECO stage found no slew or capacitance
violator at the flow's limits and changed nothing.

Two signal nets, ``net14397`` and ``net17695``, end on met5. The route
stage's two passes after each antenna round remove such wires and route
the nets again, but after the last round both passes still found two nets
there, so ``make signal_layers`` fails, where it passed in r15. The route
stage took 148 minutes against 92 in r15. The steps up to the first
antenna rounds repeat r16's (the same repair, guide and diode counts) and
took 79 minutes here against 66 in r16, on the same machine and thread
count, so part of the difference is the machine's speed on that day. The
rest is the extra trim round with its antenna rounds.

The incremental global route wrote its congestion report to a file in the
checkout's top folder again, this time named ``_d03de22ca1550000_p_odb__Rect``,
although the call names ``build/route/congestion_trim.rpt``. The name is
read from freed memory inside the tool, so naming the report did not help.

Own checks and sign-off
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - r15
     - r17
   * - ``make clock_latency_routed``
     - 3.443 ns, skew 0.791 ns
     - 3.395 ns, skew 0.494 ns (pass)
   * - ``make clock_routes``
     - 610 of 5,028 segments off the rule
     - 546 of 4,962
   * - ``make signal_layers``
     - pass
     - 2 nets on met5
   * - route stage
     - 92 min
     - 148 min
   * - extracted hold, fast corner
     - +0.025 ns
     - +0.027 ns

``make scan_shift_final check_floorplan check_grade rtl_checks`` passed,
and ``make clock_routes`` and ``make signal_layers`` failed as above. The
full sign-off of ``make signoff`` ran with this commit's pending list, in
which ``electrical`` and ``clock_latency`` no longer stand:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 148 s
   PASS  slack        42 of 42 items passed, 153 s
   PASS  clocks       16 of 16 items passed, 239 s
   PASS  ir           2 of 2 items passed, 403 s
   PASS  lvs          11 of 11 items passed, 748 s
   PASS  drc          3 of 3 items passed, 1301 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... setup_slack_ns=0.36746 hold_slack_ns=0.026864 ...
   SIGNOFF PASS nagoya_bps: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup is +0.368 ns at the slow corner in the functional mode, and hold
+0.027 ns at the fast corner in both modes. Paths through the SRAMs are
estimates, since their views are typical only. The block is still not
signed off, because two of the project's own checks fail, so ``make
signoff`` ended with an error. DRC and LVS treat the SRAMs as black boxes,
and density was not checked. runs/r17_final.png is the final stage's
picture of this build.
