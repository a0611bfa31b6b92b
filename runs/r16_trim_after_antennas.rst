r16: clock trim after the antenna rounds, stopped on DRT-0218
============================================================

In r15 the antenna rounds after the clock trim routed trunk nets again, and
one tap net lost two thirds of its load, which left the skew at 0.791 ns. r16
moved the antenna rounds ahead of the trim, kept a last antenna check after
each trim round, and had the trim also size up buffers and inverters that
drive data nets with an extracted slew over 0.6 ns (the 8 slew pins of r15).
``make signoff`` (8 threads) ran from a clean build folder on a new machine,
so every stage was rebuilt from the committed files.

.. code-block:: text

   route: detailed route at 37.2 min
   route: antenna round, 20 trunk nets with new diodes, 2 signal nets with met5 guides moved to met3
   route: antenna round, 3 trunk nets with new diodes, 2 signal nets with met5 guides moved to met3
   route: antenna rounds after detailed route: 2 at 66.0 min
   trim: extracted, sinks at 2.659 to 3.802 ns, skew 1.143 ns
   trim: pass 1, 94 buffers resized, sinks at 2.900 to 3.397 ns, skew 0.497 ns
   trim: 48 data drivers resized, 9 other drivers over 0.6 ns left as they are
   route: trim round 1, 142 cells resized, 14 signal nets with met5 guides moved to met3
   route: trim round 1, antenna rounds after it: 2 at 97.0 min
   trim: extracted, sinks at 2.895 to 3.398 ns, skew 0.504 ns
   trim: pass 1, 1 buffers resized, sinks at 2.902 to 3.398 ns, skew 0.496 ns
   trim: 2 data drivers resized, 8 other drivers over 0.6 ns left as they are
   route: trim round 2, 3 cells resized, 17 signal nets with met5 guides moved to met3
   [ERROR DRT-0218] Guide is not connected to design for net clock_spine

The order worked as intended up to the second trim round. Measured on the
routes of the first round and its two antenna rounds, the tree lay at 2.895
to 3.398 ns (0.504 ns of skew), within 7 ps of the first round's prediction,
against a 0.25 ns loss in r15. The data part resized 48 drivers, such as
``place11759`` from buf_2 to buf_4 (net slew 0.505 ns). It left eight drivers
that are not buffers or inverters, and two placement clkbuf_8 cells on long
data nets, which the trim did not size.

The second round resized one rib tap buffer and two data buffers, and the
detailed router then stopped before its first iteration because the guides
of ``clock_spine`` no longer formed one connected set. The route stage
failed and make deleted its database, so the guides were not seen. The
spine's cells did not change, but the spine carries antenna diodes, which
are ordinary placed cells that legalization may move. Only the trunk nets on
resized cells had their guides put back after the incremental global route,
so the likely cause is that such a move let the global router give the
spine new guides, which the detailed router could not join.

Fix, in the route stage of the next run (r17):

* Every trunk net, not only those on resized cells, gets back the guides it
  had before the incremental global route of a trim round or an antenna
  round, unless it gained a pin (a diode).
* Where legalization moved a pin of a trunk net, a stack from met1 to met5
  over the global cells between its old and new place is added to the kept
  guides, which joins the pin to them.
* Should the detailed router still stop on DRT-0218, that net gets guides
  over the box of its pins on met1 to met5 and the route runs again, at
  most three times.
* The trim also sizes clkbuf cells that drive data nets (clkbuf_2 to
  clkbuf_16).

The procedures were run on this build's first detailed-route database: with
one spine diode moved by 10 um, the spine's 125 guides were put back with a
five-layer stack (130 guides). No detailed route was run on them before r17.

Not checked
-----------

The run stopped in the route stage, so no database, own check or sign-off
came from it. Its figures above are the trim's own, measured in a session
of its own on extracted wires, not sign-off's.
