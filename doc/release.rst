Nagoya-BPS release 1.6
======================

Release 1.6 of ``nagoya_bps`` is commit ``21d4075``. It is the flat
sky130hd block with seven SRAM macros at 75 MHz under the long-life grade,
taken from RTL to GDS and hand-off views by ``make``. Its ``make signoff``
from a clean checkout is run r44 (runs/r44_release.rst), in which sign-off
gave SIGNOFF PASS. The block is still **not signed off**, because one of
the project's own checks fails, the clock-route report. The release goes
on from this routed database as the best that the flow has built. It
replaces releases 1.0 (``64ee947``, r28), 1.1 (``52ff48b``, r31), 1.2
(``f7fecc0``, r32), 1.3 (``e5f8d8e``, r34), 1.4 (``1a42231``, r36) and
1.5 (``627e9ee``, r41).

Against release 1.5 one defect is mended. The GDS of release 1.5 had four
nets over the antenna side-area limit (up to 7,222 against 5,582 on met3)
that the flow's and sign-off's checks passed. The kit's cell LEF gives the
antenna diode's pin a gate area, which OpenROAD added to the gates of
every net that carries a diode. The grade's copy of the cell LEF leaves it
out (``d14cef4``), so the route stage repairs and sign-off judges the true
ratios, and the ECO stage gives a pin still over a ratio as many diodes as
it needs (``21d4075``). The route stage now places 3,810 diodes, against
2,656 in release 1.5 (runs/r42_antenna_diodes.rst). The RTL and netlist
are release 1.5's, and the pins and floorplan are unchanged.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL (frozen at ``dfd8bf1``), testbench, reference model
     - ``rtl/``, ``tb/``, ``model/``
   * - Constraints by mode and the grade's timing part
     - ``constraints/``
   * - Flow scripts, one per stage, and the grade script
     - ``flow/``, ``Makefile``
   * - Sign-off configuration, locked limits, pending list
     - ``signoff/``
   * - Specification, interface, review table, verification plan,
       integration notes
     - ``doc/``
   * - Hand-off views (GDS, abstract LEF with antenna areas, aged
       slow-corner Liberty, netlist, SPEF, SDC of each mode, grade script,
       clock-route report)
     - built by ``make views`` into ``build/views``, with ``commit.txt``

The views are not committed. They are rebuilt from a clean checkout of the
release commit:

.. code-block:: sh

   git checkout 21d4075
   make views          # every stage to the final database, then the views

Sign-off
--------

r44 gave SIGNOFF PASS with 28 checks passed. ``record`` was not
applicable, since the run wrote its figures to ``runs/signoff.csv``. Setup
is met by +0.554 ns and hold by +0.058 ns over both modes and every corner,
every pin is within its transition and load limits, the die is 4.521 mm2
against the 4.60 mm2 goal, and static IR drop is 0.45% of the supply,
within the block's 1.0% share of the 2.5% limit. Routing, DRC, LVS and
antennas are clean, the antennas judged with the grade's cell LEF.

Known misses
~~~~~~~~~~~~

* 200 of 3,919 clock trunk segments are off met4 and met5
  (``make clock_routes``). The acceptance item of the trunk rule is
  therefore not met.
* Hold carries the flow's 0.05 ns margin by 8 ps, after the ECO stage's
  round of four delay cells, on a transposer register fed by a plane-buffer
  capture register at the fast corner. An ECO round that must add tens of
  delay cells does not yet land (runs/r40_write_enable.rst).
* The GDS was not measured here with the macros' own metal and gates. SRAM
  inputs are judged with 0.06 um2 of gate area from the grade's SRAM LEF.
  An ECO round cannot mend an antenna pin on a trunk net.
* The power grid leaves 30 VGND ties without a via at the island macros'
  halo edges (PDN-0110). Sign-off's grid and IR-drop checks pass.

Estimates
~~~~~~~~~

The SRAM macros have only a typical Liberty view, so every path and figure
that touches them is an estimate, signed off with a 10% derate. Power and
IR drop rest on the macro powers of the specification. The timing model
is written from scaled copies of the slow Liberty, which read up to
0.07 ns more pessimistic than the derates (runs/r26_views_readback.rst),
and there is no fast-corner or shift-mode model.
