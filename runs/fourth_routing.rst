Fourth routing
==============

This record carries run 14's top, the changes that its top and its
partition's signoff run asked for, and run 15, the closing run of the base
revision. Placement ran at 4 threads and the tree onwards at 8, as before.

Run 14, top
-----------

Run 14's ``make signoff`` stopped at the partition's verdict (``third_routing.rst``).
Its top was then built in the same checkout (commit 887c1d0) by
``make build/egs_top/final.gds``, on the run 14 partition's views.

The tree builder balanced the top's register tree against the partitions'
insertion delay with a chain of five delay buffers at its root (19 delay
buffers in all). The top registers' mean clock arrival came out at 473.7 ps
at SS, where the partitions' pins were reached at about 172 ps and their
slow view gives 197 to 264 ps inside (``min_clock_tree_path`` and
``max_clock_tree_path``), so the top was clocked about 40 ps after the
partitions' latest registers. Setup after the tree was -83.7 ps, on
``rst_core_n``'s bound alone: ``set_max_delay -ignore_clock_latency 1000``
counts from its input delay of 500 ps at the top registers' mean arrival
(973.7 ps), and the pin stood on the south edge, 140 um down the channel
between partitions 2 and 3 from the synchronizers in the spine (107 ps of
buffers and wire)::

    500.0  973.7 ^ input external delay
      6.8  980.6 ^ rst_core_n (in)
     19.1  999.7 ^ input6915/Y (BUFx12f_ASAP7_75t_SL)
     33.9 1033.6 ^ u_core_reset/wire7486/Y (BUFx12f_ASAP7_75t_SL)
     30.4 1064.0 ^ u_core_reset/wire4016/Y (BUFx12f_ASAP7_75t_SL)
     23.8 1087.8 ^ u_core_reset/stage[0]$_DFF_PN1_/SETN (DFFASRHQNx1_ASAP7_75t_L)
    1000.0 1000.0   max_delay, 4.8 ps recovery
     -83.0   slack (VIOLATED)

Every other path met the 45 ps repair margin. Global routing had no
overflow, the 100 um wire limit before it (``flow/egs_top/long_wires.tcl``)
buffered 83 long nets with 103 buffers, and detailed routing ended with no
violation after 59 minutes. With signoff's extraction the ``rst_core_n``
paths read -30.9 ps at 1000 ps (the ECO round's first report, below), the
same bound at either period.

``signoff run signoff/egs_top.toml --only ir,electrical`` on this top:

- ``ir`` passed on both rails: VDD 3.338 mV (0.48%) and VSS 3.434 mV
  (0.49%), against 22.2 mV and 27.0 mV in run 10. The only failures were
  the pending rows for the old misses, which signoff reports once nothing
  fails under them; the rows were removed.
- ``electrical`` passed every slew, capacitance and port buffer item at
  each corner and mode. The worst slew at SS is 0.2595 ns
  (``u_segment_sequencer/_1467_/Y``, limit 0.32 ns), so the three AHB nets
  of run 10 (0.371 ns) are below it too.

Where the drop lies, from ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``
(each cell and macro supply terminal, fed at the 26 VDD and 27 VSS M9 pin
shapes): the partitions' M6 supply pins sit 2.15 to 2.40 mV below VDD and
1.65 to 2.56 mV above VSS, and the worst terminals, the profile memories' and
a clock leaf buffer's near the die centre, 3.34 and 3.43 mV. So about two
thirds of the top's drop lies between M9 and the partitions' pins (M9, M8,
M7 and the M6 to M7 cuts, now with 0.544 um M6 straps under them) and one
third in the spine's own rails. The segment file ``ir/NET.current.csv``
(569,368 VDD segments) gives currents, not node voltages, and was not
summed by layer.

The top at 1000 ps was also the first trial of the top's ECO round
(``eco/egs_top.tcl``) on the ECO views of run 14's partition: it found the
four ``rst_core_n`` paths, which no sizing can mend, added one hold buffer,
and ran to the end of its reroute (``eco_rounds.rst``).

The top's changes
-----------------

- ``rst_core_n`` moved to the west edge, four tracks below the rx pins, and
  both reset synchronizers (``u_core_reset`` and the bus side's
  ``u_core_reset_release``) with the buffers between them and the pin are
  put at the pin after global placement, ahead of the port buffers and the
  design repair, for the detailed placement to legalize
  (``flow/egs_top/global_place.tcl``). A placement region for them made the
  global placer diverge (``GPL-0304``), and with the cells moved after the
  repair, a buffer that the timing-driven global placement had kept stayed
  76 um into the spine.
- The tree stage takes delay buffers off the register tree's root, the one
  next to the tree first, while the top registers' mean arrival at SS is
  later than the partitions' latest register arrival, or while
  ``rst_core_n``'s slack is under the 45 ps setup margin and the top's mean
  stays no earlier than the partitions' earliest register arrival
  (``flow/egs_top/clock_balance.tcl``, run by ``flow/egs_top/cts_finish.tcl``
  before the shared tree script).

A trial of both on run 14's top (its synthesis and the run 14 partition's
views, from the floorplan to global routing):

.. list-table::
   :header-rows: 1

   * - tree stage, SS
     - top registers' mean arrival
     - partitions' registers
     - ``rst_core_n`` slack
   * - as built
     - 440.3 ps
     - 385.4 to 453.1 ps
     - -10.4 ps
   * - one delay buffer off
     - 421.3 ps
     -
     - +12.4 ps
   * - two off
     - 403.1 ps
     -
     - +34.3 ps

After the tree's repair the worst ``rst_core_n`` path read +38.8 ps and
every clk_core path at least +45.3 ps (placement estimate), and global
routing had no overflow.

The partition's changes
-----------------------

Run 14's partition failed ``electrical:port_buffers`` and hold on
``scan_in[3]`` (``third_routing.rst``). Each ``scan_in[k]`` now gets its
port buffer at the stitch (``flow/lib/scan_stitch.tcl``), and the flow SDC
gives those ports a minimum input delay of -12 ps, so that their paths, which
only the shift pass of hold repair sees, are repaired to the functional 20 ps
(``flow/egs_partition/flow.sdc``; the views and signoff keep 0). A first try
replaced the disabled SI checks in the functional pass by a hold false path
from every register to every SI pin; ``unset_path_exceptions`` on it ran
for more than 17 minutes and was stopped.

The ECO round left a ``dont_touch`` on every register, so that hold repair
stopped with ``RSZ-3009`` on the net into one (a trial on run 14's
partition). Registers now keep their cells through ``set_dont_use`` on every
sequential master instead (``eco/round.tcl``).

Run 15
------

Run 15 is ``make -j2 -k signoff`` from a clean checkout, in a build folder
of its own. It started at commit 0f2a1d2 and was restarted in the same
build folder as the changes above landed, each time with ``git pull`` and a
new ``make``, so that every stage ran on the inputs of its last commit:

- 93d36ac (the partition's flow SDC): from synthesis; the start at
  0f2a1d2 had reached the tree stage and was stopped there on the 17-minute
  ``unset_path_exceptions`` (a start at 2130f12 a minute before it had been
  stopped to add the ECO revision to ``make signoff``);
- 5a6e91d (the top's first reset and clock changes): from the partition's
  global placement, which had not ended;
- 018a527, 5b8ec00 and 4f03475 (the top's placement fixes and the pending
  list) were pulled while the partition was in detailed routing, before any
  of the top's stages or any signoff run had read the files they change.

So run 15's inputs are those of commit 4f03475. With ``-j2`` its partition
ECO round took a job slot ahead of the top's flow; that round was stopped,
make went on past it (``-k``), and the ECO rounds were run again by hand in
the same build folder (``eco_rounds.rst``). The base revision's own checks,
which make runs after the ECO's, were therefore also run by hand
(``flow/checks/run.sh``), on the same build folder.

Partition
~~~~~~~~~

The tree stage's census matched run 14's before repair. Its two hold passes
logged 391 and 153 buffers, global routing had no overflow and its repair
added 17 hold buffers, and detailed routing ended with no violation after 60
minutes. The routed partition has 54,288 cells and 7,294 um2 with 929 hold
cells (865 HB2xp67, 64 BUFx2), and the four ``scan_in`` port buffers.

``signoff run signoff/egs_partition.toml``: **SIGNOFF PASS**, 28 checks
passed (frozen, antenna, rebuilt, levels and faults not applicable).

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 15
   * - setup slack, func SS
     - +46.6 ps
     - +49.2 ps (``table_write`` to ``table_write_q``)
   * - hold slack, worst corner
     - -10.5 ps at SS (``scan_in[3]``)
     - +5.7 ps at FF (``seg_slope[6]`` to ``seg_slope_q[6]``), +15.7 ps at SS
   * - port skew, SS
     -
     - 23.4 ps against 52.1 ps
   * - clock latency, SS
     - 261 ps
     - 261 ps
   * - IR drop, worst rail
     - 0.35%
     - 0.373% (2.609 mV)
   * - power, TT
     - 36.93 mW
     - 36.88 mW
   * - utilization, die area
     - 
     - 55.5%, 18,925.6 um2 (goal at most 18,926.4)
   * - mutants
     - 27 of 30
     - 27 of 30 (90%), control 20 of 20
   * - drc
     - 40 of 196 windows
     - 0 violations

Picture: ``partition_routed.png`` (run 15).

Top
~~~

The top's flow ran on the run 15 partition's views. Its floorplan put
``rst_core_n`` on the west edge, and 19 cells (the two synchronizers and
one buffer) were put at it after global placement. The clock balance took
one delay buffer off the register tree's root: the top registers' mean
arrival at SS went from 417.8 to 399.2 ps (placement estimate; the
partitions' registers at 377.8 to 443.6 ps), and ``rst_core_n``'s slack
from +14.8 to +37.1 ps; a second buffer would have put the mean under the
partitions' earliest registers. Hold repair after the tree logged 241 and 54
buffers, and 10 after global routing. Global routing had no overflow, the
100 um wire limit buffered 61 nets with 87 buffers, and detailed routing
ended with no violation after 53 minutes (12,118 markers after iteration 0,
1,254 after 1, 718 after 2).

The tree with the flow's extracted parasitics at SS
(``flow/reports/clock_tree.tcl``, own check ``clock_tree_egs_top_slow``):

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - min / mean / max
   * - top registers (clk_core)
     - 3,812
     - 367.6 / 384.3 / 442.1 ps
   * - partition clock pins
     - 4
     - 155.3 / 158.5 / 162.0 ps
   * - profile memories
     - 2
     - 392.4 / 396.5 / 400.5 ps
   * - hclk registers
     - 91
     - 203.2 / 229.2 / 281.3 ps

With the partitions' 197 to 264 ps inside (slow view), their registers
are clocked at about 352 to 426 ps, around the top's mean. SLVT is 2.50% of
the top's cells, utilization 41.1% of the core outside macros and halos,
and both channels 11.918 um. (``top_routed.png`` now shows run 16's top, which differs from run 15's by the clock branch of ``fifth_routing.rst``.)

``signoff run signoff/egs_top.toml`` (run by hand at ``-j 10`` in place of
make's ``-j 4``, which was stopped a minute in, so that it ended sooner):
**SIGNOFF FAIL**, 28 checks passed, ``clocks`` failed on clock slew at TT on
2 of 3,903 pins, 87.5 ps against 60 ps, at the bus side's reset
synchronizer (``u_access_handshake/u_core_reset_release/stage[0]`` and
``stage[1]``). Moving that synchronizer to ``rst_core_n`` on the west edge
put its two flops about 140 um from the rest of hclk's registers, and the
tree stage's long-leaf split puts one buffer at the centre of a leaf's far
sinks, which for that leaf is not near them. Both items are now in
``signoff/pending`` with the fix (a leaf buffer at the synchronizer). No
later run has tried it.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 15
   * - setup slack, func SS
     - +29.2 ps
     - +67.5 ps (``u_echo_mixer/sample_q[8]`` to ``q_cosine[59]``)
   * - hold slack, FF, both modes
     - +12.3 ps
     - +2.9 ps (``u_sum_combiner/combined_q[5]`` to ``u_slope_fitter/number[23]/SI``)
   * - IR drop, VDD / VSS
     - 3.17% / 3.86%
     - 0.459% / 0.491% (3.43 mV at a profile memory)
   * - clock latency, skew (SS)
     -
     - 360 ps, 73.5 ps
   * - power, TT
     - 168.9 mW
     - 170.4 mW (each partition at its own run's 36.88 mW)
   * - cells
     - 40,672 at synthesis, 44,529 routed
     - 44,113 at synthesis, 45,298 placed and routed, 5,809 um2
   * - mutants, lines
     - 28 of 30
     - 28 of 30 (93.3%), lines 99.76%
   * - drc
     - 192 of 957 windows
     - 0 violations

``rst_core_n``'s paths met their bound (``constrained`` and ``slack``
passed; signoff notes that they are timed by ``set_max_delay`` alone).

The project's own checks on run 15 (``flow/checks/run.sh``, run by hand key
by key, since make's ``signoff`` recipe waits on the ECO's checks; summary
in ``build/checks/summary.txt``), all passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share
     - partition 0.41%, top 2.50% of cells
   * - utilization and channels
     - partition 55.5% of its core at signoff; top 41.1% outside macros,
       channels 11.918 um
   * - clock tree, SS and FF, both levels
     - pass (top figures above)
   * - scan shift
     - partition chains of 1,116 flops; top chains of 5,416 (the
       partitions' in series, then the top's) and an hclk chain of 89
   * - four-state reset run on the netlists
     - 914 clk_core and 232 hclk cycles, 4 chirp starts, 592 valid tx
       samples
   * - gate-level runs from random and all-ones starts
     - 28 runs
   * - flat timing, func and scan_shift, SS and FF
     - func SS: setup +56.4 ps, hold +17.3 ps; func FF: setup +220.0 ps,
       hold +3.0 ps; scan_shift SS: hold +25.1 ps; scan_shift FF: hold +6.2 ps
   * - slack at 1000 ps (reported only)
     - partition +38.9 ps, top +25.9 ps, flat +25.9 ps at SS (hold +3.0 ps
       at FF)
   * - two-level IR sum against 2.5%
     - VDD 0.362% + 0.459% = 0.821%, VSS 0.373% + 0.491% = 0.863%
