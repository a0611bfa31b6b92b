Nagoya-BPS release 1.5
======================

Release 1.5 of ``nagoya_bps`` is commit ``627e9ee``. It is the flat
sky130hd block with seven SRAM macros at 75 MHz under the long-life grade,
taken from RTL to GDS and hand-off views by ``make``. Its ``make signoff``
from a clean checkout is run r41 (runs/r41_release.rst), in which sign-off
gave SIGNOFF PASS. The block is still **not signed off**, because one of
the project's own checks fails, the clock-route report. The release goes
on from this routed database as the best that the flow has built. It
replaces releases 1.0 (``64ee947``, r28), 1.1 (``52ff48b``, r31), 1.2
(``f7fecc0``, r32), 1.3 (``e5f8d8e``, r34) and 1.4 (``1a42231``, r36).

Against release 1.4 two defects are mended. The write enable of the level
table and of every map copy is high only with its chip select for a host
table request, so a core reset in run can no longer write a stale word into
a table that must survive it (``dfd8bf1``). The ECO stage now runs a round
whenever setup or hold is below its margin, and the block carries the
0.05 ns hold margin at sign-off (+0.051 ns, against +0.008 ns in release
1.4). The netlist changed, so the layout was built again from synthesis.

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

   git checkout 627e9ee
   make views          # every stage to the final database, then the views

Sign-off
--------

r41 gave SIGNOFF PASS with 28 checks passed. ``record`` was not
applicable, since the run wrote its figures to ``runs/signoff.csv``. Setup
is met by +0.549 ns and hold by +0.051 ns over both modes and every corner,
every pin is within its transition and load limits, the die is 4.521 mm2
against the 4.60 mm2 goal, and static IR drop is 0.45% of the supply,
within the block's 1.0% share of the 2.5% limit. Routing, DRC, LVS and
antennas are clean.

Known misses
~~~~~~~~~~~~

* 200 of 3,904 clock trunk segments are off met4 and met5
  (``make clock_routes``). The acceptance item of the trunk rule is
  therefore not met.
* Hold carries the flow's 0.05 ns margin by 1 ps, on a scan input fed by
  its chain neighbour across the two spine halves at the fast corner. An ECO round that must add tens of delay
  cells does not yet land (runs/r40_write_enable.rst).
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
