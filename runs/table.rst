Runs
====

Timing is read at SS (0.63 V, 100 C) alone with the functional SDC: 5% OCV
derates, 10% on the memories, 30 ps setup uncertainty and ideal clocks, so
hold is the ideal-clock figure and says little before the tree. Overflow is
global placement's final density overflow, with the routing estimate's
overflowed tiles. No run has been routed, so there is no DRC count yet.
Every run used 4 threads.

.. list-table::
   :header-rows: 1

   * - run
     - level, netlist
     - stage reached
     - WNS 1041.6 / 1000 ps
     - TNS 1041.6 ps
     - hold (ideal)
     - overflow
     - DRC
     - cells, cell area
     - utilization
     - SLVT
     - record
   * - 1
     - partition, kept hierarchy, SLVT in synthesis
     - detailed placement
     - -69.7 / -111.3 ps
     - -2,106 ps
     - -2.4 ps
     - 0.099, 66 tiles
     - not routed
     - 63,314, 7,909 um2
     - 54.1%
     - 28.5%
     - ``partition_first_synthesis.rst``, ``partition_first_placement.rst``
   * - 2
     - partition, kept hierarchy, no SLVT in synthesis
     - detailed placement
     - +52.0 ps / met
     - 0
     - +11.9 ps
     - 0.099, 15 tiles
     - not routed
     - 72,780, 10,193 um2
     - 54.6%
     - 0%
     - ``partition_flat_synthesis.rst``
   * - 3
     - partition, flat, no SLVT in synthesis
     - detailed placement
     - -14.7 / -28.6 ps
     - -14.7 ps
     - +11.8 ps
     - 0.099, 12 tiles
     - not routed
     - 51,391, 6,945 um2
     - 53.6%
     - 0%
     - ``partition_flat_synthesis.rst``

   * - 4
     - partition, flat, as run 3 from a clean rebuild
     - detailed placement
     - -14.7 / -28.6 ps
     - -14.7 ps
     - +11.8 ps
     - 0.099, 12 tiles
     - not routed
     - 51,391, 6,945 um2
     - 53.6%
     - 0%
     - same figures as run 3
   * - 4
     - top on the run 4 partition views (placed, bloated LEF)
     - detailed placement
     - -94.4 / -136.0 ps
     - -10,386 ps
     - +21.7 ps
     - 0.112, 35% of tiles
     - not routed
     - 37,621, 4,879 um2
     - 32.0% of the spine
     - 1.1%
     - ``flow_checks.rst``
   * - 5
     - partition, run 4 with setup repair after detailed placement
     - detailed placement
     - +36.2 / met (worst path)
     - 0
     - +11.8 ps
     - 0.099, 12 tiles
     - not routed
     - 51,391 cells
     - 53.6%
     - 0%
     - ``placement_repair.rst``
   * - 5
     - top on the run 5 partition views, with setup repair after detailed
       placement
     - detailed placement
     - +0.4 / -41.2 ps
     - 0 / -1,612 ps at 1000 ps
     - +21.2 ps
     - 0.181, 37% of tiles
     - not routed
     - 40,766, 5,190 um2
     - 36.9% of the spine rows
     - 0.1%
     - ``placement_repair.rst``

   * - 6
     - partition, clock tree and routing, memories abutted
     - detailed routing, stopped at iteration 35
     - met after the tree and global routing
     - 0
     - +17.5 ps after the tree (propagated)
     - 0 (global routing)
     - 2 router markers (M4 spacing at the memories)
     - 4,022 hold buffers added
     - not measured
     - not measured
     - ``first_routing.rst``
   * - 6
     - top on views of the run 6 partition's tree database
     - global routing
     - -28.9 ps (``rst_core_n`` bounds), else met
     - -117.1 ps
     - +44.8 ps (propagated, placement estimates)
     - 0 (global routing)
     - not routed
     - 2,906 hold buffers added
     - not measured
     - not measured
     - ``first_routing.rst``
   * - 7
     - partition, memories 1.152 um apart
     - GDS, ``signoff`` run
     - +48.1 ps / not run (signoff, all modes and corners)
     - 0
     - +13.3 ps (signoff)
     - 0 (global routing)
     - 0 router markers, signoff drc pass
     - 56,544, 7,409 um2
     - 56.1% with memories
     - 0.33%
     - ``first_routing.rst``
   * - 7
     - top on the run 7 partition's routed views
     - GDS, ``signoff`` run
     - func met (flat +30.0 ps) / not run
     - 0 in func
     - func met (flat +13.3 ps); scan_shift -165.4 ps (signoff)
     - 0 (global routing)
     - 0 router markers; signoff drc not finished
     - 44,378, 5,521 um2
     - 39.1% of the core outside macros
     - 1.19%
     - ``first_routing.rst``
   * - 8
     - partition: scan_out buffers, fed by the top's M7 every 7.2 um
     - GDS, ``signoff`` run: SIGNOFF PASS
     - +36.9 ps / not run (signoff, all modes and corners)
     - 0
     - +8.9 ps (signoff)
     - 0 (global routing)
     - 0 router markers, signoff drc pass
     - 56,534, 7,408 um2
     - 56.1% with memories
     - 0.34%
     - ``second_routing.rst``
   * - 8
     - top trial on the run 7 partition's views
     - GDS, ``signoff --only`` on run 7's misses
     - scan_shift -3.49 ns from ``rst_core_n`` (a 1 ns bound), else met
     - not read
     - met
     - 0 (global routing)
     - 0 router markers
     - not read
     - not read
     - not read
     - ``second_routing.rst``
   * - 9
     - top on the run 8 partition's views
     - detailed routing, stopped
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - ``second_routing.rst``
   * - 10
     - top on the run 8 partition's views, with the trial's fixes
     - GDS, ``signoff`` run: SIGNOFF OPEN (ir, electrical)
     - +29.2 ps / not run (signoff, both modes)
     - 0
     - +12.3 ps (signoff)
     - 0 (global routing)
     - 0 router markers
     - 44,529, 5,533 um2
     - 39.2% of the core outside macros
     - 1.17%
     - ``second_routing.rst``
   * - 11
     - partition trial: run 10 RTL, 0.544 um M6 straps, hold repair by path
       kind, scan reorder, 45 ps setup margin
     - global routing
     - +45.1 ps beyond 1041.6 ps at the repair's estimate, so about +3 ps at 1000
     - 0
     - +7.6 ps (estimate after the tree)
     - 0 (global routing)
     - not routed
     - 53,255, 7,169 um2
     - 51.76% at floorplan (synthesis)
     - not read
     - ``third_routing.rst``
   * - 12
     - both levels, fractional start (commit 968d9df)
     - partition in detailed routing, stopped
     - not read
     - not read
     - +7.5 ps (estimate after the tree)
     - not reached
     - not routed
     - 9,573 um2 at synthesis
     - 52.28% at floorplan
     - not read
     - ``third_routing.rst``
   * - 13
     - both levels, frozen RTL (commit debb128)
     - partition routed; final report stopped on an unconnected VDD strap
     - not read / +32.8 ps (flow's extraction, SS)
     - 0
     - +7.5 ps (estimate after the tree)
     - 0 (global routing)
     - 0 router violations
     - not read
     - 52.28% at floorplan
     - not read
     - ``third_routing.rst``
   * - 14
     - both levels, frozen RTL with the strap fix (commit 887c1d0)
     - partition routed and reported; its signoff run and the top were
       still to come
     - not read / +34.0 ps (flow's extraction, SS)
     - 0
     - not read
     - 0 (global routing)
     - 0 router violations
     - 54,291, 7,295 um2
     - 52.28% at floorplan
     - 0.36%
     - ``third_routing.rst``
   * - 14, top
     - top of run 14's checkout (commit 887c1d0), built after its
       ``make signoff`` stopped
     - routed, ``signoff --only ir,electrical``
     - -30.9 ps at 1000 ps (signoff's extraction, ECO round's first
       report): ``rst_core_n`` bound only
     - -72.7 ps at 1000 ps
     - +4.1 ps (FF, ECO round)
     - 0 (global routing)
     - 0 router violations
     - 45,443 instances
     -
     -
     - ``fourth_routing.rst``
   * - 15
     - both levels, ``make -j2 -k signoff`` on the inputs of commit 4f03475
     - partition SIGNOFF PASS; top SIGNOFF FAIL on clock slew at 2 pins (listed)
     - partition +49.2 ps / +33.8 ps (signoff / ECO round's report); top +67.5 ps / +25.9 ps (signoff / own check)
     - 0
     - partition +5.7 ps (FF); top +2.9 ps (FF)
     - 0 (global routing, both levels)
     - 0 router violations; partition drc 0
     - partition 54,288, 7,294 um2; top 45,298, 5,809 um2
     - partition 55.5%
     - partition 0.41%, top 2.50%
     - ``fourth_routing.rst``
   * - 16
     - both levels and both revisions, ``make -j2 -k signoff`` on commit 6d2107d in a copy of run 15's build (the top redone from its tree stage)
     - SIGNOFF PASS on all four configurations: partition and top, base and ECO
     - partition +49.2 ps / +34.9 ps; top +64.3 ps / +22.7 ps (signoff, base at 1041.6 / ECO at 1000 ps)
     - 0
     - partition +5.7 ps, top +3.1 ps (FF, base); ECO +6.7 ps and +6.3 ps
     - 0 (global routing, both levels)
     - 0 router violations; drc 0 at both levels and revisions
     - partition 54,288, 7,294 um2; top 45,298, 5,809 um2
     - partition 55.5%, top 41.1% outside macros
     - partition 0.41%, top 2.50%
     - ``fifth_routing.rst``, ``eco_rounds.rst``
   * - 17
     - both levels and both revisions, ``make -j2 -k signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit dc4f275 in an empty build folder (release 1.0)
     - SIGNOFF PASS with ``--release`` on all four configurations (``lock`` compared in a repeat of the four runs on the same databases)
     - partition +49.2 ps / +34.9 ps; top +64.3 ps / +22.7 ps (signoff, base at 1041.6 / ECO at 1000 ps)
     - 0
     - partition +5.7 ps, top +3.1 ps (FF, base); ECO +6.7 ps and +6.3 ps
     - 0 (global routing, both levels)
     - 0 router violations; drc 0 at both levels and revisions
     - partition 54,288, 7,294 um2; top 45,298, 5,809 um2
     - partition 55.5%, top 41.1% outside macros
     - partition 0.41%, top 2.50%
     - ``release_1.0.rst``
   * - 18
     - both levels, base revision, and the partition's ECO revision: the clock gates and shorter tree of release 1.1 (partition on the inputs of 01e30da, top of 5f53e3c), ``make -j2 -k signoff`` and ``make build/egs_top/final.gds``
     - partition SIGNOFF PASS, base and ECO; top routed, sign-off without ``drc`` fails ``slack`` (hold), ``clocks`` (port skew, slew) and ``levels``; top ECO not built
     - partition +48.4 ps / +35 ps; top +46.2 ps (clk_core, SS)
     - 0
     - partition +1.6 ps (FF), ECO +5 ps; top -1.8 ps (FF, 2 shift endpoints)
     - 0 (global routing, both levels)
     - 0 router violations; partition drc 0; top drc not run
     - partition 52,462, 7,080 um2; top 44,306, 5,742 um2
     - not measured (own checks not run)
     - partition ECO round 0.04%; base not measured
     - ``power_recovery.rst`` (power at TT: partition 21.66 mW, top 101.98 mW)
   * - 19
     - both levels and revisions, the top rebuilt on the RTL freeze (26d9732), ``make -j2 -k signoff``
     - partition SIGNOFF PASS, base and ECO; top SIGNOFF PASS; top ECO round stopped on unwired nets; flat timing failed (three rows); cut off by the machine's stop
     - partition +48.4 / +34.5 ps; top +25.4 ps
     - 0
     - partition +1.6 ps, ECO +5.0 ps; top +6.6 ps (FF)
     - 0
     - drc 0 at both levels
     - top 5,691 um2
     - not recorded
     - not recorded
     - ``release_1.1.rst``
   * - 20
     - both levels and revisions on bed70f3 from an empty build folder, ``make -j2 -k signoff``
     - partition SIGNOFF PASS, base and ECO; top and ECO top fail ``clocks`` (slew 60.66 ps at TT); own checks not run
     - partition +48.4 / +34.5 ps; top +17.0 / +14.8 ps
     - 0
     - partition +1.6 / +5.0 ps; top +3.7 / +5.0 ps (FF)
     - 0 (global routing, both levels)
     - 0 router violations; drc 0 at both levels and revisions
     - partition 52,462, 7,080 um2; top 5,683 um2
     - not measured
     - ECO rounds 0.04% and 1.57% (round's count)
     - ``release_1.1.rst``
   * - 21
     - the top on 44976ab from its tree stage (wide leaves split), the rest kept from run 20, ``make -j2 -k signoff``
     - SIGNOFF PASS on all four configurations; own checks pass but flat timing func FF of the base revision (hold -1.6 ps)
     - partition +48.4 / +34.5 ps; top +18.4 / +15.2 ps
     - 0
     - partition +1.6 / +5.0 ps; top +4.1 / +5.5 ps (FF)
     - 0 (global routing, both levels)
     - 0 router violations; drc 0 at both levels and revisions
     - partition 52,462, 7,080 um2; top 44,074, 5,683 um2
     - partition 54.3%, top 87.9% with partitions and memories
     - partition 0.04%, top 1.65%
     - ``release_1.1.rst`` (power at TT: partition 21.66 mW, top 101.95 mW)
   * - 22
     - release run on 44976ab, ``make -j2 -k signoff SIGNOFF_FLAGS=--release`` from an empty build folder
     - SIGNOFF PASS with ``--release`` on all four configurations (``lock`` and ``record`` passing); every own check passes but flat timing func FF of the base revision (hold -1.6 ps); make exit code 2
     - run 21's
     - 0
     - run 21's
     - 0
     - drc 0 at both levels and revisions
     - run 21's
     - run 21's
     - run 21's
     - ``release_1.1.rst``
   * - 23
     - the partition from its tree stage with 14 ps of hold margin and the top from its floorplan on the new views (15868c9), the rest kept from run 22, ``make -j2 -k signoff``
     - SIGNOFF PASS on all four configurations; every own check passes; make exit code 0
     - partition +46.3 / +32.5 ps; top +11.6 / +11.6 ps (the ``rst_core_n`` bound; clk_core +55.9 / +14.3 ps)
     - 0
     - partition +8.5 / +8.5 ps; top +4.7 / +6.7 ps (FF); flat +4.7 ps
     - 0 (global routing, both levels)
     - 0 router violations; drc 0 at both levels and revisions
     - partition 52,586, 7,089 um2; top 44,070, 5,686 um2
     - partition 54.4%, top 87.9% with partitions and memories
     - partition 0.04%, top 1.62%
     - ``release_1.1.rst`` (power at TT: partition 21.66 mW, top 101.96 mW)
   * - 24
     - release run of release 1.1 on 859d4da, ``make -j2 -k signoff SIGNOFF_FLAGS=--release`` from an empty build folder
     - SIGNOFF PASS with ``--release`` on all four configurations (``lock`` and ``record`` passing); every own check passes; make exit code 0; ``make handoff`` on its databases
     - run 23's
     - 0
     - run 23's
     - 0
     - drc 0 at both levels and revisions
     - run 23's
     - run 23's
     - run 23's
     - ``release_1.1.rst``
   * - 25
     - both levels, frozen netlist, the 52% partition outline (137.573 x 135.456 um), ``make -j2 -k signoff`` on 16f28cf
     - partition signoff passed every check but ``ir`` (feed points of the old outline); top to global routing, where the ``rst_core_n`` bound read -83.4 ps; the machine stopped before the records were written
     - top -83.4 ps (the bound, at global routing)
     - n/a
     - n/a
     - 0
     - n/a
     - run 24's netlist
     - partition 52.07% (floorplan)
     - n/a
     - ``partition_outline.rst``
   * - 26
     - run 25 with new feed points and ``rst_core_n``'s port buffer alone; the top built again after its first detailed route stalled at 14 to 18 markers under a spine M6 strap, with the straps placed from the partitions' edges
     - partition SIGNOFF PASS in both revisions; top SIGNOFF FAIL in both (``clocks`` port skew at a gated chain end, ``crossings`` at a synchronizer stage; ECO: one held route marker)
     - partition +53.5 / +39.6 ps; top +47.2 ps
     - 0
     - partition +10.8 ps; top +4.1 ps
     - 0
     - partition 0; top 0 (base), 1 (ECO)
     - partition 52,454 cells, 7,075 um2
     - partition 52.07% (floorplan)
     - n/a
     - ``partition_outline.rst``
   * - 27
     - run 26 with the scan chain end rule, the views' tabled derated check arcs and the held route check, ``make -j2 -k signoff`` on 3799a35 (the clone moved to 240f820 before any ECO round)
     - partition SIGNOFF PASS; top SIGNOFF FAIL (``routing`` and ``drc``: one M2 corner spacing marker that the router did not count); the partition's ECO round fell back to a full route that stopped on a pin without access; the top's ECO round did not run
     - partition +62.9 ps; top +28.1 ps (the ``rst_core_n`` bound)
     - 0
     - partition +5.0 ps; top +2.4 ps
     - 0
     - partition 0; top 1
     - run 26's netlist
     - partition 52.07% (floorplan)
     - n/a
     - ``outline_build.rst``
   * - 28
     - both levels and revisions from the RTL frozen at fa4e23b (the three mends at the ports), ``make -j2 -k signoff`` on fa4e23b from an empty build folder; the ECO revision built again with ``make -j2 -k eco-checks`` on 0caeb7f after the top's round stopped on a pin without access point
     - SIGNOFF PASS on all four configurations; every own check passes
     - partition +51.1 / +37.2 ps; top +26.0 / +18.8 ps
     - 0
     - partition +11.2 ps; top +6.6 ps (ECO +6.9 ps)
     - 0
     - 0 at both levels and revisions
     - partition 53,672 cells, 7,252 um2; top 44,493, 5,752 um2
     - partition 56.1% with memories (49.5% without); top 87.9%
     - partition 0.10%, top 1.85%
     - ``rtl_mends_build.rst``

From run 6 on, timing is signoff's or the flow's with propagated clocks, and
hold is a real figure. Runs 6 to 10 used 4 threads up to placement and 8
from the clock tree on.

Run 4 rebuilt both levels from synthesis with ``make`` (4 threads, one level
at a time: 32 minutes in all) and gave the partition exactly the figures of
run 3. The top's routing estimate counts the partitions as blocked on M1 to M6,
because their abstract is written with ``-bloat_occupied_layers``; the
reserved M6 tracks are not yet free in it. The top's worst paths are inside
the frequency estimator's CORDIC stages, the slope fitter and the echo
mixer (about -94 ps each).

Pictures: ``partition_first_placed.png`` (run 1),
``partition_kept_hierarchy_placed.png`` (run 2) and
``partition_flat_placed.png`` (run 3), ``top_first_placed.png`` (run 4),
``partition_placed.png`` and ``top_placed.png`` (run 5),
``partition_routed.png`` (run 15, also runs 16 and 17) and ``top_routed.png`` (runs 16 and 17),
``partition_routed_run18.png`` and ``top_routed_run18.png`` (run 18),
``partition_routed_run21.png`` and ``top_routed_run21.png`` (runs 21 and 22),
``partition_routed_run23.png`` and ``top_routed_run23.png`` (runs 23 and 24),
``partition_routed_run27.png`` and ``top_routed_run27.png`` (run 27),
``partition_routed_run28.png`` and ``top_routed_run28.png`` (run 28), metal layers only,
drawn by ``make images``: memories and partitions in orange, standard cells in
blue, supply straps in green and yellow, pins in red.
