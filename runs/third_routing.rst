Third routing
=============

Runs 11 to 13 carry the changes after run 10: the partition's wide M6
supply straps and the top's denser M8 and M9 (DR-23, DR-24), hold repair by
path kind with the scan chains reordered by clock leaf, setup repaired 45 ps
beyond the period, the top's 100 um wire limit, and from run 12 on the
fractional ramp start (DR-13, DR-20 to DR-22). Placement ran at 4 threads
and the tree onwards at 8, as before.

The machine was replaced before this work, so run 10's databases were gone.
The top's per-segment IR files of run 10 were therefore not read. Where run
10's drop lay rests on the layer-halving trials of its record
(``second_routing.rst``). A rebuild of the run 10 design from its commit
(fd98631) ran beside these runs for its top IR files.

Run 11: partition trial to global routing
-----------------------------------------

Run 11 took the partition of the run 10 RTL through the new floorplan and
the new tree and repair scripts, to global routing. The floorplan check
passed with the new M6 checks (47 strap pairs of 0.544 um, 712 band tracks,
none off the top's grid in any orientation), and fails on the run 10
floorplan (height 137.573 um, single-track pins).

The hold census before repair (``FLW-0024`` in the tree stage's log) showed
where run 8's 4,140 hold buffers came from. Of 4,322 shift paths, 2,224 ran
between flops of one leaf net and none of those was below 8 ps. The 2,098
between leaf nets held every shift path below 8 ps:

.. list-table::
   :header-rows: 1

   * - paths, hold slack before repair
     - below 0
     - 0 to 8 ps
     - 8 to 20 ps
     - 20 ps and more
   * - shift, one leaf net
     - 0
     - 0
     - 854
     - 1,370
   * - shift, two leaf nets
     - 424
     - 237
     - 960
     - 477
   * - functional data pins
     - 114
     - 58
     - 274
     - 4,250

With a 20 ps margin on every path, 2,475 shift paths went to repair, 1,814
of them only for the margin. The causes were the margin used on shift paths
and the chain order against the leaves, and each BUFx2 adds only 14 to
21 ps at FF. The fixes: functional hold to 20 ps with the SI checks disabled,
then shift paths to 8 ps, the hold buffers ``HB1xp67`` and ``HB2xp67`` free,
and each chain reordered leaf by leaf after the tree (2,094 shift paths
between leaf nets before, 528 after).

A first try allowed ``HB4xp67`` as well. Two of them on the input
``table_address[6]`` added 229 ps at SS and broke its setup by 18.7 ps,
because that path has only the third of the period that the port budget
leaves. ``HB4xp67`` was barred again.

.. list-table::
   :header-rows: 1

   * - partition, tree stage
     - run 8
     - run 11
     - run 12
   * - hold buffers after the tree, counted in the database
     - 4,140 (BUFx2)
     - 917 (915 HB2xp67); the repair logged 759 functional and 158 shift
     - 919 (897 HB2xp67, 22 BUFx2); the repair logged 346 functional and
       161 shift, fewer than it placed
   * - shift paths between leaf nets
     - 2,094 (no reorder)
     - 528
     - 543 of 4,464
   * - hold buffers at global routing
     - 63
     - 4
     - not reached
   * - worst hold slack after repair (estimate)
     - 16.7 ps
     - 7.6 ps
     - 7.5 ps

Global routing of run 11 had no overflow (M2 32.6%, M3 31.6%, M6 1.88% of
the tracks left to the partition). The repair after it found 44 endpoints
short of the 45 ps margin, all partition inputs behind hold buffers, and
mended them by Vt swaps to +45.1 ps. The partition had 53,255 cells and
7,169 um2 at that stage.

Run 12: both levels with the fractional start, stopped
------------------------------------------------------

Run 12 built the fractional start's RTL (commit 968d9df) with the same
scripts. Synthesis gave 9,573 um2 for the partition (9,478 um2 without the
fractional start), 52.28% of the fixed core. The tree stage's census is in
the table above. We stopped it in detailed routing once the review had moved
the first boundary slope's read (DR-25) and added the top band (DR-32), so
that the next run would carry the frozen RTL.

Run 13: a floating strap
------------------------

Run 13 was ``make signoff`` from a clean checkout of commit debb128, the
frozen RTL with every script change above. The partition's tree stage
matched run 12 (919 hold cells in the database). Global routing had no overflow (M2 32.7%,
M3 32.5%), and its repair brought 8 inputs behind hold buffers to the 45 ps
margin by Vt swaps and added 8 hold buffers. Detailed routing ended with no
violation after 77 minutes on a loaded machine. At 1000 ps, with the
flow's extracted parasitics at SS, the partition's worst setup slack was
+32.8 ps, on its inputs (``flow/reports/slack_1000ps.tcl``).

The final report then stopped on the supply check::

    [WARNING PSM-0038] Unconnected shape on net VDD at (1.080um, 1.088um) - (136.458um, 1.632um), layer: M6.
    [ERROR PSM-0069] Check connectivity failed on VDD.

CI's supply check found the same on the placed partition. The first VDD
strap spanned y = 1.088 to 1.632 um, and the M5 VDD straps begin at the
first VDD rail, 1.327 um, so no bar cut joined it. The plan now starts four
tracks higher (track 20), the strap script fails on a strap without cuts,
and the partition's IR feeds were regenerated for the moved straps. The
top's band count stays 740.

Run 14
------

Run 14 is ``make signoff`` from a clean checkout of commit 887c1d0, with the
strap fix. The partition's tree stage matched runs 12 and 13. Detailed
routing ended with no violation after 63 minutes, and the final report's
supply check passed. The routed partition has 54,291 cells and 7,295 um2,
928 hold cells (890 HB2xp67, 38 BUFx2), and 0.36% SLVT. At 1000 ps its
worst setup slack is +34.0 ps with the flow's extraction at SS
(``flow/reports/slack_1000ps.tcl``). The flow's own IR report, which feeds
the partition its own way and not as signoff does, read 3.41% (VDD) against
4.04% for run 8's rebuild; signoff's figure is what counts. The partition's
signoff run is below; the top was not built.

The partition's signoff run ended SIGNOFF FAIL, 26 checks passed, with
``slack`` and ``electrical`` failed on one path (both now in
``signoff/pending``), so ``make signoff`` stopped before the top:

- passed: lock, placement, size, grid, structure, design, lvs, equiv,
  crossings, parasitics, corners, power, macros, exceptions, constrained,
  clocks, sdc, routing, bench, coverage, rtl, ir, gatesim (24 runs), drc
  (40 of 196 windows), mutants (27 of 30) and goals (die area 18,925.6 um2
  against 18,926.4);
- setup +46.6 ps at 1041.6 ps (from +36.9 in run 8), power 36.93 mW;
- ``ir``: VDD 0.31% (2.14 mV) and VSS 0.35% (2.45 mV), fed at the top's M7
  crossings, against 0.92% and 0.69% with the single-track pins (run 8);
- ``electrical`` failed on ``port_buffers``: ``scan_in[3]`` meets the first
  flop of its chain with no buffer;
- ``slack`` failed on hold from ``scan_in[3]`` to
  ``g_target[0].u_target_channel.current_entry[44]$_DFFE_PP_/SI``: -10.5 ps
  at SS, -2.8 ps at TT and -1.1 ps at FF, in both modes, one endpoint of
  9,230.

The partition's ``scan_in`` ports have no load in the RTL, so the flow's
port buffering, which runs before the stitch, leaves them bare, and the
stitch joins each chain's first flop straight to its port. In run 8 the
20 ps hold repair put a hold buffer behind every ``scan_in`` port, which also
served as its port buffer. At 8 ps it did so for three of the four, and the
fourth path, an input with a minimum delay of 0 from the mean clock arrival,
lost 18 ps from the repair's estimate to sign-off. The stitch must give each
``scan_in`` port a buffer, as it does for ``scan_out``, and the paths from
the ports want the functional margin.

Picture: ``partition_routed.png`` (run 14, metal layers of the final GDS),
with the 0.544 um M6 straps across the partition.
