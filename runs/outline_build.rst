The 52% outline built again (run 27)
====================================

Run 27 built both levels of the 52% partition outline from the frozen
netlist with the fixes that run 26 called for: the scan chain end rule
(``runs/scan_chain_ends.rst``), the views' check arcs taken with the
derates and tabled by transition (``runs/view_arcs.rst``) and the router's
check of a held ECO route (``runs/eco_rounds.rst``). It was
``make -j2 -k signoff`` on a clean clone of 3799a35 with an empty build
folder, the lock folder beside the clone, 03:39 to 06:17 UTC. The clone
was moved on to 240f820 at 03:50, when the partition was in detailed
routing and no ECO round had started, since 3799a35's held route check
ran the checker over the whole block, which the partition's round cannot
afford (over 39 GB). 240f820 changes ``eco/round.tcl`` and records only.
Every stage that ran used its inputs as of 240f820.

The partition signed off. The top failed on one M2 corner spacing marker
that its detailed router did not count, and the partition's ECO round
stopped in its fallback route, so the 1.0 GHz revision was not built.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 26
     - run 27
   * - partition, sign-off
     - PASS
     - PASS (28 checks)
   * - partition setup at SS, hold at FF
     - +53.5 ps, +10.8 ps
     - +62.9 ps (``chirp_index[4]``), +5.0 ps (``seg_slope[29]``)
   * - partition energy, logic energy
     - 22.50, 9.44 pJ a cycle
     - 22.49, 9.43 pJ a cycle
   * - partition clock slew at TT
     - 58.2 ps
     - 59.96 ps, against 60
   * - partition port skew, IR drop
     - 24.9 ps, 0.273%
     - 18.2 ps, 0.248%
   * - top, sign-off
     - FAIL (``clocks``, ``crossings``)
     - FAIL (``routing``, ``drc``)
   * - top port skew, crossings
     - 93.7 ps, a synchronizer stage at a port
     - 28.3 ps, pass
   * - top setup at SS, hold at FF
     - +47.2 ps, +4.1 ps
     - +28.1 ps (the ``rst_core_n`` bound), +2.4 ps
   * - top energy, logic energy
     - 105.98, 11.43 pJ a cycle
     - 105.96, 11.43 pJ a cycle
   * - top clock slew, IR drop
     - 50.4 ps, 0.465%
     - 51.1 ps, 0.508%

Sign-off's lines for the top's two failures::

  FAIL  routing      5 of 6 items passed, 733 s
          fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: u_echo_mixer/_00475_ and u_echo_mixer/_03875_ at 271.935 174.789 um
  FAIL  drc          3 of 4 items passed, 2545 s
          fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (271.94, 174.79) in egs_top; stock blocks have none

The chain ends held: the partition's four chains end on
``table_rdata[14]``, ``sine_masked[46]``, ``table_wdata_q[5]`` and
``memory_done``, and the top's on ``busy``, ``ramp_count[7]``,
``first_slope_buffer``, ``delayed_q[59]`` and (hclk) ``hreadyout``.
Both of run 26's failing checks pass. The feed points written again from
the new top floorplan match the committed ones
(``build/egs_top/feeds.check``).

The top's corner spacing marker
-------------------------------

The marker is in ``5_2_route.odb``, as the detailed router wrote it, and
the router's checker finds it there (``drt::check_drc`` over an 11 um box).
The router ended with no violation by its own count. The same checker over
the whole top, in 40 um tiles, reports 422 markers, 37 of them corner
spacing between two nets, where sign-off keeps this one alone, so the
checker's own output cannot say which marker is real. A second tiling,
shifted by 20 um in both axes, gave the same 422 markers, so they do not
come from the edges of our tiles.

We tried routing again every signal net that the checker names in a corner
spacing marker, 68 nets, with every other net held, on run 27's top (a
scratch script in the detailed route stage's place, 4 threads). The router
ended with no violation, but in those nets' 13 tiles 35 markers went and
18 came, among them a corner spacing on M2 between ``_03872_`` and
``_03875_`` 0.03 um from the first, and the step took 21.5 minutes. It
was not put in the flow. A repair needs the real markers, and the next
attempt will take them from the kit's DRC deck or from a second tiling of
the checker, and route only their nets, with the offending corner blocked.

The partition's ECO round
-------------------------

The round added one hold buffer and routed three nets with the others
held. The router's checker then found four markers of the held net
``_04376_`` by the buffer (a metal spacing and three ``Lef58EolKeepOut``
on M3 at (123.66, 2.29) um), and the round went to the full route. The
base's routed database has exactly these four, so the check counted
markers that the held route did not make. The full route then stopped::

  [ERROR DRT-1231] Pin g_target\[1\].u_target_channel.u_sine_cosine.cosine_carry_2\[6\]$_DFF_P_/SE does not have access point

The check now compares with the round's input database (4ad1f52), and
the same round, repeated by hand, closes with its held route. Why the
full route found no access point on that pin was not looked at.

The partition's clock slew
--------------------------

The partition passed its clock slew limit by 0.04 ps. The worst pins are
on one leaf of the ungated registers' tree, which held 30 flops of all four
targets over a 90.8 um box, the farthest 44.5 um from its buffer. No
other leaf reached 51 ps, and only one other has a register beyond 40 um.
The flow now splits a partition leaf whose farthest register lies over
40 um from its buffer (ee9997c). On run 27's placement with the clock
tree built again on 4 threads, that moved four of the leaf's registers to
a buffer of their own.

The partition with the changes after run 27
-------------------------------------------

We built the partition again from run 27's placement with the flow of
14d1267 (the port registers' choice by clock arrival, the 40 um leaf limit
and the 20% slew and capacitance margins), on 8 threads as ``make`` runs
it, in a scratch clone, and ran ``signoff run signoff/egs_partition.toml``
on it (without ``--record``, 07:18 to 07:39 UTC). It passed every check,
``record`` among them against run 27's rows:

.. list-table::
   :header-rows: 1

   * - figure
     - run 27
     - trial
   * - setup at SS, hold at FF
     - +62.9 ps, +5.0 ps
     - +55.4 ps, +9.5 ps
   * - energy, logic energy
     - 22.49, 9.43 pJ a cycle
     - 22.51, 9.44 pJ a cycle
   * - clock slew at TT
     - 59.96 ps
     - 51.65 ps
   * - port skew
     - 18.2 ps
     - 15.9 ps
   * - IR drop
     - 0.248%
     - 0.252%

The tree stage moved four registers of the long leaf to a buffer of their
own, and chose ``table_rdata[13]``, ``sine_masked[45]``,
``table_wdata_q[11]`` and ``memory_enable`` as the chains' first flops in
place of gated ones, 0.7 to 12.3 ps from the mean arrival. The top was not
built on this partition.

Not done
--------

- The 1.0 GHz revision: neither ECO round finished, so there are no ECO
  sign-off figures, and ``make handoff`` wrote the base revision's files
  only.
- The base revision's own checks ran by hand after the make
  (``flow/checks/run.sh``, 06:24 to 07:04), since ``make -k`` skips them
  when a sign-off run fails. Every row passed, among them flat timing
  (func: setup +28.1 ps at SS, hold +14.4 ps at SS and +1.5 ps at FF; scan
  shift: hold +20.2 ps at SS and +2.4 ps at FF), slack at 1000 ps
  (partition +49.0 ps, top +5.6 ps, flat +10.0 ps, reported only), the IR
  sum, both clock trees at both corners, the four-state netlist run, both
  scan flushes (partition chains of 1,118 and 1,119 flops, top 5,424 and
  5,428 and hclk 89) and the 28 gate-level runs. Flat hold at FF, +1.5 ps,
  is a path inside ``u_partition2`` (``sine_scaled[17]`` to
  ``sine_masked[17]``), where the partition alone holds by +5.0 ps at
  worst: the 6 ps that flat timing loses at the partition's clock port
  (``runs/view_arcs.rst``) leaves little margin, and no change for it was
  made.
- The chain end choice by clock arrival after the tree (043db05), the
  partition's leaf limit (ee9997c), the partition's slew and capacitance
  margins (14d1267) and the top's 6 ps hold allowance at the partitions'
  clock pins (fcb7533) came after this run. The first two were tried on the
  partition alone, on run 27's placement with 4 threads, where signoff's
  ``electrical`` check failed on four scan enable pins (0.3385 ns against
  0.32 at SS), which led to the third. No build has run all four.

Layout pictures: ``runs/partition_routed_run27.png`` and
``runs/top_routed_run27.png``.
