r20: the route stage run again from its build folder
====================================================

The router writes one or two congestion reports under names read from
freed memory, whatever name the call gives, and in r17 such a file landed
in the checkout's top folder (runs/r17_trunk_guides_kept.rst). The
Makefile now runs the route stage inside ``build/route``. To check that
change, and that the stage repeats, ``make route`` (8 threads) ran in a
second checkout with this commit's flow scripts and Makefile, on a build folder that held copies of r17's
stages up to the clock tree. No stage before the route stage was rebuilt,
since their content stamps matched.

.. code-block:: text

   route: global, slow: setup wns -0.090 tns -0.090, hold worst 0.095
   route: trim round 1, 144 cells resized, 175 trunk pins moved, 14 signal nets with met5 guides moved to met3
   route: trim round 2, antenna rounds after it: 1 at 135.0 min
   route: 0 router violations
   route: extracted, fast: setup wns 0.000 tns 0.000, hold worst 0.027
   route: extraction at 136.0 min

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r20
   * - route stage time
     - 148 min
     - 136 min
   * - ``build/route/nagoya_bps.odb``
     -
     - byte for byte the same as r17's
   * - ``route.guide``, ``trim.txt``
     -
     - the same
   * - extracted SPEF
     -
     - the same apart from its date line
   * - stray congestion reports
     - one, in the checkout's top folder
     - two, in ``build/route``, named ``_70107adc31560000_p_odb__Rect`` and
       ``GRT-0273.*for net: (\S+)``

The second name is a regular expression of ``flow/route.tcl``, which shows
that the tool reads the name from memory that it has already freed. Both
files hold ordinary congestion markers (``violation type: Vertical
congestion``). They now stay in the build folder, and the checkout stays
clean. The route stage repeats exactly at 8 threads, so r17's later stages
and its sign-off stand for this commit. The 12 minutes less than r17 are
the machine's speed on the day. Nothing after the route stage was run on
r20.
