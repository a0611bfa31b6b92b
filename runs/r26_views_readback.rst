r26: hand-off views from r23, and their read-back as the parent
================================================================

The views stage was run on r23's final database, and the views were then
read in a fresh OpenROAD session as the formatter would read them, with the
specification's port budgets. The read-back showed that the timing model
in r23's views carried no aging at all, so flow/views.tcl now writes it from
aged copies of the Liberty and parasitics. Every figure here is from r23's
database or r23's full sign-off (build_i/signoff/full).

How it was run
--------------

r23's stage folders were copied into a trial build folder. ``make views``
would have run synthesis and routing again, because the synthesis stamp
follows the RTL change of 08a3537 and r23's route stage came from a scratch
checkout. So flow/views.tcl and the other lines of the views recipe were
run by hand, with ``BUILD_DIR`` set and OpenROAD at 4 threads. The views
are therefore r23's layout and netlist, from before the RTL change of
08a3537, and ``commit.txt`` names 08a3537 with flow/views.tcl and the
Makefile changed. The views session took about 75 s, the clock-route report 3 s
and the read-back under a second.

Aging in the timing model
-------------------------

r23's model was written from the functional SDC with the grade's derates in
force, but ``write_timing_model`` sets every ``set_timing_derate`` aside
while it times the block. A model written after ``unset_timing_derate``
was byte for byte the same as one written with the derates in place. Its
clock-to-output arcs were about 10 % short (``pln_valid`` 4.15 ns against
4.64 ns aged).

views.tcl now takes the factors from constraints/grade.sdc, writes late and
early copies of the slow Liberty and of the grade's SRAM Liberty with every
``cell_rise`` and ``cell_fall`` table scaled (1.113 and 0.95 on cells, 1.166
and 0.90 on the SRAMs), and reads them with ``-max`` and ``-min``. The
extracted parasitics get the net factors on wire resistance by
``adjust_rc`` (1.05 and 0.95) and are read the same way. The SDC's derates
are then taken off. The hand-off SPEF stays the plain max-RC extraction.

.. code-block:: text

   views: derates late {cell 1.113 net 1.05 sram 1.166} early {cell 0.95 net 0.95 sram 0.90}
   views: sky130_fd_sc_hd__ss_100C_1v60_late.lib, 2684 delay tables times 1.113
   views: sky130_sram_1kbyte_1rw1r_32x256_8_late.lib, 4 delay tables times 1.166

Scaled tables are not quite a derate. Flat timing of r23 in our own
sessions gave these worst slacks (ns) with the SDC's derates and with the
aged copies in their place. These sessions read the SPEF after the SDC, so
their reference register is not sign-off's and the input slacks sit about
8 ps from sign-off's, but the three columns are alike in that.

.. list-table::
   :header-rows: 1

   * - Path
     - SDC derates
     - Aged copies
     - Aged Liberty, plain wires
   * - setup, ``pix_valid`` to ``u_input.occupancy[3]``
     - 0.766
     - 0.695
     - 0.703
   * - setup, ``pln_ready`` to ``u_backend.u_output.skid_count[2]``
     - 1.079
     - 1.016
     - 1.021
   * - setup, worst in the block
     - 0.34
     - 0.25
     - 0.26
   * - hold, ``pix_data[25]`` to ``u_input.t0_target1[9]``
     - 0.951
     - 0.911
     - 0.915

The resistance scaling accounts for under 10 ps. The rest most likely
comes from the delay calculator, whose driver model is fitted to the delay
and slew tables together. Scaling the delay tables alone added about 1 % a
stage on top of the factor in the paths above, and the aged model is
pessimistic by that much.

Other views
-----------

The GDS and the netlist are byte for byte r23's. The SPEF equals r23's
views apart from its date line. The abstract equals r23's views too. Its
antenna areas were summed again from the final DEF and the kit's cell LEF
by a separate script, and all 169 signal pins agree (gate area on every
input, diffusion on every pin with a driver or a diode). ``VPWR`` and
``VGND`` carry none. The clock-route report lists 4,873 trunk segments, 455
of them off met4 and met5 as in r23, and the script's own check fails on
those as before. The views recipe keeps the report and leaves that verdict
to ``layout_checks``.

Read-back
---------

scripts/views_readback.tcl reads the technology and cell LEF, the
abstract, the kit's slow Liberty (for the drivers) and the aged model. It
links a parent of one instance (scripts/views_readback.v), creates both
clocks as propagated with the grade's uncertainty, drives every input with
``buf_4`` and each clock with ``clkbuf_8``, loads every port with 20 fF and
sets the specification's budgets against the clock at the pin (pixel
5.3 ns, plane 6.7 ns, ring 16 ns, scan 2.7 ns and 8 ns). It reports the worst
setup and hold slack of each interface. Only the two reset inputs are left
unconstrained. It runs from the project root as ``openroad -exit
scripts/views_readback.tcl``, and ``VIEWS_DIR`` points it at another views
folder (r23's own views gave the last column below).

Sign-off counts the same budgets from a reference register near the mean
clock arrival, with its late arrival for setup and its early arrival for
hold (``core_clk`` 3.132 and 2.686 ns, ``ring_clk`` 1.274 and 1.103 ns at
ss). Model and sign-off therefore differ by that offset, with the sign
of the port's direction. The residual column is what is left after the
offset. Sign-off slacks are the worst ``slack`` rows of
timing/func/ss_100C_1v60/sta.tsv whose start (inputs) or end (outputs) is
the interface's port.

.. list-table:: Setup at ss, ns
   :header-rows: 1

   * - Interface
     - Model at the pin
     - Sign-off
     - Residual
     - Residual, r23's model
   * - pixel inputs
     - 3.848
     - 0.758
     - -0.042
     - +0.695
   * - ``pix_ready``
     - 2.485
     - 5.638
     - -0.021
     - +0.496
   * - ``pln_ready``
     - 4.196
     - 1.071
     - -0.007
     - +0.533
   * - plane outputs
     - 1.138
     - 4.285
     - -0.015
     - +0.497
   * - ring inputs
     - 18.895
     - 17.670
     - -0.049
     - +0.494
   * - ring outputs
     - 20.220
     - 21.427
     - +0.067
     - +0.387
   * - ``scan_in[7:0]``
     - 10.329
     - 7.231
     - -0.035
     - +0.260
   * - ``scan_out[7:0]``
     - 4.308
     - 7.469
     - -0.029
     - +0.562
   * - ``scan_in[8]``
     - 31.097
     - 29.895
     - -0.072
     - +0.058
   * - ``scan_out[8]``
     - 27.130
     - 28.348
     - +0.055
     - +0.486

.. list-table:: Hold at ss, ns
   :header-rows: 1

   * - Interface
     - Model at the pin
     - Sign-off
     - Residual
     - Residual, r23's model
   * - pixel inputs
     - -1.676
     - 0.958
     - +0.052
     - +0.436
   * - ``pix_ready``
     - 4.976
     - 1.575
     - +0.715
     - +0.213
   * - ``pln_ready``
     - -1.864
     - 0.795
     - +0.027
     - +0.385
   * - plane outputs
     - 4.066
     - 0.778
     - +0.603
     - +0.194
   * - ring inputs
     - 0.211
     - 1.192
     - +0.122
     - +0.258
   * - ring outputs
     - 2.371
     - 1.008
     - +0.260
     - +0.044
   * - ``scan_in[7:0]``
     - -2.144
     - 0.490
     - +0.051
     - +0.358
   * - ``scan_out[7:0]``
     - 4.206
     - 0.914
     - +0.607
     - +0.185
   * - ``scan_in[8]``
     - -0.046
     - 0.920
     - +0.136
     - +0.259
   * - ``scan_out[8]``
     - 4.369
     - 2.707
     - +0.559
     - +0.138

A positive residual means the model is optimistic. The differences come
from these causes:

* Clock latency. The model's arcs count from the clock pin and hold the
  block's insertion delay, while the budgets count from the registers. At
  the pin, the inputs gain about 3.1 ns of setup and lose about 2.7 ns of
  hold on ``core_clk``, and the outputs the reverse. This is the offset
  above, and it is why the pixel, ``pln_ready`` and scan inputs fail hold
  at the pin. The integration notes give the arrivals to balance to.
* Aging method. The scaled tables leave setup up to 0.07 ns pessimistic,
  as above. r23's model, with no aging, was up to 0.70 ns optimistic.
* Clock pin slew. The model is written without the driving cells, so the
  clock pins see an ideal edge. ``clkbuf_0_ring_clk`` then takes 0.42 ns
  against 0.577 ns with the ``clkbuf_8`` slew of 0.347 ns in sign-off, and
  the ring outputs' setup reads 0.06 ns optimistic.
* One clock-to-output value. The model holds only the late clock-to-output
  delay and uses it for hold as well, so hold at every output reads 0.26 to
  0.72 ns optimistic. Aging made this larger, because the late delay grew
  while the early one was never in the model.
* SRAMs. No port path touches an SRAM. ``find_timing_paths`` found no path
  from a data input to any of the 855 pins of the seven SRAMs and none from
  them to an output, so the typical-only SRAM views do not enter the
  boundary arcs.

Insertion delay for the integration notes was measured in the same way as
scripts/clock_latency.tcl (late rising arrival at every register and SRAM
clock pin, with the SDC's derates and driving cells), once at ss with the
views' SPEF and once at ff with the fast Liberty and build/eco/fast.spef.
The mean came from ``mean_clock_arrival``. At ss, ``core_clk`` gave
3.401 ns latest and 0.505 ns of skew, as in r23, and both means equal
sign-off's to 1e-6 ns (2.909 and 1.188 ns, ff 1.055 and 0.447 ns).

Not checked
-----------

* Hold at the outputs cannot be judged from this model. An early model,
  read by the parent with ``-min``, would need hold arcs of the late kind,
  and ``write_timing_model`` writes both kinds from one session. It was not
  tried.
* No fast-corner model and no shift-mode model were written, so the parent
  cannot time hold at ff or the shift mode across the boundary with these
  views.
* The clock pin slew was not given to the model (for example by
  ``set_input_transition`` in place of the driving cells).
* The abstract was not read by a parent flow beyond this session (no
  placement, routing, LVS or DRC with it), and its antenna data has no
  partial metal areas.
* The insertion measurement at ff was a scratch session, not a kept script.
* ``make views`` itself was not run end to end, for the reasons above, and
  sign-off was not run on the views.

Read-back of r28's views
------------------------

The read-back was run again, unchanged, on r27's views. They hold the ECO
round of ``64ee947`` (``wire14172`` as ``buf_16``), and their abstract,
timing model, netlist and SPEF equal those of the release run r28 apart
from date stamps. Their ``commit.txt`` names ``9609d99``, whose views
recipe is the same as ``64ee947``'s. The model's slacks at the pin (ns):

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup
     - Hold
   * - pixel inputs
     - 4.167
     - -1.620
   * - ``pix_ready``
     - 2.519
     - 4.998
   * - ``pln_ready``
     - 3.984
     - -1.845
   * - plane outputs
     - 1.429
     - 4.129
   * - ring inputs
     - 18.662
     - 0.281
   * - ring outputs
     - 20.393
     - 2.383
   * - ``scan_in[7:0]``
     - 10.410
     - -2.018
   * - ``scan_out[7:0]``
     - 4.120
     - 4.453
   * - ``scan_in[8]``
     - 31.042
     - 0.015
   * - ``scan_out[8]``
     - 27.092
     - 4.322

The pattern is r23's, with the pixel, ``pln_ready`` and core scan inputs
failing hold at the pin by the clock latency. The residuals against
sign-off were not worked out. r27's sign-off tables had been overwritten by a later
sign-off of another database in the same build folder, and r28's own
sign-off had not finished.
