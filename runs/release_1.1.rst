Release 1.1
===========

Release 1.1 is the power recovery of both revisions (the clock gates and
the shorter clock tree of ``runs/power_recovery.rst``) with the hand-off
fixes H1 to H3. This record carries the three runs after run 18: run 19,
which built the top on the frozen RTL and found three faults of the flow;
run 20, the development run on the fixed flow that recorded the figures
in ``runs/signoff.csv``; and run 21, the release run.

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
  and hold with the same tree settings on 5f53e3c); IR 0.565%; cell area
  5,691 um2.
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
