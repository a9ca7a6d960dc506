Timing views: input arcs with the derates
=========================================

The partition's Liberty views, which the top is built and signed off on,
and the top's own hand-off views are written by ``write_timing_model``.
It writes each input's setup and hold arcs without the flow's timing
derates and at zero transition (``runs/partition_views.rst``). We made the
method proposed there the flow's method and measured it against flat
timing. Every figure below is from run 26's databases (the 52% outline,
built on 7ad7af5): the routed databases and SPEF for the views, and
signoff's netlists, extraction and the resolved functional SDC of the
run's own checks for the measurement. The flow's own release run will be
measured again with ``make view-error``.

Method
------

``flow/lib/view_arcs.tcl`` runs in the view's own session after
``write_timing_model`` (``flow/lib/write_views.tcl``,
``flow/lib/write_top_views.tcl``):

- every input is launched by every clock at the port, so that the
  constraints between clocks hide no arc, and each path's own port arrival
  is taken out, with clock reconvergence pessimism removal switched off and
  clock uncertainty at 0;
- for each data edge and each transition pair of the grid, the requirement
  is the capture clock's insertion and the library's check against the
  data path from the port, the largest over the endpoints, found by
  ``find_timing_paths`` from all inputs at once, except those that share
  an endpoint with another input, which are taken one at a time (none of
  the partition's, 53 of the top's);
- each scalar ``hold_rising`` and ``setup_rising`` arc is written over as a
  table of ``constrained_pin_transition`` (5, 60, 140 and 240 ps) by
  ``related_pin_transition`` (5, 80 and 160 ps), and the delay arcs stay as
  written.

The grid spans the 96 to 139 ps of clock transition at the partitions'
``clk_core`` and the data transitions of up to about 225 ps at SS, so no
arc is extrapolated there. The same grid serves the top's ports, whose
transitions chip integration sets. ``rst_core_n`` of the top has setup arcs
to the recovery checks of its synchronizers, which the model writes as
ordinary checks although the constraints bound the path with
``-ignore_clock_latency``. The method takes them the same way.

Self-check
----------

The view is not written, and the session fails, when a line of a check
arc is not understood, when a timing type is not handled, when the
constraints check a path that has no arc or an arc has no path, or when
the requirements without derates at zero transition differ from the
model's own scalars by more than 0.01 ps. On run 26 all 398 arcs of each
partition view and all 350 arcs of each top view came within 0.0008 ps of
the model, so the arcs are taken as the model takes them.

It was seen to fail on doctored models (a scratch copy of
``write_views.tcl`` that edits the model before the check, fast view):

.. list-table::
   :header-rows: 1

   * - model
     - outcome
   * - a line ``sdf_cond : "scan_en == 0";`` in the hold arc of
       ``chirp_start``
     - ``view arcs: line 119 of ... is not understood: sdf_cond : "scan_en == 0";``
   * - the hold arc of ``scan_in[3]`` removed
     - ``view arcs: the model has no arc for scan_in[3] clk_core hold_rising fall,
       which the constraints check``
   * - ``set_false_path -hold -from chirp_start`` in the session
     - ``view arcs: no requirement found for the model's arc chirp_start
       clk_core hold_rising rise``
   * - the fall hold arc of ``chirp_enable[1]`` raised by 1 ps
     - ``view arcs: chirp_enable[1] clk_core hold_rising fall reads 112.633 ps
       without derates at zero transition, the model 113.63294 ps``

In each case the session ended with exit code 1 and no view was written.
A first version of the doctoring script wrote the value ``2.012.63294``,
which the reader took as a number. It now requires a whole number and
refuses that line.

Time per corner
---------------

The added seconds are the check arc step alone, as the session prints
them, with 2 threads and two or three sessions running at once.

.. list-table::
   :header-rows: 1

   * - view
     - slow
     - typical
     - fast
     - whole session
   * - partition, routed database and SPEF
     - 13 s
     - 11 s
     - 13 s
     - 41 to 53 s
   * - partition, placed database with placement estimates (CI)
     - 15 s
     - 15 s
     - 13 s
     - 34 to 36 s
   * - top's hand-off view
     - 95 s
     - not run
     - 96 s
     - 135 to 138 s

CI writes the three placed views before the top's synthesis, so it takes
about 40 s longer if they run one after the other and about 15 s if they
run together. The top's views are written only for the hand-off. Their
step takes longer, with 53 inputs taken one at a time.

Error against flat timing
-------------------------

``make view-error`` (``flow/reports/view_error.tcl``) gives, for every
input arc and data edge, the slack at the view's pin in a session that
reads the view less the worst flat slack at the same net's leaf pins
inside the block, so a positive error is optimistic. "Old" is the views
that run 26 wrote with ``write_timing_model`` alone (its
``egs_partition/views`` and the top's Liberty of its hand-off folder), and
"new" is the views written from the same databases by this method. Ranges
are in ps, and an arc counts as optimistic above +0.05 ps.

Partition inputs, four copies:

.. list-table::
   :header-rows: 1

   * - check
     - inputs
     - old views
     - new views
   * - hold at FF
     - driven by the top's registers (760 arcs)
     - -2.7 to +22.4, 738 optimistic
     - -1.3 to +1.4, 98 optimistic
   * - hold at FF
     - ``scan_in`` (32 arcs)
     - +0.3 to +17.0, 32 optimistic
     - -0.2 to +2.2, 30 optimistic
   * - setup at SS
     - driven by the top's registers
     - +6.9 to +66.4, 760 optimistic
     - -0.7 to +5.8, 756 optimistic
   * - setup at SS
     - ``scan_in``
     - +10.5 to +69.5, 32 optimistic
     - +2.1 to +26.7, 32 optimistic
   * - hold at SS
     - driven by the top's registers
     - -13.6 to +44.9, 551 optimistic
     - -3.5 to +4.4, 16 optimistic
   * - hold at SS
     - ``scan_in``
     - +1.5 to +32.8, 32 optimistic
     - -2.2 to +1.0, 7 optimistic

The hold rows at SS were taken by hand with ``CHECK=hold CORNER=slow``.
The largest hold errors of the new views are at ``table_valid`` in every
copy (+1.4 ps at FF, +4.4 ps at SS), and the largest setup errors at
``table_wdata`` (+5.8 ps). The view's ``clk_core`` is one lumped pin of
17.5 fF, where flat timing sees the top's last clock buffer drive the
partition's own clock wiring. We did not trace these two pins further.

The top's own inputs (``rst_core_n`` is left out, since no check arc can
carry its bound):

.. list-table::
   :header-rows: 1

   * - check
     - inputs
     - old views
     - new views
   * - hold at FF
     - AHB, ``hclk`` (112 arcs)
     - +8.3 to +13.7, 112 optimistic
     - -1.2 to +5.2, 62 optimistic
   * - hold at FF
     - ``rx_*`` (50 arcs)
     - +12.5 to +14.2, 50 optimistic
     - -1.4 to -1.3, none
   * - hold at FF
     - ``scan_in`` (10 arcs)
     - +8.6 to +24.8, 10 optimistic
     - -1.0 to +3.0, 7 optimistic
   * - setup at SS
     - AHB
     - +7.8 to +34.7, 112 optimistic
     - -13.0 to +1.9, 56 optimistic
   * - setup at SS
     - ``rx_*``
     - +28.6 to +30.4, 50 optimistic
     - +1.0 to +1.6, 50 optimistic
   * - setup at SS
     - ``scan_in``
     - +19.0 to +30.8, 10 optimistic
     - -2.3 to +3.9, 6 optimistic

The top's old views were written on the partition's old views, and the
new ones on the new. The outliers of the new top views are ``hwdata[8]``
(+5.2 ps hold, -13.0 ps setup), ``hwdata[12]`` and ``hwdata[10]``. Behind
``hwdata[8]`` lies a long port wire of 15.3 fF, whose far end sees 104 ps
of transition at FF. The view lumps that wire into the pin's capacitance,
so a driver's delay into it differs from flat timing's.

``scan_in`` setup between partitions
------------------------------------

The ``scan_in`` setup arcs stay up to 26.7 ps optimistic (25.1 ps in the
trial on run 24). Traced on ``u_partition1/scan_in[2]``, fall, at SS
(view slack 582.82 ps, flat 556.11 ps)::

  view: clkbuf_1_0__f_clk_core/Y 140.24, u_partition0/clk_core 179.47 (151 ps transition),
        u_partition0/scan_out[2] 688.74 (output arc 509.26)
  flat: clkbuf_1_0__f_clk_core/Y 135.92, u_partition0/scan_out_buffer_2/Y 708.18

From the top's last clock buffer to the launching copy's ``scan_out``
the view takes 548.5 ps and flat timing 572.3 ps. The capturing side
carries the same few ps as the inputs that the top's registers drive.
These paths start at the launching copy's output arc, which
``write_timing_model`` writes at zero clock transition and indexes by
output load alone. In the partition's own session at SS, with its
derates, the path from ``clk_core`` to ``scan_out[2]`` takes 510.9 ps at
zero clock transition and 533.3 ps at 151 ps, 22.3 ps more.

The fix does not fit the method. One ``rising_edge`` arc serves both the
late launch of a setup path and the early launch of a hold path, which the
top derates by 1.05 and 0.95. Output arcs tabled by clock transition
brought this error to 5.7 ps in the trial on run 24 but raised the
``scan_in`` hold error from 4.6 to 11.8 ps. Separate early and late output
arcs would need a second Liberty file per corner, which neither the flow,
signoff nor the hand-off reads. The paths hold at least 455 ps of setup
slack flat at SS on run 26, so the error has no effect at 960 MHz or at
1.0 GHz.

Hold inside the partition, flat against alone
---------------------------------------------

On run 26, flat timing at FF reads the worst hold path inside a partition
6.0 ps worse than the partition alone (runs 21 and 22: 3.2 ps, run 24:
1.9 ps). It is the same path in every copy:
``g_target[2].u_target_channel.u_increment_multiplier.fraction_1`` to the
SI pin of ``g_target[3].u_target_channel.memory_address[5]``.

.. list-table::
   :header-rows: 1

   * - session
     - hold slack
   * - ``egs_partition`` alone (signoff, and our session with its SPEF)
     - +10.80 ps
   * - flat, ``u_partition0`` to ``u_partition3``
     - +4.85, +4.81, +5.54, +5.43 ps

The cause is the one found on run 24. The partition's ``clk_core`` net
feeds two first-level buffers, ``clkbuf_0_clk_core`` on the launch side and
``delaybuf_12_clk_core`` on the capture side. Flat timing removes the
common path pessimism only up to the top's last clock buffer
(``clkbuf_1_0__f_clk_core``, 9.76 ps credited), and that buffer drives
83.5 fF with 46 ps of transition. The unshared stage from its output to
the two first-level buffers' outputs takes 78.2 ps early and 73.4 ps late
in ``u_partition1``, against 47.4 and 36.6 ps from the partition's own port
alone. The capture clock thus comes 5.9 ps later against the launch flat
than alone. The rest of both trees differs by 0.1 ps. We did not compare
this stage with run 24's. The top's extra hold uncertainty does not reach
these paths.

Extra hold uncertainty at the partitions' clock pins
----------------------------------------------------

The top's flow repairs the checks at ``u_partition*/clk_core`` with 25 ps
of hold uncertainty beyond the constraints' 8 ps, because the old views
read those checks up to 21 ps short. With the new views the worst
optimistic hold error at the partitions' inputs is +2.2 ps at FF and
+4.4 ps at SS on run 26, and the proposed method's trial on run 24 read up
to +4.6 ps. On these figures about 6 ps would cover the views.

Run 27 built the top on the new views (``runs/outline_build.rst``). With
``make view-error`` on its databases (signoff's netlists and extraction,
the resolved SDC of its own checks, the views it was built on and its
hand-off views; error = view slack - flat slack, ps):

.. list-table::
   :header-rows: 1

   * - check
     - inputs
     - arcs
     - error
     - optimistic
   * - partition hold, FF
     - driven by the top
     - 760
     - -1.2 to +2.0
     - 256
   * - partition hold, FF
     - ``scan_in``
     - 32
     - -2.5 to +4.6
     - 19
   * - partition setup, SS
     - driven by the top
     - 760
     - -0.7 to +5.9
     - 757
   * - partition setup, SS
     - ``scan_in``
     - 32
     - +1.4 to +30.6
     - 32
   * - top hold, FF
     - AHB / rx / ``scan_in``
     - 112 / 50 / 10
     - -1.3 to +4.1 / -1.6 to -1.3 / -1.1 to +2.9
     - 60 / 0 / 8
   * - top setup, SS
     - AHB / rx / ``scan_in``
     - 112 / 50 / 10
     - -9.4 to +1.9 / +1.1 to +2.3 / -2.5 to +1.1
     - 54 / 50 / 6

The worst optimistic hold error at the partitions' inputs is +4.6 ps
(``u_partition1/scan_in[3]``, fall), so the flow now repairs the checks at
``u_partition*/clk_core`` with 6 ps of hold uncertainty beyond the 8 ps
(``flow/egs_top/flow.sdc``), in place of 25. The ``scan_in`` setup error
of up to +30.6 ps is the launching copy's output arc, as above; those paths
hold at least 455 ps of flat setup slack at SS in run 26. No top has been
built with the 6 ps yet.

Not checked
-----------

- A top signed off on the new views: run 27's top was built on them but
  failed sign-off on a routing marker, and the figures above the run 27
  table come from run 26's top, which was built on the old views.
- The scan shift mode, the typical views and the ECO revision's views.
- The top's ``rst_core_n``, and the top's hand-off views at the typical
  corner, which were not written.
- The cause of the ``table_valid`` and ``hwdata[8]`` residuals beyond what
  is said above.
- Liberty readers other than OpenSTA, yosys and ABC. Yosys and ABC read
  the new partition view as they read the old one (ABC skips the cell,
  which has no function).
- ``make view-error`` does not check the parasitics' coverage, which the
  flat timing check does for the same files.
