r40: SRAM write enables and the ECO margins
===========================================

Two defects of release 1.4 were mended together, because both change what
is laid out.

The port-0 write enable of the level table and of every map copy was
``mem_host & tbl_write`` (``rtl/bps_solver_mem.v``). ``tbl_write`` holds the
direction of the last host table access through run, and a core reset sets
``mem_host`` asynchronously. After a host table write, a core reset in run
therefore raised the write enable at the same instant as chip select and
address switched over to the host side, with no timing to the macro clock,
and a macro could write a stale word that the tables must keep through the
reset. Commit ``dfd8bf1`` takes each macro's write enable from its host
select (``host_level & tbl_write``, ``host_map & tbl_write``), so it is high
only with its chip select for a host request. The bench's 256 x 32 model now
reports ``$error`` at a clock edge with ``web0`` low and ``csb0`` high
(``e716f76``). On the RTL before the mend every bench run failed it at the
first host table write in hold, for example:

.. code-block:: text

   [43492000] %Error: sky130_sram_1kbyte_1rw1r_32x256_8.v:38: Assertion failed in
   nagoya_bps_tb.dut.u_solver_mem.u_level_table.u_macro: ... web0 low with csb0 high at 43492000

Verilator stops a run at its first ``$error``, so the sign-off bench never
reached the reset in run on that RTL. With the stop lifted in a scratch
build, the ``core_reset`` run flagged all three macros again at 190.126 us,
the first core edge after its reset in run at 190.116 us. With the mend all
ten runs pass, and coverage is 99.7% of lines and 99.0% of branches.

The ECO stage (``flow/eco.tcl``) states a hold margin of 0.05 ns but
compared setup and hold with zero, so it changed nothing while hold was
+0.008 ns in r36. ``c76363e`` compares with the margins and sends every
endpoint left below the hold margin to the delay-cell pass.

The run
-------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone of
``e716f76``. The route stage ended clean, and the ECO stage stopped:

.. code-block:: text

   route: trim round 2, antenna rounds after it: 0 at 104.0 min
   route: 0 router violations
   route: extracted, fast: setup wns 0.000 tns 0.000, hold worst 0.041
   eco: func mode, setup 0.662 ns, hold 0.051 ns, 0 slew or capacitance violators
   [INFO RSZ-0033] No hold violations found.
   eco: 0 cells added, resized or moved, 0 nets to route again:
   [ERROR DRT-0626] Guide loading failed.

``sta::worst_slack_scene`` returns seconds and the margins are in
nanoseconds, so the new test read every slack as below its margin and ran a
round. Repair found nothing to do, and the routing session stopped on an
empty net list. ``627e9ee`` converts the margins with ``sta::time_ui_sta``
and lets a round that changes nothing keep the mode's input. The clean
clone was then moved to ``627e9ee`` and ``make signoff`` continued from the
ECO stage, the first changed stage. Both modes reported hold +0.051 ns and
needed no change, and that preview gave SIGNOFF PASS with 29 checks. Its
figures equal those of r41, the run from a clean clone of ``627e9ee``
(runs/r41_release.rst).

The hold margin came from the route stage this time. It repairs hold to
0.15 ns before its trim, and after the trim the fast corner stood at
+0.051 ns, against +0.008 ns in r36.

Probe of a round that acts
--------------------------

Because r40 and r41 never ran an ECO round, the acting path was tried on a
scratch copy of r40's route database, with the hold margin set to 0.10 ns
in a scratch copy of the stage. Repair added 64 delay cells, the pass after
it 8 more (for example at ``u_lane0.premod_pipe[31]$_DFF_P_/D``, hold
0.07 ns), and 142 nets went to the held routing session. That session
came down from 174 markers to 23 by its 14th iteration, then stayed at 29
to 41 until its last (the 62nd), and the stage dropped the round:

.. code-block:: text

   eco: 72 cells added, resized or moved, 142 nets to route again: ...
   eco: 37275 of 37275 held nets with their wires as before, 0 altered, 0 signal nets special
   eco: 30 router violations
   eco: the func round left 30 router violations, 0 open nets, 0 antenna violations and 0 signal nets on met5, and is dropped

All 30 markers are on met1 (19 shorts and 11 spacing), between a net of
the round and a held net, most of them in the transposer. The held nets
cannot move there, so a 0.10 ns margin could not have been reached on this
database. Rounds of a few
cells have landed (r24). A hold shortfall that needs tens of cells in the
transposer is not yet a round that lands.

Not checked
-----------

The probe used a margin that the flow does not set, and its result is not
in any release database. The scratch run that showed the reset in run on
the unmended RTL was not a sign-off run.
