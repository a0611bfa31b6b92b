r25: the clock trunk drawn by script and held through signal routing
====================================================================

In r19 the router left about 376 short hops on met1 to met3 between the
trunk buffers' pins and the trunk, even with the trunk routed alone
(runs/r19_trunk_alone.rst), and r23 still has 455 of 4,873 trunk segments
off met4 and met5. So in r25 we stopped asking the router for the trunk.
Each trunk net is drawn by script on met4 and met5 at the trunk rule's
widths, its buffers are placed on the wires, and the router routes the
signal nets around it. The procedures were in ``flow/trunk_draw.tcl``
(last at commit ``19c70be``). The trial ran in scratch sessions on r23's
guide checkpoint (``build/route/nagoya_bps_global.odb``). The flow's stage
scripts were not changed.

How a net is drawn
------------------

Every met5 wire lies on the centre line of a gap between two met5 supply
straps. The straps repeat every 13.6 um, so a gap is 12 um wide and holds
one 3.2 um wire with its 3.2 um spacing on both sides. Gaps continue at the
same pitch into the die margins. A met4 wire runs on a column at least
1.2 um from a met4 strap edge, so that a via4 pad (1.18 um) keeps the rule's
0.6 um spacing. Columns of two nets stand at least 1.5 um apart, and two
columns of one net at least 1.84 um apart. Each pin is reached by a stack
(mcon, via1 and via2 on the pin), a met3 jog of at most 4.6 um and a via3
up to its column. The jog is the only shape below met4, and it counts as
pin access in ``scripts/clock_routes.tcl``.

A net takes one of two shapes:

* comb: one met5 span in a gap, with a met4 drop from the span to every pin.
  Nets wider than they are tall are tried this way first.
* rib: a met4 column from the driver, with the loads stacked onto it where
  a jog reaches it and otherwise joined by a met5 branch in the gap nearest
  the load. The 21 ribs of ``clock_trunk.tcl`` are drawn this way, and so
  is the riser from ``clock_root`` to ``clock_trunk_repeater``.

The nets are planned one at a time, the spine and ribs first and then the
longest. A gap holds one net at a time over any stretch of x, with 4.8 um
between the ends of two nets' spans. The spine sits in the gap at
y = 946.9 um, as ``clock_trunk.tcl`` meant it to.

Placement on the wires
----------------------

Before the nets are planned, the cells are placed so that the wires can
reach their pins:

* Spine taps go into the two rows under the spine wire, with their output
  on their rib's column. The half ribs of one rib get columns at least
  9.2 um apart, which leaves a rib tap's output a column of its own between
  two ribs.
* Rib taps go onto their rib's column, with the input pin on it, in their
  own row or up to three rows away.
* Any other trunk cell whose pin lies under a met4 strap moves along its
  row, or up to five rows away, to a free site where every trunk pin has an
  access point 0.65 um clear of the strap.

The 111 antenna diodes on trunk nets were taken out. They stood next to the
pins where the stacks go, and they were placed for the router's wires.

Hold and release
----------------

While the signal nets are routed, each drawn net is special, with its
shapes as special wires and no guides, so the router neither routes nor
moves it. This worked from the ``.odb``, with no crash. After routing, each
drawn net becomes regular again. Its special wires are written as a routed
wire (one path per wire, on the trunk rule's layer rules), and the
``clock_trunk`` rule is set on the net, so the extractor and
``scripts/clock_routes.tcl`` read the widths as drawn. Shapes that are not
rule-wide (two kinds of patch, below) go back as wire patches.

The router's checker (``drt::check_drc``) found three faults in the first
drawings, and they were fixed in the drawing:

* The via2 and via3 pads stand 10 to 15 nm out of a 0.3 um met3 jog, and
  the notch between them broke the met3 spacing. A 0.33 um patch now
  covers both pads.
* In a met4 drop under 1.95 um long, the checker took the gap between the
  via3 and via4 pads for a spacing error, although the 0.6 um wire covers
  it. A patch as wide as the via4 pad now joins them.
* Jog ends fell off the 5 nm grid, and a direct join onto a rib could put a
  stray via4 in a met5 strap. Both were coding errors.

Scripts and tool lines
----------------------

The trial ran from scratch scripts, each an OpenROAD session at 4 threads
with ``BUILD_DIR`` set to r23's build, and wrote only to a scratch folder:

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
     - Time
   * - place, plan, hold
     - diodes out, ``place_on_trunk``, ``detailed_placement``,
       ``place_clear_of_straps``, guides of moved signal pins joined by
       stacks (``save_guides`` and ``restore_guides``), ``plan_trunk``,
       ``hold_trunk``
     - 1.6 to 2.1 min
   * - trunk rest
     - the trunk nets that were not drawn, global and detailed route with
       every other net special and without guides, as in r19
     - 0.7 min
   * - signal route
     - every other net, detailed route around the held trunk, with met5
       closed to signal nets (``close_met5``) as in the route stage
     - 51.6 min
   * - release
     - ``release_trunk``, ``drt::check_drc`` over the die, extraction at the
       slow corner (``rules.openrcx.sky130A.max.calibre``)
     - 1.1 to 1.3 min

Then ``scripts/clock_routes.tcl``, ``scripts/clock_latency.tcl`` (with
``CHECK_SPEF``) and ``check_antennas`` read the released database.

.. code-block:: text

   trunk draw: spine at y = 946.90 um, 21 ribs, 146 cells placed on the spine and ribs
   max displacement           13.3 u
   trial: 190 trunk cells moved clear of the straps
   trial: 1989 signal pins moved, guides joined by stacks
   trunk draw: 256 nets planned, 44 not: clock_rib_3_north_2 clock_tap_3_north_register_1 ...
   trunk draw: 256 nets held as special wiring, 8549 shapes
   [INFO DRT-0199]   Number of violations = 40089.   (first of 15 iterations)
   [INFO DRT-0199]   Number of violations = 0.
   signal: held trunk shapes 8549 before, 8549 after
   trunk draw: 256 nets released to routed wiring, 8549 shapes
   clock routes: 300 nets above the leaf buffers, 2831 segments
   Error: clock_routes.tcl, 145 clock routes: 113 segments off the rule, 0 nets unrouted
   core_clk   10431 sinks, insertion delay 3.464 ns (limit 3.5), skew 0.853 ns (limit 0.6), at most 6 stages
   FAIL core_clk skew 0.853 ns is over 0.6 ns

Results
-------

The trial ran twice. The first pass took any free gap or column within
300 um. Of the 300 trunk nets it drew 266, and the 34 others (19 nets of
matching buffers and 15 tap nets, most on ribs 1 to 3 north of the island
macros) were left to the router. Every segment off the rule was in those
34 nets, but the tree got slow: a few drawn nets had gone to far gaps or
columns, such as ``clock_rib_3_north_2``, whose column stood beside
``u_plane0`` 195 um east of its rib taps, with 1.37 mm of met5 branches
(0.44 pF, against 0.10 pF in r23). Its clkbuf_8 spine tap then had a
1.19 ns slew.

The second pass, which is the code as it stands, bounds a plan's met4 and
met5 length at one and a half times the half perimeter of the net's pins
plus 60 um, and leaves a longer one to the router. It drew 256 nets and
left 44 (27 of matching buffers, 16 tap nets and ``clock_rib_3_north_2``).
The drawn nets have 906 segments on met4 and 238 on met5 at the rule's
widths and 1,060 met3 jogs of 1.0 um on average, all pin access. The router
put the nets it was left mostly below met4, since the drawn nets hold most
of met5 around them, and they carry all 113 segments off the rule.

Both signal routes closed at 0 violations in 15 iterations, about as r23's
first detailed route did (42,253, 20,915, ... 0), and no held shape moved.
On the released database the router's checker found nothing in the first
pass, and five markers in the second, all on one net that the router had
routed (``clock_tap_4_north_register_2``, via4 pads under the met5 minimum
area), not on a drawn net.

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
     - r25, first pass
     - r25, bounded
   * - trunk nets drawn
     - 0
     - 266 of 300
     - 256 of 300
   * - trunk segments off met4 and met5
     - 455 of 4,873
     - 69 of 2,769
     - 113 of 2,831
   * - of those, in drawn nets
     -
     - 0
     - 0
   * - on met3
     - 294, 9.5 mm
     - 50, 2.8 mm
     - 83, 3.6 mm
   * - on met1 and met2
     - 161, 2.7 mm
     - 19, 0.36 mm
     - 30, 0.49 mm
   * - trunk on met4 and met5
     - 45.4 mm
     - 71.5 mm
     - 57.3 mm
   * - trunk capacitance, extracted, slow corner
     - 13.49 pF
     - 16.42 pF
     - 13.77 pF
   * - router violations, then markers of the router's checker
     - 0
     - 0, then 0
     - 0, then 5 (one routed net)
   * - insertion delay, skew before the trim
     - 3.913, 1.256 ns
     - 5.463, 2.714 ns
     - 3.464, 0.853 ns
   * - insertion delay, skew after the trim
     - 3.401, 0.505 ns
     - not trimmed
     - not trimmed
   * - trunk nets over the antenna ratio
     - 0 (after the antenna rounds)
     - 21 (20 drawn)
     - 15 (10 drawn)
   * - signal route, 4 threads
     -
     - 51.6 min
     - 51.8 min

Delays and skews are from ``scripts/clock_latency.tcl`` with the extracted
slow-corner SPEF. The r23 figures before the trim come from its first
detailed route (``build/route/nagoya_bps_detailed.odb``), extracted in this
trial the same way. The bounded pass starts 0.45 ns earlier at its latest
sink than r23 did before the trim, with 0.4 ns less skew, while the buffer
sizes are still r23's, chosen by the trim for the router's wires.

Extraction of the drawn wires
-----------------------------

We extracted the released database (``extract_parasitics`` with the max
rules, ``write_spef``) and read each trunk net's entry in the SPEF. All 256
drawn nets of the bounded pass (266 in the first) have a ``*D_NET`` entry. Every pin of each net appears in its
``*CONN`` section and on at least one resistor, so the pins hang on the
drawn wires rather than on a floating net. Their total capacitance is
11.88 pF over 52.9 mm of drawn met4 and met5, 0.22 fF/um (15.28 pF over
70.2 mm in the first pass), which is in line with the kit figures for
these widths. Some examples from the bounded pass:

.. list-table::
   :header-rows: 1

   * - Net
     - met4
     - met5
     - Resistors
     - Capacitors
     - Total
   * - ``clock_spine``
     - 65 um
     - 2,166 um
     - 96, 540 ohm
     - 157
     - 0.378 pF
   * - ``clock_trunk`` (riser)
     - 890 um
     - 239 um
     - 9, 246 ohm
     - 51
     - 0.160 pF
   * - ``clock_rib_0_south_2``
     - 435 um
     - 0
     - 35, 290 ohm
     - 91
     - 0.089 pF
   * - ``clock_tap_0_south_gate_21``
     - 13 um
     - 270 um
     - 22, 117 ohm
     - 70
     - 0.084 pF

Most of each net's resistance is in the stacks at the pins (an mcon and
four vias each). In the first pass, with the signal nets not yet routed,
the 266 drawn nets came to 10.84 pF (0.15 fF/um), against 15.28 pF once
they were, so the coupling to the signal wires is counted too.

What failed or was not checked
------------------------------

* 44 trunk nets were not drawn, and the router put them mostly below met4,
  so the clock-route check still fails (113 segments). Drawing them needs
  more met5 room than one wire in each 12 um gap gives in the crowded
  areas, or smaller patches there.
* The skew before the trim is 0.853 ns. The trim (``flow/route_trim.tcl``)
  was not run, and a resized buffer has its pins elsewhere, which the
  drawn stacks would have to follow.
* Ten drawn nets break the antenna ratio, nine of them on met4, because a
  long met4 drop reaches a gate before met5 joins it to its driver. The
  111 diodes were taken out and no antenna round was run.
* Four spine taps found no free place under the spine and kept their
  places, so their ribs were drawn from where they stood.
* The geometry was checked by the router's own checker only. No GDS was
  written, and the kit's KLayout deck was not run on it.
* Setup and hold were not checked. The placement changes (146 cells onto
  the wires, 190 off the straps, legalization moves of up to 13.3 um) were
  not timed.
* The trial started from r23's guide checkpoint, whose repair, antenna
  diodes and global routes belong to r23's placement. Nothing here went
  through the clock, ECO or final stages, signal nets were routed once
  without the antenna and trim rounds, and sign-off was not run.
