Nagoya-BPS release 1.1
======================

Release 1.1 of ``nagoya_bps`` is commit ``52ff48b``. It is the flat
sky130hd block with seven SRAM macros at 75 MHz under the long-life grade,
taken from RTL to GDS and hand-off views by ``make``, and it is **not
signed off**. Its ``make signoff`` from a clean checkout is run r31
(runs/r31_release_candidate.rst), which gave SIGNOFF FAIL. The misses are
listed below, and the release goes on from this routed database as the
best that the flow has built. It replaces release 1.0 (``64ee947``, r28),
whose SRAM read-data load and ``record`` misses it closes.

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

   git checkout 52ff48b
   make views          # every stage to the final database, then the views

Sign-off
--------

r31 gave SIGNOFF FAIL with 27 checks passed and two failed. ``electrical``
failed on one SRAM address pin, ``u_plane3`` ``addr1[1]``, at 0.755 ns
against the 0.75 ns transition limit. ``electrical`` and ``record`` also
failed on two pending rows under which nothing failed any more (the SRAM
load and the reference figures, both cleared by r31), and those rows were
then removed. Setup is met by +0.628 ns and hold by +0.038 ns over both
modes and every corner, the die is 4.520 mm2 against the 4.60 mm2 goal, and
static IR drop is 0.447% of the supply, within the block's 1.0% share of
the 2.5% limit. Routing, DRC, LVS and antennas are clean.
``runs/signoff.csv`` holds r31's figures.

Known misses
~~~~~~~~~~~~

* ``u_plane3`` ``addr1[1]`` reaches 0.755 ns against 0.75 ns (sign-off
  ``electrical``). The fix in ``4d5eb75`` (clkbuf_16 as the trim's last
  step for a buffer) is not in this release.
* 209 of 3,716 clock trunk segments are off met4 and met5
  (``make clock_routes``). The acceptance item of the trunk rule is
  therefore not met.
* 18 clock pins on the spine reach 0.540 ns against the grade's 0.5 ns
  clock transition (``make clock_latency_routed``).

Estimates
~~~~~~~~~

The SRAM macros have only a typical Liberty view, so every path and figure
that touches them is an estimate, signed off with a 10% derate. Power and
IR drop rest on the macro powers of the specification. The timing model
is written from scaled copies of the slow Liberty, which read up to
0.07 ns more pessimistic than the derates (runs/r26_views_readback.rst),
and there is no fast-corner or shift-mode model.
