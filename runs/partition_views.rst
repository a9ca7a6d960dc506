Partition timing views: input check arcs
========================================

The partition's Liberty views are written by ``flow/lib/write_views.tcl``, one corner a session,
with ``set_driving_cell`` disabled, the extracted SPEF and ``write_timing_model``. The top's flow
has carried 25 ps of extra hold uncertainty at the partitions' clock pins since flat timing found
the fast view's hold arcs short (``flow/egs_top/flow.sdc``). We measured every input arc of release
1.1's views against flat timing to find the cause. Everything below was read on run 24's databases
(release 1.1, 859d4da) in the functional mode, hold at FF and setup at SS. The scripts of this
measurement were scratch scripts and are not in the repository.

Cause
-----

``write_timing_model`` in the installed OpenROAD (OpenSTA 3.1.0) applies no ``set_timing_derate``
to the arcs it writes:

- fast views written with the flow's derates, with every derate at 1.0, and with the clock's early
  derate set to the late value are identical byte for byte;
- the model's debug trace (``sta::set_debug make_timing_model 3``) for the fall arc of
  ``chirp_enable[1]`` gives a capture clock of 176.17 ps and a data path of 59.91 ps, where the
  partition's own ``report_checks`` gives 184.98 ps late-derated (176.17 x 1.05) and 56.92 ps
  early-derated (59.91 x 0.95), so the arc is 176.17 + 4.23 - 59.91 = 120.49 ps;
- all 200 hold arcs of the fast view equal the partition's requirement with no derate within 0.005 ps.
  With the flow's derates the netlist needs 10.2 to 14.1 ps more. The slow view's setup arcs are
  16.3 to 23.1 ps short in the same way.

The top derates the view's delay arcs with its own ``set_timing_derate -cell_delay``, so output
timing comes out right, but check arcs are not derated, so the input setup and hold arcs stay
optimistic. The arcs are also scalars at zero transition. The clock reaches the partitions'
``clk_core`` pins with 96 to 106 ps of transition at FF and 131 to 139 ps at SS, and 100 ps at
the port adds 11.2 ps to the capture clock inside the partition at FF. Data transitions of 80 to
225 ps at some pins at SS slow the internal data path, which the zero-transition setup arcs miss.

Error against flat timing
-------------------------

The error is the slack at the view's pin in a top session minus the worst slack at the same net's
pins inside the copy in a flat session (the netlists, SPEF and constraints of
``flow/lib/flat_timing.tcl``), so a positive error is an optimistic view. Every data input of the
four copies was measured, 792 arcs a corner. "After" is the change proposed below.

.. list-table::
   :header-rows: 1

   * - check
     - inputs
     - release 1.1 views
     - proposed views
   * - hold at FF
     - driven by the top's registers (760 arcs)
     - -4.2 to +21.1 ps, 710 optimistic
     - -2.1 to +2.0 ps, 8 optimistic
   * - hold at FF
     - ``scan_in`` (32 arcs)
     - +0.6 to +20.0 ps
     - -1.3 to +4.6 ps
   * - setup at SS
     - driven by the top's registers
     - +9.1 to +70.9 ps, all optimistic
     - -5.6 to +8.1 ps
   * - setup at SS
     - ``scan_in``
     - +12.8 to +70.6 ps
     - +3.7 to +25.1 ps

Some pins of ``u_partition2``, hold at FF (arc and the arc that flat timing implies, ps):

.. list-table::
   :header-rows: 1

   * - pin, data edge
     - arc now
     - proposed arc
     - flat
   * - ``chirp_enable[1]``, fall
     - 120.49
     - 140.14
     - 139.00
   * - ``table_valid``, fall
     - 105.83
     - 124.97
     - 126.94
   * - ``table_address[0]``, rise
     - 103.48
     - 111.50
     - 109.76
   * - ``scan_in[3]``, fall
     - 116.81
     - 131.59
     - 136.03

Release 1.1 is not affected in its sign-off: flat timing, which reads both netlists with their
extracted parasitics, passes at both corners, and the top's flow repairs hold against the extra
25 ps. The hand-off views are affected, and ``doc/integration.rst`` says so.

Proposed change
---------------

After ``write_timing_model``, the view script takes each input's hold and setup requirement again
in the same session, so with the derates, for each data edge at 3 x 3 transitions (data 5, 40 and
120 ps, clock 5, 80 and 160 ps), by ``find_timing_paths`` from the port with clock reconvergence
pessimism removal switched off (the port budgets' reference pins would otherwise make the worst
slack differ from the largest requirement). It then writes each scalar ``hold_rising`` and
``setup_rising`` arc over as a table of ``constrained_pin_transition`` by
``related_pin_transition``, and leaves the delay arcs as written. With the derates at 1.0 and a
zero-transition grid point the same code reproduced all 398 of the model's arcs within 0.0002 ps.
It adds about 100 s to each corner's session.

The change is not in the flow yet. It changes the views that the top's floorplan hashes, so it
comes with a rebuild of the top, and the 25 ps of extra hold uncertainty is to be revisited then.
The top's own hand-off view (``flow/lib/write_top_views.tcl``) uses ``write_timing_model`` too
and is expected to share the fault; it was not measured.

What remains after the change
-----------------------------

- Paths between partitions (``scan_out`` to ``scan_in``) also use the launching copy's output
  arcs, which are written at zero clock transition and serve both setup and hold, so setup on
  ``scan_in`` stays up to 25.1 ps optimistic. Output arcs tabled by clock transition brought that
  to 5.7 ps but raised the hold error on ``scan_in`` from 4.6 to 11.8 ps, so that variant is not
  proposed.
- The view's ``clk_core`` is one lumped 17.8 fF load, where flat timing sees it behind the
  partition's wiring. At SS the top's last clock buffer reads 44.2 ps with the views and 38.1 ps
  flat, which accounts for most of the 4 to 8 ps of remaining setup optimism.

Hold inside the partition
-------------------------

In run 24 the worst internal hold path in flat timing (``table_wdata_q[13]`` to
``g_target[3].u_target_channel.current_entry[62]/SI`` in ``u_partition0``) reads +8.18 ps,
against +10.06 ps for the partition alone. Launch and capture divide at the partition's clock
port. Flat timing removes the common path pessimism only up to the top's last clock buffer
(10.05 ps), so the top's wire into the pin (about 30 ps) and the 100 ps transition there fall on
branches that are not shared: measured from that buffer, the launch branch gains 27.8 ps over the
partition alone and the capture branch 29.6 ps. The next path differs by 0.05 ps. The 3.2 ps
path of runs 21 and 22 was not looked at, since their databases are gone.

Not checked
-----------

- The scan shift mode, the typical view and the ECO revision's views.
- Signoff on the proposed views, and a top rebuilt or timed with them.
- Liberty readers other than OpenSTA. Transitions beyond the grid (up to 225 ps at SS) are
  extrapolated linearly.
- ``write_timing_model``'s source, which is not installed. Its behaviour was inferred from the
  views and the debug trace.
