r31: make signoff from a clean checkout of 52ff48b
=================================================

r28 missed one SRAM read-data load (28.49 fF against 27.56 fF), and its
``record`` check compared with r12's figures. In ``52ff48b`` the flow's
SRAM Liberty view holds the read-data pins to 60% of their limit, so that
repair buffers a long read net at the macro (r30 showed the effect before
its trim), and ``make signoff`` can pass ``--record`` to the sign-off run.
The clock structure and the route stage are r28's again (``6ba0adb``).

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone of
``52ff48b`` into an empty build folder. It took 8,487 s (2 h 21 min). Other
runs shared the machine for its first 30 minutes, and the route stage
took 93 minutes.

.. code-block:: text

   route: detailed route at 54.9 min
   route: 0 router violations
   trim: extracted, sinks at 2.577 to 3.467 ns, skew 0.890 ns
   trim: pass 2, 65 buffers resized, sinks at 2.901 to 3.391 ns, skew 0.490 ns
   eco: func mode, setup 0.705 ns, hold 0.038 ns, 1 slew or capacitance violators
   eco: u_backend.u_plane_buffer.u_plane3.u_macro/addr1[1] over its limit, driver wire16161 sized from sky130_fd_sc_hd__buf_12 to sky130_fd_sc_hd__buf_16
   eco: the func round left 5 router violations, 0 open nets, 0 antenna violations and 0 signal nets on met5, and is dropped
   FAIL  electrical   17 of 20 items passed, 113 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst u_backend.u_plane_buffer.u_plane3.u_macro/addr1[1] 0.755 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 1 pins over; worst u_backend.u_plane_buffer.u_plane3.u_macro/addr1[1] 0.755 ns (at most 0.75)
           fail pending/capacitance/*/ss_100C_1v60: nothing fails under the pending row nagoya_bps:electrical:capacitance/*/ss_100C_1v60: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row nagoya_bps:record: remove the row
           note: 14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL nagoya_bps (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Every SRAM load now passes. ``record`` and the load item failed only on
their pending rows, which no longer had a failure under them, and
``runs/signoff.csv`` now holds r31's figures. One miss is new. An SRAM
address pin is 5 ps over the 0.75 ns transition limit, and its driver was
already a buf_12, the largest buffer that the route trim tried. The ECO
stage sized it to buf_16, which the kit bars. That round left 5 router
shorts on the driver's input net against two held neighbours, and it was
dropped.

The fix followed in ``4d5eb75``. The trim now takes a buffer to clkbuf_16
and an inverter to inv_16 once its own family's largest size is not enough,
and the ECO stage skips sizes that the kit bars. A trim session on r31's
routed database with the new script took ``wire16161`` to clkbuf_16 at
0.704 ns. That session was not carried further.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r28 (``64ee947``)
     - r31 (``52ff48b``)
   * - sign-off
     - FAIL: electrical (load), record
     - FAIL: electrical (slew), record (stale pending rows)
   * - setup, worst over modes and corners
     - +0.884 ns
     - +0.628 ns
   * - hold, worst
     - +0.050 ns
     - +0.038 ns
   * - worst SRAM read-data load
     - 28.49 fF (limit 27.56)
     - within the limit
   * - transition over 0.75 ns
     - none
     - 1 pin, 0.755 ns
   * - trunk segments off met4 and met5
     - 213 of 3,790
     - 209 of 3,716
   * - insertion delay, skew (own check)
     - 3.395, 0.485 ns
     - 3.397, 0.518 ns
   * - clock pins over 0.5 ns
     - 18, 0.547 ns
     - 18, 0.540 ns
   * - die, IR drop, power
     - 4.521 mm2, 0.45%, 91.2 mW
     - 4.520 mm2, 0.447%, 91.2 mW
   * - router violations, DRC, LVS, antennas
     - 0, clean
     - 0, clean
   * - run time
     - 7,459 s
     - 8,487 s

The project's own checks gave the same verdicts as in r28. Signal layers,
floorplan and scan targets, the grade check, scan shift through all 9
chains, the latency probe (6,149 pairs, 10 cycles each) and the four-state
check pass. Clock routes (209 segments) and clock latency (18 pins at
0.540 ns at the spine taps) fail, as listed in ``signoff/pending``.

.. code-block:: text

   clock routes: 251 nets above the leaf buffers, 3716 segments, report in build/views/clock_routes.rpt
   FAIL clock_spine                        met3     0.300    27.600  (1986.050 866.660) (2013.650 866.660)        off trunk layers
   FAIL clock_tap_5_south_register_1       met3     0.300    65.550  (2508.150 583.100) (2573.700 583.100)        off trunk layers
   Error: clock_routes.tcl, 145 clock routes: 209 segments off the rule, 0 nets unrouted
   core_clk    8383 sinks, insertion delay 3.397 ns (limit 3.5), skew 0.518 ns (limit 0.6), at most 6 stages
   clock pins 14106, worst transition 0.540 ns at clock_spine_tap_5_south/A (limit 0.5), 18 over

Worst paths
-----------

These are the worst paths of sign-off's reports (``timing/MODE/CORNER``),
taken over every corner, as the tool prints them. The worst setup path in
the functional mode starts at ``pln_ready``, whose budget counts from the
reference register that sign-off picked near the mean clock arrival.

Functional mode, setup (ss_100C_1v60):

.. code-block:: text

   Startpoint: pln_ready (input port clocked by core_clk)
   Endpoint: u_backend.u_output.skid_count[2]$_DFFE_PN0P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   64.5591    0.1896    0.1494    0.1494 ^ core_clk (in)
        1  205.1020    0.2328    0.2820    0.4314 v clock_root/Y (sky130_fd_sc_hd__clkinv_16)
       19  515.6691    0.5019    0.5562    0.9876 ^ clock_trunk_repeater/Y (sky130_fd_sc_hd__clkinv_16)
        9  208.1524    0.3289    0.6856    1.6732 ^ clock_spine_tap_0_south_2/X (sky130_fd_sc_hd__clkbuf_16)
        4   68.9942    0.2017    0.5192    2.1924 ^ clock_rib_tap_0_south_gate_8/X (sky130_fd_sc_hd__clkbuf_8)
        8   58.0750    0.2837    0.5201    2.7126 ^ clkbuf_2_0__f_clock_tap_0_south_gate_8/X (sky130_fd_sc_hd__clkbuf_4)
        1    4.9176    0.0708    0.4063    3.1189 ^ u_regs.slot[4].field[0].u_active_gate.u_cell_clone_4/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                       0.0708    0.0002    3.1191 ^ u_regs.slot[4].field[0].active[14]$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrbp_1)
                                 6.7000    9.8191 v input external delay
        2   55.9833    0.1453    0.1400    9.9591 v pln_ready (in)
        2   25.2052    0.0860    0.3617   10.3208 v input37/X (sky130_fd_sc_hd__buf_4)
        3   15.3486    0.4745    0.4837   10.8045 ^ _23783_/Y (sky130_fd_sc_hd__nor2_1)
        3   12.4105    0.1772    0.3373   11.1418 v _23805_/Y (sky130_fd_sc_hd__inv_1)
        2    9.5793    0.3146    0.3619   11.5037 ^ _23806_/Y (sky130_fd_sc_hd__nor2_1)
        3   11.6241    0.1383    0.2583   11.7620 v _23807_/Y (sky130_fd_sc_hd__inv_1)
        1    6.6923    0.1344    0.1786   11.9406 ^ _23809_/Y (sky130_fd_sc_hd__nand2_1)
        3   11.5676    0.1127    0.1709   12.1116 v _23810_/Y (sky130_fd_sc_hd__inv_1)
        2   10.6256    0.3434    0.3572   12.4688 ^ _23811_/Y (sky130_fd_sc_hd__nor2_1)
        1    6.9304    0.1096    0.2263   12.6950 v _23812_/Y (sky130_fd_sc_hd__inv_1)
        2   11.4376    0.3659    0.3739   13.0690 ^ _23813_/Y (sky130_fd_sc_hd__nor2_1)
        2    9.7848    0.1304    0.2651   13.3341 v _36318_/Y (sky130_fd_sc_hd__nor2_1)
        1    7.3561    0.3038    0.3722   13.7062 ^ _36319_/Y (sky130_fd_sc_hd__a21oi_1)
        1    6.9588    0.1669    0.2120   13.9182 v _36320_/Y (sky130_fd_sc_hd__a21oi_1)
        1    3.1238    0.1185    0.3384   14.2566 v _36321_/X (sky130_fd_sc_hd__xor2_1)
                       0.1185    0.0001   14.2567 v u_backend.u_output.skid_count[2]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrbp_1)
                                          14.2567   data arrival time

                                13.3330   13.3330   clock core_clk (rise edge)
                                 0.0000   13.3330   clock source latency
        1   64.5591    0.1896    0.1352   13.4682 ^ core_clk (in)
        1  205.1020    0.2328    0.2407   13.7089 v clock_root/Y (sky130_fd_sc_hd__clkinv_16)
       19  515.6691    0.5019    0.4765   14.1854 ^ clock_trunk_repeater/Y (sky130_fd_sc_hd__clkinv_16)
        4   60.8872    0.2973    0.6137   14.7992 ^ clock_spine_tap_5_north/X (sky130_fd_sc_hd__clkbuf_4)
        7  226.9560    0.3552    0.5191   15.3183 ^ clock_rib_tap_5_north_register_1/X (sky130_fd_sc_hd__clkbuf_16)
        1    4.5697    0.0594    0.3335   15.6517 ^ clock_match_114/X (sky130_fd_sc_hd__clkbuf_4)
       13   54.7897    0.1656    0.2851   15.9368 ^ clkbuf_2_2__f_clock_tap_5_north_register_1/X (sky130_fd_sc_hd__clkbuf_8)
                       0.1656    0.0008   15.9376 ^ u_backend.u_output.skid_count[2]$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrbp_1)
                                -0.4000   15.5376   clock uncertainty
                                 0.0000   15.5376   clock reconvergence pessimism
                                -0.6525   14.8851   library setup time
                                          14.8851   data required time
   -------------------------------------------------------------------------------------
                                          14.8851   data required time
                                         -14.2567   data arrival time
   -------------------------------------------------------------------------------------
                                           0.6284   slack (MET)

Shift mode, setup (ss_100C_1v60):

.. code-block:: text

   Startpoint: u_backend.u_plane_buffer.u_plane3.u_macro
               (falling edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_backend.u_plane_buffer.capture1[42]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                25.0000   25.0000   clock core_clk (fall edge)
                                 0.0000   25.0000   clock source latency
        1   59.5751    0.1294    0.1106   25.1106 v core_clk (in)
        1  210.0860    0.2156    0.2362   25.3468 ^ clock_root/Y (sky130_fd_sc_hd__clkinv_16)
       19  506.6200    0.5358    0.5833   25.9302 v clock_trunk_repeater/Y (sky130_fd_sc_hd__clkinv_16)
        5   65.9706    0.2415    0.7331   26.6633 v clock_spine_tap_5_south/X (sky130_fd_sc_hd__clkbuf_4)
       15  232.3153    0.2495    0.5653   27.2286 v clock_rib_tap_5_south_register_1/X (sky130_fd_sc_hd__clkbuf_16)
        1    7.4423    0.0587    0.3946   27.6232 v clock_match_118/X (sky130_fd_sc_hd__clkbuf_4)
        1    9.8388    0.0484    0.2670   27.8902 v clock_sram_leaf_6/X (sky130_fd_sc_hd__clkbuf_16)
                       0.0645    0.0004   27.8906 v u_backend.u_plane_buffer.u_plane3.u_macro/clk1 (sky130_sram_2kbyte_1rw1r_32x512_8)
        1    5.0249    0.0039    0.4682   28.3588 v u_backend.u_plane_buffer.u_plane3.u_macro/dout1[10] (sky130_sram_2kbyte_1rw1r_32x512_8)
        1    3.9598    0.0480    0.1684   28.5272 v wire14270/X (sky130_fd_sc_hd__clkbuf_2)
        1    3.8213    0.0471    0.1898   28.7170 v wire14269/X (sky130_fd_sc_hd__clkbuf_2)
        1   85.2194    0.1784    0.3471   29.0641 v wire14268/X (sky130_fd_sc_hd__clkbuf_8)
        1  133.0845    0.1233    0.3976   29.4618 v wire16212/X (sky130_fd_sc_hd__buf_12)
        1    2.2185    0.0380    0.3708   29.8326 v wire14267/X (sky130_fd_sc_hd__clkbuf_2)
        1    4.9011    0.0536    0.1928   30.0253 v wire14266/X (sky130_fd_sc_hd__clkbuf_2)
        1    5.1291    0.0364    0.2128   30.2381 v wire14265/X (sky130_fd_sc_hd__buf_6)
        1    9.5043    0.0431    0.2143   30.4524 v wire14264/X (sky130_fd_sc_hd__buf_6)
        1   14.8348    0.0500    0.2279   30.6804 v wire14263/X (sky130_fd_sc_hd__buf_6)
        1   13.9430    0.0487    0.2308   30.9111 v wire14262/X (sky130_fd_sc_hd__buf_6)
        1   11.4987    0.0457    0.2255   31.1367 v wire14261/X (sky130_fd_sc_hd__buf_6)
        1    2.9004    0.0401    0.2430   31.3796 v place13224/X (sky130_fd_sc_hd__buf_4)
        1   24.9150    0.1297    0.3330   31.7127 v place13223/X (sky130_fd_sc_hd__buf_2)
                       0.1301    0.0053   31.7180 v u_backend.u_plane_buffer.capture1[42]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                          31.7180   data arrival time

                                50.0000   50.0000   clock core_clk (rise edge)
                                 0.0000   50.0000   clock source latency
        1   64.5591    0.1896    0.1352   50.1352 ^ core_clk (in)
        1  205.1020    0.2328    0.2407   50.3759 v clock_root/Y (sky130_fd_sc_hd__clkinv_16)
       19  515.6691    0.5019    0.4765   50.8524 ^ clock_trunk_repeater/Y (sky130_fd_sc_hd__clkinv_16)
        8  122.9946    0.3356    0.6227   51.4751 ^ clock_spine_tap_4_north_0/X (sky130_fd_sc_hd__clkbuf_8)
        1    4.3923    0.0570    0.4381   51.9132 ^ clock_rib_tap_4_north_register_1/X (sky130_fd_sc_hd__clkdlybuf4s15_2)
        5   43.9006    0.2215    0.3359   52.2491 ^ clock_match_102/X (sky130_fd_sc_hd__clkbuf_4)
       16   57.1269    0.1715    0.3609   52.6101 ^ clkbuf_2_2__f_clock_tap_4_north_register_1/X (sky130_fd_sc_hd__clkbuf_8)
                       0.1715    0.0010   52.6111 ^ u_backend.u_plane_buffer.capture1[42]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                -0.4000   52.2111   clock uncertainty
                                 0.1287   52.3398   clock reconvergence pessimism
                                -0.4470   51.8928   library setup time
                                          51.8928   data required time
   -------------------------------------------------------------------------------------
                                          51.8928   data required time
                                         -31.7180   data arrival time
   -------------------------------------------------------------------------------------
                                          20.1748   slack (MET)

Hold, worst over both modes (ff_n40C_1v95, the same path in each mode):

.. code-block:: text

   Startpoint: u_backend.u_transposer.u_bank1.g_column[30].u_column.bits[61]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_backend.u_transposer.u_bank1.g_column[30].u_column.bits[60]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   63.4559    0.0900    0.0606    0.0606 ^ core_clk (in)
        1  178.4128    0.0924    0.0863    0.1470 v clock_root/Y (sky130_fd_sc_hd__clkinv_16)
       19  438.2194    0.2227    0.1972    0.3442 ^ clock_trunk_repeater/Y (sky130_fd_sc_hd__clkinv_16)
        7   83.9592    0.1169    0.1912    0.5354 ^ clock_spine_tap_3_north_1/X (sky130_fd_sc_hd__clkbuf_8)
        4   61.0740    0.0873    0.1451    0.6805 ^ clock_rib_tap_3_north_gate_7/X (sky130_fd_sc_hd__clkbuf_8)
        8   62.4032    0.0890    0.1364    0.8170 ^ clkbuf_2_2__f_clock_tap_3_north_gate_7/X (sky130_fd_sc_hd__clkbuf_8)
        1    4.1548    0.0250    0.0902    0.9072 ^ u_backend.u_transposer.u_bank1.g_column[30].u_column.u_gate.u_cell_clone_16/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                       0.0250    0.0001    0.9073 ^ u_backend.u_transposer.u_bank1.g_column[30].u_column.bits[61]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
        2    7.0534    0.0574    0.1940    1.1013 ^ u_backend.u_transposer.u_bank1.g_column[30].u_column.bits[61]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                       0.0574    0.0002    1.1015 ^ u_backend.u_transposer.u_bank1.g_column[30].u_column.bits[60]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                                           1.1015   data arrival time

                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   63.4559    0.0900    0.0670    0.0670 ^ core_clk (in)
        1  178.4128    0.0924    0.1011    0.1682 v clock_root/Y (sky130_fd_sc_hd__clkinv_16)
       19  438.2194    0.2227    0.2299    0.3981 ^ clock_trunk_repeater/Y (sky130_fd_sc_hd__clkinv_16)
        7   83.9592    0.1169    0.2229    0.6210 ^ clock_spine_tap_3_north_1/X (sky130_fd_sc_hd__clkbuf_8)
        4   60.3089    0.1403    0.2154    0.8364 ^ clock_rib_tap_3_north_gate_9/X (sky130_fd_sc_hd__clkbuf_4)
       10   78.7184    0.1094    0.1891    1.0255 ^ clkbuf_2_3__f_clock_tap_3_north_gate_9/X (sky130_fd_sc_hd__clkbuf_8)
        3   17.1399    0.0498    0.1361    1.1616 ^ u_backend.u_transposer.u_bank1.g_column[30].u_column.u_gate.u_cell_clone_13/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                       0.0498    0.0005    1.1622 ^ u_backend.u_transposer.u_bank1.g_column[30].u_column.bits[60]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0500    1.2122   clock uncertainty
                                -0.0856    1.1265   clock reconvergence pessimism
                                -0.0629    1.0636   library hold time
                                           1.0636   data required time
   -------------------------------------------------------------------------------------
                                           1.0636   data required time
                                          -1.1015   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0379   slack (MET)

Views read-back
---------------

``make signoff`` built the views of this run (``build/views``, with
``commit.txt`` naming ``52ff48b``). ``scripts/views_readback.tcl`` read
them as r26 describes, and each interface's worst setup slack was set
against sign-off's worst slack for the same ports in
``timing/func/ss_100C_1v60/sta.tsv``. Sign-off counts the budgets from its
reference registers, whose late clock arrivals are 3.119 ns
(``core_clk``) and 1.170 ns (``ring_clk``), so the model's slack is moved
by that arrival, down for inputs and up for outputs. The residual is what
is left.

.. list-table:: Setup at ss, ns
   :header-rows: 1

   * - Interface
     - Model at the pin
     - Sign-off
     - Residual
   * - pixel inputs
     - 4.008
     - 0.888
     - -0.001
   * - ``pix_ready``
     - 2.659
     - 5.806
     - +0.028
   * - ``pln_ready``
     - 3.729
     - 0.628
     - +0.018
   * - plane outputs
     - 1.473
     - 4.613
     - +0.021
   * - ring inputs
     - 18.737
     - 17.672
     - +0.105
   * - ring outputs
     - 20.282
     - 21.392
     - -0.060
   * - ``scan_in[7:0]``
     - 9.642
     - 6.559
     - +0.036
   * - ``scan_out[7:0]``
     - 3.163
     - 6.333
     - +0.051
   * - ``scan_in[8]``
     - 30.911
     - 29.832
     - +0.091
   * - ``scan_out[8]``
     - 27.066
     - 28.192
     - -0.044

The scan budgets of the read-back are 2.7 ns and 8.0 ns, where sign-off
gives 20% of the period (2.667 ns on ``core_clk``), which explains 0.033 ns
of the scan rows. The ring rows differ by up to 0.105 ns. The ring
reference register's arrival was read from one setup path and not checked
against the hold side, and we did not trace the rest. Hold was not compared
in this run.

Not checked
-----------

* The transition fix of ``4d5eb75`` was tried only in a trim session on
  r31's database, not through the route, ECO and sign-off stages of r31.
* The views read-back compares setup only. The hold comparison of r26 was
  not repeated.
* SRAM paths rest on typical-only views, so their slacks are estimates.
