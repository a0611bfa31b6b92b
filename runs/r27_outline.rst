r27: weight table gone, die cut to the core, met5 pitch doubled
================================================================

This run carries three plan changes made for closure. At one candidate the
slot table's weights fed only read-back, so they are no longer stored
(commit ``08a3537``). The die was the core plus 81.6 um and 122.4 um
margins that held no cells, so the outline carried its cells and macros at
38%; it is now the core plus a margin for the pins and strap ends
(``578dea4``). The met5 straps were 13.6 um apart with 0.36% of IR drop,
so the pitch was doubled from the block's 1.0% share of the drop, which
leaves 25.6 um gaps for the trunk. The strips behind the macro rows grew
from 41.4 um to 69.0 um to keep a met5 strap of each supply.

``make signoff`` ran from a clean clone of ``9609d99`` at 8 threads
(build folder ``build_l``). We stopped it in the ECO stage, once it had
dropped its round, and finished the stages after the route stage in a
second clean clone of ``64ee947``, whose ECO stage is the new one of r24
with a driver size-up for slew. The two commits differ in no stage up to
routing, so the routed database is the same.

Synthesis and floorplan
-----------------------

.. code-block:: text

   flat netlist                                           27530
   outline: die 2600.84 x 1738.08 um, core 2543.80 x 1700.00 um at (28.52, 19.04)
   outline: aspect 1.496, starting utilization 46.00%
   clock trunk: spine at y = 868.70 um in a met5 gap of 25.60 um
   clock trunk: 6 ribs at x = 273 876 1376 1652 2013 2373 um

The flat netlist lost 4,740 of its 32,270 cells, and the clock gates fell
from 2,962 to 2,062 after cloning, so the trunk has 250 nets above the leaf
buffers against 300. Placement ended at 49% and the clock stage at 51%.

Route and ECO
-------------

The route stage took 75.6 minutes, with no overflow after global routing
and no router violation after the last antenna round.

.. code-block:: text

   route: detailed route at 33.6 min
   route: 0 router violations
   route: extracted, fast: setup wns 0.000 tns 0.000, hold worst 0.003
   eco: func mode, setup 0.986 ns, hold -0.019 ns, 1 slew or capacitance violators

The ECO stage of ``9609d99`` rerouted the whole block after its repair and
left ``scan_in[1]`` without wires, so it dropped the round, and hold at the
fast corner stayed at -0.019 ns. An SRAM address pin
(``u_plane3.u_macro/addr1[1]``) was also at 0.77 ns against 0.75 ns. The
ECO stage of ``64ee947`` landed both in one round: two delay cells, the
address driver sized from buf_12 to buf_16, 7 nets routed with every other
net held, 0 router violations.

.. code-block:: text

   eco: u_backend.u_plane_buffer.u_plane3.u_macro/addr1[1] over its limit, driver wire14172 sized from sky130_fd_sc_hd__buf_12 to sky130_fd_sc_hd__buf_16
   eco: 0 router violations
   eco: func mode after the round, setup 0.986 ns, hold 0.050 ns, 0 slew or capacitance violators

Sign-off
--------

Sign-off on that database gave SIGNOFF FAIL, with 27 checks passed and two
failed. ``record`` failed because ``runs/signoff.csv`` still held r12's
figures from before the weight table and outline changes. ``electrical``
found one SRAM read-data output over its load limit that the ECO session's
own extraction read under it:

.. code-block:: text

   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_solver_mem.u_level_table.u_macro/dout0[20] 28.49 fF (at most 27.56)
   Percentage drop  : 0.45 %          (VPWR, 8.05 mV; VGND 7.76 mV)
   SIGNOFF FAIL nagoya_bps (not signed off): 27 passed; failed: electrical, record

We then tried an ECO that buffers every SRAM output loaded over 95% of its
limit (six of them). With the buffer beside the pin, the round left 5
router markers, shorts and met4 spacing against held wires at the SRAM
pins. With the buffer at the loads and the diodes left on the pin's net,
it left 4, all where the rerouted SRAM nets reach their pins between held
neighbours. Both rounds were dropped, and that code was not kept. The
router needs the neighbours at those pins released as well, which the ECO
stage does not do yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
     - r27
   * - Flat netlist cells
     - 32,270
     - 27,530
   * - Die
     - 5.357 mm2
     - 4.521 mm2 (goal at most 4.60)
   * - Setup, worst
     - +0.337 ns
     - +0.884 ns
   * - Hold, worst
     - +0.014 ns
     - +0.050 ns
   * - Static IR drop, VPWR
     - 0.36%
     - 0.45% (share 1.0%)
   * - Insertion delay, skew
     - 3.401 ns, 0.505 ns
     - 3.395 ns, 0.485 ns
   * - Clock pins over 0.5 ns
     - 23 (0.579 ns)
     - 18 (0.547 ns, spine taps)
   * - Trunk segments off met4 and met5
     - 455 of 4,873
     - 213 of 3,790 (2.85 mm on met3)
   * - Router violations
     - 0
     - 0

The IR drop rose by a quarter for twice the pitch, well under the
proportional 0.72% of the specification's estimate. The spine now has all
of the transition misses: its taps see 0.547 ns, and the root and repeater
pair can no longer drive it within 0.5 ns (review finding R17). The scan
shift (9 chains), the floorplan check and the signal-layer check passed on
this database. The latency probe and four-state check were not run here;
they run in every ``make signoff`` and in CI.
