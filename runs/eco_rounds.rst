1.0 GHz ECO rounds
==================

The 1.0 GHz revision takes clk_core from 1041.6 ps to 1000 ps by a timing
ECO on each level's routed database. ``make eco-partition`` runs the rounds
of ``eco/egs_partition.tcl`` on the partition, ``make eco-partition-views``
writes its LEF and Liberty views from the result, and ``make eco-top`` runs
``eco/egs_top.tcl`` on the top against those views. All of it lands in
``ECO_OUT`` (default ``build/eco``), with one folder for each round under
``LEVEL/rounds/``.

A round does the following, in one OpenROAD session on 8 threads:

- reads the database, SS and FF Liberty with the memories' and the
  partition's views, the parasitics of the previous round (the first round
  takes the base revision's ``6_final.spef``) and the functional SDC with
  clk_core at 1000 ps;
- marks clock tree cells dont_touch, so that the tree keeps its cells,
  places and sinks, and bars every sequential master from repair, so that
  registers keep their cells but may take hold buffers at their pins (a
  dont_touch on the registers stopped hold repair with ``RSZ-3009``, below);
- repairs setup at SS with ``scan_en`` held at 0, Vt swaps first, then
  sizing, pin swaps and buffering, to a margin of 10 ps;
- repairs hold at FF with ``scan_en`` free, as the flow does, to 5 ps;
- legalizes with every cell of unchanged place and footprint locked, and
  each axis bounded to 3 um and 2 um, so no move exceeds 5 um. If a grown
  cell finds no room, unchanged cells within that reach of a changed cell
  are freed as well and the placement is repeated;
- logs every added, removed, resized, swapped, rewired or moved instance
  with its move in ``touched.tsv``;
- routes the changed nets again (incremental global route, then detailed
  route of the nets without wires while every other net is held, below),
  unless the only changes are Vt swaps in place, checks a held route with
  the router's checker (last section), then places fill and joins the
  supplies;
- writes ``6_final.odb``, ``.def``, ``.v``, ``.sdc``, and ``.spef``
  from a fresh extraction, and reports timing again on that extraction.

Rounds stop at the first one that closes setup and hold at both corners,
or after ``ECO_ROUNDS`` (3). The last round's database is streamed by the
flow's own GDS step.

Trial on a baseline rebuild
---------------------------

The rounds that count run later, on the closing run's databases. This
trial ran on a copy of a rebuild of the design as committed before the
flow's 45 ps setup margin was introduced (setup repaired to 10 ps at
1041.6 ps), to check the scripts. Only the partition was available: that
rebuild stopped at the partition's sign-off, so it has no routed top.

``make eco-partition eco-partition-views`` with ``ECO_BASE`` set to the
copy ran one round. Nothing fails at 1000 ps on this database, so the round
changed nothing and kept the routing.

.. list-table::
   :header-rows: 1

   * - figure (1000 ps)
     - before
     - after
   * - setup slack, SS
     - +22.9 ps
     - +22.9 ps
   * - TNS, SS
     - 0
     - 0
   * - failing endpoints, SS
     - 0
     - 0
   * - hold slack, FF / SS
     - +9.6 / +28.3 ps
     - +9.6 / +28.3 ps
   * - instances touched
     -
     - 0 of 56,538
   * - SLVT share of cells
     - 0.34%
     - 0.34%
   * - run time
     -
     - 4.6 min, 8.4 min with the GDS and views

The worst five setup paths at SS, the same before and after::

  scan_out[2] (output)                                  22.9 (MET)
  table_address_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)     27.3 (MET)
  table_address_q[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)     31.7 (MET)
  chirp_index_q[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)       37.1 (MET)
  table_address_q[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)     45.9 (MET)

All five are port paths, whose budgets are two thirds of the period, so
their slack falls by only 13.9 ps from 1041.6 ps. The worst path between
registers has 56.1 ps.

``signoff run signoff/egs_partition_eco.toml --only timing,frozen`` on the
result passed all 9 checks (``setup_slack_ns=0.023022``,
``hold_slack_ns=0.008866``, ``period_ns=1``). The base revision's own
sign-off of this rebuild gave +36.9 ps on the same path at 1041.6 ps, which
is +23.0 ps at 1000 ps, so the round's timing agrees with sign-off's on
setup. On hold the round reads 0.7 ps more than sign-off.

An earlier version of the round ran the detailed router even when nothing
had changed. That took 48 minutes on this block, about 40 of them in the
router (47 markers after its first two passes, none after the third), and
moved setup slack by 0.4 ps. The round now leaves the wires as they are when only Vt
swaps in place, or nothing, changed.

The views: the three Liberty views were written. The LEF view failed with
``no M6 track of the partition's grid lies inside its bands``, because the
present ``flow/lib/write_views.tcl`` expects the M6 bands of the present
floorplan, which the rebuilt database predates. The top's round has not run.

Stress round on the same database
---------------------------------

To give the round endpoints to repair, we ran ``eco/egs_partition.tcl``
once more on the same copy, with the functional SDC's setup uncertainty
raised from 30 to 110 ps (a scratch copy, not in the repository), which
removes 80 ps from every path.

.. list-table::
   :header-rows: 1

   * - figure (1000 ps, 110 ps uncertainty)
     - before
     - after
   * - setup slack, SS
     - -57.1 ps
     - -14.3 ps
   * - TNS, SS
     - -930.6 ps
     - -14.3 ps
   * - failing endpoints, SS
     - 54
     - 1
   * - hold slack, FF / SS
     - +9.6 / +28.3 ps
     - +10.5 / +28.8 ps
   * - instances touched
     -
     - 150 of 56,538 (0.27%)
   * - largest move
     -
     - 3.618 um
   * - SLVT share of cells
     - 0.34%
     - 0.56%
   * - run time
     -
     - 41.4 min, 30.7 of them in detailed routing

Worst five setup paths at SS before::

  scan_out[2] (output)                                 -57.1 (VIOLATED)
  table_address_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)    -52.7 (VIOLATED)
  table_address_q[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)    -48.3 (VIOLATED)
  chirp_index_q[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)      -42.9 (VIOLATED)
  table_address_q[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)    -34.1 (VIOLATED)

and after::

  scan_out[2] (output)                                 -14.3 (VIOLATED)
  seg_slope_q[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)         4.7 (MET)
  seg_first_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)             9.2 (MET)
  seg_slope_q[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)         9.2 (MET)
  seg_slope_q[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)         9.5 (MET)

The repair made 155 changes of cell (129 Vt swaps, 26 larger drives) on
127 cells and left ``scan_out[2]`` short: its path starts at a register,
which the round does not size, and runs through four buffers to the port. Legalization with only the grown cells free failed on
``input35``, ``hold8471`` and ``hold8489``, a port buffer and two hold
buffers in the crowded corner by the scan ports, so the round freed 1,146
neighbours and placed again. Of the 150 instances touched, 113 are Vt swaps,
14 are resized and 23 only moved; 41 moved in all. The detailed router's
markers went from 332 to 73, 60 and 0. Of the 86 nets routed again, 47 had
no wires left by the time the round came to remove them.

``signoff run signoff/egs_partition_eco.toml --only frozen,equiv``, with
``results`` set to this round's folder, passed both checks: the six kept
items of ``[frozen]`` (logic, ports, pins, pin_order, outline, clock_tree)
and all six items of equiv, with ``cells_resized=127``, ``cells_moved=41``
and ``nets_rerouted=271``. The router moved more nets than the 86 that the
round sent to it. Its timing group, which reads the committed uncertainty
of 30 ps, passed with ``setup_slack_ns=0.065562`` and
``hold_slack_ns=0.010747``, against +23.0 ps and +8.9 ps on the unchanged
database.

The in-session estimate after repair (-14.2 ps) and the figure from the
fresh extraction (-14.3 ps) agree. The round ended open, so a second round
would follow under make; it would end the same way, since the last path
needs a larger register. An earlier version of the round, which left Vt
swapped cells free in the first placement, touched 133 instances, 55 of
them moved (up to 4.374 um), and took 48.8 minutes.

Own checks on bad inputs
------------------------

Each of the ECO's own checks was run once on a bad input and failed. The
disturbance comparison ran on listings that ``eco/checks/instances.tcl``
wrote from the databases, as ``eco/checks/disturbance.sh`` does.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - outcome
   * - ``eco/checks/disturbance.py``
     - a copy of the trial's database with one cell moved 6 um, the move logged
     - ``eco_disturbance: FAIL 1 moves over 5 um, largest _50702_ 6.000 um``
   * - ``eco/checks/disturbance.py``
     - a copy with 2,262 RVT cells (4.0%) swapped to SLVT, each logged
     - ``eco_disturbance: FAIL 2262 instances touched, 4.00% of 56538``
   * - ``eco/checks/disturbance.py``
     - the stress round's database with one line (``input35``) cut from its log
     - ``eco_disturbance: FAIL 1 touched instances missing from the log, first ['input35']``
   * - ``flow/reports/vt_share.tcl`` on the ECO database
     - a copy with every RVT cell swapped to SLVT
     - ``vt_share: FAIL SLVT 76.53% of cells, limit 28%``
   * - ``eco/checks/design_copy.py``
     - ``designs/egs_partition_eco.json`` after the base file's bench runs changed
     - ``design_copy: FAIL designs/egs_partition_eco.json differs from designs/egs_partition.json with clk_core at 1.0 ns in: bench``
   * - ``flow/lib/flat_timing.tcl`` in the ECO's constraints
     - no ECO sign-off runs yet
     - ``flat_timing func slow: FAIL, no file .../signoff/egs_top_eco/layout/final.v``
   * - ``flow/reports/ir_sum.py`` on the ECO sign-off runs
     - no ECO sign-off runs yet
     - ``ir_sum: FAIL no IR run for egs_partition: .../signoff/egs_partition_eco/ir is missing``

On the stress round's database, with its full log, the disturbance check
found the same 150 instances in the comparison of the two databases as in
the log, with the same largest move, and passed. The flat timing and IR
checks have failed only on missing inputs so far, not on a figure.

Not run
-------

- No round on the closing run's databases, and no round on a top, so
  ``eco/egs_top.tcl`` has not run at all.
- ``make eco-signoff`` and ``make eco-checks`` as a whole: they need the
  top's round. Sign-off of the ECO partition ran only its timing, frozen
  and equiv checks, none of its function, layout or deck checks.
- The LEF view of the ECO partition (see above), and so no ECO GDS of a
  top.
- Flat timing at 1000 ps and the summed IR drop, beyond their failures on
  missing inputs.

Trials on run 14's databases
----------------------------

Run 14's partition (frozen RTL, ``third_routing.rst``) and its top, built
afterwards in the same checkout (``fourth_routing.rst``), were the first
databases of the frozen RTL. Neither is the closing run's; the rounds ran
to try the scripts on them.

Partition, ``make eco-partition-views`` with ``ECO_BASE`` at run 14's build:
the first try stopped in hold repair with ``RSZ-3009`` (``insert_buffer
failed on drvr_pin 'scan_in[3]'``, after ``RSZ-3015 insertBufferBeforeLoads:
no loads specified``): the path's only load was a register, and the round
had set every register dont_touch. With the registers kept by
``set_dont_use`` on their masters instead, one round closed:

.. list-table::
   :header-rows: 1

   * - figure (1000 ps)
     - before
     - after
   * - setup slack, SS
     - +31.4 ps
     - +31.8 ps
   * - TNS, SS
     - 0
     - 0
   * - hold slack, FF / SS
     - -2.6 / -10.9 ps
     - +5.9 / +14.7 ps
   * - instances touched
     -
     - 1 of 54,295 (one hold buffer on ``scan_in[3]``'s path)
   * - SLVT
     - 0.36%
     - 0.36%

The round took 43.6 minutes, most of it in the detailed router on the whole
partition for two changed nets. Its views were written.

Top, one round of ``eco/egs_top.tcl`` run by hand on run 14's top with those
views (``make eco-top`` would have redone the partition's round, since the
partition's flow SDC had changed since): before, setup -30.9 ps at SS with
4 failing endpoints, all ``rst_core_n``'s 1000 ps bound to its two reset
synchronizers, which the repair could not buffer (``RSZ-0075
makeBufferedNet failed``); after, -29.7 ps and the same 4 endpoints, hold
+7.0 ps at FF; 1 instance touched (a hold buffer) of 45,443; the round ends
"open". That bound is the same at either period, and run 14's top misses it
at 960 MHz too; the top's floorplan and tree now meet it
(``fourth_routing.rst``). The trial shows the top's round runs to the end
of its reroute on a routed top.

Run 15: the closing run's databases
-----------------------------------

Run 15 (``fourth_routing.rst``) closed the base revision's partition
(SIGNOFF PASS). Its ``make -j2 -k signoff`` started the partition's round
in one of its two job slots before the top's flow; the round was stopped so
that the top's flow had the slot, and ``make eco-partition-views`` was run
again by hand in the same checkout and build folder.

Partition, one round, closed:

.. list-table::
   :header-rows: 1

   * - figure (1000 ps)
     - before
     - after
   * - setup slack, SS
     - +33.8 ps
     - +33.8 ps
   * - TNS, SS
     - 0
     - 0
   * - hold slack, FF / SS
     - +4.0 / +14.5 ps
     - +6.7 / +18.9 ps
   * - instances touched
     -
     - 1 of 54,292: one hold buffer (``hold6293``, BUFx2), no move
   * - SLVT (``flow/reports/vt_share.tcl``)
     - the base revision's figure (run 15's own checks)
     - 0.41% of cells

The worst five setup paths at SS, the same before and after (the
partition's inputs, each with a third of the period)::

    table_write_q$_DFF_P_/D        1194.6 1160.8   33.8 (MET)
    table_address_q[0]$_DFF_P_/D   1196.7 1159.8   36.9 (MET)
    table_wdata_q[28]$_DFF_P_/D    1194.3 1157.2   37.1 (MET)
    seg_slope_q[24]$_DFF_P_/D      1198.8 1160.6   38.3 (MET)
    table_address_q[4]$_DFF_P_/D   1197.2 1158.7   38.5 (MET)

The round took 48.0 minutes, its detailed route of two nets most of it.

``signoff run signoff/egs_partition_eco.toml`` on the result (run by hand
with the arguments of ``eco/eco.mk``, ``-D eco=build/eco -D
base=build/egs_partition/results/asap7/egs_partition/base``): **SIGNOFF
PASS**, 29 checks passed (antenna, rebuilt, levels, faults and record not
applicable). ``frozen`` found 0 changes in logic, ports, pins, pin order,
outline and clock tree, and ``equiv`` proved all 78 outputs and 4,464
registers equal to the synthesised netlist. At 1000 ps: setup +34.9 ps at
SS (``table_write`` to ``table_write_q``), hold +6.7 ps at FF, IR 0.388%
(2.717 mV), power 37.71 mW at TT, mutants 27 of 30.

Top, one round (``make eco-top ECO_ROUNDS=1`` by hand, at ``nice 19``
beside the base revision's sign-off), on the run 15 partition's ECO views,
closed:

.. list-table::
   :header-rows: 1

   * - figure (1000 ps)
     - before
     - after
   * - setup slack, SS
     - +25.9 ps
     - +25.9 ps
   * - TNS, SS
     - 0
     - 0
   * - hold slack, FF / SS
     - +2.8 / +24.8 ps
     - +6.2 / +25.1 ps
   * - instances touched
     -
     - 4 of 45,304: four hold buffers, no move
   * - SLVT
     -
     - 2.50% of cells

The round took 59.5 minutes. Its sign-off run
(``signoff/egs_top_eco.toml``) and the ECO's own checks were not run on run
15's top, whose base revision failed ``clocks``; run 16 (below) rebuilt the
top.

Run 16: both revisions signed off
---------------------------------

Run 16 (``fifth_routing.rst``) is ``make -j2 -k signoff`` on commit
6d2107d, in a copy of run 15's build folder. The partition's inputs had not
changed, so its round is run 15's (above) and was not run again; its views
and its sign-off run were made by this make. The top was rebuilt from its
tree stage, so its round ran on run 16's top, on the run 15 partition's ECO
views, in make's second job slot beside the base top's sign-off run.

``signoff run signoff/egs_partition_eco.toml`` (02:54 to 03:20 UTC):
**SIGNOFF PASS**, 29 checks passed, with the figures of run 15's run above
(setup +34.9 ps, hold +6.7 ps, IR 0.388%, ``frozen`` 0 changes, ``equiv``
passing).

Top, one round, closed (03:41 to 04:26 UTC, 44.5 minutes):

.. list-table::
   :header-rows: 1

   * - figure (1000 ps)
     - before
     - after
   * - setup slack, SS
     - +22.7 ps
     - +22.7 ps
   * - TNS, SS
     - 0
     - 0
   * - hold slack, FF / SS
     - +3.1 / +24.7 ps
     - +6.3 / +24.7 ps
   * - instances touched
     -
     - 2 of 45,304: two hold buffers (``hold7708``, ``hold7709``, BUFx2), no
       move; 4 nets routed again
   * - SLVT
     - 2.50% of cells
     - 2.50% of cells

The worst five setup paths at SS, the same before and after (the echo
mixer's products; the ``rst_core_n`` bound's paths lie in their own path
group, at +87.7 ps and more)::

    u_echo_mixer/sample_q[5] -> u_echo_mixer/q_sine[19]      +22.7 ps
    u_echo_mixer/sample_q[5] -> u_echo_mixer/q_sine[18]      +22.9 ps
    u_echo_mixer/i_sine[17]  -> u_echo_mixer/partial_q[13]   +25.4 ps
    u_echo_mixer/sample_q[8] -> u_echo_mixer/q_cosine[59]    +26.2 ps
    u_echo_mixer/sample_q[5] -> u_echo_mixer/q_cosine[54]    +26.8 ps

``signoff run signoff/egs_top_eco.toml`` (04:27 to 05:41 UTC):
**SIGNOFF PASS**, 30 checks passed (antenna, rebuilt, faults and record not
applicable). ``frozen`` found 0 changes in logic, ports, pins, pin order,
outline and clock tree; ``equiv`` proved all 63 outputs, 3,903 registers'
next states, clocks and resets, and 502 macro inputs equal to the
synthesised netlist.

.. list-table::
   :header-rows: 1

   * - figure (1000 ps)
     - ECO top, run 16
   * - setup slack, func SS
     - +22.7 ps (``u_echo_mixer/sample_q[5]`` to ``q_sine[19]``)
   * - hold slack, FF
     - +6.3 ps (``u_ramp_tracker/entry_valid[1][112]`` to ``entry_valid[0][51]``)
   * - clock slew, TT
     - 42.0 ps worst, 0 of 3,903 pins over 60 ps
   * - IR drop, VDD / VSS
     - 0.469% / 0.502% (3.51 mV at ``u_profile_ram0``)
   * - power, TT
     - 174.4 mW
   * - cells
     - 45,300 placed (2 added, 0 removed, resized or moved), 35 nets rerouted
   * - drc
     - 0 violations

The ECO's own checks (``eco/checks/run.sh``, 05:41 to 05:58 UTC), all
passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design copies
     - each ECO ``design.json`` is the base one with clk_core at 1.0 ns
   * - instances touched, moves
     - partition 1, top 2 (0.00%, limit 3%); largest move 0 um (limit 5 um)
   * - SLVT share
     - partition 0.41%, top 2.50% (limit 28%)
   * - flat timing at 1000 ps, func
     - SS: setup +22.7 ps, hold +17.3 ps; FF: setup +220.0 ps, hold +3.3 ps
   * - flat timing at 1000 ps, scan_shift
     - SS: hold +24.7 ps; FF: hold +6.3 ps
   * - two-level IR sum against 2.5%
     - VDD 0.377% + 0.469% = 0.846%, VSS 0.388% + 0.502% = 0.890%

Run 17: release 1.0
-------------------

Run 17 (``release_1.0.rst``) is ``make -j2 -k signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit dc4f275, in an empty
build folder, so both rounds ran again on freshly built databases. Each
closed in one round with the figures of runs 15 and 16: the partition's
added ``hold6293`` (hold +4.0 to +6.7 ps at FF, setup +33.8 ps unchanged,
1 of 54,292 instances, 19.9 minutes), the top's added ``hold7708`` and
``hold7709`` (hold +3.1 to +6.3 ps at FF, setup +22.7 ps unchanged, 2 of
45,304, 18.3 minutes); no move, SLVT 0.41% and 2.50%. Both ECO sign-off runs
passed with ``--release`` (30 and 31 checks, ``frozen``, ``equiv`` and
``record`` among them), and the ECO's own checks passed with run 16's
figures.

Routing only the changed nets
-----------------------------

Every round so far spent most of its time in the detailed router, on the
whole block, for two to four changed nets. ``detailed_route`` has no option
that names nets (``help detailed_route`` lists ``-droute_end_iter``,
``-repair_pdn_vias``, ``-no_pin_access`` and options for debugging, and
``set_nets_to_route`` belongs to the global router). It keeps the wires it
reads, but it runs pin access on every instance, assigns tracks on every
guide, makes its first passes over the whole die and rips up any net near a
marker. On the partition below, with one hold buffer and two nets without
wires, the full route took four passes::

  [INFO DRT-0157] Number of guides:     454076
  [INFO DRT-0195] Start 0th optimization iteration.
  [INFO DRT-0199]   Number of violations = 67.
  [INFO DRT-0267] cpu time = 00:35:37, elapsed time = 00:09:16, memory = 16332.96 (MB), peak = 17228.08 (MB)
  [INFO DRT-0195] Start 1st optimization iteration.
  [INFO DRT-0199]   Number of violations = 67.
  [INFO DRT-0267] cpu time = 00:39:07, elapsed time = 00:10:18, memory = 16568.24 (MB), peak = 17452.64 (MB)
  [INFO DRT-0195] Start 2nd optimization iteration.
  [INFO DRT-0199]   Number of violations = 67.
  [INFO DRT-0195] Start 3rd guides tiles iteration.
  [INFO DRT-0199]   Number of violations = 0.

It also changed the routing of 32 nets, 20 of them clock nets (``clk_core``,
``clk_core_regs``, the oscillator clocks and their root nets).

The round now holds every net that keeps its wires while the router runs.
Each held net's shapes are copied to special wiring of the same net, and its
guides, its pins and any dont_touch flag on it or on its cells are set
aside. The router then sees only the nets without wires and keeps clear of
the held wiring. Afterwards the special wiring is removed and the wire,
pins, guides and flags are put back. We met four problems on the way:

- With the held nets' pins left connected, the router crashed while writing
  access points (signal 11 in ``drt::io::Writer::updateDbAccessPoints``).
- With their guides left in place, it stopped with ``[ERROR DRT-0218] Guide
  is not connected to design``.
- The first try on the partition stopped with ``[ERROR ODB-0370] Attempt to
  disconnect term A of dont_touch instance clkbuf_leaf_55_...``, since the
  round sets the clock tree dont_touch. The flag is now lifted for the run.
- The router does not check corner spacing against the held wiring, and
  its state is stale once the wiring is released. In six held routes on the
  flow's gcd example, one left a ``Corner Spacing`` marker on M3 against a
  held net, which a fresh ``drt::check_drc`` found and the router had not
  counted. A second ``detailed_route`` in the same session stopped with
  ``DRT-0218``.

The last item means a held route cannot be repaired in its own session. A
held route with violations stops the round with ``FLW-0035``, and
``eco/eco.mk`` then runs the round again with ``ECO_ROUTE=full``, which
routes the whole block as before, and keeps the first attempt's log as
``round_held.log``. A marker that the router did not count, as on gcd, is
left to signoff's ``routing`` check, which runs the router's checker afresh
on the whole block. The trials below used a small script of the router's
checker over the changed areas as well; it is not part of the flow, since
that check is signoff's.

Trial on a baseline rebuild of release 1.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both routes ran on copies of a baseline rebuild's databases (commit
d5274a4, the same partition as run 17's: hold +4.0 ps at FF before the
round), with ``make eco-partition eco-top ECO_CORES=4``, so on 4 threads.
The full route on the partition is the fallback that followed the
``ODB-0370`` stop above. The full route on the top is the same round run by
hand with ``ECO_ROUTE=full`` on the same inputs. Both made the same changes
as runs 15 to 17: ``hold6293`` in the partition, ``hold7708`` and
``hold7709`` at the top. The rebuild's own partition round was stopped by
the kernel's out-of-memory killer in its second pass, so it gives no
figures.

.. list-table:: Partition, one round
   :header-rows: 1

   * - figure (1000 ps)
     - full route
     - held route
   * - detailed route
     - 24.8 min (pin access 3.1 min, passes 9.3, 10.3, 1.1 and 0.7 min)
     - 0.5 min, holding and release included
   * - round
     - 26.9 min
     - 2.9 min (and 6 s for the trial's own checker run)
   * - router's markers by pass
     - 67, 67, 67, 0
     - 0
   * - router's peak memory
     - 18.1 GB
     - 5.0 GB
   * - nets whose routing differs from the base (DEF)
     - 32
     - 2 (``net6292``, ``seg_slope[6]``)
   * - setup slack SS, round / sign-off
     - +33.8 / +34.9 ps
     - +33.8 / +35.3 ps
   * - hold slack FF, round / sign-off
     - +6.7 / +6.7 ps
     - +6.4 / +6.4 ps
   * - sign-off ``frozen``
     - pass, ``nets_rerouted=33``
     - pass, ``nets_rerouted=2``
   * - sign-off ``routing``
     - pass: 0 violations, 0 opens, 0 shorts
     - pass: 0 violations, 0 opens, 0 shorts

.. list-table:: Top, one round, on the held partition's views
   :header-rows: 1

   * - figure (1000 ps)
     - full route
     - held route
   * - detailed route
     - 30.3 min (pin access 3.7 min, passes 12.6, 11.0, 0.8 and 1.8 min)
     - 0.6 min, holding and release included
   * - round
     - 32.9 min
     - 2.5 min (and 10 s for the trial's own checker run)
   * - router's markers by pass
     - 60, 59, 59, 0
     - 5, 0
   * - router's peak memory
     - 14.7 GB
     - 5.5 GB
   * - nets whose routing differs from the base (DEF)
     - 34, 16 of them clock nets
     - 4 (``net7702``, ``net7703``, ``u_echo_mixer/_00255_``, ``u_sum_combiner/_0041_``)
   * - setup slack SS, round / sign-off
     - +22.7 / +22.7 ps
     - +22.7 / +22.7 ps
   * - hold slack FF, round / sign-off
     - +6.3 / +6.3 ps
     - +5.8 / +5.8 ps
   * - sign-off ``frozen``
     - pass, ``nets_rerouted=35``
     - pass, ``nets_rerouted=4``
   * - sign-off ``routing``
     - pass: 0 violations, 0 opens, 0 shorts
     - pass: 0 violations, 0 opens, 0 shorts

Sign-off ran ``--only frozen,routing,timing`` on each result, and all ten
checks passed on all four. At both levels the worst hold path is the same
with either route (``g_target[3].u_target_channel.next_entry[12]`` in the
partition, ``u_ramp_tracker/write_data[18]`` to
``u_slope_fitter/segment_smooth[2]`` at the top). The held route gives 0.3
and 0.5 ps less on it, because the full route also rerouted clock nets and
moved the capture clock 0.4 to 0.5 ps earlier, while the held route leaves
every clock wire as the base has it. The full round on 8 threads took 19.9
and 18.3 minutes in run 17, so a held round with its check takes about a
seventh of that.

The partition's views and both GDS files were made by the same make
commands. Not run: a held round with sized or moved cells (the stress
round's kind), so the check's areas around changed cells were only tried on
added ones; the other sign-off checks and the ECO's own checks (``make
eco-signoff``, ``make eco-checks``); and the fallback after a failing
check, whose check failed only on the gcd example. The fallback after a
failing held round did run (the ``ODB-0370`` stop). The figures were taken
beside other jobs on the same machine, so the times are rough.

Release 1.1: a round with nothing to change
-------------------------------------------

Run 19 (``make -j2 -k signoff`` on the build of the release 1.1 RTL, the
top as first rebuilt on 26d9732) stopped in the top's first ECO round, in
both the held and the full route::

  round 1 touched 0 of 44160 instances (0.00%): added 0 removed 0 resized 0 swapped 0 rewired 0 moved 0
  0 nets to route again, 0 of them still with wires
  Error: egs_top.tcl, 21 the design has unrouted nets

The top met 1000 ps at both corners on the round's own timer, so the round
changed nothing and skipped the detailed route, yet six nets of
``u_ramp_detector`` had lost their wires: the repair had tried a buffer on
``u_ramp_detector/_2382_/Y`` (``RSZ-0075 makeBufferedNet failed``) and taken
it back, and the nets that it had rebuilt came back without wires. The base
database itself was routed (``design_is_routed`` 1, no multi-pin net
without wires).

``eco/round.tcl`` now routes every signal net of two or more pins that has
no wires after the edits, whether or not it is among the changed nets, and
prints the ones that are not. The same round on the same database, run by
hand into a scratch folder::

  0 nets to route again, 0 of them still with wires
  6 nets without wires, 6 of them not among the changed nets u_ramp_detector/_0689_ u_ramp_detector/_0690_ u_ramp_detector/_0791_ u_ramp_detector/_0794_ u_ramp_detector/_0795_ u_ramp_detector/_0797_
  7 nets to route, 44631 held
  detailed route, held: 0.9 min
  eco round 1: closed

In the rounds of earlier runs such nets were routed too, since a round with
changes routes every net without wires; only a round without changes
skipped them.

Release 1.1: the rounds of runs 20 to 22
----------------------------------------

With ``eco/round.tcl`` as fixed above (776547a), every round of runs 20,
21 and 22 closed on its first pass with the held route. Each round's
summary (``build/eco/BLOCK/rounds/1/summary.txt``):

.. list-table::
   :header-rows: 1

   * - round
     - before (1000 ps)
     - after
     - touched
     - routed
     - time
   * - partition, run 20 (kept in run 21)
     - setup +34.6 ps (SS), hold +1.6 ps (FF), +9.1 ps (SS)
     - hold +5.2 ps (FF)
     - 1 of 52,466 (one hold buffer), no move
     - 3 nets, 52,818 held; detailed route 0.5 min
     - 2.4 min
   * - top, run 20 (before the wide-leaf split)
     - setup +14.8 ps, hold +3.7 ps (FF), +20.8 ps (SS)
     - hold +5.0 ps (FF)
     - 2 of 44,084 (two hold buffers), no move
     - 5 nets, 44,559 held; 1.1 min
     - 3.9 min
   * - top, run 21
     - setup +15.2 ps, hold +4.1 ps (FF), +22.3 ps (SS)
     - hold +5.5 ps (FF)
     - 1 of 44,080 (one hold buffer), no move
     - 3 nets, 44,556 held; 0.5 min
     - 2.5 min
   * - partition and top, run 22
     - as runs 20 (partition) and 21 (top)
     - the same
     - the same
     - the same
     -

SLVT stayed at 0.04% of the partition's cells and 1.65% of the top's
(``eco/checks``, limit 28%), and ``equiv`` and ``frozen`` passed at both
levels. The held route took 0.5 to 1.1 minutes a round, against 18 to 48
for the whole-block route of release 1.0's rounds.

Release 1.1: the rounds of runs 23 and 24
-----------------------------------------

Runs 23 and 24 built the partition with 14 ps of hold margin (15868c9) and
the top on its new views, and ran the same scripts. Each round's summary
(``build/eco/BLOCK/rounds/1/summary.txt``, run 23; run 24
repeated both rounds exactly):

.. list-table::
   :header-rows: 1

   * - round
     - before (1000 ps)
     - after
     - touched
     - routed
     - time
   * - partition, run 23
     - setup +32.7 ps (SS), hold +8.5 ps (FF), +21.6 ps (SS)
     - unchanged
     - 0 of 52,590: no endpoint under the round's targets
     - no net
     - 1.8 min
   * - top, run 23
     - setup +11.6 ps, hold +4.7 ps (FF), +26.0 ps (SS)
     - hold +6.7 ps (FF), +26.1 ps (SS)
     - 1 of 44,076 (one hold buffer, ``hold7411``), no move
     - 3 nets, 44,552 held; detailed route 0.4 min
     - 2.6 min

The partition's round closed with nothing to change, the case of "a round
with nothing to change" above: in its database signoff counts no cell
added, removed, resized or moved and no net routed again, and the
partition's ECO revision passed ``frozen`` and ``equiv`` on it. SLVT
stayed at 0.04% of the partition's cells and 1.62% of the top's
(``eco/checks``, limit 28%).

Held route check
----------------

In run 26 the top's round added one hold buffer and swapped one inverter
to SLVT, and its held route ended with no violation by the router's count.
Sign-off's ``routing`` and ``drc`` checks then found one corner spacing
marker on M3 at (172.00, 167.84) um, between ``segment_index[0]``, which
the round had routed, and ``u_ramp_tracker/_00442_``, which it had held
(``partition_outline.rst``). The round now runs the router's checker,
``drt::check_drc``, on its held route before it accepts it. A marker stops
the round with ``FLW-0035``, the error of a held route with violations, so
``eco/eco.mk`` repeats the round with the full route. A checker that fails,
or writes a report that is missing or cannot be read, stops the round with
``FLW-0036`` and has the same effect.

The check is shaped by four findings on run 26's databases:

- In the round's own session the checker misses markers. Run right after
  the held wires were released, it found no marker in a 20 um box
  around (172, 167) um where a fresh session on the round's output found
  nine, the corner spacing marker among them. The round therefore writes
  its database to ``held_route_check/`` and runs the checker in a second
  OpenROAD session on the same number of threads.
- The checker reports markers in the flow's own routing that the router
  did not count. On the base top it found 477 (29 corner spacing, 321
  ``Lef58EolKeepOut``, 42 ``Lef58SpacingEndOfLine``, 73 metal spacing, 12
  minimum width), where the flow's detailed route ended with 0 violations
  and sign-off's ``routing`` check passed. In a 60 by 40 um box it found
  the same 84 markers in ``5_2_route.odb`` as in ``6_final.odb``. On the
  round's output it found those 477 and the corner spacing marker. A marker
  therefore counts against a held route only if it names a net that the
  held route wrote, or lies within 1 um of a cell that the round added,
  resized or moved.
- Its memory grows with the area it checks. Over the whole top it took
  173 s and 13.6 GB, but over the whole partition, after a held route
  of three nets, it was killed by the out-of-memory killer at 39.0 GB. It now checks only the 40 um tiles that
  hold a wire of a routed net or a changed cell, each tile grown by 1 um.
  The largest spacing rule on M1 to M7 reaches less than 0.1 um, so a
  marker on a new wire, and every shape that it involves, lies well inside
  its tile.
- A net of one pin (``htrans[0]`` at the top) is among the nets without
  wires and is skipped.

We ran ``eco/egs_top.tcl`` and ``eco/egs_partition.tcl`` by hand on 4
threads into a scratch folder, with the inputs that ``eco/eco.mk`` gives a
first round, on run 26's databases.

.. list-table::
   :header-rows: 1

   * - round
     - changes
     - held route
     - check
     - outcome
   * - top, run 26's inputs
     - the same as run 26 (one hold buffer, one Vt swap)
     - 5 nets routed, 44,888 held, 0 violations by the router's count
     - 4 tiles, 194 markers, 1 counted, 78 s
     - stopped with ``FLW-0035`` after 3.9 min
   * - partition, hold uncertainty 14 ps
     - one hold buffer (``hold6456``)
     - 3 nets routed, 52,810 held, 0 violations
     - 2 tiles, 119 markers, 0 counted, 85 s
     - closed in 5.2 min, the held route and its check 2.5 min

The top's round, from ``round.log``::

  held route check: 4 tiles of 40 um, 194 markers, 1 on routed nets or changed cells, 78 s
    Corner Spacing on M3 at (171.9900, 167.8420) - (172.0080, 167.8450) (net:segment_index\[0\] net:u_ramp_tracker/_00442_)
  [ERROR FLW-0035] 1 markers from the router's checker with the held nets back in place.

The partition's round needed a change to repair, and run 26's partition
round had none, so it ran on a scratch copy of the functional SDC with the
hold uncertainty raised from 8 to 14 ps (before the round, hold +4.8 ps at
FF)::

  held route check: 2 tiles of 40 um, 119 markers, 0 on routed nets or changed cells, 85 s
  detailed route, held: 2.5 min
  eco round 1: closed

A first version that checked the whole top found the same marker among
478 in 196 s. The largest resident size of either session was 5.9 GB in
the top's round and 8.0 GB in the partition's. We also fed the report
reader a missing report, a line it does not know and a marker without a
box, and each stopped with ``FLW-0036``, while an empty report reads as no
marker.

Not checked:

- the fallback that follows, since ``eco/eco.mk`` was not run. The round
  exits with the same error as before, and that path has run before
  (``ODB-0370``, above);
- markers away from the tiles, and markers within the tiles on held nets
  only and more than 1 um from a changed cell. Sign-off's ``routing``
  check still covers the whole block;
- why the checker and the router disagree on the 477 markers of the base;
- the times at 8 threads, as ``make`` runs the round, and the time and
  memory of a round with many changed nets, such as the stress round above
  (86 nets), whose tiles can cover much of the partition.

Markers that the input already had
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run 27 the partition's first round added one hold buffer and routed
three nets, and the check stopped it on four markers of one held net,
``_04376_``, by the buffer (a metal spacing and three
``Lef58EolKeepOut`` markers on M3 at (123.66, 2.29) um). The checker
reports exactly these four on the base's routed database
(``drt::check_drc`` over a 12 by 8 um box of run 27's ``6_final.odb``), so
the round went to the full route for markers that the held route did not
make. The check now also runs the checker on the same tiles of the
round's input database, in a session of its own, and a marker counts only
if the input has no identical marker (type, layer, box and nets). We
repeated both rounds by hand with the new check:

.. list-table::
   :header-rows: 1

   * - round
     - check
     - outcome
   * - partition, run 27's inputs, 2 threads
     - 1 tile, 21 markers, 21 of them in the input, 0 new, 54 s
     - closed, held route 1.5 min
   * - top, run 26's inputs, 4 threads
     - 4 tiles, 194 markers, 193 of them in the input, 1 new, 200 s
     - stopped with ``FLW-0035`` on the corner spacing marker

A first version of the change paired the reports wrongly and stopped with
``FLW-0036`` (no report named ``base_ 3_0``), as a missing report must.

Run 28
------

The rounds of run 28, with their worst paths before and after, are in
``rtl_mends_build.rst``. The partition's round touched nothing. The top's
round rewired one cell; its held route went to the full route on 7 new
corner spacing markers from the router's checker, and the full route stopped
on a pin without access point (DRT-1231) until that pin's net was routed
afresh (0caeb7f), after which it ended with no violation.
