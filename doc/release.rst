Nagoya-BPS release 1.0
======================

Release 1.0 of ``nagoya_bps`` is commit ``64ee947``. It is the flat
sky130hd block with seven SRAM macros at 75 MHz under the long-life grade,
taken from RTL to GDS and hand-off views by ``make``, and it is **not
signed off**. Its ``make signoff`` from a clean checkout is run r28
(runs/r28_release.rst), which gave SIGNOFF FAIL. The misses are listed
below and in ``signoff/pending``, and the release goes on from this routed
database as the best that the flow has built.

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

   git checkout 64ee947
   make views          # every stage to the final database, then the views

Sign-off
--------

r28 gave SIGNOFF FAIL with 27 checks passed and two failed, ``electrical``
and ``record``. Setup is met by +0.884 ns and hold by +0.050 ns over both
modes and every corner, the die is 4.521 mm2 against the 4.60 mm2 goal, and
static IR drop is 0.45% of the supply, within the block's 1.0% share of
the 2.5% limit. Routing, DRC, LVS and antennas are clean.

Known misses
~~~~~~~~~~~~

* One SRAM read-data output, ``u_level_table`` ``dout0[20]``, drives
  28.49 fF against its 27.56 fF limit (sign-off ``electrical``).
* 213 of 3,790 clock trunk segments are off met4 and met5, 2.85 mm of them
  on met3 (``make clock_routes``). The acceptance item of the trunk rule
  is therefore not met.
* 18 clock pins on the spine reach 0.547 ns against the grade's 0.5 ns
  clock transition (``make clock_latency_routed``).
* Sign-off's ``record`` compared r28 with reference figures from before
  the weight table and outline changes, and ``runs/signoff.csv`` has not
  been recorded again.

Estimates
~~~~~~~~~

The SRAM macros have only a typical Liberty view, so every path and figure
that touches them is an estimate, signed off with a 10% derate. Power and
IR drop rest on the macro powers of the specification. The timing model
is written from scaled copies of the slow Liberty, which read up to
0.07 ns more pessimistic than the derates (runs/r26_views_readback.rst),
and there is no fast-corner or shift-mode model.
