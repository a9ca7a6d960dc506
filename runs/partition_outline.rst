Partition outline at 52%
========================

The clock gates of release 1.1 took the banks' enable muxes out of the
partition, and its synthesized area fell to 9,384 um2, 51.24% of the core
that release 1.0 had fixed, against the specification's starting
utilization of 52% (``utilization_floorplan`` in ``tb/pending`` at release
1.1). We lowered the partition by 33 M6 tracks (2.112 um), keeping its
height at 0.032 + 0.064 k um (k = 2116) for the mirrored copies' M6 bands
and its width for the top's channels. The top's outline follows from the
partition's (``flow/egs_top/outline.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 24)
     - 52% outline (run 26)
   * - partition die
     - 137.573 x 137.568 um, 18,925.6 um2
     - 137.573 x 135.456 um, 18,635.1 um2
   * - partition core
     - 135.378 x 135.270 um
     - 135.378 x 133.110 um
   * - synthesized area over core (floorplan check)
     - 51.24%
     - 52.07%
   * - M6 strap pairs, top's share of the M6 tracks
     - 47, 740 of 2,150
     - 46, 737 of 2,117
   * - top die
     - 289.306 x 327.786 um
     - 289.306 x 323.562 um
   * - spine height
     - 50.464 um
     - 50.336 um

It took three builds. The first two each found a fault that was fixed
before the next, and the third found three more, which are not fixed.

Run 25: feed points and the reset bound
---------------------------------------

``make -j2 -k signoff`` on 16f28cf from a seeded build folder. The machine
stopped before its records were written, and its databases are lost, so
the figures are those read off its reports during the run.

- The partition passed every check but ``ir``, since the feed points of
  ``signoff/egs_partition.feeds.toml`` still lay where the top's M7 straps
  crossed the old outline's 47 strap pairs. The points were taken again
  from the new top floorplan (``make partition-feeds``, a0ca452: 19 M7
  straps over 46 pairs, 874 points a rail).
- The top routed globally without overflow, but ``rst_core_n``'s bound
  read -83.4 ps there, against -31.4 ps in run 24, and the clock balance
  had removed four delay buffers and still read -40.9 ps.

The bound counts from the input delay of 500 ps at the top registers'
mean clock arrival, so it leaves about 40 ps from the pin to the two
reset synchronizers. On a placed trial of the top we traced the path::

  500.0  500.0 v input external delay
    5.7  505.7 v rst_core_n (in)
   32.1  537.8 v wire1188/Y (BUFx16f_ASAP7_75t_R)
   36.1  573.9 v place6421/Y (BUFx2_ASAP7_75t_L)
    0.4  574.3 v u_access_handshake/u_core_reset_release/_08_/B (NAND2x1_ASAP7_75t_L)

``place6421`` is already in the global placement's database, so the
timing-driven placement's repair adds it; the port buffer that drives it
is a 16-fold buffer with 0.6 fF of load. A first fix, which held the net
out of the setup repair after detailed placement (89dd7aa), did nothing,
since with ideal clocks that repair sees the bound at +425 ps and leaves
it alone; it was reverted (39fa6bc). ``flow/egs_top/global_place.tcl`` now
removes every buffer after the port buffer and makes the port buffer a
``BUFx6f_ASAP7_75t_L``, the fastest LVT or RVT buffer for the six loads in
the trial (b152a92). The path is then 29.6 ps, and ``repair_design`` adds
no buffer back.

Run 26, first top: the spine's M6 straps
----------------------------------------

``make -j2 -k signoff`` on b152a92 from an empty build folder, with the
lock folder beside the clone. The partition passed sign-off, and its ECO
revision after it. At the top, the clock balance reached +22.6 ps on the
bound with five delay buffers removed, and the bound read +0.1 ps after
global routing (run 25: -83.4 ps). But the detailed router stalled at 14
to 18 markers from its seventh pass on (``Metal Spacing`` and ``Short``,
between the top's signal wires and ``VSS``), every one of them between
y = 136.416 and 136.691 um, along the pin edge of the south partitions at
y = 136.544 um.

The spine's M6 straps had a fixed offset of 0.513 um. In release 1.1 that
put a pair on the spine's centre line and the outermost pairs 3.2 um from
both partition edges. With the partitions 2.112 um lower, it laid a VSS
strap from y = 136.449 to 136.737 um, across the south partitions' pin
edge, where the top's wires leave the partition pins. The make was
stopped. ``flow/egs_top/pdn.tcl`` now derives the offset from the
partitions' edges so that a pair is centred on the spine's centre line
(3.84 um on this outline, 7ad7af5), and the outermost pairs stand 3.23 um
from both edges again.

Run 26: the top rebuilt
-----------------------

The same make started again on 7ad7af5 in the same build folder. The
partition's stages and its ECO revision had unchanged inputs and were
kept; the partition's base sign-off ran again and gave the same figures;
the top was built again from its floorplan.

The make ended at 23:17 UTC with exit code 2. While it ran, the clone was
fast-forwarded to 4596bd6, which adds the clock gate benches to the
sign-off configurations and changes no stage's inputs. The partition
passes in both revisions, and the top fails in both:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``egs_partition``, base
     - SIGNOFF PASS, 28 checks
   * - ``egs_partition``, ECO
     - SIGNOFF PASS, 29 checks, ``frozen`` and ``equiv`` among them
   * - ``egs_top``, base
     - SIGNOFF FAIL: ``clocks`` and ``crossings``, 27 checks passed
   * - ``egs_top``, ECO
     - SIGNOFF FAIL: ``clocks``, ``crossings``, ``routing`` and ``drc``, 26
       checks passed

.. list-table::
   :header-rows: 1

   * - figure
     - run 24, base / ECO
     - run 26, base / ECO
   * - partition setup slack (1041.6 / 1000 ps, SS)
     - +46.3 / +32.5 ps
     - +53.5 / +39.6 ps
   * - partition hold slack (FF)
     - +8.5 / +8.5 ps
     - +10.8 / +10.8 ps
   * - partition energy, logic energy a cycle
     - 22.56, 9.50 / 21.88, 9.33 pJ
     - 22.50, 9.44 / 21.81, 9.27 pJ
   * - partition clock slew at TT (limit 60 ps)
     - 50.8 ps
     - 58.2 ps
   * - partition IR drop, worst rail
     - 0.313% / 0.325%
     - 0.273% / 0.284%
   * - partition cells placed and routed, cell area
     - 52,586, 7,089 um2
     - 52,454, 7,075 um2
   * - top setup slack (the ``rst_core_n`` bound)
     - +11.6 / +11.6 ps
     - +47.2 / +12.9 ps
   * - top hold slack (FF)
     - +4.7 / +6.7 ps
     - +4.1 / +6.3 ps
   * - top energy, logic energy a cycle
     - 106.21, 11.40 / 103.16, 11.28 pJ
     - 105.98, 11.43 / 102.93, 11.30 pJ
   * - top IR drop, worst rail
     - 0.426% / 0.443%
     - 0.465% / 0.484%
   * - top port skew of clk_core at SS (limit 52.08 ps)
     - within the limit
     - 93.7 ps

The ``rst_core_n`` bound now has 47.2 ps in the base revision, where run
24 had 11.6 ps. Its worst path at SS::

  slack pass setup/func/SS 0.047181 ns (at least 0), rst_core_n to u_access_handshake/u_core_reset_release/_08_/B

The top's three faults:

- ``clocks``: the last flop of scan chain 3 at the top,
  ``u_ramp_tracker/entry_valid[222]``, drives ``scan_out[3]``, so it is a
  port register, and it sits behind the valid bits' clock gate, clocked
  at 508 ps at SS against the top registers' mean of 414 ps::

    fail port_skew/func/SS/clk_core 0.093697 ns (at most 0.05208), u_ramp_tracker/entry_valid[222]$_SDFF_PP0_/CLK at 0.508, mean 0.4143; 1 of 58 port registers over

- ``crossings``: the hclk chain (``scan_out[4]``) ends on the second stage
  of the bus side's acknowledge synchronizer::

    fail synchroniser/u_access_handshake.request: u_access_handshake.acknowledge to u_access_handshake.u_acknowledge.stage[0]: stage 2 of 3 (u_access_handshake.u_acknowledge.data_out) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[4], ...

  ``flow/lib/scan_stitch.tcl`` orders each clock's flops by location and
  moves only a synchronizer's first stage off a chain's end
  (``is_first_stage``), so the later stages can still end a chain.
- ``routing`` and ``drc``, ECO revision only: the round added one hold
  buffer and swapped one inverter to SLVT, and its held route reported no
  violation, but signoff's router check and the deck found one corner
  spacing marker on M3 at (172.00, 167.84) um, between ``segment_index[0]``
  and ``u_ramp_tracker/_00442_``. This is the held route's known gap
  (``runs/eco_rounds.rst``): the router does not check corner spacing
  against held wiring, and the round falls back to a full route only when
  the router counts a violation.

The first two depend on which flops the placement puts at a chain's end,
so the new outline exposed them by chance. Both call for a change to the
chain's end in ``scan_stitch.tcl`` (no synchronizer stage and no gated
flop there), which changes both levels' placement, and the third for a
check of the held route by the router's own checker before the round
accepts it. None of these was made in this session.

Layout pictures of run 26 (metal layers from the final GDS):
``runs/partition_routed_run26.png`` and ``runs/top_routed_run26.png``.

Feed points of every copy
-------------------------

The partition's IR check takes the feed points of ``u_partition0`` alone.
We wrote them for all four copies from run 26's top floorplan
(``flow/lib/partition_feeds.tcl`` with ``COPY`` set to each copy) and read the M6 to M7 vias over ``u_partition0`` in the same database:

- ``u_partition2`` (MX) has exactly ``u_partition0``'s 874 points a net.
  ``u_partition1`` (MY) and ``u_partition3`` (R180) share one set, the same
  19 straps of each net 0.424 um further east in the partition's
  coordinates, also 874 points a net.
- signoff's ``ir`` check on run 26's routed partition with the MY set
  (``signoff run ... --only ir`` with the configuration's feed file
  replaced, in a scratch clone) read 0.272% (1.904 mV), against 0.273%
  (1.91 mV) with ``u_partition0``'s set in run 26's sign-off.
- Every feed point has its via: 988 M6 to M7 vias a net lie over
  ``u_partition0``, 19 on each of the 46 pin rows and 38 on each of three
  further rows (partition y = 29.024, 72.224 and 115.424 um) that the feed
  set leaves out, which only makes the check pessimistic. What those three
  rows land on was not traced.

Outcome
-------

The 52% outline does not land. The partition's configuration, its feed
points, the utilization check's sizes and the specification's outline
tables went back to release 1.1's, with the two top fixes above, which
were tried only on the new outline: the spine's M6 offset derived from
the partitions' edges would move release 1.1's straps by 0.039 um, and
the ``rst_core_n`` port buffer change alters the clock balance that the
port skew depends on. ``utilization_floorplan`` stays in ``tb/pending``.
The next build of the outline needs the chain end fix
(``runs/scan_chain_ends.rst``) and the held route check, and then the changes of 16f28cf, a0ca452 (feed points), b152a92,
d30b339 and 7ad7af5 again.

Not checked
-----------

- ``make handoff`` on run 26's databases (stopped when sign-off failed).
- The ECO revision's own checks (``eco/checks/run.sh``), which the make
  skips when a sign-off run fails.
- The base revision's own checks were run by hand afterwards
  (``flow/checks/run.sh`` in the same clone). Every row that finished
  passed: utilization and SLVT share at both levels, both clock trees at
  both corners, the IR sum, flat timing in both modes (func: setup +47.2 ps
  at SS, hold +4.8 ps at FF; scan shift: hold +6.3 ps at FF), slack at
  1000 ps (partition +39.6 ps, top +9.6 ps), the four-state netlist check
  and both levels' scan flushes (the top's chains 5,424 to 5,428 flops and
  the hclk chain 89). The gate-level rows after them had not finished when
  this record was written.
