r34: spine halves on two clkinv_16 fed by the root
==================================================

Release 1.2 (r32) left 18 clock pins at 0.540 ns against the grade's
0.5 ns, at the far taps of a spine that one clkinv_16 drove over 2.1 mm.
r33 drove the spine from its middle through a seventh, clkbuf_16 stage and
lost 0.3 ns of insertion delay to it. Its extracted loads showed that the
trunk repeater could go: the root can drive riser and feed together
(about 0.32 pF of wire), and each half spine is 0.31 pF or less.

``b0843e1`` does that. The root's net climbs the west channel on met4 and
runs east in the next met5 gap south of the spine to two clkinv_16 spine
drivers just east of the rib at x = 1,376 um, each driving one half of the
spine. Every sink is six stages from the pin again. The route stage guides
the root's net along that gap (``spine_guides`` with rank 1).

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone of
``b0843e1`` and took 2:22:37, 105 minutes of it in the route stage.

.. code-block:: text

   cts: leaf trim, 158 of 230 resized, sinks at 2.213 to 2.768 ns
   trim: extracted, sinks at 2.626 to 3.476 ns, skew 0.850 ns
   trim: pass 2, 91 buffers resized, sinks at 2.900 to 3.393 ns, skew 0.492 ns
   route: 0 router violations
   core_clk    8383 sinks, insertion delay 3.399 ns (limit 3.5), skew 0.504 ns (limit 0.6), at most 6 stages
   clock pins 14108, worst transition 0.500 ns at clock_spine_driver_east/A (limit 0.5), 0 over
   FAIL  antenna      0 of 1 items passed, 117 s
   SIGNOFF FAIL nagoya_bps (not signed off): 27 passed; failed: antenna; not applicable: lock, frozen, rebuilt, levels, faults, record

The clock check passed for the first time on a routed block. The worst
clock pin is the east spine driver's input at 0.500 ns, which leaves no
margin. Sign-off failed on one antenna violation instead.

Trunk loads
-----------

The database written before the first trim was read again with that
trim's slow-corner SPEF.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Wire
     - Total
   * - ``clock_trunk`` (riser and feed)
     - ``clock_root`` (clkinv_16)
     - 0.32 pF
     - 0.40 pF
   * - ``clock_spine_west``
     - ``clock_spine_driver_west`` (clkinv_16)
     - 0.14 pF
     - 0.20 pF
   * - ``clock_spine_east``
     - ``clock_spine_driver_east`` (clkinv_16)
     - 0.27 pF
     - 0.31 pF

The latest sink before the trim, a transposer register, shows the time
taken by each stage:

.. code-block:: text

   core_clk (in)                                      0.15    0.15
   clock_root/Y (clkinv_16)               0.39 pF     0.34    0.49   slew 0.42
   clock_spine_driver_east/Y (clkinv_16)  0.31 pF     0.67    1.16
   clock_spine_tap_4_north_0/X (clkbuf_8) 0.12 pF     0.61    1.77
   clock_rib_tap_4_north_gate_4/X         0.07 pF     0.63    2.40
   leaf clkbuf_4                          0.06 pF     0.58    2.98
   clock gate, register                               0.50    3.48

Against r33 the repeater's 0.31 ns is gone and the spine driver's stage
costs about what r33's clkbuf_16 did, so the latest sink before the trim
is 0.29 ns earlier (3.476 against 3.770 ns).

The antenna violation
---------------------

.. code-block:: text

   Net: net12593
     Pin:   u_regs.breakpoint\[19\].threshold\[1\]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrbp_1)
       Layer: met2
         Partial area ratio:  499.77
         Required ratio:  400.00 (Side area) (VIOLATED)

The net already had a diode, placed on another branch. The route stage's
repair passes over a net with a diode (``GRT-0243 Unable to repair
antennas on net with diodes``), and its last two antenna rounds ended with
this violation left. The route stage writes it to its own antenna report
but does not stop on it, so it reached sign-off.

Fix that followed
-----------------

``e5f8d8e`` has the ECO stage check antennas on its input. A gate pin still
over a ratio gets a diode of its own on its cell's site. Legalization
moves the diode beside the cell with every unchanged cell locked, and the
net is routed again in the round's own session, every other net held. The
clone was moved on to ``e5f8d8e`` and make was started again. It kept the
stages through route and rebuilt everything from the ECO stage on.

.. code-block:: text

   eco: func mode, 1 antenna violations, 1 gate pins over a ratio
   eco: diode eco_antenna_0 on net12593 for u_regs.breakpoint\[19\].threshold\[1\]$_DFF_PN0_/D
   eco: 37517 of 37517 held nets with their wires as before, 0 altered, 0 signal nets special
   eco: 0 antenna violations on the round's nets
   eco: 0 router violations
   eco: func mode after the round, setup 0.777 ns, hold 0.009 ns, 0 slew or capacitance violators

The second make took 35 minutes and gave SIGNOFF PASS. This is release
1.3.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 196 s
   PASS  drc          3 of 3 items passed, 1547 s
   figures: bench_pixels_per_cycle=2 synth_cells=27523 die_area_um2=4.5205e+06 core_area_um2=4.3245e+06 cell_area_um2=4.8594e+05 wire_length_um=2.2408e+06 power_mw=91.251 period_ns=13.333 setup_slack_ns=0.70473 hold_slack_ns=0.009404 timed_endpoints=40664 exceptions=18 excepted_endpoints=228 max_delays_ns=103.33
   SIGNOFF PASS nagoya_bps: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   Error: clock_routes.tcl, 145 clock routes: 220 segments off the rule, 0 nets unrouted

``record`` is not applicable because the run wrote its figures to
``runs/signoff.csv``, and ``lock`` because a clone has no locked copy
beside it. Signal layers, the floorplan and scan targets, the grade check,
scan shift through all 9 chains, the latency probe (6,149 pairs at 10
cycles), the four-state check and the clock check pass. The make target
still exits with an error, on the clock-route report alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - r32 (``f7fecc0``)
     - r34 (``e5f8d8e``)
   * - sign-off
     - PASS
     - PASS
   * - setup, hold
     - +0.628, +0.038 ns
     - +0.705, +0.009 ns
   * - insertion delay, skew (own check)
     - 3.397, 0.502 ns
     - 3.399, 0.504 ns
   * - worst clock transition
     - 0.540 ns, 18 pins over 0.5 ns
     - 0.500 ns, none over
   * - trunk segments off met4 and met5
     - 213 of 3,719
     - 220 of 3,728
   * - die, IR drop, power
     - 4.520 mm2, 0.447%, 91.2 mW
     - 4.520 mm2, 0.447%, 91.3 mW

Hold is thinner than in r32. The worst hold path is a scan input fed by
its chain neighbour on the other half of the spine, 0.23 ns earlier on the fast corner's
tree. The ECO stage repairs hold only when the slack is negative, so it
left the path at +0.009 ns.

Clock routes
------------

Of the 220 segments, 62 are on the matching-buffer nets and 12 on the
trunk nets above the rib taps. Two of those are new with this trunk. The
root's net runs the first 111 um of its riser on met2, inside a guide
stack that offered met1 to met4 over the whole climb, and two gate tap
nets took the spine's met5 gap over 60 um near x = 1,900 um, so the east
half spine ran round them on met3:

.. code-block:: text

   clock_trunk         met2  0.140  111.010  (34.730 20.570) (34.730 131.580)     off trunk layers
   clock_trunk         met4  0.600  716.720  (40.020 131.580) (40.020 848.300)    ok
   clock_trunk         met5  3.200 1361.600  (40.020 848.300) (1401.620 848.300)  ok
   clock_spine_east    met3  0.300   30.590  (1900.260 860.540) (1930.850 860.540) off trunk layers
   clock_tap_4_south_gate_1  met5  3.200  38.640  (1907.620 865.300) (1946.260 865.300)  ok
   clock_tap_4_north_gate_1  met5  3.200  52.440  (1920.500 875.500) (1972.940 875.500)  ok

Both add resistance in front of the spine drivers, whose inputs set the
worst clock transition. ``f9a5c8a`` kept the spine's gap for the spine and
confined the lower layers of a guide stack to the pin's global cell. Its
run, r35 (runs/r35_spine_gap.rst), stopped in the route stage on a router
fault, and the change was reverted.

Worst paths
-----------

These are the worst paths of sign-off's reports, as the tool prints them.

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
        2  393.6673    0.4239    0.3357    0.4851 v clock_root/Y (sky130_fd_sc_hd__clkinv_16)
        9  203.0308    0.2634    0.5770    1.0621 ^ clock_spine_driver_west/Y (sky130_fd_sc_hd__clkinv_16)
       10  200.7387    0.3171    0.5686    1.6307 ^ clock_spine_tap_0_south_2/X (sky130_fd_sc_hd__clkbuf_16)
        4   71.9155    0.3446    0.6470    2.2777 ^ clock_rib_tap_0_south_gate_8/X (sky130_fd_sc_hd__clkbuf_4)
        9   65.9387    0.1945    0.4991    2.7768 ^ clkbuf_2_2__f_clock_tap_0_south_gate_8/X (sky130_fd_sc_hd__clkbuf_8)
        1    3.8299    0.0657    0.3643    3.1411 ^ u_regs.slot[11].field[0].u_shadow_gate.u_cell_clone_4/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                       0.0657    0.0001    3.1413 ^ u_regs.slot[11].field[0].shadow[0]$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrbp_1)
                                 6.7000    9.8413 v input external delay
        2   55.2161    0.1441    0.1372    9.9785 v pln_ready (in)
        2   26.0428    0.0876    0.3626   10.3411 v input37/X (sky130_fd_sc_hd__buf_4)
        3   13.9672    0.4361    0.4527   10.7938 ^ _23783_/Y (sky130_fd_sc_hd__nor2_1)
        3   12.0864    0.1665    0.3166   11.1104 v _23805_/Y (sky130_fd_sc_hd__inv_1)
        2    9.4187    0.3101    0.3535   11.4638 ^ _23806_/Y (sky130_fd_sc_hd__nor2_1)
        3   12.2627    0.1423    0.2621   11.7259 v _23807_/Y (sky130_fd_sc_hd__inv_1)
        1    6.8281    0.1385    0.1824   11.9083 ^ _23809_/Y (sky130_fd_sc_hd__nand2_1)
        3   11.0585    0.1091    0.1695   12.0778 v _23810_/Y (sky130_fd_sc_hd__inv_1)
        2   10.2289    0.3324    0.3464   12.4242 ^ _23811_/Y (sky130_fd_sc_hd__nor2_1)
        1    6.9121    0.1076    0.2220   12.6462 v _23812_/Y (sky130_fd_sc_hd__inv_1)
        2   10.4465    0.3385    0.3505   12.9967 ^ _23813_/Y (sky130_fd_sc_hd__nor2_1)
        2   10.2412    0.1282    0.2573   13.2540 v _36318_/Y (sky130_fd_sc_hd__nor2_1)
        1    8.3676    0.3349    0.3979   13.6519 ^ _36319_/Y (sky130_fd_sc_hd__a21oi_1)
        1    7.1406    0.1713    0.2250   13.8769 v _36320_/Y (sky130_fd_sc_hd__a21oi_1)
        1    4.1082    0.1307    0.3499   14.2268 v _36321_/X (sky130_fd_sc_hd__xor2_1)
                       0.1307    0.0002   14.2270 v u_backend.u_output.skid_count[2]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrbp_1)
                                          14.2270   data arrival time

                                13.3330   13.3330   clock core_clk (rise edge)
                                 0.0000   13.3330   clock source latency
        1   64.5591    0.1896    0.1352   13.4682 ^ core_clk (in)
        2  393.6673    0.4239    0.2866   13.7547 v clock_root/Y (sky130_fd_sc_hd__clkinv_16)
       11  310.0667    0.3348    0.5776   14.3323 ^ clock_spine_driver_east/Y (sky130_fd_sc_hd__clkinv_16)
        4   61.8802    0.3008    0.5278   14.8601 ^ clock_spine_tap_5_north/X (sky130_fd_sc_hd__clkbuf_4)
        7  220.6425    0.3460    0.5142   15.3743 ^ clock_rib_tap_5_north_register_1/X (sky130_fd_sc_hd__clkbuf_16)
        1    4.3941    0.0586    0.3287   15.7030 ^ clock_match_114/X (sky130_fd_sc_hd__clkbuf_4)
       13   55.0976    0.1664    0.2852   15.9882 ^ clkbuf_2_2__f_clock_tap_5_north_register_1/X (sky130_fd_sc_hd__clkbuf_8)
                       0.1664    0.0008   15.9890 ^ u_backend.u_output.skid_count[2]$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrbp_1)
                                -0.4000   15.5890   clock uncertainty
                                 0.0000   15.5890   clock reconvergence pessimism
                                -0.6573   14.9317   library setup time
                                          14.9317   data required time
   -------------------------------------------------------------------------------------
                                          14.9317   data required time
                                         -14.2270   data arrival time
   -------------------------------------------------------------------------------------
                                           0.7047   slack (MET)

Shift mode, setup (ss_100C_1v60):

.. code-block:: text

   Startpoint: u_backend.u_plane_buffer.u_plane0.u_macro
               (falling edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_backend.u_plane_buffer.capture0[5]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                25.0000   25.0000   clock core_clk (fall edge)
                                 0.0000   25.0000   clock source latency
        1   59.5751    0.1294    0.1106   25.1106 v core_clk (in)
        2  403.6353    0.3902    0.2754   25.3860 ^ clock_root/Y (sky130_fd_sc_hd__clkinv_16)
       11  306.6646    0.3517    0.6709   26.0570 v clock_spine_driver_east/Y (sky130_fd_sc_hd__clkinv_16)
        8   85.2994    0.1176    0.5129   26.5699 v clock_spine_tap_3_north_0/X (sky130_fd_sc_hd__clkbuf_16)
        8  228.7819    0.2464    0.5008   27.0707 v clock_rib_tap_3_north_register_1/X (sky130_fd_sc_hd__clkbuf_16)
        1    8.1071    0.0781    0.5361   27.6067 v clock_match_93/X (sky130_fd_sc_hd__clkdlybuf4s15_2)
        1   10.2302    0.0488    0.2778   27.8845 v clock_sram_leaf_12/X (sky130_fd_sc_hd__clkbuf_16)
                       0.0650    0.0004   27.8849 v u_backend.u_plane_buffer.u_plane0.u_macro/clk1 (sky130_sram_2kbyte_1rw1r_32x512_8)
        1    3.8757    0.0033    0.4607   28.3456 v u_backend.u_plane_buffer.u_plane0.u_macro/dout1[5] (sky130_sram_2kbyte_1rw1r_32x512_8)
        1    2.2129    0.0375    0.1548   28.5004 v wire14678/X (sky130_fd_sc_hd__clkbuf_2)
        1    3.8449    0.0472    0.1845   28.6848 v wire14677/X (sky130_fd_sc_hd__clkbuf_2)
        1   74.2883    0.1573    0.3473   29.0321 v wire14676/X (sky130_fd_sc_hd__clkbuf_8)
        2  118.8021    0.1168    0.3707   29.4029 v wire16224/X (sky130_fd_sc_hd__buf_12)
        1    9.1781    0.0803    0.3607   29.7635 v wire14675/X (sky130_fd_sc_hd__clkbuf_2)
        1   10.5333    0.0888    0.2491   30.0126 v wire14674/X (sky130_fd_sc_hd__clkbuf_2)
        1    7.2167    0.0400    0.2373   30.2499 v wire14673/X (sky130_fd_sc_hd__buf_6)
        1   15.8388    0.0514    0.2279   30.4779 v wire14672/X (sky130_fd_sc_hd__buf_6)
        1   16.2055    0.0519    0.2358   30.7136 v wire14671/X (sky130_fd_sc_hd__buf_6)
        1   19.2706    0.0566    0.2407   30.9543 v wire14670/X (sky130_fd_sc_hd__buf_6)
        1    1.8396    0.0377    0.2453   31.1996 v place13332/X (sky130_fd_sc_hd__buf_4)
        1   37.9902    0.1820    0.3761   31.5757 v place13331/X (sky130_fd_sc_hd__buf_2)
                       0.1827    0.0087   31.5843 v u_backend.u_plane_buffer.capture0[5]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                          31.5843   data arrival time

                                50.0000   50.0000   clock core_clk (rise edge)
                                 0.0000   50.0000   clock source latency
        1   64.5591    0.1896    0.1352   50.1352 ^ core_clk (in)
        2  393.6673    0.4239    0.2866   50.4217 v clock_root/Y (sky130_fd_sc_hd__clkinv_16)
        9  203.0308    0.2634    0.4999   50.9217 ^ clock_spine_driver_west/Y (sky130_fd_sc_hd__clkinv_16)
        6   82.1575    0.2336    0.4281   51.3498 ^ clock_spine_tap_2_south/X (sky130_fd_sc_hd__clkbuf_8)
        7   83.3878    0.2364    0.4130   51.7628 ^ clock_rib_tap_2_south_register_1/X (sky130_fd_sc_hd__clkbuf_8)
        3   33.2886    0.2869    0.4039   52.1667 ^ clock_match_89/X (sky130_fd_sc_hd__clkbuf_2)
        8   30.7356    0.1103    0.3401   52.5068 ^ clkbuf_2_3__f_clock_tap_2_south_register_1/X (sky130_fd_sc_hd__clkbuf_8)
                       0.1103    0.0008   52.5077 ^ u_backend.u_plane_buffer.capture0[5]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                -0.4000   52.1077   clock uncertainty
                                 0.0509   52.1585   clock reconvergence pessimism
                                -0.4842   51.6743   library setup time
                                          51.6743   data required time
   -------------------------------------------------------------------------------------
                                          51.6743   data required time
                                         -31.5843   data arrival time
   -------------------------------------------------------------------------------------
                                          20.0900   slack (MET)

Hold, both modes (ff_n40C_1v95):

.. code-block:: text

   Startpoint: u_backend.u_transposer.u_bank1.g_column[5].u_column.bits[5]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_backend.u_transposer.u_bank1.g_column[9].u_column.bits[12]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   63.4559    0.0900    0.0606    0.0606 ^ core_clk (in)
        2  341.4327    0.1642    0.0973    0.1579 v clock_root/Y (sky130_fd_sc_hd__clkinv_16)
        9  179.0247    0.1139    0.2158    0.3737 ^ clock_spine_driver_west/Y (sky130_fd_sc_hd__clkinv_16)
       13  125.9275    0.1074    0.1615    0.5352 ^ clock_spine_tap_2_north_0/X (sky130_fd_sc_hd__clkbuf_16)
        4   69.4993    0.0975    0.1535    0.6887 ^ clock_rib_tap_2_north_gate_5/X (sky130_fd_sc_hd__clkbuf_8)
        6   45.1264    0.1078    0.1546    0.8433 ^ clkbuf_2_2__f_clock_tap_2_north_gate_5/X (sky130_fd_sc_hd__clkbuf_4)
        5   16.8872    0.0493    0.1154    0.9587 ^ u_backend.u_transposer.u_bank1.g_column[5].u_column.u_gate.u_cell_clone_13/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                       0.0493    0.0003    0.9590 ^ u_backend.u_transposer.u_bank1.g_column[5].u_column.bits[5]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
        2    6.9144    0.0564    0.2003    1.1593 ^ u_backend.u_transposer.u_bank1.g_column[5].u_column.bits[5]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                       0.0564    0.0001    1.1594 ^ u_backend.u_transposer.u_bank1.g_column[9].u_column.bits[12]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                                           1.1594   data arrival time

                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   63.4559    0.0900    0.0670    0.0670 ^ core_clk (in)
        2  341.4327    0.1642    0.1140    0.1810 v clock_root/Y (sky130_fd_sc_hd__clkinv_16)
       11  258.3218    0.1500    0.2780    0.4590 ^ clock_spine_driver_east/Y (sky130_fd_sc_hd__clkinv_16)
        7   92.3272    0.1256    0.2078    0.6668 ^ clock_spine_tap_3_north_1/X (sky130_fd_sc_hd__clkbuf_8)
        4   63.7538    0.1477    0.2242    0.8910 ^ clock_rib_tap_3_north_gate_12/X (sky130_fd_sc_hd__clkbuf_4)
       10   76.8005    0.0727    0.1634    1.0544 ^ clkbuf_2_1__f_clock_tap_3_north_gate_12/X (sky130_fd_sc_hd__clkbuf_16)
        6   18.3400    0.0516    0.1310    1.1854 ^ u_backend.u_transposer.u_bank1.g_column[9].u_column.u_gate.u_cell_clone_3/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                       0.0516    0.0005    1.1858 ^ u_backend.u_transposer.u_bank1.g_column[9].u_column.bits[12]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0500    1.2358   clock uncertainty
                                -0.0231    1.2127   clock reconvergence pessimism
                                -0.0628    1.1500   library hold time
                                           1.1500   data required time
   -------------------------------------------------------------------------------------
                                           1.1500   data required time
                                          -1.1594   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0094   slack (MET)

Not checked
-----------

The views' read-back against sign-off (runs/r26_views_readback.rst) was
not repeated on this database. The first make's clock-route report and
clock check were read, and they are the same as the second make's, since
the ECO round changed one signal net.
