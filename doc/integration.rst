Nagoya-BPS integration notes
============================

``nagoya_bps`` is a flat sky130hd hard block of about 32,000 cells and seven
SRAM macros, 2833.6 um by 1890.4 um, signed off at 75 MHz at ss, 1.60 V,
100 C with the long-life aging grade. The formatter places it three times,
once per color. These notes give what the chip team needs to place, supply,
clock and time it. Port behaviour is in doc/interface.rst.

Every figure below comes from run r23 (its final database and its full
sign-off, SIGNOFF PASS), and the read-back of its views is recorded in
runs/r26_views_readback.rst. The figures will be replaced by those of the
release run.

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

All signal pins sit on the outline. The pixel stream is on the west edge
facing the degamma and scaling path, and the plane stream is on the east
edge facing the DRAM writer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position (um from the southwest corner)
   * - South
     - ``core_clk``
     - met4, 0.6 x 2.0
     - x 60.88 to 61.48
   * - South
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - met2
     - x 1155.2 to 1223.4
   * - West
     - ``core_rst_n``
     - met3
     - y 101.5 to 101.8
   * - West
     - ``pix_valid``, ``pix_sof``, ``pix_eol``, ``pix_data[31:0]``, ``pix_ready``
     - met3
     - y 896.4 to 991.9
   * - East
     - ``pln_*`` outputs, ``pln_ready``
     - met3
     - y 847.5 to 1043.6
   * - North
     - ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - met2
     - x 649.2 to 684.3
   * - West and east
     - ``VPWR``, ``VGND``
     - met5, 1.6 x 3.2
     - y 82.5 to 1797.7, see Power

``core_clk`` enters at the southwest corner, where the formatter's clock
generator sits. The three instances are chained ``ring_out_*`` to
``ring_in_*``, and a packet's ``HOP`` field picks the instance (0 for the
first on the chain).

Clocks
------

Use these arrivals to balance the block against its neighbours. They are
measured on r23's final database with extracted parasitics, the grade's
derates and the specification's ``sky130_fd_sc_hd__clkbuf_8`` driving the
clock pin, from the clock edge at that driver. The mean is the one that the
port budgets count from (midway between early and late arrival, registers
only). Earliest and latest include the SRAM clock pins.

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
     - 2.485
     - 2.909
     - 3.401
     - 0.505
   * - ss, 1.60 V, 100 C
     - ``ring_clk``
     - 1.067
     - 1.188
     - 1.290
     - 0.058
   * - ff, 1.95 V, -40 C
     - ``core_clk``
     - 0.900
     - 1.055
     - 1.248
     - 0.201
   * - ff, 1.95 V, -40 C
     - ``ring_clk``
     - 0.399
     - 0.447
     - 0.484
     - 0.024

The port budgets (pixel 5.3 ns, plane 6.7 ns, ring 16 ns, each side) hold
as written when the neighbours' registers see the clock at the block's mean
arrival. At the pin they move by that amount. For example, a parent that
times the pixel inputs from a clock edge at the block pin, with no
balancing, gains about 3.1 ns of setup slack and loses about 2.7 ns of hold,
and its pixel input hold then fails by 1.7 ns. Balance the tree first, or
give the external paths the block's arrival as their clock latency.

Balance to the table above rather than to the clock-tree arcs in the
timing model. The model was written with an ideal edge at the clock pin,
so its latency (``core_clk`` 2.24 to 3.14 ns, ``ring_clk`` 0.68 to
0.85 ns) lacks the driver and the slew it gives the first clock buffer.

``ring_clk`` is asynchronous to ``core_clk`` and may be stopped while the
ring is idle.

Power
-----

``VPWR`` and ``VGND`` feed the logic and the SRAM macros. The formatter's
grid joins the block at both ends of every horizontal met5 strap, so the
supply pins are the strap ends on the west and east edges: 63 ``VPWR`` and
64 ``VGND`` pins on each edge, 1.6 um wide. ``VGND`` straps start at
y = 82.5 um and ``VPWR`` straps at y = 96.1 um, each net every 27.2 um. The
parent's met5 straps must meet these ends at the same heights.

.. list-table::
   :header-rows: 1

   * - Figure (r23 sign-off)
     - Value
   * - Power on the workload, SRAMs included
     - 97.7 mW (61.3 mW in the SRAMs)
   * - Static IR drop inside the block, ``VPWR``
     - 0.359 % (6.46 mV), at the SRAM ``u_plane0``
   * - Static IR drop inside the block, ``VGND``
     - 0.350 % (6.29 mV), same place
   * - Drop left for the parent's grid, of 2.5 %
     - 2.14 % (38.5 mV at 1.8 V) on each net

The block's figure assumes ideal supplies at all strap ends, which is what
the parent has to deliver within its 2.14 %.

Blockages
---------

The abstract obstructs every layer from nwell to met5 over the whole
outline, so the parent can neither place nor route over the block. Its
own rows start 122.4 um inside the west and east edges and 81.6 um inside
the south and north edges, and the pins are reached from outside the
outline. No signal net of the block uses met5, but the met5 straps and the
clock trunk do.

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
block's sign-off, where the worst shift port path (``scan_out[8]``) has
36.3 ns of setup slack at ss.

.. list-table:: Scan chains (r23, stitched by its scan stage)
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Flip-flops
   * - 0 to 7
     - ``core_clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 1,303 (chain 0), 1,302 (chains 1 to 7)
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

Estimates and open points
-------------------------

These figures are estimates:

* The SRAMs have only a typical Liberty view, derated by +16.6 % and -10 %
  at every corner. Sign-off marks every path through an SRAM as an
  estimate. No port path reaches an SRAM (checked in r26), so the model's
  port arcs do not rest on them, but the SRAM clock pins are among the
  earliest and latest arrivals above.
* The aging in the model comes from Liberty delay tables scaled by the
  grade's factors. Once the clock arrival is allowed for, its setup slack
  lies within 0.07 ns of sign-off's at every interface (r26). The scaled
  tables make it slightly pessimistic, and the ideal clock edge makes the
  ring outputs slightly optimistic.
* The model has one clock-to-output value, the late one, and uses it for
  hold too. Hold at the block's outputs therefore reads 0.26 to 0.72 ns
  better in the parent than it is (r26). Take hold at the outputs from the
  block's sign-off, which meets the budget (``-min 0`` from the mean arrival)
  with 0.778 ns at ss and 0.211 ns at ff.

These were not checked:

* There is no fast-corner model, so the parent cannot check hold across the
  boundary at ff with the views. Only the block's own sign-off covers it.
* The abstract has not been compared with the GDS by an LVS or DRC run of a
  parent, and it gives no partial metal areas for the antenna rule (only
  the gate and diffusion areas on each pin, which r26 checked).
* The netlist carries no supply pins, so a parent LVS has to connect
  ``VPWR`` and ``VGND`` itself.
