Nagoya-BPS integration notes
============================

``nagoya_bps`` is a flat sky130hd hard block of about 27,500 cells and seven
SRAM macros, built for 75 MHz at ss, 1.60 V, 100 C with the long-life aging
grade. The die is 2,601.30 um by 1,738.08 um, and the core is 2,544.26 um by
1,700.00 um with its lower left corner at (28.52, 19.04). The formatter
places the block three times, once per color. These notes give what the chip
team needs to place, supply, clock and time it. Port behaviour is in
doc/interface.rst.

The block is **not signed off**, although sign-off passes, because one of
the project's own checks fails (see Known misses). The release run is r44,
``make signoff`` from a clean checkout of commit ``21d4075`` (release 1.6).
Its netlist, die and pins are those of release 1.5 (r41). The block was
routed again with the new antenna view, so its diodes, wires and the route
stage's clock buffer sizes differ, and the ECO stage added four hold
cells. The pin table below is r41's, and r44's pins are the same.
Supply and scan chains are placed as in r28, the run of release 1.0, and
the tables below that name r28 were measured there. At ss r44's
``core_clk`` arrivals run from 2.843 to 3.392 ns (skew 0.549 ns), against
2.868 to 3.356 ns in r41 and 2.495 to 3.395 ns in r28. The mean arrival and the ff arrivals were not
measured again.

Hand-off views
--------------

``make views`` builds the set below into ``build/views/``, from the final
database, in a session that holds the slow corner alone. ``commit.txt``
names the commit that made them and lists any local changes. The
``aging/`` folder beside them holds working copies of the Liberty and SPEF
and is not part of the hand-off.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``nagoya_bps.gds``
   * - Abstract, with antenna areas on every signal pin
     - ``nagoya_bps.lef``
   * - Timing model, ss 1.60 V 100 C, aged, functional mode
     - ``nagoya_bps_ss_100C_1v60_aged.lib``
   * - Netlist (no supply pins)
     - ``nagoya_bps.v``
   * - Parasitics, max RC
     - ``nagoya_bps.spef``
   * - Constraints of each mode (both read ``grade.sdc`` beside them)
     - ``nagoya_bps_func.sdc``, ``nagoya_bps_shift.sdc``, ``grade.sdc``
   * - Grade script (run-time SRAM views, clock trunk rule)
     - ``grade.tcl``
   * - Clock trunk segments with layer, width and length
     - ``clock_routes.rpt``

The aging is already inside the timing model. The parent must not derate
it again, so its grade derates need an exception for this cell (for
example ``set_timing_derate -late -cell_delay 1.0`` on
``[get_lib_cells nagoya_bps_ss_100C_1v60_aged/nagoya_bps]``).

Pins
----

All 169 signal pins sit on the outline. The pixel stream is on the west
edge facing the degamma and scaling path, and the plane stream is on the
east edge facing the DRAM writer. Pin sizes are width by height in um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position (um from the southwest corner)
   * - South
     - ``core_clk``
     - met4, 0.6 x 2.0
     - x 13.96 to 14.56
   * - South
     - ``ring_clk``, ``ring_rst_n``, ``ring_out_*``, ``ring_in_*``
       (in that order from the west)
     - met2, 0.14 x 0.485
     - x 1017.22 to 1085.44
   * - West
     - ``core_rst_n``
     - met3, 2.0 x 0.3
     - y 38.95 to 39.25
   * - West
     - ``pix_valid``, ``pix_sof``, ``pix_eol``, ``pix_data[31:0]``, ``pix_ready``
     - met3, 0.8 x 0.3
     - y 820.27 to 915.77
   * - East
     - ``pln_*`` outputs, ``pln_ready``
     - met3, 0.8 x 0.3
     - y 771.31 to 967.45
   * - North
     - ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - met2, 0.14 x 0.485
     - x 511.22 to 546.32
   * - West and east
     - ``VPWR``, ``VGND``
     - met5, 3.2 x 1.6
     - y 38.3 to 1699.1, see Power

``core_clk`` enters 14 um from the southwest corner, where the formatter's
clock generator sits. The three instances are chained ``ring_out_*`` to
``ring_in_*``, and a packet's ``HOP`` field picks the instance (0 for the
first on the chain).

Clocks
------

Use these arrivals to balance the block against its neighbours. They are
measured on the final database with extracted parasitics (max RC at ss, min
RC at ff), the grade's derates and the specification's
``sky130_fd_sc_hd__clkbuf_8`` driving the clock pin, from the clock edge at
that driver. The mean is the one that the port budgets count from, the
average over the registers of the point midway between early and late
arrival. Earliest is the early arrival and latest the late arrival, both
over every sink including the SRAM clock pins. Skew is the spread of the
late arrivals, as ``make clock_latency_routed`` reports it.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
   * - ss, 1.60 V, 100 C
     - ``core_clk``
     - 2.495
     - 2.900
     - 3.395
     - 0.485
   * - ss, 1.60 V, 100 C
     - ``ring_clk``
     - 0.964
     - 1.075
     - 1.180
     - 0.068
   * - ff, 1.95 V, -40 C
     - ``core_clk``
     - 0.905
     - 1.055
     - 1.252
     - 0.198
   * - ff, 1.95 V, -40 C
     - ``ring_clk``
     - 0.363
     - 0.407
     - 0.449
     - 0.031

The port budgets (pixel 5.3 ns, plane 6.7 ns, ring 16 ns, each side) hold
as written when the neighbours' registers see the clock at the block's mean
arrival. At the pin they move by that amount. For example, a parent that
times the pixel inputs from a clock edge at the block pin, with no
balancing, gains about 3.1 ns of setup slack and loses about 2.7 ns of hold,
and its pixel input hold then fails by 1.6 ns. Balance the tree first, or
give the external paths the block's arrival as their clock latency.

Balance to the table above rather than to the clock-tree arcs in the
timing model. The model was written with an ideal edge at the clock pin,
so its latency (``core_clk`` 2.22 to 3.18 ns, ``ring_clk`` 0.58 to
0.75 ns) lacks the driver and the slew it gives the first clock buffer.

``ring_clk`` is asynchronous to ``core_clk`` and may be stopped while the
ring is idle.

Power
-----

``VPWR`` and ``VGND`` feed the logic and the SRAM macros. The formatter's
grid joins the block at both ends of every horizontal met5 strap, so the
supply pins are the strap ends on the west and east edges: 31 ``VPWR`` and
31 ``VGND`` pins on each edge, 1.6 um high and 3.2 um deep. The straps
alternate between the nets every 27.2 um, so each net repeats every
54.4 um. ``VGND`` straps are centred from y = 39.1 um to 1,671.1 um and
``VPWR`` straps from y = 66.3 um to 1,698.3 um. The parent's met5 straps
must meet these ends at the same heights.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power on the workload, SRAMs included (r44 sign-off)
     - 91.1 mW
   * - Static IR drop inside the block, ``VPWR`` (r44 sign-off)
     - 0.45 % (8.03 mV)
   * - Static IR drop inside the block, ``VGND`` (r44 sign-off)
     - 0.43 % (7.74 mV)
   * - Drop left for the parent's grid, of 2.5 %
     - 2.05 % (36.97 mV at 1.8 V) on ``VPWR``, 2.07 % (37.26 mV) on ``VGND``

The block's own share of the 2.5 % is at most 1.0 % in the specification,
and the block uses less than half of it. The figures assume ideal supplies
at all 62 strap ends of each net, which is what the parent has to deliver
within its remaining 2.05 %.

Blockages
---------

The abstract obstructs every layer from nwell to met5 over the whole
outline, so the parent can neither place nor route over the block. Its
own rows start 28.52 um inside the west and east edges and 19.04 um inside
the south and north edges, and the pins are reached from outside the
outline. There are no other keep-outs in the abstract. No signal net of the
block uses met5, but the met5 straps and the clock trunk do.

Modes and test
--------------

The block has two modes, each with its own SDC.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Notes
   * - func
     - 0
     - 0
     - ``core_clk`` 13.333 ns, ``ring_clk`` 40 ns
     - Normal operation. Scan ports keep 20 % of the period outside
       (2.7 ns, and 8 ns on ``ring_clk``).
   * - shift
     - 1
     - 1
     - both 50 ns
     - Both resets held high. Every port has 10 ns outside.

The timing model is of the functional mode only, and ``scan_en`` and
``test_mode`` have no arcs in it. Shift-mode timing at the ports rests on the
block's sign-off, which meets setup and hold in shift mode at every corner.
In a timing session of our own on r28's netlist and max-RC parasitics, the
worst shift port path (``scan_out[8]``) has 36.2 ns of setup slack at ss.

.. list-table:: Scan chains (r28, stitched by its scan stage)
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Flip-flops
   * - 0 to 7
     - ``core_clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 1,047 (chain 0), 1,046 (chains 1 to 7)
   * - 8
     - ``ring_clk``
     - ``scan_in[8]``, ``scan_out[8]``
     - 91

Resets
------

Each reset may be asserted alone and at any time. ``core_rst_n`` and
``ring_rst_n`` are asserted asynchronously and released inside the block
through two-flop synchronizers, so no timing relation to either clock is
needed at the pins. A core reset returns the core to hold with its SRAM
contents kept, and the ring keeps forwarding. A ring reset breaks the ring
until release, and the core keeps running. The model still carries a
recovery check from each reset pin to its clock. The parent may leave it
unconstrained or bound it, and the block's sign-off bounds the paths inside
to one period of the synchronizer's clock.

Known misses
------------

r44's sign-off gave SIGNOFF PASS. This miss of the project's own checks
remains:

.. list-table::
   :header-rows: 1

   * - Miss
     - Figure
     - Effect on integration
   * - Clock trunk segments off met4 and met5 (``make clock_routes``)
     - 200 of 3,919 (r44)
     - The trunk rule is not met on those short hops. They are in the
       extracted parasitics, so the arrivals above include them.

Sign-off's checks all passed, among them setup (+0.554 ns) and hold
(+0.058 ns) over both modes and every corner, every transition and load
limit, routing, DRC, LVS, antennas and IR drop. Antennas are judged with
the grade's cell LEF, in which the diode has no gate area. The worst clock pin is at
0.448 ns against the grade's 0.5 ns.

Estimates and open points
-------------------------

These figures are estimates:

* The SRAMs have only a typical Liberty view, derated by +16.6 % and -10 %
  at every corner. Sign-off marks every path through an SRAM as an
  estimate. The SRAM power, and so the power and IR drop above, is only
  what that view and the configured macro power state. No port path
  reaches an SRAM (checked in r26 on r23's views), so the model's port arcs
  do not rest on them, but the SRAM clock pins are among the earliest and
  latest arrivals above.
* The aging in the model comes from Liberty delay tables scaled by the
  grade's factors. On r23's views (r26) the model's setup slack lay within
  0.07 ns of sign-off's at every interface once the clock arrival was
  allowed for. The scaled tables make it slightly pessimistic, and the
  ideal clock edge makes the ring outputs slightly optimistic.
* The model has one clock-to-output value, the late one, and uses it for
  hold too. Hold at the block's outputs therefore reads 0.26 to 0.72 ns
  better in the parent than it is (r26, on r23's views). Take hold at the
  outputs from the block's sign-off, which meets hold with +0.058 ns or
  more at every corner in r44.

These were not checked:

* There is no fast-corner model, so the parent cannot check hold across the
  boundary at ff with the views. Only the block's own sign-off covers it.
* The setup comparison of model and sign-off at each interface was
  repeated on r31's views (runs/r31_release_candidate.rst), with
  residuals of 0.11 ns or less, and r32's views read within 4 ps of r31's
  (runs/r32_release.rst). Neither was repeated on the views of r34 or later. The hold
  comparison was not made after r23, so the 0.26 to
  0.72 ns above are r23's.
* The abstract has not been compared with the GDS by an LVS or DRC run of a
  parent, and it gives no partial metal areas for the antenna rule (only
  the gate and diffusion areas on each pin, which r26 checked on r23's
  abstract). Since release 1.6 a diode inside adds diffusion to its pin
  and no gate area.
* The netlist carries no supply pins, so a parent LVS has to connect
  ``VPWR`` and ``VGND`` itself.
