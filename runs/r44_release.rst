r44: release 1.6
================

r44 is the release run of the antenna mend described in r42
(runs/r42_antenna_diodes.rst): the grade's cell LEF without the diode's
gate area (``d14cef4``) and the ECO stage's diode count (``21d4075``).

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone of
``21d4075`` in 136 minutes, 99 of them in the route stage. Its final database is r42's, and the
DEF that the final stage writes is byte for byte the same.

.. code-block:: text

   route: antenna rounds after detailed route: 3 at 64.2 min
   route: 0 router violations
   route: extracted, fast: setup wns 0.000 tns 0.000, hold worst 0.028
   eco: func mode, 0 antenna violations, 0 gate pins over a ratio
   eco: 4 cells added, resized or moved, 7 nets to route again: ...
   eco: 0 router violations
   eco: func mode after the round, setup 0.427 ns, hold 0.058 ns, 0 slew or capacitance violators
   eco: shift mode needs no change
   core_clk    8383 sinks, insertion delay 3.392 ns (limit 3.5), skew 0.549 ns (limit 0.6), at most 6 stages
   clock pins 13938, worst transition 0.448 ns at clock_match_104/A (limit 0.5), 0 over
   clock routes: 257 nets above the leaf buffers, 3919 segments, report in build/final/clock_routes.rpt
   Error: clock_routes.tcl, 145 clock routes: 200 segments off the rule, 0 nets unrouted
   PASS  antenna      1 of 1 items passed, 128 s
   SIGNOFF PASS nagoya_bps: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r41 (release 1.5)
     - r44 (release 1.6)
   * - sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - nets over an antenna ratio, with the diode's gate area taken out
     - 31 (route database of ``7059c3e``)
     - 0
   * - antenna diodes
     - 2,656
     - 3,810
   * - setup, hold (sign-off)
     - +0.549, +0.051 ns
     - +0.554, +0.058 ns
   * - insertion delay, skew
     - 3.356, 0.488 ns
     - 3.392, 0.549 ns
   * - worst clock transition
     - 0.448 ns at the east spine driver's input
     - 0.448 ns at a matching buffer's input
   * - trunk segments off met4 and met5
     - 200 of 3,904
     - 200 of 3,919
   * - cell area
     - 484,348 um2
     - 487,375 um2
   * - power
     - 91.1 mW
     - 91.1 mW

The route stage's own hold, +0.028 ns, is 13 ps under r41's, and the ECO
stage read the same figure from the same SPEF files. It ran a round of
four delay cells, and sign-off's hold is 7 ps better than r41's. The skew
grew by 0.061 ns and stays 0.051 ns under its limit. The block was routed
again around the new diodes, and the route stage's clock trim chose other
sizes (140 and 7 cells in its two rounds, against 132 and 15 in the
``7059c3e`` route). Which change moved the skew was not traced.

Worst paths
-----------

Setup, functional mode, ss (the same path as in r41):

.. code-block:: text

   Startpoint: pix_sof (input port clocked by core_clk)
   Endpoint: u_input.occupancy[4]$_DFFE_PN0P_
                              5.3000    8.4130 ^ input external delay
                    0.1242    0.0001   14.2332 v u_input.occupancy[4]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrbp_1)
                             -0.4000   15.4454   clock uncertainty
                             -0.6587   14.7867   library setup time
                                        0.5535   slack (MET)

Setup, shift mode, ss:

.. code-block:: text

   Startpoint: u_backend.u_plane_buffer.u_plane2.u_macro
   Endpoint: u_backend.u_plane_buffer.capture1[10]$_DFF_P_
                                       20.0904   slack (MET)

Hold, both modes, ff:

.. code-block:: text

   Startpoint: u_backend.u_plane_buffer.capture1[11]$_DFF_P_
   Endpoint: u_backend.u_transposer.u_bank0.g_column[12].u_column.bits[36]$_DFF_P_
                                        0.0582   slack (MET)

Not checked
-----------

As in r42, the GDS was not measured with the macros' own metal and gates,
and SRAM inputs are judged with 0.06 um2 of gate area. The ECO stage's
diode count did not run, since the route stage left no pin over a ratio.
Density was not checked by DRC, and the SRAMs are black boxes in DRC and
LVS.
