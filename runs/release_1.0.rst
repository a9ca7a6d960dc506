Release 1.0
===========

This record carries run 17: ``make -j2 -k signoff SIGNOFF_FLAGS=--release``
on a clean clone of commit dc4f275, in an empty build folder, on a machine
that had none of the earlier runs' files. Release 1.0 is that commit, with
the figures below. The thread counts are those of run 16 (4 to placement,
8 from the tree stage and in the ECO rounds, 6 in each sign-off run).

What ran
--------

``make -j2 -k signoff SIGNOFF_FLAGS=--release``, 10:31 to 13:18 UTC
(2 hours 47 minutes), ended with exit code 0 and every target made:

- the partition's flow, 10:31 to 11:17 (detailed routing 11:15), its views
  11:17 to 11:19, its ``--release`` sign-off run 11:17 to about 11:31;
- the top's flow on those views, 11:19 to 12:09 (tree stage 11:32, global
  routing 11:38, detailed routing 12:07);
- the partition's ECO round (20 minutes) and ECO views by 11:53, the ECO
  partition's sign-off run 11:53 to 12:06;
- the top's sign-off run 12:09 to 12:45, beside the top's ECO round (12:09
  to 12:28, 18 minutes);
- the ECO top's sign-off run 12:28 to 13:01, the ECO's own checks to 13:08,
  and the base revision's own checks 12:45 to 13:18.

This machine's detailed router took 28 to 30 minutes a level, where run 16's
took 56 to 67, so the make took about half of the 5.7 hours estimated from
run 16's stage times.

All four sign-off runs in the make gave **SIGNOFF PASS**, with ``lock`` not
applicable: signoff compares the project's locked limits with a lock folder
beside the checkout, and the clone had none there ("nothing was compared").
The lock folder was then put beside the clone, and the four runs were
repeated with the same command lines as the make's (``--release -j 6``, the
ECO ones with ``--out`` and ``-D`` as in ``eco/eco.mk``), on the same
databases: the two partition runs side by side (14:12 to 14:25 UTC), then
the two top runs (14:25 to 14:57), since a top's ``levels`` check reads its
partition's run. Every figure in their ``report.json`` equals that of the
make's run (RTL simulation times aside), and ``lock`` passed in each:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict (``--release``)
     - not applicable
   * - ``signoff/egs_partition.toml``
     - SIGNOFF PASS, 29 checks passed, ``lock``, ``record`` (19 of 19) among them
     - frozen, antenna, rebuilt, levels, faults
   * - ``signoff/egs_partition_eco.toml``
     - SIGNOFF PASS, 30 checks passed, ``lock``, ``frozen``, ``equiv``, ``record`` (19 of 19)
     - antenna, rebuilt, levels, faults
   * - ``signoff/egs_top.toml``
     - SIGNOFF PASS, 30 checks passed, ``lock``, ``levels``, ``record`` (20 of 20)
     - frozen, antenna, rebuilt, faults
   * - ``signoff/egs_top_eco.toml``
     - SIGNOFF PASS, 31 checks passed, ``lock``, ``levels``, ``frozen``, ``equiv``, ``record`` (20 of 20)
     - antenna, rebuilt, faults

``record`` compared each run's main figures with ``runs/signoff.csv`` as
committed in dc4f275 (run 16's); ``--release`` does not write that file.

Figures
-------

Run 17 reproduced run 16's databases: every timing, IR, power, area and
cell figure of the four sign-off runs and of the own checks is run 16's
(``fifth_routing.rst``, ``eco_rounds.rst``), the layout pictures drawn by
``make images`` from run 17's GDS are byte for byte ``top_routed.png`` and
``partition_routed.png``, and the ECO rounds added the same cells
(``hold6293`` in the partition, ``hold7708`` and ``hold7709`` at the top).
The one difference is the release's bench: it counts no extra bench, so
the mutant and coverage figures are those of the twelve-run bench alone.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, base / ECO
     - top, base / ECO
   * - setup slack, func SS
     - +49.2 ps (1041.6 ps) / +34.9 ps (1000 ps)
     - +64.3 ps / +22.7 ps
   * - hold slack, FF
     - +5.7 ps / +6.7 ps
     - +3.1 ps / +6.3 ps
   * - static IR drop, worst rail
     - 0.373% / 0.388%
     - 0.491% / 0.502%
   * - power, TT
     - 36.88 mW / 37.71 mW
     - 170.4 mW / 174.4 mW
   * - cells placed and routed
     - 54,288 / 54,289
     - 45,298 / 45,300
   * - utilization
     - 55.5%
     - 41.1% outside macros (88.1% with them)
   * - drc
     - 0 / 0
     - 0 / 0
   * - mutants (release bench)
     - 26 of 30 (86.7%), control 95%
     - 27 of 30 (90.0%), control 95%
   * - lines / branches (release bench)
     - 100% / 100%
     - 99.76% / 99.26%

Worst setup paths, base partition, func SS (``timing/func/SS/setup.rpt``;
the partition's inputs, each with a third of the period)::

    +49.2 ps  table_write       -> table_write_q
    +52.3 ps  table_address[0]  -> table_address_q[0]
    +52.5 ps  table_wdata[28]   -> table_wdata_q[28]
    +53.7 ps  seg_slope[24]     -> seg_slope_q[24]
    +53.9 ps  table_address[4]  -> table_address_q[4]

Worst hold paths, base partition, func FF::

    +5.7 ps  seg_slope[6]                                  -> seg_slope_q[6]
    +6.4 ps  g_target[0].u_target_channel.valid_pipe[5]    -> g_target[3].u_target_channel.next_entry[12]
    +6.8 ps  g_target[1].u_target_channel.read_data[24]    -> g_target[1].u_target_channel.read_data[33]
    +7.4 ps  g_target[2]...u_sine_cosine.cosine_carry_2[25] -> u_table_port.stage_data[2]
    +7.5 ps  g_target[2]...u_sine_cosine.cosine_sum_2[33]   -> ...u_sine_cosine.cosine_carry_2[34]

Worst setup paths, base top, func SS (the clk_core group; the
``rst_core_n`` bound's paths lie in their own group, at +86.8 ps and
more)::

    +64.3 ps  u_echo_mixer/sample_q[5]  -> u_echo_mixer/q_sine[19]
    +64.5 ps  u_echo_mixer/sample_q[5]  -> u_echo_mixer/q_sine[18]
    +67.0 ps  u_echo_mixer/i_sine[17]   -> u_echo_mixer/partial_q[13]
    +67.8 ps  u_echo_mixer/sample_q[8]  -> u_echo_mixer/q_cosine[59]
    +68.4 ps  u_echo_mixer/sample_q[5]  -> u_echo_mixer/q_cosine[54]

Worst hold paths, base top, func FF::

    +3.1 ps  u_sum_combiner/combined_q[5]        -> u_slope_fitter/number[23]
    +3.6 ps  u_echo_mixer/i_cosine[1]            -> u_slope_fitter/term[46]
    +5.8 ps  u_ramp_tracker/write_data[18]       -> u_slope_fitter/segment_smooth[2]
    +6.3 ps  u_ramp_tracker/entry_valid[1][112]  -> u_ramp_tracker/entry_valid[0][51]
    +7.0 ps  u_echo_mixer/tx_q[12]               -> u_echo_mixer/tx_q[8]

Global routing (``5_1_grt.log``, final congestion report), no overflow on
any layer at either level:

.. list-table::
   :header-rows: 1

   * - layer
     - partition usage
     - top usage
   * - M2
     - 32.8%
     - 24.2%
   * - M3
     - 32.4%
     - 24.0%
   * - M4
     - 11.7%
     - 9.4%
   * - M5
     - 4.2%
     - 6.6%
   * - M6
     - 2.5%
     - 5.2%
   * - M7
     -
     - 0.02%

The ECO rounds
--------------

One round a level, each closed on its first pass, as in runs 15 and 16:

.. list-table::
   :header-rows: 1

   * - figure (1000 ps)
     - partition, before / after
     - top, before / after
   * - setup slack, SS (the round's own timer)
     - +33.8 / +33.8 ps
     - +22.7 / +22.7 ps
   * - TNS, SS
     - 0 / 0
     - 0 / 0
   * - hold slack, FF / SS
     - +4.0 / +14.5 ps, then +6.7 / +18.9 ps
     - +3.1 / +24.7 ps, then +6.3 / +24.7 ps
   * - instances touched
     - 1 of 54,292 (one hold buffer), no move, 2 nets routed again
     - 2 of 45,304 (two hold buffers), no move, 4 nets routed again
   * - SLVT
     - 0.41% of cells
     - 2.50% of cells
   * - round time
     - 19.9 minutes
     - 18.3 minutes

The worst five setup paths at SS were the same before and after each
round: at the partition its inputs (``table_write``, ``table_address[0]``,
``table_wdata[28]``, ``seg_slope[24]``, ``table_address[4]``, +33.8 to
+38.5 ps), at the top the echo mixer's products (+22.7 to +26.8 ps, the
five top paths above less 41.6 ps).

Own checks
----------

``flow/checks/run.sh`` (base) and ``eco/checks/run.sh`` (ECO), all passing,
each with run 16's figures: SLVT 0.41% and 2.50% (limits 22% and 28%);
instances touched 1 and 2 (0.00%, limit 3%), largest move 0 um; flat timing
at 960 MHz func SS setup +55.5 ps, hold +17.4 ps, func FF hold +3.0 ps,
scan_shift hold +24.7 ps (SS) and +6.3 ps (FF); flat timing of the ECO
revision at 1000 ps func SS setup +22.7 ps, hold +17.3 ps, func FF hold
+3.3 ps; IR sum VDD 0.821% and VSS 0.863% (base), 0.846% and 0.890% (ECO)
against 2.5%; clock trees at SS and FF; scan shift (partition chains of
1,116 flops, top chains of 5,416 and an hclk chain of 89); the four-state
reset run on the netlists; 28 gate-level runs.

The flat timing logs at FF list 1,816 output pins under "min capacitance"
as VIOLATED (``report_check_types -violators`` in
``flow/lib/flat_timing.tcl``, which prints it and does not judge it). Of
the kit's Liberty files, only the SIMPLE RVT library at FF sets
``min_capacitance`` (1.44 to 5.76 fF on its outputs); the same lines stand
in earlier runs' logs. No check of the project or of signoff judges a
minimum capacitance, and nothing was changed for it; it is listed as open
in the README.

Hand-off
--------

``make handoff`` in the same clone and build folder (14:13 to 14:20 UTC):
18 files a revision under ``build/handoff/base`` and ``build/handoff/eco``,
and each manifest passed (``manifest: PASS``), naming commit dc4f275 with no
uncommitted change.
