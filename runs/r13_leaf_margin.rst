r13: leaf buffers centred, repair margin on global routes, met5 guides lowered
==============================================================================

r12 left three kinds of miss that the route and clock stages could act on
without a new floorplan:

* 285.1 ps clock transition at the typical corner on 8 registers. Their
  leaf buffer ``clkbuf_2_2__f_clock_tap_1_north_register_7`` stood in the
  band, 500 um from its eight registers, which sit north of the map macro
  ``gen_map[1]``. The tree builder had left it there, and the clone step
  in ``flow/cts.tcl`` moved a leaf only when it split its loads.
* 94 pins over the 0.75 ns transition and one SRAM output over its load
  after extraction. The second repair pass of the route stage worked on
  global-route parasitics without margin, and every one of these nets was
  within its limits there.
* Two signal nets on met5, routed back there because the antenna repair's
  global route had given them met5 guides.

Changes: a leaf buffer that keeps one group of loads is moved to the centre
of that group (89 leaves moved); the second repair pass keeps a 25% slew and
20% load margin; after every antenna round, and before a net found on met5
is routed again, any met5 guide of a signal net (with the met4 guides that
lead up to it) is moved to met3. ``make signoff`` (8 threads) ran from the
clock stage on, with the earlier stages taken from r12.

.. code-block:: text

   cts: 129 root and branch buffers taken out, 100 leaf buffer clones, 89 leaf buffers centred
   route: repair at 11.0 min
   route: detailed route at 47.5 min
   route: 2 signal nets with met5 guides moved to met3
   route: 1 signal nets with wires above the signal layers
   route: 1 signal nets with wires above the signal layers
   route: 0 router violations
   route: extracted, slow: setup wns 0.000 tns 0.000, hold worst 0.144
   route: extracted, fast: setup wns 0.000 tns 0.000, hold worst -0.005

The margin took the repair pass from 6.6 to 11.0 minutes and the slew and
load violators after extraction from 96 pins to 12 (``route/timing_extracted.rpt``).
One signal net, ``_16811_``, still ran 52 um on met5 after both routes of
the met5 step. Its guides lie on met1 to met3 only, so the detailed router
left them for met5 on its own, around a congested met3 stretch, and guide
changes cannot stop that.

The clock tree came out worse on routed wires, and fast-corner hold missed
by 5 ps. The ECO stage tried a hold round in both modes, and each stopped on
pin access (``no access point`` on two register pins that the round did
not touch) with 2,783 router markers and two open nets, so both rounds were
dropped and the route database stood.

.. list-table::
   :header-rows: 1

   * - Check
     - r12
     - r13
   * - ``make clock_latency_routed``
     - 3.583 ns, skew 0.933 ns
     - 3.802 ns, skew 1.143 ns
   * - ``make clock_routes``
     - 513 of 4,704 segments off the rule
     - 550 of 4,821
   * - ``make signal_layers``
     - 2 nets on met5
     - 1 net (``_16811_``)
   * - hold, fast corner, extracted
     - +0.010 ns
     - -0.005 ns
   * - pins over slew or load, extracted
     - 96
     - 12

The full sign-off run of r13 was stopped after 8 minutes to give its cores
to r14, so it has no sign-off figures. The r13 tree was not kept as it
stands: r14 sizes its buffers again on extracted wires.
