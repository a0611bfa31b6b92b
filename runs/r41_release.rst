r41: release 1.5
================

r41 is the release run of the two mends described in r40
(runs/r40_write_enable.rst): the SRAM write enables of ``dfd8bf1`` and the
ECO stage that compares slack with its margins (``c76363e``, with the unit
fix of ``627e9ee``). The RTL changed, so every stage ran again from
synthesis.

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone of
``627e9ee`` in 103 minutes (6,175 s), 71 of them in the route stage.

.. code-block:: text

   route: trim round 2, antenna rounds after it: 0 at 69.7 min
   route: 0 router violations
   route: extracted, fast: setup wns 0.000 tns 0.000, hold worst 0.041
   eco: func mode, setup 0.662 ns, hold 0.051 ns, 0 slew or capacitance violators
   eco: func mode needs no change
   eco: shift mode, setup 20.115 ns, hold 0.051 ns, 0 slew or capacitance violators
   eco: shift mode needs no change
   core_clk    8383 sinks, insertion delay 3.356 ns (limit 3.5), skew 0.488 ns (limit 0.6), at most 6 stages
   clock pins 13938, worst transition 0.448 ns at clock_spine_driver_east/A (limit 0.5), 0 over
   clock routes: 257 nets above the leaf buffers, 3904 segments, report in build/final/clock_routes.rpt
   Error: clock_routes.tcl, 145 clock routes: 200 segments off the rule, 0 nets unrouted
   SIGNOFF PASS nagoya_bps: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The route stage timed its extracted database in the session that routed
it and read hold at +0.041 ns at the fast corner. The ECO stage reads the
same SPEF files into a new session and reads +0.051 ns, as sign-off does.
The 10 ps between the two were not traced.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r36 (release 1.4)
     - r41 (release 1.5)
   * - sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - setup, hold (sign-off)
     - +0.697, +0.008 ns
     - +0.549, +0.051 ns
   * - insertion delay, skew
     - 3.391, 0.508 ns
     - 3.356, 0.488 ns
   * - worst clock transition
     - 0.471 ns at a matching buffer's input
     - 0.448 ns at the east spine driver's input
   * - trunk segments off met4 and met5
     - 190 of 3,817
     - 200 of 3,904
   * - cells in the flat netlist
     - 27,523
     - 27,494
   * - die
     - 2,600.84 x 1,738.08 um
     - 2,601.30 x 1,738.08 um
   * - power
     - 91.3 mW
     - 91.1 mW

Setup fell by 0.15 ns, to a path from ``pix_sof`` into the input stage's
occupancy count. The input's 5.3 ns external delay leaves 8 ns for it, and
the netlist and placement changed with the RTL.

Worst paths
-----------

Setup, functional mode, ss:

.. code-block:: text

   Startpoint: pix_sof (input port clocked by core_clk)
   Endpoint: u_input.occupancy[4]$_DFFE_PN0P_
                              5.3000    8.4017 ^ input external delay
        1   26.1221    0.1319    0.3168    8.8253 ^ input35/X (sky130_fd_sc_hd__buf_4)
        2  120.5599    0.4173    0.4147    9.2400 v _36388_/Y (sky130_fd_sc_hd__clkinv_4)
        1    2.4349    0.1285    0.3540   14.2435 v _34827_/X (sky130_fd_sc_hd__xor2_1)
                       0.1514    0.0016   15.8523 ^ u_input.occupancy[4]$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrbp_1)
                                           0.5485   slack (MET)

Setup, shift mode, ss:

.. code-block:: text

   Startpoint: u_backend.u_plane_buffer.u_plane2.u_macro
               (falling edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_backend.u_plane_buffer.capture1[10]$_DFF_P_
                                          20.1153   slack (MET)

Hold, both modes, ff (a scan input fed by its chain neighbour, launched
from the west spine half and captured from the east half):

.. code-block:: text

   Startpoint: u_backend.u_transposer.u_bank0.g_column[3].u_column.bits[23]$_DFF_P_
   Endpoint: u_backend.u_transposer.u_bank0.g_column[5].u_column.bits[42]$_DFF_P_
       10  179.5451    0.1086    0.1771    0.3553 ^ clock_spine_driver_west/Y (sky130_fd_sc_hd__clkinv_16)
                       0.0631    0.0002    1.1474 ^ u_backend.u_transposer.u_bank0.g_column[5].u_column.bits[42]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_1)
        8  262.7739    0.1474    0.2378    0.4426 ^ clock_spine_driver_east/Y (sky130_fd_sc_hd__clkinv_16)
                                 0.0500    1.1864   clock uncertainty
                                           0.0511   slack (MET)

Clock routes
------------

The trunk miss is of the same kind as in r36, short runs on met1 to met3
between buffer pins and the trunk on the tap and rib nets:

.. code-block:: text

   FAIL clock_tap_4_south_gate_5           met1     0.140    22.750  (1948.815 768.910) (1971.565 768.910)        off trunk layers
   FAIL clock_rib_4_north_1                met3     0.300    17.480  (1997.780 916.980) (2015.260 916.980)        off trunk layers
   FAIL clock_rib_4_north_1                met2     0.140    15.470  (1967.650 1117.580) (1967.650 1133.050)      off trunk layers
   FAIL clock_tap_4_north_register_3       met3     0.300    14.720  (1978.460 1052.980) (1993.180 1052.980)      off trunk layers

Not checked
-----------

Hold carries the ECO stage's 0.05 ns margin by 1 ps. No ECO round ran, so
the release database has none of the stage's own edits. The views'
read-back against sign-off (r26, r31) was not repeated on this database.
