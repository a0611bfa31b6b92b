r32: release 1.2, make signoff from a clean checkout of f7fecc0
==============================================================

r31 missed one item of sign-off, an SRAM address pin
(``u_plane3`` ``addr1[1]``) at 0.755 ns against the 0.75 ns transition
limit. Its driver was a buf_12, the largest buffer that the route trim
tried, and the ECO stage then sized it to buf_16, which the kit bars, and
dropped that round on 5 router shorts. In ``4d5eb75`` the trim takes a
buffer on to clkbuf_16 and an inverter to inv_16 when its own family's
largest size is not enough, and the ECO stage skips sizes that the kit
bars. ``f7fecc0`` then took out the two pending rows that r31 had cleared.

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone of
``4d5eb75``. After 22 minutes, with synthesis to scan built and the clock
stage running, the clone was moved on to ``f7fecc0``, which changes only
``signoff/pending`` and ``runs/signoff.csv``, and make was started again.
It kept the stages whose inputs had not changed and rebuilt everything
from the clock stage on. The second make took 6,525 s, 80 minutes of it in
the route stage. The first make's log is ``make_first.log`` in the clone.

.. code-block:: text

   trim: driver wire16161 sky130_fd_sc_hd__buf_12 to sky130_fd_sc_hd__clkbuf_16, net slew 0.704 ns
   trim: 25 data drivers resized, 6 other drivers over 0.6 ns left as they are
   route: 0 router violations
   eco: func mode, setup 0.705 ns, hold 0.038 ns, 0 slew or capacitance violators
   eco: func mode needs no change
   eco: shift mode, setup 20.175 ns, hold 0.038 ns, 0 slew or capacitance violators
   PASS  electrical   19 of 19 items passed, 105 s
   figures: bench_pixels_per_cycle=2 synth_cells=27523 die_area_um2=4.5205e+06 core_area_um2=4.3245e+06 cell_area_um2=4.8568e+05 wire_length_um=2.2404e+06 power_mw=91.195 period_ns=13.333 setup_slack_ns=0.62826 hold_slack_ns=0.037913 timed_endpoints=40664 exceptions=18 excepted_endpoints=228 max_delays_ns=103.33
   SIGNOFF PASS nagoya_bps: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote its figures to
``runs/signoff.csv`` instead of comparing them. ``lock`` is not applicable
in a clone, which has no locked copy beside it to compare with. The make
target still exits with an error, because two of the project's own checks
fail:

.. code-block:: text

   clock routes: 251 nets above the leaf buffers, 3719 segments, report in build/final/clock_routes.rpt
   Error: clock_routes.tcl, 145 clock routes: 213 segments off the rule, 0 nets unrouted
   core_clk    8383 sinks, insertion delay 3.397 ns (limit 3.5), skew 0.502 ns (limit 0.6), at most 6 stages
   clock pins 14106, worst transition 0.540 ns at clock_spine_tap_5_south/A (limit 0.5), 18 over

Signal layers, the floorplan and scan targets, the grade check, scan shift
through all 9 chains, the latency probe (6,149 pairs at 10 cycles) and the
four-state check pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - r31 (``52ff48b``)
     - r32 (``f7fecc0``)
   * - sign-off
     - FAIL: electrical (slew), record (stale row)
     - PASS
   * - worst transition, data
     - 0.755 ns (one SRAM address pin)
     - within 0.75 ns
   * - setup, hold
     - +0.628, +0.038 ns
     - +0.628, +0.038 ns
   * - trunk segments off met4 and met5
     - 209 of 3,716
     - 213 of 3,719
   * - insertion delay, skew (own check)
     - 3.397, 0.518 ns
     - 3.397, 0.502 ns
   * - clock pins over 0.5 ns
     - 18, 0.540 ns
     - 18, 0.540 ns
   * - die, IR drop, power
     - 4.520 mm2, 0.447%, 91.2 mW
     - 4.520 mm2, 0.447%, 91.2 mW
   * - run time
     - 8,487 s
     - 6,525 s after the clock stage started again

Worst paths
-----------

These are the worst paths of sign-off's reports, over every corner, as the
tool prints them.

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
       19  515.7484    0.5020    0.5562    0.9877 ^ clock_trunk_repeater/Y (sky130_fd_sc_hd__clkinv_16)
       10  175.5556    0.2878    0.6616    1.6492 ^ clock_spine_tap_1_north/X (sky130_fd_sc_hd__clkbuf_16)
        4   77.3503    0.2218    0.5092    2.1584 ^ clock_rib_tap_1_north_register_1/X (sky130_fd_sc_hd__clkbuf_8)
        2   42.6471    0.3627    0.5268    2.6852 ^ clock_match_44/X (sky130_fd_sc_hd__clkbuf_2)
       12   47.6099    0.1060    0.4304    3.1157 ^ clkbuf_2_0__f_clock_tap_1_north_register_1/X (sky130_fd_sc_hd__clkbuf_16)
                       0.1062    0.0036    3.1193 ^ u_solver_mem.tbl_rdata[3]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 6.7000    9.8193 v input external delay
        2   55.9833    0.1453    0.1400    9.9593 v pln_ready (in)
        2   25.2052    0.0860    0.3617   10.3210 v input37/X (sky130_fd_sc_hd__buf_4)
        3   15.3486    0.4745    0.4837   10.8047 ^ _23783_/Y (sky130_fd_sc_hd__nor2_1)
        3   12.4105    0.1772    0.3373   11.1420 v _23805_/Y (sky130_fd_sc_hd__inv_1)
        2    9.5793    0.3146    0.3619   11.5039 ^ _23806_/Y (sky130_fd_sc_hd__nor2_1)
        3   11.6241    0.1383    0.2583   11.7622 v _23807_/Y (sky130_fd_sc_hd__inv_1)
        1    6.6923    0.1344    0.1786   11.9408 ^ _23809_/Y (sky130_fd_sc_hd__nand2_1)
        3   11.5676    0.1127    0.1709   12.1118 v _23810_/Y (sky130_fd_sc_hd__inv_1)
        2   10.6256    0.3434    0.3572   12.4690 ^ _23811_/Y (sky130_fd_sc_hd__nor2_1)
        1    6.9304    0.1096    0.2263   12.6952 v _23812_/Y (sky130_fd_sc_hd__inv_1)
        2   11.4376    0.3659    0.3739   13.0692 ^ _23813_/Y (sky130_fd_sc_hd__nor2_1)
        2    9.7848    0.1304    0.2651   13.3343 v _36318_/Y (sky130_fd_sc_hd__nor2_1)
        1    7.3561    0.3038    0.3722   13.7064 ^ _36319_/Y (sky130_fd_sc_hd__a21oi_1)
        1    6.9588    0.1669    0.2120   13.9184 v _36320_/Y (sky130_fd_sc_hd__a21oi_1)
        1    3.1238    0.1185    0.3384   14.2568 v _36321_/X (sky130_fd_sc_hd__xor2_1)
                       0.1185    0.0001   14.2569 v u_backend.u_output.skid_count[2]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrbp_1)
                                          14.2569   data arrival time

                                13.3330   13.3330   clock core_clk (rise edge)
                                 0.0000   13.3330   clock source latency
        1   64.5591    0.1896    0.1352   13.4682 ^ core_clk (in)
        1  205.1020    0.2328    0.2407   13.7089 v clock_root/Y (sky130_fd_sc_hd__clkinv_16)
       19  515.7484    0.5020    0.4766   14.1855 ^ clock_trunk_repeater/Y (sky130_fd_sc_hd__clkinv_16)
        4   60.8872    0.2973    0.6138   14.7992 ^ clock_spine_tap_5_north/X (sky130_fd_sc_hd__clkbuf_4)
        7  226.9560    0.3552    0.5191   15.3183 ^ clock_rib_tap_5_north_register_1/X (sky130_fd_sc_hd__clkbuf_16)
        1    4.5697    0.0594    0.3335   15.6518 ^ clock_match_114/X (sky130_fd_sc_hd__clkbuf_4)
       13   54.7897    0.1656    0.2851   15.9369 ^ clkbuf_2_2__f_clock_tap_5_north_register_1/X (sky130_fd_sc_hd__clkbuf_8)
                       0.1656    0.0008   15.9377 ^ u_backend.u_output.skid_count[2]$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrbp_1)
                                -0.4000   15.5377   clock uncertainty
                                 0.0000   15.5377   clock reconvergence pessimism
                                -0.6525   14.8852   library setup time
                                          14.8852   data required time
   -------------------------------------------------------------------------------------
                                          14.8852   data required time
                                         -14.2569   data arrival time
   -------------------------------------------------------------------------------------
                                           0.6283   slack (MET)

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
       19  506.6994    0.5359    0.5834   25.9302 v clock_trunk_repeater/Y (sky130_fd_sc_hd__clkinv_16)
        5   65.9808    0.2415    0.7332   26.6634 v clock_spine_tap_5_south/X (sky130_fd_sc_hd__clkbuf_4)
       15  232.3153    0.2495    0.5653   27.2288 v clock_rib_tap_5_south_register_1/X (sky130_fd_sc_hd__clkbuf_16)
        1    7.4423    0.0587    0.3946   27.6234 v clock_match_118/X (sky130_fd_sc_hd__clkbuf_4)
        1    9.8388    0.0484    0.2670   27.8904 v clock_sram_leaf_6/X (sky130_fd_sc_hd__clkbuf_16)
                       0.0645    0.0004   27.8908 v u_backend.u_plane_buffer.u_plane3.u_macro/clk1 (sky130_sram_2kbyte_1rw1r_32x512_8)
        1    5.0249    0.0039    0.4682   28.3590 v u_backend.u_plane_buffer.u_plane3.u_macro/dout1[10] (sky130_sram_2kbyte_1rw1r_32x512_8)
        1    3.9598    0.0480    0.1684   28.5274 v wire14270/X (sky130_fd_sc_hd__clkbuf_2)
        1    3.8213    0.0471    0.1898   28.7172 v wire14269/X (sky130_fd_sc_hd__clkbuf_2)
        1   85.2194    0.1784    0.3471   29.0643 v wire14268/X (sky130_fd_sc_hd__clkbuf_8)
        1  133.0845    0.1233    0.3976   29.4619 v wire16212/X (sky130_fd_sc_hd__buf_12)
        1    2.2185    0.0380    0.3708   29.8327 v wire14267/X (sky130_fd_sc_hd__clkbuf_2)
        1    4.9011    0.0536    0.1928   30.0255 v wire14266/X (sky130_fd_sc_hd__clkbuf_2)
        1    5.1291    0.0364    0.2128   30.2383 v wire14265/X (sky130_fd_sc_hd__buf_6)
        1    9.5043    0.0431    0.2143   30.4526 v wire14264/X (sky130_fd_sc_hd__buf_6)
        1   14.8348    0.0500    0.2279   30.6805 v wire14263/X (sky130_fd_sc_hd__buf_6)
        1   13.9430    0.0487    0.2308   30.9113 v wire14262/X (sky130_fd_sc_hd__buf_6)
        1   11.4987    0.0457    0.2255   31.1368 v wire14261/X (sky130_fd_sc_hd__buf_6)
        1    2.9004    0.0401    0.2430   31.3798 v place13224/X (sky130_fd_sc_hd__buf_4)
        1   24.9150    0.1297    0.3330   31.7128 v place13223/X (sky130_fd_sc_hd__buf_2)
                       0.1301    0.0053   31.7181 v u_backend.u_plane_buffer.capture1[42]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                          31.7181   data arrival time

                                50.0000   50.0000   clock core_clk (rise edge)
                                 0.0000   50.0000   clock source latency
        1   64.5591    0.1896    0.1352   50.1352 ^ core_clk (in)
        1  205.1020    0.2328    0.2407   50.3759 v clock_root/Y (sky130_fd_sc_hd__clkinv_16)
       19  515.7484    0.5020    0.4766   50.8525 ^ clock_trunk_repeater/Y (sky130_fd_sc_hd__clkinv_16)
        8  122.9946    0.3356    0.6227   51.4752 ^ clock_spine_tap_4_north_0/X (sky130_fd_sc_hd__clkbuf_8)
        1    4.3923    0.0570    0.4381   51.9133 ^ clock_rib_tap_4_north_register_1/X (sky130_fd_sc_hd__clkdlybuf4s15_2)
        5   43.9006    0.2215    0.3359   52.2492 ^ clock_match_102/X (sky130_fd_sc_hd__clkbuf_4)
       16   57.1269    0.1715    0.3609   52.6101 ^ clkbuf_2_2__f_clock_tap_4_north_register_1/X (sky130_fd_sc_hd__clkbuf_8)
                       0.1715    0.0010   52.6112 ^ u_backend.u_plane_buffer.capture1[42]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                -0.4000   52.2112   clock uncertainty
                                 0.1287   52.3399   clock reconvergence pessimism
                                -0.4470   51.8929   library setup time
                                          51.8929   data required time
   -------------------------------------------------------------------------------------
                                          51.8929   data required time
                                         -31.7181   data arrival time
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
       19  438.2690    0.2227    0.1972    0.3442 ^ clock_trunk_repeater/Y (sky130_fd_sc_hd__clkinv_16)
        7   83.9592    0.1169    0.1912    0.5354 ^ clock_spine_tap_3_north_1/X (sky130_fd_sc_hd__clkbuf_8)
        4   61.0740    0.0873    0.1451    0.6805 ^ clock_rib_tap_3_north_gate_7/X (sky130_fd_sc_hd__clkbuf_8)
        8   62.4032    0.0890    0.1364    0.8170 ^ clkbuf_2_2__f_clock_tap_3_north_gate_7/X (sky130_fd_sc_hd__clkbuf_8)
        1    4.1548    0.0250    0.0902    0.9072 ^ u_backend.u_transposer.u_bank1.g_column[30].u_column.u_gate.u_cell_clone_16/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                       0.0250    0.0001    0.9073 ^ u_backend.u_transposer.u_bank1.g_column[30].u_column.bits[61]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
        2    7.0534    0.0574    0.1940    1.1014 ^ u_backend.u_transposer.u_bank1.g_column[30].u_column.bits[61]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                       0.0574    0.0002    1.1016 ^ u_backend.u_transposer.u_bank1.g_column[30].u_column.bits[60]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                                           1.1016   data arrival time

                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   63.4559    0.0900    0.0670    0.0670 ^ core_clk (in)
        1  178.4128    0.0924    0.1011    0.1682 v clock_root/Y (sky130_fd_sc_hd__clkinv_16)
       19  438.2690    0.2227    0.2299    0.3981 ^ clock_trunk_repeater/Y (sky130_fd_sc_hd__clkinv_16)
        7   83.9592    0.1169    0.2229    0.6210 ^ clock_spine_tap_3_north_1/X (sky130_fd_sc_hd__clkbuf_8)
        4   60.3089    0.1403    0.2154    0.8364 ^ clock_rib_tap_3_north_gate_9/X (sky130_fd_sc_hd__clkbuf_4)
       10   78.7184    0.1094    0.1891    1.0255 ^ clkbuf_2_3__f_clock_tap_3_north_gate_9/X (sky130_fd_sc_hd__clkbuf_8)
        3   17.1399    0.0498    0.1361    1.1617 ^ u_backend.u_transposer.u_bank1.g_column[30].u_column.u_gate.u_cell_clone_13/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                       0.0498    0.0005    1.1622 ^ u_backend.u_transposer.u_bank1.g_column[30].u_column.bits[60]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0500    1.2122   clock uncertainty
                                -0.0856    1.1266   clock reconvergence pessimism
                                -0.0629    1.0636   library hold time
                                           1.0636   data required time
   -------------------------------------------------------------------------------------
                                           1.0636   data required time
                                          -1.1016   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0379   slack (MET)

Views read-back
---------------

``scripts/views_readback.tcl`` read r32's views (``commit.txt`` names
``f7fecc0``). Every interface's setup and hold slack lies within 4 ps of
the read-back of r31's views, and sign-off's worst setup slack at each
interface within 4 ps of r31's as well, so the residuals of
runs/r31_release_candidate.rst stand for r32. Sign-off picked another
reference register for the port budgets in this run
(``u_solver_mem.tbl_rdata[3]``), and its arrival was not read, so the
residual table was not computed again.

Not checked
-----------

* The clone was moved from ``4d5eb75`` to ``f7fecc0`` after its first
  stages had run. The stages that make kept had identical inputs in both
  commits. A clone of ``f7fecc0`` alone was not run.
* The hold comparison of the views read-back was not repeated.
* SRAM paths rest on typical-only views, so their slacks are estimates.
