Fifth routing
=============

This record carries run 16: the top's clock branch for its isolated reset
synchronizer, the new order of ``make signoff``, and the whole
``make -j2 -k signoff`` of both revisions on those changes. Placement ran at
4 threads and the tree onwards at 8, as before.

The changes
-----------

The top's clock tree
~~~~~~~~~~~~~~~~~~~~

Run 15's top failed ``clocks`` on clock slew at TT on two pins, the clock
pins of ``u_access_handshake/u_core_reset_release/stage[0]`` and
``stage[1]`` (87.5 ps against 60 ps). Run 15 had put that synchronizer at
``rst_core_n`` on the west edge, for the pin's 1000 ps bound; it is hclk's,
and hclk's other registers stand in the channel between the partitions,
about 130 um east. The tree builder hung the two flops on two of hclk's
leaf nets in that channel, and the tree stage's long-leaf split
(``flow/lib/cts_finish.tcl``) put one buffer at the centre of each leaf's
far sinks: ``clkbuf_far_2`` at (132.3, 180.4) um took ten bus registers in
the channel and ``stage[0]`` at (3.1, 162.3) um, and ``clkbuf_far_3`` at
(121.5, 186.0) um did the same for ``stage[1]`` (read from run 15's
``4_cts.odb``).

``flow/egs_top/isolated_sinks.tcl`` (run by the top's ``POST_CTS_TCL``
after the clock balance, before the shared script) takes a register whose
clock pin lies more than 50 um from its leaf net's driver and more than
60 um from every other pin on that net off the net, and gives it a branch of
its own: buffers of the leaf driver's kind, evenly spaced at most 40 um
apart on the line from the driver to the register. Registers of one clock
within 10 um of each other share a branch. A buffer on a 130 um wire would
see the same slew at its input as the flops did, hence the chain. The
script runs at the top alone; the partition's tree scripts are unchanged.

Tried first on run 15's ``4_cts.odb``, standalone, it found the two flops
and built one branch of four buffers from ``clkbuf_far_3``. In run 16's
tree stage it did the same from ``clkbuf_3_6__f_hclk``, 135.0 um away, and
the long-leaf split then left that leaf's far sinks within 51.2 um.

``make signoff``
~~~~~~~~~~~~~~~~

In run 15, under ``make -j2``, the partition's ECO round took a job slot
ahead of the top's flow. Now:

- the partition's ECO round waits for the partition's signoff run (an
  order-only prerequisite that only the ``signoff`` goal sets), so that the
  top's flow, the longest chain, always has a slot;
- the ECO partition's signoff run has a stamp of its own and runs as soon
  as its views exist; the ECO top's follows it, since the top's ``levels``
  check reads the partition's run;
- the base revision's own checks (``signoff-checks``) run as soon as the
  base top's signoff run ends, beside the ECO's top-level work;
- signoff runs at 6 threads (4 before), so that two jobs keep 14 threads
  busy: 8 for a flow stage or an ECO round and 6 for a signoff run.

The partition views
~~~~~~~~~~~~~~~~~~~

The base revision's partition views were made by date: a new checkout,
whose files are newer than the build folder's, rewrote them. They now
follow the hash of their inputs (``build/egs_partition/views.hash``: the
partition's final stage hash, ``flow/lib/write_views.tcl`` and the
partition's two SDCs), like the stages and the ECO's views. This change
(commit 7a68e07) came after run 16 started; in run 16 the four views were
written again by date and came out byte for byte equal to run 15's, so the
top's floorplan hash, which covers their content, did not change.

The SLVT check
~~~~~~~~~~~~~~

``flow/reports/vt_share.tcl`` judged both revisions against 28%, where the
base revision's target is 22%. Its bar is now ``LIMIT_PCT``, with no
default, 22 in ``flow/checks/run.sh`` and 28 in the ECO's (commit 99edcf0,
after run 16 started; its bad inputs are in ``flow/reports/README.md``).
Run 16's own checks ran the old script; the base figures (0.41% and 2.50%)
were then checked again at 22% (below).

Run 16
------

Run 16 is ``make -j2 -k signoff`` on a clean checkout of commit 6d2107d, in
a build folder that began as a copy of run 15's, so that each stage was
redone only where its inputs' content had changed. The partition's inputs
had not, and its databases, views and ECO round are run 15's; the top's
tree stage and everything after it were redone:

- ``make build/egs_top/cts.odb`` (02:16 to 02:26 UTC), first on commit
  04bb6a0, which differs from 6d2107d only in the Makefile, ``eco/eco.mk``
  and ``signoff/pending``: the partition's views were written again by date
  (equal to run 15's, as above), and the top's tree stage ran in 7.7
  minutes;
- ``make -j2 -k signoff`` (from 02:27): the top's global routing, detailed
  routing and final stage; signoff on both levels; the top's ECO round;
  signoff on both ECO configurations; the own checks of both revisions.

Stage times (UTC): the top's global routing 12.7 minutes, detailed routing
56 minutes, its GDS at 03:41; the partition's signoff run 02:27 to 02:54
and the ECO partition's 02:54 to 03:20, beside the top's routing; the top's
signoff run 03:41 to 04:57 (76 minutes at 6 threads; ``drc`` took all
76, the other checks running beside it), beside the top's ECO round (03:41
to 04:26); the ECO top's signoff run 04:27 to 05:41 and the ECO's own
checks 05:41 to 05:58; the base revision's own checks 04:57 to 06:18.

Partition
~~~~~~~~~

The partition's database is run 15's, and ``signoff run
signoff/egs_partition.toml`` gave the same figures: **SIGNOFF PASS**, 28
checks passed (frozen, antenna, rebuilt, levels and faults not applicable):
setup +49.2 ps, hold +5.7 ps at FF, IR 0.373%, power 36.88 mW, drc 0,
mutants 27 of 30. ``fourth_routing.rst`` has its figures and
``partition_routed.png`` its picture.

Top
~~~

The clock balance took one delay buffer off the register tree's root, as in
run 15 (mean arrival 417.8 to 399.2 ps at SS with the placement estimate,
``rst_core_n`` +14.8 to +37.1 ps). The isolated-sink branch took the
synchronizer's two flops off ``clknet_3_6__leaf_hclk`` and
``clknet_3_7__leaf_hclk`` onto four buffers from ``clkbuf_3_6__f_hclk``,
135.0 um away. Hold repair after the tree logged 240 and 54 buffers, and 8
after global routing. Global routing had no overflow (M2 24.2%, M3 24.0% of
resources, M4 to M7 under 10%), the 100 um wire limit found 59 long nets,
and detailed routing ended with no violation after 56 minutes (11,986
markers after iteration 0, 1,261 after 1, 827 after 2, 44 after 3).

``signoff run signoff/egs_top.toml``: **SIGNOFF PASS**, 29 checks passed
(frozen, antenna, rebuilt and faults not applicable). ``clocks`` passed
all 16 items: the worst clock slew at TT is 42.0 ps
(``u_ramp_tracker/write_data[28]/CLK``), 0 of 3,903 pins over 60 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 16
   * - clock slew, TT
     - 87.5 ps on 2 pins (limit 60 ps)
     - 42.0 ps worst, 0 pins over
   * - setup slack, func SS
     - +67.5 ps
     - +64.3 ps (``u_echo_mixer/sample_q[5]`` to ``q_sine[19]``)
   * - hold slack, FF, both modes
     - +2.9 ps
     - +3.1 ps (``u_sum_combiner/combined_q[5]`` to ``u_slope_fitter/number[23]``)
   * - port skew, SS
     - 
     - clk_core 25.4 ps (at most 52.1), hclk 34.9 ps (at most 200)
   * - IR drop, VDD / VSS
     - 0.459% / 0.491%
     - 0.459% / 0.491% (3.43 mV at ``u_profile_ram0``)
   * - electrical, worst slew at SS
     - 0.259 ns
     - 0.242 ns (limit 0.32 ns)
   * - power, TT
     - 170.4 mW
     - 170.4 mW
   * - cells
     - 45,298 placed and routed, 5,809 um2
     - 45,298 placed and routed, 5,809 um2
   * - mutants, lines
     - 28 of 30, lines 99.76%
     - 28 of 30 (93.3%), control 19 of 20, lines 99.76%, branches 99.55%
   * - drc
     - 0 violations
     - 0 violations (258 rules)

Worst setup paths at func SS (signoff, ``timing/func/SS/setup.rpt``)::

    +64.3 ps  u_echo_mixer/sample_q[5]   -> u_echo_mixer/q_sine[19]
    +64.5 ps  u_echo_mixer/sample_q[5]   -> u_echo_mixer/q_sine[18]
    +67.0 ps  u_echo_mixer/i_sine[17]    -> u_echo_mixer/partial_q[13]
    +67.8 ps  u_echo_mixer/sample_q[8]   -> u_echo_mixer/q_cosine[59]
    +68.4 ps  u_echo_mixer/sample_q[5]   -> u_echo_mixer/q_cosine[54]

Worst hold paths at func FF (``timing/func/FF/hold.rpt``)::

    +3.1 ps  u_sum_combiner/combined_q[5]              -> u_slope_fitter/number[23]
    +3.6 ps  u_echo_mixer/i_cosine[1]                  -> u_slope_fitter/term[46]
    +5.8 ps  u_ramp_tracker/write_data[18]             -> u_slope_fitter/segment_smooth[2]
    +6.3 ps  u_ramp_tracker/entry_valid[1][112]        -> u_ramp_tracker/entry_valid[0][51]
    +7.0 ps  u_echo_mixer/tx_q[12]                     -> u_echo_mixer/tx_q[8]

The tree with the flow's extracted parasitics at SS
(``flow/reports/clock_tree.tcl``, own check ``clock_tree_egs_top_slow``):

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - min / mean / max, run 15
     - min / mean / max, run 16
   * - top registers (clk_core)
     - 3,812
     - 367.6 / 384.3 / 442.1 ps
     - 366.5 / 382.9 / 442.0 ps
   * - partition clock pins
     - 4
     - 155.3 / 158.5 / 162.0 ps
     - 154.0 / 157.1 / 160.5 ps
   * - profile memories
     - 2
     - 392.4 / 396.5 / 400.5 ps
     - 391.4 / 395.2 / 399.0 ps
   * - hclk registers
     - 91
     - 203.2 / 229.2 / 281.3 ps
     - 202.3 / 227.6 / 331.0 ps

hclk's latest register is now the synchronizer, at 331.0 ps behind its
four branch buffers (281.3 ps in run 15). Its output goes to hclk registers
with a 4 ns period, so the later launch costs them about 50 ps of a large
setup slack and adds to their hold slack.

Utilization 41.1% of the core outside macros and halos (88.1% with the
macros), channels 11.918 um, spine 50.464 um, SLVT 2.50% of cells.
Picture: ``top_routed.png`` (run 16).

The base revision's own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/checks/run.sh`` (``make signoff-checks``, 04:57 to 06:18 UTC, beside
the ECO's top-level work; the gate-level runs took the last 40 minutes),
all passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share
     - partition 0.41%, top 2.50% of cells (run again after the make with
       commit 99edcf0's script, against 22%: pass)
   * - utilization and channels
     - partition 55.5%; top 41.1% outside macros, channels 11.918 um
   * - clock tree, SS and FF, both levels
     - pass (top figures above)
   * - scan shift
     - partition chains of 1,116 flops; top chains of 5,416 and an hclk
       chain of 89
   * - four-state reset run on the netlists
     - 914 clk_core and 232 hclk cycles, 4 chirp starts, 592 valid tx
       samples
   * - gate-level runs from random and all-ones starts
     - 28 runs
   * - flat timing, func and scan_shift, SS and FF
     - func SS: setup +55.5 ps, hold +17.4 ps; func FF: setup +221.1 ps,
       hold +3.0 ps; scan_shift SS: hold +24.7 ps; scan_shift FF: hold +6.3 ps
   * - slack at 1000 ps (reported only)
     - partition +38.9 ps, top +22.7 ps, flat +22.7 ps at SS (hold +3.0 ps
       at FF)
   * - two-level IR sum against 2.5%
     - VDD 0.362% + 0.459% = 0.821%, VSS 0.373% + 0.491% = 0.863%

The ECO revision
~~~~~~~~~~~~~~~~

The top's ECO round (two hold buffers), both ECO sign-off runs (SIGNOFF
PASS, 29 and 30 checks) and the ECO's own checks are in ``eco_rounds.rst``.

``make -j2 -k signoff`` ended at 06:18 UTC with every target made: 3 hours
51 minutes from the top's global routing on, 4 hours 2 minutes with the tree
stage before it.

Hand-off
~~~~~~~~

``make handoff`` in the same checkout and build folder (06:12 to 06:19 UTC)
built both revisions: 18 files each under ``build/handoff/base`` and
``build/handoff/eco`` (GDS, LEF, Liberty at slow, typical and fast, netlist,
SPEF and the two SDCs of each level), and each ``manifest.csv`` passed its
own checks. The manifests name the checkout's commit when each was written:
6d2107d for the base revision and 99edcf0 for the ECO revision (the checkout
was moved to 99edcf0 between the two for the SLVT check), each "with
uncommitted changes", which is ``runs/signoff.csv`` as the sign-off runs
wrote it; the files come from run 16's databases either way.

Release bars
~~~~~~~~~~~~

``signoff run signoff/egs_partition.toml --release -j 4`` on run 16's
partition, in a folder of its own (05:34 to 06:18 UTC): **SIGNOFF PASS**, 29
checks passed, ``record`` among them (19 of 19 figures within 2% of
``runs/signoff.csv``), and ``mutants``, ``coverage`` and ``bench`` passed
with the twelve-run bench alone (a release counts no extra bench).
``signoff run signoff/egs_partition_eco.toml --release -j 4`` with the
arguments of ``eco/eco.mk`` (06:21 to 07:00 UTC): **SIGNOFF PASS**, 30
checks passed, ``record`` 19 of 19 and ``frozen`` among them.
``signoff run signoff/egs_top.toml --release -j 8`` (06:19 to 07:19 UTC):
**SIGNOFF PASS**, 30 checks passed, ``record`` 20 of 20 among them. The
ECO top had no ``--release`` run.
These were trials of the bars, not the release: run 16 did not start from
an empty build folder.
