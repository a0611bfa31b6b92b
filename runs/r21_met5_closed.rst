r21: met5 closed to signal nets during detailed routing
======================================================

r17 left two signal nets with wires on met5 (runs/r17_trunk_guides_kept.rst),
because the detailed router takes one layer range for every net and the
trunk needs met5. Its reroute passes and the ECO of r18 could not move them.
This run closes met5 to signal nets from the first detailed route on. Before
that route, ``close_met5`` (flow/trunk_route.tcl) puts a met5 blockage in
every gap between supply straps, except over the trunk nets' own met5
guides, which are widened by two global cells at each end for the trunk
rule's spacing at a wire end. The router reads the blockages once, so they
stay for the antenna and trim rounds of the session, and they are removed
before the stage writes its database. Everything before the route stage was
r17's (content stamps matched), at 8 threads.

Two checks came first, on r17's data. On r17's routed database, the
blockages covered both met5 runs of the signal nets and 1 of the 265 trunk
met5 shapes (a 96 um run of ``clock_tap_1_north_register_1`` outside its
own guide). The trunk nets alone on r17's guide checkpoint, routed as in
r19 but with the blockages, came to 0 router violations and the same 376
segments off met4 and met5 as r19's free session, so the blockages do not
push the trunk off its layers.

.. code-block:: text

   route: met5 closed to signal nets by 420 blockages
   route: 0 signal nets with wires above the signal layers
   route: trim round 2, antenna rounds after it: 1 at 95.7 min
   route: 0 router violations
   signal layers: pass
   clock routes: 300 nets above the leaf buffers, 5022 segments
   Error: clock_routes.tcl, 145 clock routes: 597 segments off the rule, 0 nets unrouted
   FAIL  electrical   17 of 19 items passed, 88 s
           fail slew/func/ss_100C_1v60: 12 pins over; worst ANTENNA_134/DIODE 0.9591 ns (at most 0.75), ANTENNA_142/DIODE 0.9591 ns (at most 0.75)

No signal net is on met5, and the route stage took 97 minutes against 148.
But one net now misses the transition limit. ``net13910`` runs from the
repair buffer ``place13910`` at (1,168, 730) um, south of the premodulator
map island, to ``u_lane1.premod_pipe[36]`` at (1,080, 1,155) um, north of
it, with 11 antenna diodes. After the first detailed route it went west
round the macro in 0.8 mm (met1 201 um, met2 487 um, as in r17). In the
first trim round neither its driver nor its loads changed, but it came out
east round the macro in 1.4 mm, 0.9 mm of it on met1 in four east-west
runs. The second trim measured 0.88 ns on it and took its driver from buf_6
to buf_12, the largest size, which left 0.96 ns after the last antenna
round. The ECO stage does not repair transition (flow/eco.tcl), so the
miss reached sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r21
   * - signal nets on met5
     - 2
     - 0
   * - trunk segments off met4 and met5
     - 546 of 4,962 (met3 9.8 mm)
     - 597 of 5,022 (met3 11.2 mm)
   * - pins over the transition limit
     - 0
     - 12, on ``net13910``
   * - setup, hold (route stage, extracted)
     - +0.000, +0.027 ns
     - +0.000, +0.025 ns
   * - insertion delay, skew
     - 3.395, 0.494 ns
     - 3.385, 0.485 ns
   * - router violations
     - 0
     - 0
   * - route stage
     - 148 min
     - 97 min

The cause of the transition miss is that a trim round reroutes nets whose
cells did not change, so the sizes that the trim chose stand on wires that
are no longer there. The trunk nets already keep their guides through
these rounds for the same reason (r14, r16). The fix taken to r22 keeps the
guides of every net through the trim and antenna rounds, apart from nets
that get a new diode, with a stack over each moved pin. The met5 blockages
stay (runs/r22_guides_kept.rst). r21's sign-off ended in SIGNOFF FAIL with the electrical check as its
only failure. The build link was moved to r22's folder while that run was
in its later checks, so those checks are not taken as r21's figures. r21 is
not kept.
