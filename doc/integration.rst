Nagoya-BPS integration notes
============================

These notes are for the chip team that places three ``nagoya_bps`` instances,
one per color, in the projector formatter. The port behaviour is in the
interface document (doc/interface.rst) and the structure in the
specification (doc/specification.rst).

Hand-off views
--------------

``make gds views`` builds the hand-off set below from the repository. The
views are written by ``flow/views.tcl`` into ``build/views/`` in a session
that holds the slow corner alone, and the layout and the clock-route report
lie in ``build/final/``. None of these files is committed, because each one
is rebuilt from the repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``build/final/nagoya_bps.gds``
   * - Abstract
     - ``nagoya_bps.lef``
   * - Timing model, slow corner with aging
     - ``nagoya_bps_ss_100C_1v60_aged.lib``
   * - Netlist
     - ``nagoya_bps.v``
   * - Parasitics, slow corner (max RC)
     - ``nagoya_bps.spef``
   * - Constraints
     - ``nagoya_bps_func.sdc``, ``nagoya_bps_shift.sdc``
   * - Clock-route report
     - ``build/final/clock_routes.rpt`` (``make clock_routes``)

Connections
-----------

The pixel stream enters on the west edge from the degamma and scaling path,
and the plane stream leaves on the east edge toward the DRAM writer. The
register ring enters and leaves on the south edge. The three instances of a
formatter are chained ``ring_out_*`` to ``ring_in_*``, and a packet's ``HOP``
field selects the instance (0 for the first on the chain).

``core_clk`` enters at the southwest corner, next to the formatter's clock
generator, and its tree inside the block is balanced to an insertion delay of
at most 3.5 ns, so that the neighbours can be balanced against it. The
routed tree of this revision has an insertion delay of 3.401 ns and a skew
of 0.505 ns (runs/r23_met5_closed_guides_kept.rst), and the timing model in the
views carries the routed latency.
``ring_clk`` is asynchronous to ``core_clk`` and may be stopped while the
ring is idle.

Power
-----

The block's supplies are ``VPWR`` and ``VGND``, which also feed the SRAM
macros. The formatter's grid joins the block at the west and east ends of its
met5 straps, and the static IR-drop figures assume exactly those feed points.
The block uses met5 for its power straps and its clock trunk, so the chip
grid may cross it on met5 only where it meets the block's straps. No signal
net of the block uses met5.

Resets
------

Each reset may be asserted alone and at any time. ``core_rst_n`` and
``ring_rst_n`` are asserted asynchronously and released inside the block
through synchronizers, so no timing relation to either clock is needed at
the pins.

Test
----

``test_mode`` must be low in functional use. In scan shift both clocks run at
50 ns with ``scan_en`` and ``test_mode`` high. The nine chains are listed in
the scan report of the build.
