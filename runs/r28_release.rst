r28: release 1.0, make signoff from a clean checkout of 64ee947
===============================================================

``make signoff`` ran from a clean clone of ``64ee947`` at 8 threads into an
empty build folder. It took 7,459 s (2 h 4 min), most of it in the route
stage (88 min to extraction, slower than r27's 76 min because other runs
shared the machine). Every stage up to routing equals r27's, and the ECO
stage of ``64ee947`` ran the round that r27 finished in a second clone, so
the routed and final databases equal r27's (the routed database, the ECO
round's database and the final netlist compared byte for byte).

.. code-block:: text

   eco: func mode, setup 0.986 ns, hold -0.019 ns, 1 slew or capacitance violators
   eco: func mode after the round, setup 0.986 ns, hold 0.050 ns, 0 slew or capacitance violators
   figures: synth_cells=27523 die_area_um2=4.5205e+06 core_area_um2=4.3245e+06 power_mw=91.185 setup_slack_ns=0.88409 hold_slack_ns=0.050254
   SIGNOFF FAIL nagoya_bps (not signed off): 27 passed; failed: electrical, record
   rc=2 seconds=7459

The own checks gave: clock routes FAIL (213 of 3,790 trunk segments off
met4 and met5), clock latency FAIL on transition (18 pins over 0.5 ns,
0.547 ns at the spine taps; insertion delay 3.395 ns and skew 0.485 ns
pass), signal layers, scan shift (9 chains), floorplan, grade, latency
probe and four-state check pass. ``electrical`` failed on one SRAM output
(``u_level_table`` ``dout0[20]``, 28.49 fF against 27.56 fF) and
``record`` on reference figures from r12. Three of these stand in
``signoff/pending``, and ``record`` is to be recorded again from this run.

Worst paths
-----------

Sign-off's figures give the worst setup slack over both modes and every
corner as +0.884 ns and the worst hold slack as +0.050 ns. The first path
of each report, as the tool prints it, is below. These are the first path
groups (the reset recovery group in the functional mode), not the worst
paths. We did not extract the worst path of each mode from the reports in
this run, so that part of the record is still open.

.. code-block:: text

   func, ss: Startpoint: u_core_reset.held$_DFF_PN0_
             Endpoint: u_backend.u_output.pln_plane[1]$_DFF_PN0_
             11.7046 data arrival time, 15.9820 data required time, 4.2775 slack (MET)
   shift, ss: Startpoint: u_ring_node.req_addr[7]$_DFFE_PP_
             Endpoint: u_bridge.reg_addr[7]$_DFFE_PP_
             1.7639 data arrival time, 49.5901 data required time, 47.8261 slack (MET)
   func hold, ff: Startpoint: u_ring_reset.held$_DFF_PN0_
             Endpoint: u_ring_node.in_packet$_DFFE_PN0P_
             0.7814 data arrival time, 0.6407 data required time, 0.1407 slack (MET)

Clock-route report, a few of its failing lines:

.. code-block:: text

   clock routes: 250 nets above the leaf buffers, 3790 segments
   FAIL clock_match_out_123   met3  0.300  16.790  (2365.780 789.820) (2382.570 789.820)  off trunk layers
   FAIL clock_tap_5_south_gate_2  met3  0.300  34.730  (2469.970 822.460) (2504.700 822.460)  off trunk layers
   FAIL clock_rib_4_south     met3  0.300  21.160  (1972.940 845.580) (1994.100 845.580)  off trunk layers

``signoff run --record`` was not run on this database, so
``runs/signoff.csv`` still holds r12's figures and ``record`` stays a miss.
After r28 an ECO round that buffered the near-limit SRAM outputs and let
the held nets at its markers join the round went from 4 markers to 1 in
three sessions and was still dropped. That code was not kept.
