Nagoya-BPS release 1.3
======================

Release 1.3 of ``nagoya_bps`` is commit ``e5f8d8e``. It is the flat
sky130hd block with seven SRAM macros at 75 MHz under the long-life grade,
taken from RTL to GDS and hand-off views by ``make``. Its ``make signoff``
from a clean checkout is run r34 (runs/r34_spine_inverters.rst), in which
sign-off gave SIGNOFF PASS. The block is still **not signed off**, because
one of the project's own checks fails, the clock-route report. The release
goes on from this routed database as the best that the flow has built. It
replaces releases 1.0 (``64ee947``, r28), 1.1 (``52ff48b``, r31) and 1.2
(``f7fecc0``, r32).

Against release 1.2 the spine is driven from its middle by two clkinv_16
spine drivers that the root feeds, which brings the worst clock pin from
0.540 ns to 0.500 ns, and the ECO stage places a diode at a gate pin still
over an antenna ratio.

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

   git checkout e5f8d8e
   make views          # every stage to the final database, then the views

Sign-off
--------

r34 gave SIGNOFF PASS with 28 checks passed. ``record`` was not
applicable, since the run wrote its figures to ``runs/signoff.csv``. Setup
is met by +0.705 ns and hold by +0.009 ns over both modes and every corner,
every pin is within its transition and load limits, the die is 4.520 mm2
against the 4.60 mm2 goal, and static IR drop is 0.447% of the supply,
within the block's 1.0% share of the 2.5% limit. Routing, DRC, LVS and
antennas are clean.

Known misses
~~~~~~~~~~~~

* 220 of 3,728 clock trunk segments are off met4 and met5
  (``make clock_routes``). The acceptance item of the trunk rule is
  therefore not met.
* The worst clock pin, the east spine driver's input, is at 0.500 ns
  against the grade's 0.5 ns, and hold is met by +0.009 ns. Both pass with
  no margin.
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
