Nagoya-BPS release 1.4
======================

Release 1.4 of ``nagoya_bps`` is commit ``1a42231``. It is the flat
sky130hd block with seven SRAM macros at 75 MHz under the long-life grade,
taken from RTL to GDS and hand-off views by ``make``. Its ``make signoff``
from a clean checkout is run r36 (runs/r36_spine_gap_run.rst), in which
sign-off gave SIGNOFF PASS. The block is still **not signed off**, because
one of the project's own checks fails, the clock-route report. The release
goes on from this routed database as the best that the flow has built. It
replaces releases 1.0 (``64ee947``, r28), 1.1 (``52ff48b``, r31), 1.2
(``f7fecc0``, r32) and 1.3 (``e5f8d8e``, r34).

Against release 1.3 the spine's met5 gap is kept for the spine and a pin's
guide stack offers the lower layers only beside the pin, so the riser and
both spine halves lie on met4 and met5 from end to end. That brings the
worst clock pin from 0.500 ns to 0.471 ns and the clock-route miss from 220
to 190 segments. The route stage also holds its congestion report names
for the whole session, which avoids the router fault that stopped r35.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL (frozen at ``08a3537``), testbench, reference model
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

   git checkout 1a42231
   make views          # every stage to the final database, then the views

Sign-off
--------

r36 gave SIGNOFF PASS with 28 checks passed. ``record`` was not
applicable, since the run wrote its figures to ``runs/signoff.csv``. Setup
is met by +0.697 ns and hold by +0.008 ns over both modes and every corner,
every pin is within its transition and load limits, the die is 4.520 mm2
against the 4.60 mm2 goal, and static IR drop is 0.447% of the supply,
within the block's 1.0% share of the 2.5% limit. Routing, DRC, LVS and
antennas are clean.

Known misses
~~~~~~~~~~~~

* 190 of 3,817 clock trunk segments are off met4 and met5
  (``make clock_routes``). The acceptance item of the trunk rule is
  therefore not met.
* Hold is met by +0.008 ns, on a scan path across the two spine halves at
  the fast corner. The ECO stage made no change, since every slack was
  positive.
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
