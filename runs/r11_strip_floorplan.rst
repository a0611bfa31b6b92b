r11: strip floorplan, full pass and full sign-off
=================================================

``make signoff`` (8 threads) rebuilt the block from a clean build folder with
the macro rows 41.4 um in from the core edge and the route stage of
runs/r10_route_attempts.rst, then ran the project's own checks and
``signoff run signoff/nagoya_bps.toml``. The flow is that of commit
``56e4979``.

.. code-block:: text

   route: global route at 0.9 min
   route: repaired, slow: setup wns 0.000 tns 0.000, hold worst 0.501
   route: repaired, fast: setup wns 0.000 tns 0.000, hold worst 0.099
   route: trunk rule relaxed on 11 nets
   route: 638 trunk met5 guides stretched over a gap centre
   route: detailed route at 41.0 min
   route: antenna rounds after detailed route: 2 at 62.2 min
   route: 0 router violations
   route: extracted, slow: setup wns 0.000 tns 0.000, hold worst 0.197
   route: extracted, fast: setup wns 0.000 tns 0.000, hold worst 0.010
   eco: func mode, setup 0.305 ns, hold 0.010 ns, 95 slew or capacitance violators
   eco: func mode needs no change
   eco: shift mode needs no change

Global routing had no overflow, and the detailed router reached zero
violations at its seventh iteration. Timing was met after extraction, so
both ECO sessions copied the routed database, and the final database is the
routed one. The spine is now one straight met5 wire of 2,135.3 um at
y = 946.9 um.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL nagoya_bps (not signed off): 26 passed; failed: slack, record; open: clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults
   figures: ... cell_area_um2=6.1039e+05 wire_length_um=2.8274e+06 power_mw=97.119
            setup_slack_ns=0.44241 hold_slack_ns=0.009941 ...

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack
     - setup and hold met in both modes at all three corners; the check
       fails only because the pending row for slack no longer matches a
       miss, and that row is removed
     -
   * - record
     - cell area 610,390 um2 and setup slack +0.442 ns against the 587,216
       um2 and -0.013 ns recorded in r09
     - the new floorplan and route stage. The record is written again on
       the next full run with ``--record``.
   * - electrical
     - 94 pins over 0.75 ns at the slow corner (worst 0.914 ns); one SRAM
       read-data pin at 30.24 fF against 27.56 fF
     - the worst nets are long-wire buffer outputs that carry up to seven
       antenna diodes added after detailed routing
   * - clocks
     - 285.1 ps on 8 of 10,508 clock pins at the typical corner, limit 150
       ps
     - one leaf buffer under ``clock_tap_1_north_register_7`` drives nine
       registers spread over 430 um

Every other check passed, among them equivalence, gate-level simulation,
crossings, grid, routing, antenna, IR drop, LVS and DRC (SRAMs as black
boxes, density not checked).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock_latency_routed``
     - **fail**: core_clk insertion 3.583 ns, skew 0.933 ns over 10,431
       sinks, at most six stages (earliest 2.649 ns at
       ``u_lane1.u_level_select.level[5]``, latest at
       ``u_lane0.u_level_select.reached[21]``); ring_clk 1.300 ns and
       0.070 ns
   * - ``make clock_routes``
     - **fail**: 513 of 4,704 trunk segments off the rule. Trunk wire at
       the rule's width on met5 22.4 mm and met4 18.1 mm; off the rule on
       met3 10.3 mm (321 segments), met1 2.4 mm (136), met2 0.3 mm (56)
   * - ``make signal_layers``
     - **fail**: 3 of 44,061 signal nets have wires on met5
       (``net14787``, ``net12569``, ``net10156``)
   * - ``make check_floorplan``, ``make check_grade``, ``make rtl_checks``
     - pass
   * - ``make scan_shift_final``
     - pass on all nine chains

Of the 513 segments off the rule, most belong to the local tap and rib
nets (``clock_rib_0_south`` 81, ``clock_match_out`` 76,
``clock_tap_0_south_gate`` 54). Met4 runs north and south, and met5 has one
trunk track in each gap between straps, 13.6 um apart, so a short east-west
hop between a tap and its loads is taken on met3. The three signal nets on
met5 each got an antenna diode in the rounds after detailed routing, and the
router then ran a part of each over met5.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (rows flush with the core edge)
     - r11 (rows 41.4 um in)
   * - Setup WNS, slow corner, sign-off
     - -0.013 ns
     - +0.442 ns
   * - Hold, worst over corners, sign-off
     - -0.076 ns
     - +0.010 ns
   * - Pins over 0.75 ns
     - 999
     - 94
   * - SRAM outputs over their load
     - 148
     - 1
   * - Clock pins over 150 ps, typical corner
     - 6 (151.2 ps)
     - 8 (285.1 ps)
   * - Insertion delay, skew
     - 3.924 ns, 1.161 ns
     - 3.583 ns, 0.933 ns
   * - Trunk segments off the rule
     - 466 of 4,479
     - 513 of 4,704
   * - Route stage, to the end of the antenna rounds
     - 66.8 min
     - 62.2 min

Attempts that failed
--------------------

Two ECO rounds were tried on this routed database in scratch sessions,
outside the flow, and neither is in it. A round that ran ``repair_design
-slew_margin 10 -cap_margin 10`` resized 42 cells and added 3 buffers, but
the detailed router stopped on pins without an access point on reset
inputs that the round had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_regs.slot\[2\].field\[4\].active\[7\]$_DFF_PN0_/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_regs.breakpoint\[25\].threshold\[3\]$_DFF_PN0_/RESET_B does not have access point
   [INFO DRT-0199]   Number of violations = 5256.

After each stop the ECO script reroutes that net and calls the router
again, and the markers then stayed above 5,000 for twelve iterations. A
round that only removed the wires of the three met5 nets stopped on the
same two pins, with 749 and then 1,500 markers, and was stopped. The router
stops on these pins in a new session on this routed database, so rerouting
the met5 nets belongs in the route stage's own session.

runs/r11_final.png is the picture that the final stage draws
(``build/final/nagoya_bps.png``, by ``flow/final.tcl``). Not run on this
build: a sign-off run with ``--record``, and any change to the leaf
clustering of the clock tree.
