Second routing
==============

Runs 8 to 10 took both levels to GDS again with the fixes for run 7's
misses (``first_routing.rst``), and ran ``signoff`` on each. Stages and
thread counts are as in run 7: placement at 4 threads, the tree onwards at 8.

What changed after run 7
------------------------

.. list-table::
   :header-rows: 1

   * - run 7 miss
     - cause found
     - change
   * - partition ``electrical:port_buffers``
     - the stitch connected each ``scan_out`` port straight to the last flop
       of its chain, after the flow had buffered the ports
     - ``flow/lib/scan_stitch.tcl`` gives each ``scan_out`` an output buffer
       where the ports were buffered before it (the partition)
   * - partition ``ir:drop/VDD``, 1.41% against 1.0%
     - the partition is fed only where the top's M7 straps cross its
       single-track M6 supply pins (0.032 um, 11.9 ohm/um); with M6 at half
       its resistance the solver gave 0.97%, so the drop lay along the pins
       between feeds
     - the top's M7 pairs every 7.2 um instead of 14.4 um
       (``flow/egs_top/pdn.tcl``), two pairs over every memory column; the
       feed points are regenerated (893 a rail instead of 470)
   * - top ``equiv:macros``, ``rtl:macros``, ``rtl:registers``
     - the stitch put the top's chain segment between ``scan_in[k]`` and the
       first partition's scan input, which the RTL wires straight; the 55
       undecided registers came with those differences
     - where ``scan_out[k]`` is already driven by a chain (the partitions'),
       the top's segment now follows it, so the partitions' scan pins are
       wired as in the RTL
   * - top ``electrical:slew/*``, 0.589 ns on ``scan_mode``
     - ``scan_mode`` is under case analysis in the flow's constraints, and
       ``buffer_ports`` skips such an input; the port drove the four
       partitions and six reset bypass gates across the die unbuffered
     - ``flow/egs_top/global_place.tcl`` frees ``scan_mode`` for the port
       buffers and a design repair
   * - top ``clocks:slew/*``, 85.7 ps against 60 at TT
     - the tree builder's H-tree gave hclk (91 sinks in a strip 5 um wide and
       125 um tall) a leaf net of 106 um
     - ``flow/lib/cts_finish.tcl`` splits a leaf whose farthest register is
       beyond a distance from its buffer (80 um in runs 8 and 9, 50 um in
       run 10), with a second buffer at the centre of the far registers
   * - top ``slack:hold/scan_shift/*``, ``slack:removal/scan_shift/*``
     - shift timed the functional D paths and a reset path between hclk and
       clk_core, which shift never captures
     - ``flow/constraints/egs_top.scan_shift.sdc`` cuts hold and removal
       between the clocks, with the reason that no chain crosses them
   * - top ``crossings:other/rst_core_n``
     - the shift entry named ``hresetn``, which no crossing needs
     - the entry names ``rst_core_n`` alone

Run 8, partition
----------------

Built from commit af43c17 in a second checkout, from global placement on
(synthesis and floorplan unchanged from run 7). The tree split no leaf.
Hold repair added 4,140 buffers after the tree and 63 after global routing.
Global routing had no overflow (M2 34.2%, M3 32.1%, M6 0.7%), and detailed
routing ended with no marker after 57 minutes (11,101 markers after iteration
0, 1,064 after 1).

The tree's late arrivals with extracted parasitics
(``flow/reports/clock_tree.tcl``, slow corner): register clock pins 245.8 /
266.6 / 290.0 ps (min / mean / max), memory clock pins 279.7 to 292.7 ps.
Cells 56,534 (7,408 um2), SLVT 0.34% of cells, utilization 56.1% of the core
with the memories.

The partition was built with the scripts of commit af43c17. Later commits
changed two of its stage inputs: the stitch's rename (4584ec6), which applies
only where a chain already drives ``scan_out``, that is at the top, and the
leaf split, which left macros out (90675d5) and now starts at 50 um instead of
80 (4584ec6). Neither applies to run 8's partition: it has no chain into
``scan_out``, and the longest register leaf in its tree database is 42.3 um
(``clknet_2_0__leaf_u_table_port.stage_clk``). ``make`` on the present commit
still redoes the partition from global placement, since the hashes follow
the scripts' content; that rebuild has not been run to its end. A ``make`` of the image target in the second checkout began
that rebuild and was stopped in the tree stage; run 8's final database, GDS,
views and signoff run were left as they were.

``signoff run signoff/egs_partition.toml``: **SIGNOFF PASS**, 27 checks
passed (a first run of the same layout failed only on the two pending rows
that no longer failed, which were then removed). Setup slack +36.9 ps, hold
+8.9 ps, power 36.64 mW, IR drop VDD 0.92% (6.42 mV) and VSS 0.69%, drc
passed on 40 of 196 windows.

A trial of the top (run 8, top)
-------------------------------

A top built from commit 90675d5 on the run 7 partition's views was routed (no
marker) and run through ``signoff --only`` on the checks that run 7 had
failed. The partitions' scan inputs now matched both the synthesized netlist
and the RTL (38 of 11,367 compare points rest on 20,000 random cycles), the
crossings and the shift hold paths passed, and ``scan_mode`` met its slew.
New misses, each with its change for run 10:

::

  FAIL  structure    drivers: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
  FAIL  slack        recovery/scan_shift/SS: -3.4155 ns, rst_core_n to
                       u_access_handshake/u_core_reset_release/stage[0]$_DFF_PN1_/SETN
                     removal/scan_shift/SS: -0.066312 ns, rst_core_n to u_core_reset/stage[0]$_DFF_PN1_/SETN
  OPEN  electrical   slew/func/SS: 5 pins over; worst u_ahb_slave/_628_/B 0.3516 ns (at most 0.32)
  OPEN  clocks       slew/func/TT: 68.71 ps (at most 60), u_ahb_slave/hrdata[26]$_DFFE_PP_/CLK
  FAIL  ir           drop/VDD: 3.1759 % (at most 1.5), 22.2 mV at u_partition0
                     drop/VSS: 3.8594 % (at most 1.5), 27 mV at u_partition0

- ``structure``: the net that carries the partitions' chains into the top's
  segment kept the port's name, so the written netlist drove each
  ``scan_out[k]`` twice. The stitch now renames it.
- ``slack`` in scan_shift: the first shift constraints bounded the paths
  between the clocks with a 1 ns ``set_max_delay``, which also caught
  ``rst_core_n``, whose shift input delay is 4 ns. The clocks now keep their
  setup check at the shift period and lose only hold and removal, and shift
  holds ``rst_core_n`` at 1 by case analysis (the tester holds it inactive),
  as it holds ``scan_en`` and ``scan_mode``. An intermediate version that cut
  only the reset's hold check failed ``constrained`` (a port timed for setup
  with its hold cut) in a clean-clone CI run.
- ``electrical``: two AHB nets of about 145 um along the spine, which the
  repair after global routing had passed on its estimate. The top's repairs
  now keep slew and capacitance to 80% of their limits (``SLEW_MARGIN`` and
  ``CAP_MARGIN`` of 20 in ``flow/egs_top/backend.mk``).
- ``clocks``: two hclk leaves of 74 and 76 um, under the 80 um of the split.
  It now starts at 50 um. A first run 8 split also two leaves of the macro
  tree (partition clock pins up to 309 um from their buffer); macros are now
  left to the tree builder, whose delay balances them.
- ``ir``: see the section below.

Run 9 was this top on the run 8 partition's views; it was stopped in detailed
routing once the trial had shown the misses above.

The top's IR drop
-----------------

In run 7's top run the partitions carried no power (the top's ir check read
0 W for each, so its 0.92% left them out). From run 8 on they carry their own
run's 36.6 mW each, and the top's drop is at the partitions:

- ``write_pg_spice`` on the trial's grid shows how the solver joins a
  partition: one node per supply net at the partition's centre, tied to the
  partition's M6 supply pins at that x, one tie per pin (47 a net). The
  partition's whole current enters its M6 pins on that line, and reaches the
  top's grid at the nearest M7 crossings, 2.5 and 4.1 um away for VDD along
  a 0.032 um wire.
- Halving each layer's resistance in turn on the same grid: M6 took the drop
  from 22.2 to 14.8 mV, M7 to 20.1, M8 to 20.5, V6 to 21.9, V7 to 22.1, M9
  left it at 22.2. So two thirds of it lie on the partition's own M6 pins,
  inside the partition, which the partition's check already counts from the
  same M7 crossings.

The partition's M6 supply pins are single tracks because the top's signals
cross the partitions on reserved M6 tracks. Wider pins would lower both
levels' figures, and would take M6 tracks from the top.

Run 10, top
-----------

Built from commit 4584ec6 in the second checkout, from global placement on,
on the run 8 partition's views. The leaf split moved 5 hclk registers up to
84.2 um from their buffer and 13 up to 124.7 um to two new buffers. Hold
repair added 2,902 buffers after the tree and 37 after global routing, and
the repair after global routing, now at a 20% margin, found 6 slew
violations. Global routing had no overflow (M2 22.2%, M3 21.5%, M6 4.8%, M7
0.2%), and detailed routing ended with no marker after 57 minutes (11,702
markers after iteration 0, 1,222 after 1).

The tree's late arrivals with extracted parasitics
(``flow/reports/clock_tree.tcl``):

.. list-table::
   :header-rows: 1

   * - corner
     - top register clock pins, min / mean / max
     - partition clock pins
     - memory clock pins
     - hclk register clock pins
   * - SS
     - 374.9 / 393.4 / 422.2 ps
     - 152.0 to 158.1 ps
     - 397.3 to 399.5 ps
     - 152.3 / 173.1 / 219.3 ps
   * - FF
     - 229.4 / 240.7 / 257.0 ps
     - 101.6 to 108.0 ps
     - 241.3 to 242.9 ps
     - 91.6 / 108.2 / 141.1 ps

Cells 44,529 (5,533 um2), SLVT 1.17%, 39.2% of the core outside the macros,
channels 11.918 um.

A first ``signoff run`` of run 10 was stopped after six minutes: it had found
two items beyond ``signoff/pending``. ``crossings`` failed on the shift
entry for ``rst_core_n``, which matches nothing once shift holds the port
constant, and the entry was removed. ``electrical`` failed on three pins:

::

  fail slew/func/SS: 3 pins over; worst output6985/A 0.3712 ns (at most 0.32), u_ahb_slave/_371_/A 0.3339 ns (at most 0.32)

``output6985`` is the port buffer of ``hrdata[18]`` on the die's bottom edge,
135 um from the inverter in the spine that drives it, and ``u_ahb_slave/_371_``
is 130 um from its buffer. The repair after global routing passed both on
its estimate even at a 20% slew margin. The item is listed in
``signoff/pending``; an ECO buffer halfway along each net, or a maximum wire
length in the repair, would mend it.

``signoff run signoff/egs_top.toml`` then gave **SIGNOFF OPEN**: 27 checks
passed, and ``ir`` and ``electrical`` are open on their listed items. Setup
slack +29.2 ps, hold +12.3 ps over both modes and corners, power 168.94 mW
with each partition at its own run's 36.64 mW, IR drop VDD 3.17% (22.2 mV)
and VSS 3.86% (27.0 mV) at the partitions, drc passed on 192 of the die's
957 windows, and the levels check took the partition's run 8. The run took
43 minutes at 12 threads.

::

  OPEN  electrical   slew/func/SS: 3 pins over; worst output6985/A 0.3712 ns (at most 0.32)
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  OPEN  ir           drop/VDD: 3.1747 % (at most 1.5), 22.2 mV at u_partition0 (69.873, 257.552)
                     drop/VSS: 3.858 % (at most 1.5), 27 mV at u_partition0 (69.873, 257.616)
  PASS  drc          3 of 3 items passed

The project's own checks (``flow/checks/run.sh``) on run 8's partition and
run 10's top all passed but the IR sum: scan shift at both levels (top
chains now partitions 0 to 3 and then the top's 871 or 872 flops), the
four-state run, 24 gate-level runs, SLVT share, utilization and the clock
tree at both levels, and flat timing in both modes (func +29.2 ps setup and
+38.5 ps hold at SS, +217.6 and +12.3 ps at FF; scan_shift hold +38.5 and
+12.3 ps). ``ir_sum`` adds the two levels' worst drops to 4.09% (VDD) and
4.55% (VSS) against 2.5%, and is listed with the top's IR.

Pictures: ``top_routed.png`` (run 10). ``partition_routed.png`` now shows run 14.

Not checked in these runs
-------------------------

- The drc check ran on a sample of windows (40 of 196 in the partition, 192
  of 957 at the top); other seeds were not drawn.
- The shift paths still take about one hold buffer a flop at both levels.
- No run has been made at 1000 ps on the routed databases.
