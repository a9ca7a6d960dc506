Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. Each finding below was shown with
a failing case. A second review of the plan added DR-13 to DR-18, and the
testbench found DR-19. A review of the changes after the first full pass,
the fractional ramp start and the partition's supply pins, added DR-20 to
DR-24, and the testbench found DR-25. One fresh reviewer then worked cases
through those changes as built, with the requirements and the
specification, and added DR-26 to DR-34. For release 1.1 a fresh reviewer
worked the clock gating plan (specification, Clock gating) and its RTL
through reset, scan, enable timing, first access and a table write against
a fetch, and added DR-35 to DR-39. For release 1.2 a fresh reviewer worked
the plan for the 52% partition outline, the spine's straps, the feed points,
the views' check arcs and the scan chain end rule through the M6 share, the
channels, the feed points, the chain ends against port skew and crossings
and the partitions' hold allowance, and added DR-40 to DR-51. Cases worked at the ports of ``egs_top`` against
the interface and the specification, on the RTL frozen for release 1.1, found
DR-52 to DR-54. The "covered by" column names the test or run that
shows the fix, and says where the fix is not shown yet. Runs are those of
``runs/table.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - The phase accumulator only ever adds increments, so over a ramp of span
       B the delay term leaves B x tau cycles of phase for the next chirp. A
       stationary target at 30.25 m and B = 300 MHz flips sign every chirp.
     - serious
     - A Doppler-only accumulator per target. At chirp start the phase takes
       its value, so the delay term restarts from zero.
     - bench run ``phase`` (chirp-to-chirp phase at tx, checked by value and against the model)
   * - DR-02
     - Read literally, "slope 0" runs the first segment of every chirp on
       Doppler alone. Read as segment 0's slope, the value is in the back
       buffer and the read lands on the boundary.
     - serious
     - The tracker keeps the newest entry 0 and the sequencer broadcasts it
       with ``seg_first``. Each target precomputes ``inc_next_chirp``.
     - bench runs ``phase`` (first-segment tone against the model's increment) and ``workload`` (the ramp figure)
   * - DR-03
     - The trajectory SRAM has no write mask. A low-word write clears the high
       word, and a fetch between the two halves plays a mixed entry.
     - serious
     - The low word is staged and the whole entry is written with the high
       word.
     - bench run ``tables`` (updates straddling the fetch, both ways round)
   * - DR-04
     - Gated flops see no clock edge in reset and keep random state. A
       disabled target keeps adding its last output.
     - serious
     - The clock gate wrapper ORs the synchronized reset into the enable. An
       inactive target adds zero.
     - bench run ``enables``; ``tests/fourstate/run.sh`` (also on the routed
       netlists of run 7); ``tests/gatesim/run.sh``, every bench run from
       random and all-ones starts, where the oscillator's clock gate made
       to miss its reset fails every run (``tests/gatesim/README.md``); the
       operand gate's reset term held at 0 passed every RTL run, and no
       gate-level run was made with it; extra bench runs ``gate_reset``
       of ``tb/partition_gate_tb.sv`` (every partition gate passes one edge
       in each reset cycle) and of ``tb/top_gate_tb.sv`` (every top gate
       passes one edge in each cycle of the top's reset, idle and in
       mid-traffic, on the RTL and on the mutant draw's netlist)
   * - DR-05
     - A ramp tail is fitted to a wild slope, more than 256 segments wrap the
       index, and a fit that ends after the swap lands in the wrong buffer.
     - serious
     - Only complete segments below 256 are fitted, the last slope is held
       through the tail, and each write carries its buffer select.
     - bench runs ``segments`` (tail, exact multiple) and ``long_ramp``
       (257 segments)
   * - DR-06
     - Counted at the accumulator the switch looks short, but the tone path is
       longer than the sample path, so the radar sees more old samples.
     - minor
     - The figure is defined in tx samples, and the sample path is delayed to
       match the tone path.
     - bench run ``workload`` (FIGURE ramp_to_increment_cycles at the ports)
   * - DR-07
     - With the handshake halves reset apart, a reset of one domain repeats
       the last access or invents one.
     - serious
     - One handshake reset from either domain's reset, synchronized in each
       domain. An outstanding access ends with ERROR.
     - bench runs ``core_reset`` and ``bus_reset``, each reset alone after odd
       and even access counts
   * - DR-08
     - A synchronizer on ``hresetn`` loses the first transfer after reset.
     - serious
     - The hclk logic uses ``hresetn`` directly as a synchronous reset.
     - bench run ``bus_reset`` (write and read in the first cycle)
   * - DR-09
     - The profile SRAMs have no reset, so the first chirp plays arbitrary
       slopes, and truncating smoothing keeps a residual forever.
     - serious
     - Valid bits and counts per buffer, slope 0 for an invalid entry,
       smoothing rounds to nearest.
     - bench run ``phase`` (Doppler alone in chirp 0, then a longer ramp);
       ``tests/gatesim/run.sh`` from random and all-ones starts. The
       gate-level runs do not show the valid bits to be needed: with them
       tied high every run still passes, because the count is reloaded at
       each ramp start before a read. No test yet fails without the valid
       bits, which ``tests/gatesim/README.md`` lists.
   * - DR-10
     - Partition M6 straps of 0.064 um break the width, spacing and grid rules.
     - serious
     - Single-track 0.032 um straps on the free tracks of a group.
     - floorplan check; run 7's partition routing (no marker) and signoff's
       routing and drc checks on it (both pass)
   * - DR-11
     - The drop along the thin M6 straps is counted at neither level.
     - serious
     - The partition's IR check is fed at the top's M7 crossings.
     - partition ir check fed at the top's M7 crossings
       (``signoff/egs_partition.feeds.toml``) and ``flow/reports/ir_sum.py``.
       Run 7: VDD drops 1.41% in the partition against its 1.0% share, at a
       trajectory memory. Run 8: with the top's M7 straps every 7.2 um
       instead of 14.4 um, 0.92% (VSS 0.69%), and the partition signs off.
       At the top, signoff's solver puts each partition's current on its M6
       pins along the partition's centre line, so the drop along those pins
       also lands in the top's figure (``runs/second_routing.rst``)
   * - DR-12
     - The locked cell count was read as the estimate.
     - none
     - No change. The locked value is twice the estimate, and
       ``TARGETS_PER_PARTITION`` is still set from the first synthesis.
     - cell counts in the specification
   * - DR-13
     - The ramp starts between samples, but the phase restarts on a whole
       sample. With a ramp period of 90,000.5 samples the delay term's phase
       alternates by S x tau x 0.5 sample between chirps, a false target at
       half the chirp rate.
     - serious
     - The top measures the fraction from the estimates around the marked
       start and broadcasts the first slope times it, and each target adds
       that times its delay to the phase once (DR-20 to DR-22).
     - ``model/test_fractional_start.py``; bench run ``fraction``
   * - DR-14
     - Valid bits alone cannot mark a ramp's tail. After long ramps, a shorter
       ramp reads a stale valid slope from an older ramp in its tail.
     - serious
     - Each buffer keeps its count of complete segments. Boundaries stop at
       that count and the last slope is held.
     - bench runs ``segments`` (long, short and long again) and ``long_ramp``
   * - DR-15
     - A one-cycle gap in ``rx_valid`` compares two samples two periods apart,
       which can declare a false ramp start. Units that count valid samples
       disagree with units that count clocks.
     - serious
     - Every clock is a sample. Estimates spanning a gap are discarded and
       the segments holding them are not fitted.
     - bench run ``gaps`` (gaps in a segment, across a boundary, hiding a
       ramp start)
   * - DR-16
     - The handshake reset asserts asynchronously into synchronously reset
       flops of the running domain, so they can leave reset on different
       edges and fake a request.
     - serious
     - The other domain's reset is synchronized on assertion too, and the
       request and acknowledge toggles have one more stage than the reset.
     - bench runs ``core_reset`` and ``bus_reset``; the crossings check (not
       run yet)
   * - DR-17
     - A target enabled in mid-chirp plays stale entries, and the first chirp
       after reset has no fetched entry.
     - serious
     - The fetch and the increments run whatever the enable. Enables apply
       at chirp start, and a write to the fetched entry updates the copy.
     - bench runs ``enables`` (targets set in mid-chirp) and ``tables``
       (writes to the fetched entry)
   * - DR-18
     - A lone high-word write joins the stale staged low word of another
       entry.
     - serious
     - The stage holds its target, entry and a valid bit. A high word without
       a match ends with ERROR.
     - bench run ``tables``
   * - DR-19
     - Found by the testbench, not by the review. The declared ramp start is
       usually the sample whose estimate spans the radar's reset, so segment
       0's fit came out at -2.1 to 1.0 times the true slope.
     - serious
     - Each fit window starts one sample after its segment, so no fit holds
       the start sample's estimate.
     - ``model/test_model.py`` (fit windows skip the start sample); bench
       runs ``phase`` and ``segments``
   * - DR-20
     - A start whose spanning sample falls by less than the threshold is
       declared one sample late. With a fall of 0.8 cycle per sample, a
       threshold of 0.2 and a ramp period of 1,000.5 samples, every other
       start lies 1.1 samples before its declared sample but would load 0.1
       sample of offset.
     - serious
     - The fraction is measured from the declared sample over 0 to 2
       samples, from the estimates of samples ``n0 - 2`` to ``n0 + 1``, which
       gives the right value for both marks.
     - bench run ``fraction`` (starts declared on time and one sample late,
       periods of x.0, x.25, x.5 and x.75 samples);
       ``model/test_fractional_start.py``
   * - DR-21
     - A fraction predicted from the tracker is sent before the estimate
       that spans the start exists, and at the second chirp after reset or
       the first after a change of ramp period there is no period to
       predict from.
     - serious
     - No prediction. Every chirp takes its fraction from its own start
       after detection, the product is formed on each target's increment
       multiplier, and the offset is added at ``s0 + 17``, 31 cycles from the
       ramp start at the pins.
     - bench run ``fraction`` (first chirps after reset and after a change
       of period); FIGURE ``ramp_to_increment_cycles`` 31
   * - DR-22
     - A target enabled after the first slope's broadcast plays the next
       chirp with stale values.
     - medium
     - The offset is formed whatever the enable, from the broadcast values
       in ungated registers, and enables apply at chirp start.
     - bench run ``fraction`` (a target enabled after the first-slope
       broadcast of a chirp with a fractional start)
   * - DR-23
     - With 0.288 um M6 straps and the same count, the top's VSS drop is
       still about 1.57% against its 1.5% share.
     - serious
     - 0.544 um straps, VDD and VSS side by side, one pair every 2.88 um
       with a band of 15 tracks for the top; the top's M8 and M9 at 10.8 um
       instead of 21.6 um.
     - floorplan check (strap widths, pairs, band share); signoff ``ir`` at
       both levels and ``flow/reports/ir_sum.py`` (run 12)
   * - DR-24
     - The partition was 137.573 um high, so a copy mirrored about the x
       axis with its origin on the 0.064 um pitch has its M6 tracks 0.002 um
       off the top's, and a top wire in a band comes 0.030 um from a
       partition wire beside it.
     - medium
     - The partition is 137.568 um high, 0.032 + 0.064 k um.
     - floorplan check (``m6_height`` and ``m6_band_grid`` in all four
       orientations, which fail on the 137.573 um floorplan); the top's
       routing and drc checks (run 12)
   * - DR-25
     - Found by the testbench (``two_segments``), not by a review. After a
       ramp of exactly two segments of 64 samples or more whose tail after
       the last fit window is 10 samples or less, the sequencer read the
       next chirp's only boundary slope before the tracker wrote it, and
       sent 0.
     - serious
     - With segments of 64 samples or more, the first boundary slope is read
       at position 21, after the latest write. A 32-sample ramp right after
       such a ramp cannot meet the 16-cycle lead, so its first boundary
       slope is free and the model warns.
     - extra bench run ``two_segments`` (tails of 1 to 14 samples, ramps of
       129 samples, a change to 32-sample segments);
       ``model/test_model.py`` (the warning)
   * - DR-26
     - A fresh review of DR-20 to DR-25 as built found that the freeze point
       and the recorded figures no longer described the design: the RTL
       freeze still named f0b6e32, and the outline, a pin and the switch
       latency had changed.
     - medium
     - The specification and the README name the new RTL freeze (12b09a9)
       and say that the netlist freeze comes with the closing run; run 11 is
       recorded.
     - ``runs/third_routing.rst``; the closing run (not yet run)
   * - DR-27
     - On a ramp of about 55 samples the top's copy of the first slope takes
       a slope that reaches the partitions too late for the chirp's own
       increment, and the target adds an offset to a chirp played on
       Doppler alone (a 0.195 cycle phase step in the reviewer's case).
     - minor
     - The offset is free below ``2^k + 64`` samples, where the model
       already warns.
     - specification (Fractional ramp start)
   * - DR-28
     - A start declared one sample late has its first sample at ``n0 - 1``,
       so its offset lands exactly 32 cycles later, while the bench's
       figure counts from ``n0`` and reads 31.
     - minor
     - The specification states 32 cycles for the late case. The bench's
       figure still counts from ``n0``.
     - specification (Fractional ramp start); not measured by the bench
   * - DR-29
     - ``P`` saturates at 2^31 on ramps falling 0.63 cycle per sample in
       fewer than about 450 samples, so their offset is short (11% at 400
       samples).
     - minor
     - The limit is stated. No wider bus.
     - specification (Fractional ramp start); bench run ``fraction`` (the
       saturated case)
   * - DR-30
     - The fraction assumes the radar's phase is continuous at its reset.
       A phase step of 0.05 cycle moves it by 0.08 sample without a flag.
     - minor
     - The assumption and its error are stated.
     - specification (Fractional ramp start)
   * - DR-31
     - The IR estimate said halving the M8 and M9 pitch quarters the M8
       runs' drop, but at the partition's worst point the nearest M9 straps
       stay in place, so only the current per M8 strap halves.
     - minor
     - Estimate corrected to about 0.56% (VDD) and 0.67% (VSS) at the top.
     - specification (Floorplan and power); signoff ``ir`` of run 12
   * - DR-32
     - Over the whole height the top had 712 of the partition's 2,150 M6
       tracks, just under a third, because no band lay below the first and
       above the last strap pair.
     - minor
     - Every track below the first and above the last strap pair is the
       top's: 740 tracks. The floorplan check tests the total too.
     - floorplan check ``m6_band_total`` (fails on run 12's floorplan,
       passes on the new one)
   * - DR-33
     - The hold margins contradicted each other: functional paths got 20 ps
       for effects that apply to shift paths too, which got 8 ps.
     - minor
     - The specification gives the measured reasons: the functional margin
       covers the drift from the tree's estimate to sign-off (16.7 to 8.9 ps
       in run 8), and flat timing showed no penalty in run 10.
     - sign-off and flat timing of run 12
   * - DR-34
     - Stale statements: the one-cycle yield of every chirp's first boundary
       slope (now only with 32-sample segments), the top die height, and
       the serpentine chain order in the integration notes.
     - minor
     - Corrected in the specification and the integration notes.
     - documents
   * - DR-35
     - The memory's gate was an ``ICGx1`` taken off the tree and hung on it
       again with nothing after it. Driving the memory's 25 fF clock pin it
       gave about 205 ps of delay and 430 ps of slew at SS (Liberty lookup),
       over the memory view's 227 ps limit and signoff's clock slew limit,
       and it would have clocked the memory 175 ps after its registers.
     - major
     - A memory's gate is ``ICGx8DC_ASAP7_75t_R`` (about 40 ps and 58 ps of
       slew at SS), hung one buffer above the nearest leaf and kept out of
       the long-leaf split. The project's clock tree check accepts a gate
       whose only sink is a memory.
     - sign-off ``clocks`` and ``electrical``, and ``flow/reports/clock_tree.tcl``,
       on the first routed run of release 1.1
   * - DR-36
     - A gate held open (enable stuck at 1) goes unseen by the bench at seven
       of the eleven new gates: both memories, both read registers, the
       offset and both multiplier stages. Those registers are read only
       under a strobe, or copy an output that changes only after an access.
       The specification claimed every open gate changes checked data.
     - minor
     - The specification now names the four banks where an open gate changes
       data. Such mutants stay listed among the open items, since only power
       shows them and the bench cannot look inside the block.
     - mutants of ``signoff``; the partition's gates by the extra bench
       runs ``gate_loads`` and ``gate_reset``, which count each gate's
       edges (the ``u_partial_gate`` survivor is now caught); the top's
       profile memory, read register, valid bit, register file and fitter
       gates by the same runs of ``tb/top_gate_tb.sv``, which also hold the
       partitions' gates to quiet windows (the top draw's oscillator gate
       survivor is now caught). The register file's gate is held only to a
       range for table and profile accesses
   * - DR-37
     - The specification cited a power measurement record that did not exist
       yet, and the freeze section still named the first release's freeze.
     - minor
     - ``runs/power_measurement.rst`` is committed, and the RTL freeze is
       declared again with the release 1.1 changes.
     - documents
   * - DR-38
     - ``write_through`` reaches its gate through a compare in the table
       port (about five levels), which the specification listed as
       registered. Stage 1 of the multiplier holds 82 bits, not 83.
     - minor
     - Corrected in the specification. The enable is timed as a clock
       gating check like the others.
     - sign-off ``slack``
   * - DR-39
     - Banks that feed each other now sit on different gated subtrees (next
       entry to current entry, increment and offset), so their hold paths
       cross two trees.
     - minor
     - Left to hold repair after the tree, as for the oscillator gates.
     - hold census in the tree stage's log and sign-off ``slack`` (hold) of
       the first routed run of release 1.1
   * - DR-40
     - The 47 M6 tracks below the first and above the last strap pair were
       read as neither blocked in the partition nor open in its abstract,
       which would leave the top 690 of 2,117 tracks, under a third.
     - none
     - Not a fault: the floorplan makes both edge ranges bands of the top,
       with a blockage in the partition, and the abstract leaves every band
       open. The specification now says so.
     - floorplan check ``m6_band_total``; run 26's floorplan log (48 bands,
       737 of 2,117 tracks) and abstract log (737 tracks in the top's bands)
   * - DR-41
     - The spine is 2,903 M6 pitches high, an odd number, so its centre line
       and the centred strap pair lie half a pitch off the M6 tracks. With a
       channel of exactly 11.92 um the mirrored copies' M5 pins could sit
       0.002 um off the top's M5 tracks.
     - minor
     - The strap position is stated. Neither showed as a fault when run 26
       was routed.
     - signoff ``routing`` and ``drc`` of the top in run 26 (no router
       marker at the spine or the pins)
   * - DR-42
     - The outline table carried an older netlist's areas and cell counts,
       a single core margin, and the spine height rounded off the M6 grid.
       The IR percentages named no reference, the port skew limit and the
       ECO's limits (5 um moves, 3% of instances, SLVT 28%) were not given,
       and the top's signal layers read M1 to M7.
     - minor
     - Corrected in the specification from the frozen netlist's synthesis
       report and run 26's floorplan.
     - documents
   * - DR-43
     - The feed points are ``u_partition0``'s, and the MY and R180 copies
       sit at another offset in the M7 pitch, so their feed points differ.
     - minor
     - ``flow/lib/partition_feeds.tcl`` writes any copy's points. The MX
       copy has exactly ``u_partition0``'s, and the MY and R180 copies one
       set 0.424 um east. Their IR drop was measured, and the committed set
       stays ``u_partition0``'s.
     - ``runs/partition_outline.rst`` (Feed points of every copy): signoff
       ``ir`` on run 26's partition with the MY set, 0.272% against 0.273%
   * - DR-44
     - A crossing of an M7 strap over an M6 pin is not proof of a via, so
       the feed set could count a point that the grid left unconnected. The
       match check compares crossings, not vias.
     - minor
     - The vias were counted: every feed point has one, and three more rows
       of vias that the set leaves out make the check pessimistic.
     - ``runs/partition_outline.rst`` (988 vias a net over ``u_partition0``
       in run 26); ``build/egs_top/feeds.check`` for the crossings
   * - DR-45
     - A rule by structure alone cannot bound a port register's clock
       arrival: in run 26's partition the ungated scan flops sit -0.9 to
       +50.8 ps from the mean at SS against a 52.08 ps limit, and a split
       leaf or an isolated sink's branch at the top adds 30 to 120 ps. A
       chain's first flop is a port register too where ``scan_in[k]`` drives
       it, and the rule left it out.
     - major
     - The structural rule chooses the ends at the stitch. A choice by
       clock arrival after the tree, for first and last flops, is written
       and tried separately (``runs/scan_chain_ends.rst``).
     - ``runs/scan_chain_ends.rst``; signoff ``clocks`` (port skew) of each
       routed run
   * - DR-46
     - The top's ``scan_in[k]`` of each clk_core chain is captured inside
       ``u_partition0``, and shifts between partitions cross the top on a
       plain wire, so their hold rests on the partitions' views.
     - minor
     - No change to the chains. Flat timing times these paths from the
       netlists in scan shift, and the views' error is measured on
       ``scan_in``.
     - flat timing in scan shift (``flow/checks/run.sh``); the views'
       error table
   * - DR-47
     - A rule that keys on the synchronizer wrapper misses the handshake's
       third stage and the plain stages after a reset synchronizer, and a
       first stage inside a chain drives the next flop's scan input.
     - minor
     - A stage is any flop whose D comes, through buffers, inverters and at
       most one logic cell, from a flop of another clock, a reset
       synchronizer or another stage (173 flops at the top). Sign-off holds
       ``scan_en`` at 0 for crossings.
     - ``runs/scan_chain_ends.rst``; signoff ``crossings``
   * - DR-48
     - The 25 ps hold allowance at the partitions' clock pins is to be
       judged against every data input at FF and SS and in both modes, and
       the views' output arcs, still at zero clock transition, make setup at
       the top's capturing registers optimistic, which no clock pin
       allowance covers.
     - major
     - The views' error is measured for inputs and for the top's ports, and
       the allowance is set from it (``runs/view_arcs.rst``). Output arcs
       tabled by clock transition raised the error on ``scan_in`` hold in
       the earlier trial (``runs/partition_views.rst``), so outputs are
       measured, and flat timing remains the check of paths across the
       boundary.
     - ``runs/view_arcs.rst``; flat timing in both modes
   * - DR-49
     - The 60 ps clock slew limit was quoted beside SS transitions of 96 to
       139 ps at the partitions' clock pins.
     - minor
     - signoff holds clock slew at TT at the registers' clock pins, and the
       pins of a partition copy are a macro's. Stated in the specification.
     - signoff ``clocks`` at both levels
   * - DR-50
     - The router's checker might skip the rule that the router skipped if
       it ran with the held nets still special, and it reports markers that
       the base's routing already had.
     - minor
     - The checker runs in a session of its own on the round's database
       with every net back in place, and a marker counts against the held
       route when it names a routed net or lies within 1 um of a changed
       cell. On run 26's top round it found the corner spacing marker among
       477 markers already in the base.
     - ``runs/eco_rounds.rst``
   * - DR-51
     - The tree balance bounds the top's mean arrival only from above (no
       later than the partitions' latest register), so a top 100 ps early
       would still pass it and eat hold margin from the partitions to the
       top.
     - minor
     - No change. The port budgets and signoff's port skew check bound each
       port register on both sides at every corner, and flat timing times
       the paths between levels.
     - signoff ``clocks`` and flat timing of each routed run
   * - DR-52
     - An ``hresetn`` low for one hclk edge resets the hclk side of the bus
       handshake while the clk_core side still holds its old acknowledge, which
       takes two to three clk_core cycles to clear and two hclk edges to come
       back. ``acknowledge_synced`` reloads the stale value, so after an odd
       access count the first access after the reset is acknowledged at once
       with the last access's data, and every access of a burst behind it
       slips by one. The clk_core side can also take a new address before it
       has taken the last access.
     - serious
     - After either reset the hclk side waits seven hclk cycles
       (``settle_count``) before it toggles the request or trusts the
       acknowledge; an access that starts meanwhile waits in ``pending``
       (specification, Clocks and resets).
     - bench run ``short_bus_reset`` (extra run of ``egs_tb``)
   * - DR-53
     - A table write that commits in the last cycles before ``chirp_start``
       reaches the partition reloads the next entry after the chirp job has
       launched. The chirp takes the new entry's RCS, Doppler and delay with
       the old entry's first-segment increment. After a ramp of four or five
       samples the same mix shows without a write.
     - serious
     - A chirp takes ``chirp_entry``, the entry its ``inc_next_chirp`` was
       formed from; a chirp job whose fetched copy changes before its result
       lands is dropped (specification, Increments).
     - bench run ``late_table_write`` (extra run of ``egs_tb``)
   * - DR-54
     - The last fit of a ramp of ``mN + 1`` samples lands up to 20 cycles
       after the next start. When the next ramp is shorter than that, the
       write lands after the second start, which has made its buffer the back
       buffer again and cleared its valid bits, and it sets the valid bit
       again: the stale slope is broadcast at that boundary in the chirp after,
       and smoothed into later profiles.
     - minor
     - A pending write is dropped whole (memory, valid bit, first-segment
       slope) once its buffer has been cleared by the second ramp start after
       its own ramp (specification, Ramp profile and tracking).
     - bench run ``late_profile_write`` (extra run of ``egs_tb``)
