Runs
====

Each row is a flow run that decided something. Slack is at the slow corner
(ss, 1.60 V, 100 C) with the grade's derates and uncertainty, with ideal
clocks before the clock tree. Area is the design area that OpenROAD
reports after the stage, macros included, and utilization is over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - r01
     - CANDIDATES = 2
     - synthesis
     -
     -
     -
     -
     -
     - 46,358 cells
   * - r02
     - CANDIDATES = 1, 2, 3
     - synthesis
     -
     -
     -
     -
     -
     - 31,748 / 46,358 / 54,084 cells
   * - r03
     - CANDIDATES = 2
     - placement
     - -0.53
     - -3.29
     - +0.36
     - not run
     - not run
     - 8 macros
   * - r04
     - CANDIDATES = 1
     - scan stitching
     - +0.79
     - 0
     - +0.36
     - not run
     - not run
     - 2,238,944 um2 (50%)

   * - r05
     - CANDIDATES = 1
     - clock tree (scratch)
     - 0
     - 0
     - +0.42
     - not run
     - not run
     - insertion 3.02 ns, skew 0.52 ns
   * - r06
     - CANDIDATES = 1
     - clock tree (make)
     - 0
     - 0
     - +0.36 (fast +0.09)
     - not run
     - not run
     - insertion 3.02 ns, skew 0.52 ns

   * - r07
     - CANDIDATES = 1
     - detailed route
     - -0.091
     - -0.107
     - -0.004 (fast)
     - 0
     - 0 markers
     - trunk: 990 segments off met4 and met5
   * - r08
     - CANDIDATES = 1
     - full sign-off on r07
     - -0.0004
     - -0.0004
     - -0.035 (fast)
     - 0
     - 0
     - 27 checks passed
   * - r09
     - CANDIDATES = 1
     - GDS, views, full sign-off
     - -0.013
     - -0.013
     - -0.074 (fast)
     - 0
     - 0
     - SIGNOFF OPEN, 27 checks passed; insertion 3.92 ns, skew 1.16 ns
   * - r10
     - CANDIDATES = 1, rows flush and 41.4 um in
     - global route and repair
     - -0.255 / 0.000
     -
     - +0.097 / +0.107 (fast)
     - 0
     - not run
     - trunk-first detailed route stopped (DRT-0218)
   * - r11
     - CANDIDATES = 1, rows 41.4 um in
     - GDS, views, full sign-off
     - 0 (+0.442)
     - 0
     - +0.010 (fast)
     - 0
     - 0
     - SIGNOFF FAIL, 26 checks passed; insertion 3.58 ns, skew 0.93 ns
   * - r12
     - r11 with signal nets on met5 routed again
     - GDS, views, full sign-off
     - 0 (+0.442)
     - 0
     - +0.010 (fast)
     - 0
     - 0
     - SIGNOFF OPEN, 26 checks passed; 2 signal nets on met5
   * - r13
     - r12 with leaf buffers centred, repair margin on global routes
     - GDS, views (sign-off stopped)
     - 0 (+0.372)
     - 0
     - -0.005 (fast)
     - 0
     - 0
     - 12 slew pins at the route stage; insertion 3.80 ns, skew 1.14 ns
   * - r14
     - r13 with the clock trim on extracted wires
     - GDS, views, full sign-off
     - 0 (+0.352)
     - 0
     - +0.006 (fast)
     - 0
     - 0
     - 28 checks passed, ``electrical`` open, ``clocks`` failed on a stale
       pending row; insertion 3.48 ns, skew 0.82 ns
   * - r15
     - r14 with the trunk guides kept through the trim, two trim rounds
     - GDS, views, full sign-off
     - 0 (+0.441)
     - 0
     - +0.025 (fast)
     - 0
     - 0
     - 28 checks passed, ``electrical`` open, ``clocks`` failed on a stale
       pending row; insertion 3.44 ns, skew 0.79 ns
   * - r16
     - clock trim after the antenna rounds, data drivers sized by the trim
     - route stage, stopped in the second trim round (DRT-0218)
     - 0 (global route)
     - 0
     - +0.118 (fast, global route)
     - 0
     -
     - stopped; the trim measured 0.504 ns of skew on its first round's routes
   * - r17
     - r16 with every trunk net's guides kept through the reroutes
     - GDS, views, full sign-off
     - 0 (+0.368)
     - 0
     - +0.027 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 30 checks; own checks: clock routes and signal
       layers fail; insertion 3.40 ns, skew 0.49 ns; 2.367 mm2, 53%
   * - r18
     - scratch ECO sessions on r17's routed database, met5 blocked over
       its two met5 signal nets
     - detailed route
     -
     -
     -
     -
     - 38
     - no signal net on met5, but 38 router markers; not kept
   * - r19
     - scratch trunk-only detailed routes on r17's guide checkpoint: free,
       lower layers blocked away from trunk pins, half the met5 straps
     - detailed route, trunk nets only
     -
     -
     -
     -
     - 0 to 7
     - 354 to 479 trunk segments off met4 and met5; not kept
   * - r20
     - r17's route stage run again from its build folder
     - route
     - 0
     - 0
     - +0.027 (fast)
     - 0
     - 0
     - database the same as r17's; stray reports in build/route
   * - r21
     - met5 closed to signal nets by blockages during detailed routing
     - GDS, views, full sign-off
     - 0 (+0.432)
     - 0
     - +0.025 (fast)
     - 0
     - 0
     - SIGNOFF FAIL, electrical: 12 pins of one rerouted net over the
       transition limit; no signal net on met5; 597 trunk segments off
       met4 and met5; not kept
   * - r22
     - r21 with every net's guides kept through the trim and antenna rounds
     - route, ECO stopped
     - 0
     - 0
     - -0.119 (fast)
     - 0
     - 0
     - a rib with new diodes left the met5 windows: skew 0.914 ns after the
       second trim; no sign-off; not kept
   * - r23
     - r21 with every net's guides kept through the trim and antenna
       rounds, new diodes joined by stacks
     - GDS, views, full sign-off
     - 0 (+0.337)
     - 0
     - +0.014 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 29 checks and lock; own checks: clock routes fail (455 trunk
       segments off met4 and met5), signal layers pass; insertion 3.40 ns,
       skew 0.51 ns
   * - r24
     - r23's routed block, ECO round with one forced hold buffer, other
       nets held as special wiring (scratch build)
     - ECO, GDS, full sign-off
     - 0 (+0.337)
     - 0
     - +0.019 (fast)
     - 0
     - 0
     - SIGNOFF PASS; 2 nets routed, every other net's wiring unchanged;
       kept out of the release database
   * - r26
     - hand-off views from r23's final database, read back as the parent
     - views
     -
     -
     -
     -
     -
     - r23's timing model had no aging; views.tcl now writes it from aged
       Liberty and parasitic copies; setup at the boundary within 0.07 ns
       of sign-off's after the clock offset
   * - r27
     - weights not stored at one candidate, die cut to the core plus a pin
       margin, met5 pitch doubled, strips 69 um
     - GDS, views, full sign-off
     - 0 (+0.884)
     - 0
     - +0.050 (fast, after the ECO round)
     - 0
     - 0
     - SIGNOFF FAIL: electrical (one SRAM output at 28.49 fF), record;
       27,530 cells; die 4.521 mm2; IR 0.45%; 213 trunk segments off met4
       and met5; 18 clock pins over 0.5 ns
   * - r25
     - trunk drawn by script on r23's database and held as special wiring
       through the signal route (testbed)
     - route (testbed)
     -
     -
     -
     - 0
     - 0
     - 256 of 300 trunk nets drawn, 113 of 2,831 segments off the rule,
       all in the 44 nets left to the router; skew 0.853 ns before trim
   * - r28
     - release 1.0, ``make signoff`` from a clean checkout of ``64ee947``
     - GDS, views, full sign-off
     - 0 (+0.884)
     - 0
     - +0.050 (fast)
     - 0
     - 0
     - SIGNOFF FAIL: electrical, record; databases equal r27's; 7,459 s
   * - r29
     - trunk drawn and held in the route stage, taps placed on the wires in
       the clock stage, two met5 tracks a gap
     - route, first detailed route (stage killed in the trim)
     - 0 (+1.23)
     - 0
     - +0.08 (fast, no trim or ECO)
     - 0
     - 0
     - 218 of 252 trunk nets drawn, 35 of 2,358 segments off the rule,
       all in nets left to the router; skew 1.108 ns before trim

   * - r30
     - spine cut in two on two repeaters, SRAM read pins held to 60% in the
       flow's view; ``make signoff`` from a clean clone of ``377e2ce``
     - route, stopped after the first trim round
     - 0 (global route)
     - 0
     - +0.110 (fast, global route)
     - 0
     - 0
     - east spine repeater 0.510 ns; trim to 4.558 ns latest sink; worst
       SRAM read pin 16.35 fF
   * - r31
     - release candidate, ``make signoff`` from a clean clone of ``52ff48b``
       (SRAM read pins held to 60% in the flow's view, ``--record``)
     - GDS, views, full sign-off
     - 0 (+0.628)
     - 0
     - +0.038 (fast)
     - 0
     - 0
     - SIGNOFF FAIL: electrical (one SRAM address pin at 0.755 ns),
       record (stale pending row); 8,487 s
   * - r32
     - release 1.2, ``make signoff`` from a clean clone of ``f7fecc0``
       (trim takes buffers to clkbuf_16, ``--record``)
     - GDS, views, full sign-off
     - 0 (+0.628)
     - 0
     - +0.038 (fast)
     - 0
     - 0
     - SIGNOFF PASS; own checks fail on clock routes (213 segments) and
       clock transition (0.540 ns); 6,525 s from the clock stage
   * - r33
     - spine driven from its middle by two clkbuf_16 on a feed from the
       trunk repeater (seven stages); ``make signoff`` from a clean clone
       of ``81bb3c9``
     - route, extraction after the second trim round; stopped there
     - 0 (extracted)
     - 0
     - -0.005 (fast, extracted, before ECO)
     - 0
     - 0
     - trunk loads 0.16 to 0.31 pF; latest sink 3.770 ns before the
       trim and 3.519 ns after it, skew 0.608 ns; flow change reverted
   * - r34
     - release 1.3, spine halves on two clkinv_16 fed by the root (six
       stages); ``make signoff`` from a clean clone of ``b0843e1``, then
       from the ECO stage on at ``e5f8d8e`` (antenna diodes in the ECO)
     - GDS, views, full sign-off
     - 0 (+0.705)
     - 0
     - +0.009 (fast)
     - 0
     - 0
     - first make: SIGNOFF FAIL on one antenna violation; second make:
       SIGNOFF PASS; clock check passes (3.399 ns, skew 0.504 ns,
       transition 0.500 ns); clock routes fail (220 segments); 8,557 s
       and 2,102 s
   * - r35
     - spine's met5 gap kept for the spine, guide stacks on met4 above the
       pin; ``make signoff`` from a clean clone of ``f9a5c8a`` from the
       route stage on
     - route, second trim round; stopped by the router (ODB-0269)
     - 0 (global route)
     - 0
     -
     - 0
     -
     - riser and east half spine on met4 and met5 at the first detailed
       route; 205 trunk segments off the rule there (206 in r34); flow
       change reverted
   * - r36
     - release 1.4, the r35 guide change with the congestion report names
       held for the session; ``make signoff`` from a clean clone of
       ``1a42231``
     - GDS, views, full sign-off
     - 0 (+0.697)
     - 0
     - +0.008 (fast)
     - 0
     - 0
     - SIGNOFF PASS; clock check passes (3.391 ns, skew 0.508 ns,
       transition 0.471 ns); clock routes fail (190 segments); 8,789 s
   * - r37
     - trunk nets routed first with met4 and met5 alone, trunk cells
       clear of the met4 straps; ``make signoff`` from a clean clone of
       ``60b2db0``
     - route, main detailed route; stopped on DRT-0218
     -
     -
     -
     -
     -
     - trunk pass at 21 violations; the main pass in the same session
       still read the signal nets as special
   * - r38
     - r37 with the main detailed route in a second session;
       ``make signoff`` from a clean clone of ``0ed5563``
     - route, first trim round; stopped on the trim's SPEF
     - 0 (global route)
     - 0
     -
     - 0
     - 0 (first detailed route)
     - trunk pass: 0 of 3,756 segments off the rule; after the main
       pass 155 of 3,726; flow change reverted
   * - r39
     - trunk first with met1 to met3 closed outside 3 um pin windows, held
       by obstructions for the signal routes, resized cells' trunk nets
       routed again last; ``make signoff`` in a clean clone of an
       experimental branch (head ``f8cc2a3``, not kept in this
       repository), taken up again after each fix
     - route, last session's first signal pass (not finished)
     - 0 (global route)
     - 0
     -
     - 0
     - 16 (signal routes, beside the held trunk)
     - trunk pass: 1 of 3,568 segments off the rule, no violation; not in
       the release flow
   * - r40
     - RTL change of ``dfd8bf1`` (SRAM write enables, review finding R25)
       and the ECO stage on its margins; ``make signoff`` from a clean
       clone of ``e716f76``, then continued from the ECO stage at
       ``627e9ee``
     - ECO; stopped on DRT-0626 (margins in ns against slack in seconds),
       then GDS, views, full sign-off
     - 0 (+0.549)
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 29 checks, in the continued run; its figures equal
       r41's
   * - r41
     - release 1.5; ``make signoff`` from a clean clone of ``627e9ee``
     - GDS, views, full sign-off
     - 0 (+0.549)
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - SIGNOFF PASS; clock check passes (3.356 ns, skew 0.488 ns,
       transition 0.448 ns); clock routes fail (200 segments); 6,175 s
   * - r42
     - cell LEF of the grade without the diode's gate area
       (``d14cef4``); ``make signoff`` from a clean clone, beside
       ``make route`` from a clean clone of ``7059c3e``, whose route
       database read with the new LEF has 31 nets over an antenna ratio
     - GDS, views, full sign-off; ECO round of four hold cells
     - 0 (+0.554)
     - 0
     - +0.058 (fast)
     - 0
     - 0
     - SIGNOFF PASS; 3,810 diodes (2,656 in the ``7059c3e`` route); clock
       check passes (3.392 ns, skew 0.549 ns); clock routes fail (200
       segments); 128 min
   * - r43
     - ECO diode count (``21d4075``); r42's build folder copied, so make
       ran the ECO stage on
     - GDS, views, full sign-off
     - 0 (+0.554)
     - 0
     - +0.058 (fast)
     - 0
     - 0
     - SIGNOFF PASS; ECO database byte for byte r42's
   * - r44
     - release 1.6; ``make signoff`` from a clean clone of ``21d4075``
     - GDS, views, full sign-off
     - 0 (+0.554)
     - 0
     - +0.058 (fast)
     - 0
     - 0
     - SIGNOFF PASS; final DEF byte for byte r42's; clock check passes
       (3.392 ns, skew 0.549 ns, transition 0.448 ns); clock routes fail
       (200 segments); 8,183 s

In r05 and r06, slack is with the built tree and placement parasitics. From
r07 on, slack is with extracted parasitics at the slow corner (hold at the
fast corner). The records are r01_first_synthesis.rst, r02_sizing.rst,
r03_place_c2.rst, r04_place_c1.rst, r05_clock_tree.rst, r06_make_cts.rst,
r07_first_route.rst, r08_first_signoff.rst, r09_full_pass.rst,
r10_route_attempts.rst, r11_strip_floorplan.rst, r12_met5_nets.rst,
r13_leaf_margin.rst, r14_clock_trim.rst, r15_trim_guides.rst,
r16_trim_after_antennas.rst, r17_trunk_guides_kept.rst,
r18_eco_met5_nets.rst, r19_trunk_alone.rst, r20_route_repeat.rst,
r21_met5_closed.rst, r22_guides_kept.rst,
r23_met5_closed_guides_kept.rst, r24_eco_forced_buffer.rst,
r25_drawn_trunk.rst, r26_views_readback.rst, r27_outline.rst,
r28_release.rst, r29_drawn_trunk_flow.rst, r30_spine_cut.rst,
r31_release_candidate.rst, r32_release.rst, r33_spine_middle.rst,
r34_spine_inverters.rst, r35_spine_gap.rst, r36_spine_gap_run.rst,
r37_trunk_first.rst, r38_trunk_first_two_sessions.rst,
r39_trunk_windows.rst, r40_write_enable.rst, r41_release.rst,
r42_antenna_diodes.rst (r42 and r43) and r44_release.rst. The
r10 figures are at global route, flush rows first.

``runs/signoff.csv`` holds the main figures of r44. It is written by
``signoff run signoff/nagoya_bps.toml --record``, here through
``make signoff SIGNOFF_FLAGS=--record``, and sign-off's ``record`` check
compares each later run with it.
