r08: first full sign-off, on the r07 route
===========================================

The routed database of r07, rebuilt with the renamed matching nets, went
through ``flow/final.tcl`` and ``flow/gds.py`` without the ECO stage, and
``signoff run`` ran every check on it in a scratch folder (25 minutes, DRC
19 minutes of that). The configuration was the project's, with ``[files]``
pointed at that build.

.. code-block:: text

   SIGNOFF FAIL: 27 passed; failed: slack, electrical, record
   figures: power_mw=96.263 ir_drop_pct=0.354 drc_violations=0 router_violations=0
            clock_latency_ns=3.262 clock_skew_ns=0.849 utilisation_pct=52.4
            setup_slack_ns=-0.000382 hold_slack_ns=-0.035104

Every function, logic and layout check passed: gate-level simulation of all
ten runs from random and all-ones starts, equivalence and the RTL match with
scan held off, structure, crossings in both modes, placement, macros, grid,
routing, antenna, LVS, DRC and static IR drop (0.35%, 6.4 mV, fed at the
met5 strap ends).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack
     - setup -0.4 ps at the slow corner (plane 3 read data), hold -0.035 ns
       on four endpoints at the fast corner and -0.030 ns at the typical one
     - the route's repair saw global-route parasitics only. The hold
       endpoints are scan and pipeline inputs in lane 1 whose launching
       flip-flop is clocked 0.35 ns earlier.
   * - electrical
     - 1,081 pins over the 0.75 ns transition, 148 SRAM output pins over
       their 27.56 fF load
     - the plane buffers' port 1 read data run about a millimetre to the
       output stage with no buffer at the macro. The worst transitions are
       on long repair nets that the antenna repair loaded with up to 11
       diodes.
   * - record
     - no runs/signoff.csv
     - first run

The first run of ``electrical`` stopped on the configuration: the
``[[timing.macro_pin]]`` patterns named the macros as ``*/u_macro/...``, while
the flat instance names use dots (``u_backend.u_plane_buffer.u_plane3.u_macro``).
They now read ``*u_macro/...``.

The ECO stage that followed on this database (``flow/eco.tcl``) first ran
``repair_design`` as well. It rebuffered 1,313 nets, and the detailed
router then stopped on a pin without an access point with 22,929 markers
open, so the stage now repairs timing only and leaves slew and load to the
placement stage. Not judged here: the project's own clock checks, which
r07 reported for this layout.
