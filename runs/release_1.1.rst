Release 1.1
===========

Release 1.1 is the power recovery of both revisions (the clock gates and
the shorter clock tree of ``runs/power_recovery.rst``) with the hand-off
fixes H1 to H3. This record carries the runs after run 18: run 19, which
built the top on the frozen RTL and found three faults of the flow; run 20,
the fixed flow from an empty build folder, whose top failed clock slew;
run 21, the development run with the top's wide leaves split; run 22, the
release run on the same inputs, which passed ``signoff run --release`` on
all four configurations but missed flat hold by 1.6 ps at FF; run 23, the
development run with the partition's hold margin raised to 14 ps, which
recorded the figures in ``runs/signoff.csv``; and run 24, the release run
of release 1.1 on commit 859d4da, in which every sign-off run and every own
check passes.

Run 19: the top on the frozen RTL
---------------------------------

``make -j2 -k signoff`` in the working build folder, with the partition's
databases of run 18 (its inputs unchanged) and the top built again from
synthesis on commit 26d9732 (the RTL freeze), and the flow as in a40f85d.
The machine stopped before its records were written; the figures below are
those read off its reports during the run, and its databases are lost.

- The partition's two sign-off runs passed again (SIGNOFF PASS, 28 and 29
  checks; 22.56 / 9.50 pJ and 21.87 / 9.33 pJ a cycle; setup +48.4 ps at
  1041.6 ps and +34.5 ps at 1000 ps; hold +1.6 ps and +5.0 ps at FF).
- The top passed signoff with ``drc``: SIGNOFF PASS, 29 checks; power
  101.95 mW, ``energy_per_cycle_pj`` 106.20, ``logic_energy_per_cycle_pj``
  11.407; setup +25.4 ps (the ``rst_core_n`` bound), hold +6.6 ps at FF;
  port skew 27.2 ps at SS and clock slew 51.5 ps (run 18 had failed both
  and hold with the same tree settings on 5f53e3c); cell area 5,691 um2.
- The top's ECO round stopped on an unrouted design: it had nothing to
  change, yet its repair had left six nets without wires
  (``runs/eco_rounds.rst``, Release 1.1: a round with nothing to change).
  Fixed in 776547a.
- Flat timing (``flow/checks/run.sh``) failed in three rows: func SS setup
  -17.2 ps on the ``rst_core_n`` bound, func FF hold -3.9 ps and scan_shift
  FF hold -3.9 ps, both on
  ``u_segment_sequencer/chirp_enable[9]`` to ``u_partition2/chirp_enable[1]``.
  Every other own check passed: scan chains of 1,118 and 1,119 flops in the
  partition and 5,424 to 5,428 at the top with an hclk chain of 89, 28
  gate-level runs, slack at 1000 ps +29.4 ps at the partition.

The setup row was the flat session's own reading of the port budgets: a
budget's reference is the mean clock arrival of its clock's registers
(the specification, Constraints), and a flat session counts the partitions'
flops in that mean, about 65 ps later at SS than the top's own flops in the
rebuilt top. Sign-off reads the top with the partitions as views, where the
bound held by +25.4 ps. Flat timing now reads the top's constraints as the
top's routed session resolves them (``flow/lib/write_handoff_sdc.tcl``,
every reference pin named), and refuses constraints that ``write_sdc`` did
not write or that source a file (5366d65; both refusals seen). On run 19's
databases it then read func SS setup +25.4 ps and hold +5.5 ps.

The hold row was real: the partition's fast view gave the path +17.0 ps at
the top, flat timing -3.9 ps. The view's hold arc at ``chirp_enable[1]``
(127.8 ps) implies a clock path into the partition of 173.8 ps, where flat
timing reads 194.8 ps late-derated, so the view reads the partition's clock
path about a tenth short for hold. The views are written one corner a
session and without a driving cell on the clock port
(``flow/lib/write_views.tcl``), so neither of those causes applies. The
top's flow constraints now give the partitions' clock pins 25 ps more hold
uncertainty than the clock (33 ps, ``flow/egs_top/flow.sdc``, e1eaea3); the
sign-off and hand-off constraints are unchanged.

``flow/reports/slack_1000ps.tcl`` read the parasitics after the constraints,
so the port budgets' references were taken from unextracted arrivals: the
top's ``rst_core_n`` bound read -7.7 ps at 1000 ps, and +9.3 ps with the
parasitics read first, as sign-off reads them (1d9839a, reported only).

The machine's stop also cut off a first release run on a40f85d and a
development run meant to record the new top's figures, with no result
kept, and a trial of a smaller partition outline for
``utilization_floorplan``: DIE_AREA 137.573 x 135.456 um (1.5% less), core
inset 1.08 um as before. Up to global routing it read 52.07% at the
floorplan check (the specification's 52%), 54.1% placed, no overflow, and
+46.5 ps of setup after the global route's repair (4 endpoints repaired,
against 34 in the present outline); it was stopped in detailed routing and
is not part of release 1.1, since the top's floorplan moves with it.

Run 20: the fixed flow from an empty build folder
-------------------------------------------------

``make -j2 -k signoff`` on a clean clone of bed70f3 (the flow with the
three fixes of run 19) in an empty build folder, with the lock folder beside
the clone, 04:34 to 07:10 UTC on 2026-12-23. Its figures are those of
``runs/signoff.csv`` in 7c7a1b5.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``egs_partition``, base
     - SIGNOFF PASS, 28 checks; run 19's figures
   * - ``egs_partition``, ECO
     - SIGNOFF PASS, 29 checks; one hold buffer, 2 nets routed in 0.5 minutes with the rest held
   * - ``egs_top``, base
     - SIGNOFF FAIL: 28 passed, ``clocks`` failed; setup +17.0 ps (the ``rst_core_n`` bound; clk_core +56.4 ps), hold +3.7 ps at FF, 101.94 mW, 106.18 / 11.40 pJ a cycle, drc 0
   * - ``egs_top``, ECO
     - SIGNOFF FAIL: 29 passed, ``clocks`` failed; setup +14.8 ps, hold +5.0 ps, 103.14 mW, 103.14 / 11.27 pJ a cycle; two hold buffers, 5 nets routed in 1.1 minutes with the rest held

``clocks`` failed at both revisions of the top on one leaf net::

  fail slew/func/TT: 60.659 ps (at most 60), u_segment_sequencer/delayed_slope[21]$_DFFE_PP_/CLK; 3 of 3903 pins over

The leaf ``clknet_leaf_56_clk_core_regs`` held 30 registers in two groups,
from 144.8 to 164.1 um and from 195.8 to 220.5 um in x, with its
``BUFx12`` at 178.0 um between them: 76 um in all, against the tree
builder's cluster diameter of 60 um. No register was more than 50 um from
the buffer (the farthest, east, 49.5 um), so the shared long-leaf split
did not take it, and the west group's far end saw the slowest edge. Run 19,
whose top had the same tree settings, read 51.5 ps; its databases are
lost, so where its tree differed was not seen. The top now splits such a leaf at its buffer
(``flow/egs_top/wide_leaves.tcl``, 44976ab): a leaf whose registers lie
more than 25 um from its buffer on both sides of one axis and span more
than 60 um along it gets a second buffer of the same kind beside the first,
on the same input net, which takes the registers of the farther side. On
run 20's tree database the rule takes this leaf alone (12 of its 30
registers). Both groups stay at the same depth of the tree.

Since signoff-top failed, ``make -k`` ran neither revision's own checks.

Run 21: the top with its wide leaves split
------------------------------------------

``make -j2 -k signoff`` on a clean clone of 44976ab, 06:53 to 09:04 UTC,
in a build folder seeded with run 20's partition, ECO partition and top
databases: the stages whose inputs' content had not changed were kept (the
partition and its ECO round, the top to placement), and the top was built
again from its tree stage. Every sign-off run of the make ran in full.
Its figures are ``runs/signoff.csv`` in a582645.

The tree stage split the one wide leaf, as on run 20's database::

  [INFO FLW-0030] clknet_leaf_56_clk_core_regs: registers 33.6 and 42.1 um either side of clkbuf_leaf_56_clk_core_regs (x), 12 of 30 moved to clkbuf_wide_0.
  [INFO FLW-0031] Wide clock leaves split: 1.

and the top's worst clock slew at TT fell from 60.66 to 57.50 ps, still at
``u_segment_sequencer/delayed_slope[21]``, the west group's far end, which
keeps the leaf's first buffer. All four configurations passed signoff:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``egs_partition``, base
     - SIGNOFF PASS, 28 checks
   * - ``egs_partition``, ECO
     - SIGNOFF PASS, 29 checks, ``frozen`` and ``equiv`` among them
   * - ``egs_top``, base
     - SIGNOFF PASS, 29 checks, ``levels`` and ``drc`` among them
   * - ``egs_top``, ECO
     - SIGNOFF PASS, 30 checks, ``frozen``, ``equiv`` and ``levels`` among them

Run 22: the release run
-----------------------

``make -j2 -k signoff SIGNOFF_FLAGS=--release`` on a clean clone of 44976ab
in an empty build folder, with the lock folder beside the clone, 06:54 to
09:59 UTC, beside run 21. Its top's sign-off runs had to compare their
figures with run 21's, so the clone was fast-forwarded twice while it ran,
to 7c7a1b5 and a582645, which change ``runs/signoff.csv`` alone (no stage
reads it), and the run was stopped (SIGSTOP) for 2 minutes, 08:40 to
08:42, once its top was routed, until run 21's rows were committed. An
earlier release run on bed70f3 was stopped at 06:55, once run 20's top had
failed ``clocks``.

All four configurations gave **SIGNOFF PASS** under ``--release``, with
``lock`` (93 locked files) and ``record`` (every figure equal to run 21's)
passing: the partition 29 checks, its ECO revision 30, the top 30 and its
ECO revision 31. Every timing, power, IR, area and cell figure equals run
21's. The release bench alone gives the partition 26 of 30 mutants
(86.7%, control 18 of 20) and the top 28 of 30 (93.3%, control 19 of 20),
lines 100% and 99.76%, branches 100% and 99.25%. The top's survivors are
the scan-mode reset bypass of the bus side's synchronizer (#25, caught by
the extra bench ``scan_reset``) and bit 15 of ``-sine_first`` stuck at 1
(#32); the partition's are two terms of ``chirp_due``'s fetch condition
(#2, #22), a constant bit of the table port's ready reset (#4) and a clock
gate's reset term held at 0 (#10).

The own checks gave run 21's rows, and the make ended with exit code 2 on
the one failing row, flat timing func FF of the base revision. So release
1.1 is not declared, and ``make handoff`` was not run on it.

The flat hold miss of runs 21 and 22
------------------------------------

The failing row of runs 21 and 22, from ``build/checks/flat_timing_func_fast.log``::

  Startpoint: u_partition0/g_target[0].u_target_channel.memory_address[3]$_DFFE_PP_
  Endpoint: u_partition0/g_target[0].u_target_channel.read_data[63]$_DFF_P_
                 304.0  304.0   clock network delay (propagated)
    3.3   24.4   36.7  340.8 v .../memory_address[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
          24.6    1.0  341.7 v .../read_data[63]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                 340.0  340.0   clock network delay (propagated)
                   8.0  348.0   clock uncertainty
                  -9.9  338.1   clock reconvergence pessimism
                   5.2  343.3   library hold time
                        -1.6   slack (VIOLATED)

The same path misses by 1.1 ps in ``u_partition1`` and 0.6 ps in
``u_partition2``; the partition alone holds it by +1.6 ps at FF, its worst
hold path. It is a shift path (a flop's QN to the next flop's SI), whose
capture flop is clocked 36 ps after its launch flop. Flat timing reads it
3.2 ps worse than the partition alone; the difference was not traced
further (the partition alone is clocked from its own port, in flat timing
through the top's tree), and is within what ``signoff help closing``
gives for hold inside a block in flat timing, 4 to 6 ps. An STA of the routed partition alone at
FF (the functional constraints, extracted parasitics) counts the
endpoints under a hold margin: 1 under 4 ps, 3 under 6 ps, 17 under 8 ps,
161 under 14 ps, 151 of them on SI pins. The ECO revision's round found
that one endpoint under its target and buffered it, so the 1.0 GHz
revision passes flat timing.

The change after run 22: ``flow/egs_partition/backend.mk`` repairs the
partition's shift paths, and every path at the repair after global
routing, to 14 ps in place of 8 (15868c9). A trial of that change only, on
a copy of run 21's build folder, rebuilt the partition from its tree stage:
the repairs added 123 hold buffers (258 and 39 against 155 and 19), the
partition alone then held by +8.5 ps at FF with setup +46.3 ps at SS
(``signoff run --only slack``), and flat timing func FF with that
partition and run 21's top read hold +4.1 ps (a top path) and passed.

Run 23: the partition with 14 ps of hold margin
-----------------------------------------------

``make -j2 -k signoff`` on a clean clone of 15868c9, 12:15 to 14:40 UTC on
2026-12-23, exit code 0, in a build folder seeded with run 22's: the
stages whose inputs' content had not changed were kept (the partition to
placement, the top's synthesis), the partition was built again from its
tree stage, and the top from its floorplan, since the partition's views
changed. Every sign-off run and own check of the make ran in full. Its
figures are ``runs/signoff.csv`` in 27ba90e (the partition) and 859d4da
(the partition's ECO revision and both top revisions).

The partition's tree stage ran ``repair_timing ... -hold_margin 14``: 669
hold buffers at the tree's first repair, 258 at its shift-path repair and
39 after global routing (run 21: 155 and 19 at the last two). The top's
tree stage split three wide leaves, against one in run 21::

  [INFO FLW-0030] clknet_3_7__leaf_hclk: registers 116.7 and 25.2 um either side of clkbuf_3_7__f_hclk (x), 2 of 14 moved to clkbuf_wide_0.
  [INFO FLW-0030] clknet_leaf_54_clk_core_regs: registers 42.5 and 26.6 um either side of clkbuf_leaf_54_clk_core_regs (x), 9 of 30 moved to clkbuf_wide_1.
  [INFO FLW-0030] clknet_leaf_50_clk_core_regs: registers 39.6 and 32.5 um either side of clkbuf_leaf_50_clk_core_regs (x), 10 of 30 moved to clkbuf_wide_2.
  [INFO FLW-0031] Wide clock leaves split: 3.

and the top's worst clock slew at TT is 45.8 ps (run 21: 57.5 ps).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``egs_partition``, base
     - SIGNOFF PASS, 28 checks
   * - ``egs_partition``, ECO
     - SIGNOFF PASS, 29 checks, ``frozen`` and ``equiv`` among them
   * - ``egs_top``, base
     - SIGNOFF PASS, 29 checks, ``levels`` and ``drc`` among them
   * - ``egs_top``, ECO
     - SIGNOFF PASS, 30 checks, ``frozen``, ``equiv`` and ``levels`` among them

Every own check of both revisions passed (below). Flat timing func FF of
the base revision holds by +4.7 ps, on a top path
(``u_segment_sequencer/chirp_first_slope[9]`` to
``partition_first_slope[1]``), the top's own worst hold at FF; as the
worst of the clk_core group across both levels, it bounds every path inside
the partitions, including the shift path that missed in runs 21 and 22.

Run 24: the release run of release 1.1
--------------------------------------

``make -j2 -k signoff SIGNOFF_FLAGS=--release`` on a clean clone of 15868c9
in an empty build folder, with the lock folder beside the clone, started
at 12:15 UTC beside run 23 under ``nice -n 19``. Its sign-off runs had to
compare their figures with run 23's, so the clone was fast-forwarded twice
while it ran, to 27ba90e and 859d4da, which change ``runs/signoff.csv``
alone (no stage reads it), and the run was stopped (SIGSTOP) for 46
minutes, 13:49 to 14:35, once its top was routed, until run 23's top rows
were committed. The partition's base sign-off run started at 13:03 and
27ba90e was pulled at 13:13, 40 s before its report was written, so which
of the two rows it compared with was not seen; the partition's ECO run
(13:18 to 13:33) compared with 27ba90e, whose ECO rows were still run
21's; the top's two runs compared with 859d4da. ``record`` passed on all
four, and run 24's figures equal 859d4da's rows. So run 24 reports commit
859d4da, whose files differ from 15868c9 in ``runs/signoff.csv`` alone.

The make ended at 15:42 UTC with exit code 0. All four configurations
gave **SIGNOFF PASS** under ``--release``, with ``lock`` and ``record``
(every figure within its tolerance of run 23's) passing: the partition 29
checks, its ECO revision 30, the top 30 and its ECO revision 31. Every
timing, power, IR, area and cell figure in the four sign-off reports
equals run 23's, and so does every row of both revisions' own checks; the
reports differ only in the mutant and coverage figures, which a release
takes from the release bench alone. It gives the partition 26 of 30
mutants (86.7%, control 18 of 20) and the top 28 of 30 (93.3%, control 19
of 20), lines 100% and 99.76%, branches 100% and 99.25%. The survivors are
those of run 22: at the top the scan-mode reset bypass of the bus side's
synchronizer (#25, caught by the extra bench ``scan_reset``) and bit 15 of
``-sine_first`` stuck at 1 (#32); in the partition two terms of
``chirp_due``'s fetch condition (#2, #22), a constant bit of the table
port's ready reset (#4) and a clock gate's reset term held at 0 (#10).

``make handoff`` then ran in the same clone on run 24's databases, 15:42
to 15:55 UTC, exit code 0: both revisions' views, 18 files each, with
their manifests passing and naming commit 859d4da, and the eight
hand-off SDCs, written from the routed databases, each read in a plain
OpenSTA session without errors or warnings (one clock at the partition,
two at the top).

Figures
-------

Runs 23 and 24 give the same figures. Power is signoff's at TT on the
workload, with the memories' typical-only Liberty and the locked allowance,
so every power and energy figure is an estimate.

.. list-table::
   :header-rows: 1

   * - goal
     - level, revision
     - release 1.0 (run 17)
     - runs 21 and 22
     - runs 23 and 24
     - bar
   * - ``energy_per_cycle_pj``
     - egs_partition, base
     - 38.41
     - 22.56
     - 22.56
     - 30.7
   * - ``logic_energy_per_cycle_pj``
     - egs_partition, base
     - 14.62
     - 9.50
     - 9.50
     - 13.1
   * - ``energy_per_cycle_pj``
     - egs_partition, ECO
     - 37.71
     - 21.87
     - 21.88
     - 30.7
   * - ``logic_energy_per_cycle_pj``
     - egs_partition, ECO
     - 14.44
     - 9.33
     - 9.33
     - 13.1
   * - ``energy_per_cycle_pj``
     - egs_top, base
     - 177.45
     - 106.19
     - 106.21
     - 141.9
   * - ``logic_energy_per_cycle_pj``
     - egs_top, base
     - 14.00
     - 11.40
     - 11.40
     - 12.6
   * - ``energy_per_cycle_pj``
     - egs_top, ECO
     - 174.37
     - 103.14
     - 103.16
     - 141.9
   * - ``logic_energy_per_cycle_pj``
     - egs_top, ECO
     - 13.88
     - 11.28
     - 11.28
     - 12.6

Power by part, base revision, in mW (signoff's figures; at the top the
partitions count at their own run's power):

.. list-table::
   :header-rows: 1

   * - part
     - partition, 1.0 (run 17)
     - partition, runs 23 and 24
     - top, 1.0 (run 17)
     - top, runs 23 and 24
   * - memories and partitions (``macro_power_mw``)
     - 22.84
     - 12.54
     - 156.92
     - 91.02
   * - clock network
     - 4.19
     - 1.36
     - 3.99
     - 2.22
   * - sequential
     - 4.72
     - 2.72
     - 4.92
     - 4.27
   * - combinational
     - 5.12
     - 5.05
     - 4.53
     - 4.46
   * - leakage
     - 0.55
     - 0.54
     - 0.30
     - 0.29
   * - total
     - 36.88
     - 21.66
     - 170.36
     - 101.96

The power estimate before routing (``flow/reports/power_estimate.sh``,
``runs/power_recovery.rst``) ran on run 20's databases, whose partition
differs from run 23's by the hold buffers of the higher margin and whose
top differs by the split leaves: the partition read 21.70 mW at the tree
stage and 21.99 mW at global routing, the top 102.24 and 103.78 mW,
against signoff's 21.66 and 101.94 mW on run 20's routed databases (the
estimate at the tree stage within 0.3%, at global routing 1.5% and 1.8%
above, 99.6% and 98.0% of the pins annotated). It was not run again on
run 23's databases.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, base / ECO
     - top, base / ECO
   * - setup slack, func SS
     - +46.3 ps (1041.6 ps) / +32.5 ps (1000 ps)
     - +11.6 ps / +11.6 ps (the ``rst_core_n`` bound, a 1 ns maximum delay; the clk_core group +55.9 ps at 1041.6 ps and +14.3 ps at 1000 ps)
   * - hold slack, FF
     - +8.5 ps / +8.5 ps
     - +4.7 ps / +6.7 ps
   * - clock slew, TT
     - 50.8 ps
     - 45.8 ps
   * - port skew, SS (clk_core)
     - 22.0 ps
     - 28.9 ps (limit 52.1)
   * - static IR drop, worst rail
     - 0.313% / 0.325%
     - 0.426% / 0.443%
   * - cells placed and routed
     - 52,586 / 52,586
     - 44,070 / 44,071
   * - cell area
     - 7,089 um2
     - 5,686 um2
   * - drc
     - 0 / 0
     - 0 / 0

Worst setup paths, base partition, func SS (``timing/func/SS/setup.rpt``;
the partition's inputs, each with a third of the period)::

    +46.3 ps  table_wdata[19]  -> table_wdata_q[19]
    +49.9 ps  table_wdata[28]  -> table_wdata_q[28]
    +50.4 ps  table_wdata[12]  -> table_wdata_q[12]
    +52.7 ps  table_wdata[14]  -> table_wdata_q[14]
    +53.5 ps  table_wdata[24]  -> table_wdata_q[24]

Worst hold paths, base partition, func FF; the shift path of runs 21 and
22 (+1.6 ps) is no longer among them::

    +8.5 ps   g_target[2]...u_rcs_scaler.sine_scaled[19]            -> g_target[3]...u_sine_cosine.cosine[2]
    +10.1 ps  table_wdata_q[13]                                      -> g_target[3].u_target_channel.current_entry[62]
    +10.6 ps  seg_slope[0]                                           -> seg_slope_q[0]
    +12.3 ps  seg_slope[11]                                          -> seg_slope_q[11]
    +12.4 ps  g_target[3]...u_rcs_scaler.cosine_carry_1[8]          -> g_target[3]...u_rcs_scaler.cosine_sum_1[8]

Worst setup paths, base top, func SS: the ``rst_core_n`` bound (its own
path group, a 1 ns maximum delay), then clk_core::

    +11.6 ps  rst_core_n                         -> u_access_handshake/u_core_reset_release/_08_/B
    +11.6 ps  rst_core_n                         -> u_core_reset/_08_/B
    +22.0 ps  rst_core_n                         -> u_access_handshake/u_core_reset_release/stage[1]
    +55.9 ps  u_echo_mixer/sample_i[2]           -> u_echo_mixer/i_sine[59]
    +57.3 ps  u_echo_mixer/sample_i[2]           -> u_echo_mixer/i_sine[58]
    +58.4 ps  u_register_file/detect_threshold[1] -> u_ramp_detector/ramp_count[21]

Worst hold paths, base top, func FF::

    +4.7 ps  u_segment_sequencer/chirp_first_slope[9]  -> u_segment_sequencer/partition_first_slope[1]
    +6.7 ps  u_slope_fitter/number[31]                 -> u_slope_fitter/number[28]
    +6.8 ps  u_echo_mixer/delayed_q[77]                -> u_slope_fitter/product[7]
    +6.8 ps  u_echo_mixer/i_sine[58]                   -> u_ramp_tracker/entry_valid[435]
    +7.0 ps  u_frequency_estimator/product_iq[0][23]   -> u_frequency_estimator/product_iq[0][8]

The base top's worst setup is the ``rst_core_n`` bound, a maximum delay
that does not scale with the period, so it reads +11.6 ps at both
revisions (run 21: +18.4 ps). Its input delay starts at a register's
clock pin in the top's register tree (``u_ramp_detector/start_fraction[2]``,
460.2 ps at SS), so it moves with the rebuilt tree. The clk_core paths keep
+55.9 ps at 1041.6 ps, the margin of about 45 ps toward 1000 ps that the
base revision is built with, and +14.3 ps at 1000 ps.

Global routing (``5_1_grt.log``, final congestion report), no overflow on
any layer at either level:

.. list-table::
   :header-rows: 1

   * - layer
     - partition usage
     - top usage
   * - M2
     - 32.4%
     - 24.2%
   * - M3
     - 32.1%
     - 24.0%
   * - M4
     - 12.6%
     - 9.3%
   * - M5
     - 4.9%
     - 6.1%
   * - M6
     - 1.8%
     - 5.0%
   * - M7
     -
     - 0.01%

The ECO rounds
--------------

One round a level (``runs/eco_rounds.rst``, Release 1.1):

.. list-table::
   :header-rows: 1

   * - figure (1000 ps)
     - partition, before / after
     - top, before / after
   * - setup slack, SS (the round's own timer)
     - +32.7 / +32.7 ps
     - +11.6 / +11.6 ps
   * - hold slack, FF / SS
     - +8.5 / +21.6 ps, unchanged
     - +4.7 / +26.0 ps, then +6.7 / +26.1 ps
   * - instances touched
     - 0 of 52,590: nothing under the round's targets, no net routed
     - 1 of 44,076 (one hold buffer), no move; 3 nets routed, 44,552 held
   * - detailed route / round
     - none / 1.8 minutes
     - 0.4 / 2.6 minutes
   * - SLVT (own check)
     - 0.04% of cells
     - 1.62% of cells

The partition's ECO revision is its base database at 1000 ps: with 14 ps of
hold margin built in, its round found no endpoint under its targets;
``frozen`` and ``equiv`` pass on it.

Own checks
----------

``flow/checks/run.sh`` (base) and ``eco/checks/run.sh`` (ECO) in run 23
(``build/checks/summary.txt``, ``build/eco/checks/summary.txt``); run 24
gave the same rows.
Every row passes:

- SLVT 0.04% of the partition's cells and 1.62% of the top's (limits 22%
  and 28%); instances touched 0 and 1 (0.00%, limit 3%), largest move 0 um;
- utilization: partition 54.4% with its memories, 47.5% of the core less
  memories and halos; top 87.9% with partitions and memories, 40.2% less
  them; channels as in the floorplan check;
- clock trees at SS and FF at both levels;
- flat timing at 1041.6 ps: func SS setup +11.6 ps, hold +26.0 ps; func FF
  setup +207.0 ps, hold +4.7 ps; scan_shift hold +26.0 ps (SS) and +4.7 ps
  (FF);
- flat timing of the ECO revision at 1000 ps: func SS setup +11.6 ps, hold
  +26.1 ps; func FF hold +6.0 ps; scan_shift hold +28.8 ps (SS), +7.0 ps
  (FF);
- slack at 1000 ps (reported only): partition +32.5 ps, top +11.6 ps, flat
  +11.6 ps at SS and hold +4.7 ps at FF;
- IR sum against 2.5%: VDD 0.313% + 0.426% = 0.739%, VSS 0.294% + 0.409% =
  0.704% (base); VDD 0.325% + 0.443% = 0.769%, VSS 0.306% + 0.426% =
  0.732% (ECO);
- scan shift: partition chains of 1,118, 1,119, 1,118 and 1,119 flops; top
  chains of 5,424, 5,428, 5,424 and 5,428 and an hclk chain of 89;
- the four-state reset run on the netlists (914 clk_core and 232 hclk
  cycles, 4 chirp starts, 592 valid tx samples); 28 gate-level runs;
- the resolved constraints for flat timing, both modes, at both revisions.

Pictures: ``partition_routed_run23.png`` and ``top_routed_run23.png``
(metal layers, ``make images``'s script on run 23's GDS). Run 21's
pictures stay as ``partition_routed_run21.png`` and ``top_routed_run21.png``.
