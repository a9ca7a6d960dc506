Rainwater-EGS
=============

Rainwater-EGS is the FMCW echo synthesizer of an automotive radar target
simulator. It takes the digitized chirp of a 77 GHz radar at one complex
sample per clock, measures the chirp's frequency ramp, and returns the chirp
mixed with sixteen synthetic targets, each a numerically controlled oscillator
whose increment is the segment slope times the target's delay, plus Doppler.
It is built in ASAP7 as a top (`egs_top`) with four copies of one hardened
partition (`egs_partition`, four targets each), for 960 MHz at SS and, by a
later timing ECO, 1.0 GHz.

![Routed top with its four partitions, metal layers](runs/top_routed.png)

The specification is `doc/specification.rst`, the ports and registers are
`doc/interface.rst`, and the review findings with their tests are
`doc/design_review.rst`.

Targets and results
-------------------

The last complete figures are those of runs 8 and 10 (`runs/table.rst`,
record `runs/second_routing.rst`): the partition of run 8, built from commit
af43c17, and the top of run 10 on that partition's views, built from commit
4584ec6. They predate the frozen RTL (below) and the partition's wide M6
supply straps. Run 13 routed the frozen RTL's partition with no violation
and +32.8 ps of setup slack at 1000 ps (flow's extraction), and its final
report stopped on a floating M6 strap, now fixed. Run 14, `make signoff`
from a clean checkout of commit 887c1d0, is the closing run; its figures are
added to `runs/third_routing.rst` as it goes. Timing is signoff's, with extracted parasitics, 5% OCV and 30 ps
setup uncertainty, over both modes and the slow and fast corners.

| target | limit | measured | from |
| --- | --- | --- | --- |
| clk_core, base revision | 1041.6 ps | partition: setup +36.9 ps, hold +8.9 ps; top: setup +29.2 ps, hold +12.3 ps in both modes; flat across both levels +29.2 ps setup and +12.3 ps hold | runs 8 and 10, signoff |
| clk_core, ECO revision | 1000 ps | not run on a routed database of the frozen RTL; a trial round on the rebuilt run 8 partition found +22.9 ps and changed nothing | `runs/eco_rounds.rst` |
| output samples per cycle | at least 1.0 | 1.0 | bench `workload`, commit 12b09a9 |
| rx pin to tx pin | at most 20 cycles | 12 | bench `workload`, commit 12b09a9 |
| ramp start to new increment | at most 32 cycles | 31 from the declared start, with the start offset; 32 from the first sample of a start declared one sample late (specification) | bench `workload`, commit 12b09a9 |
| spurs below each target's tone | at least 80 dBc | 88.5 dBc worst | `model/test_spurs.py` |
| SLVT share | at most 28% per level | partition 0.34%; top 1.17% | runs 8 and 10, `flow/reports/vt_share.tcl` |
| partition utilization | 52% at floorplan | 52.28% of the fixed core at synthesis | runs 12 and 13, `flow/check_floorplan.tcl` |
| channels between partitions | at most 12 um | 11.92 um | run 10, `flow/reports/utilization.tcl` |
| static IR drop, partition | 1.0% per rail | VDD 0.92%, VSS 0.69% with single-track M6 pins | run 8, signoff `ir` |
| static IR drop, top | 1.5% per rail | VDD 3.17%, VSS 3.86% with single-track M6 pins (see below) | run 10, signoff `ir` |
| partition cells (estimate) | about 26,000 | 52,921 at synthesis, 56,534 routed | run 8 |
| top cells (estimate) | about 15,000 | 40,672 at synthesis, 44,529 routed | run 10 |
| mutants, coverage | bars of signoff's `mutants` and `coverage` | top 28 of 30 mutants, lines 99.76%; partition 26 of 30, lines 100%; both pass | signoff, commit 12b09a9 |

Sign-off verdicts:

| level | run | verdict | open items (`signoff/pending`) |
| --- | --- | --- | --- |
| `egs_partition` | 8 (RTL before the freeze) | SIGNOFF PASS, 27 checks passed | none |
| `egs_top` | 10 (RTL before the freeze) | SIGNOFF OPEN, 27 checks passed, 2 open | `ir:drop/VDD`, `ir:drop/VSS`, `electrical:slew/*` |
| `egs_partition` | 14 (frozen RTL) | SIGNOFF FAIL, 26 checks passed, `slack` and `electrical` failed on one path from `scan_in[3]` (now listed) | `egs_partition:electrical:port_buffers`, `egs_partition:slack:hold/*` |
| `egs_top` | 14 (frozen RTL) | not built: `make signoff` stopped at the partition's verdict | |

No level of the frozen RTL has signed off yet.

The top's IR drop of run 10 lay mostly on the partitions' single-track M6
supply pins: signoff's solver ties each partition's current to those pins on
the partition's centre line, and halving M6's resistance took the VDD figure
from 22.2 to 14.8 mV. The partition's supply pins are now 0.544 um M6 straps,
VDD and VSS side by side, with bands of M6 tracks for the top between them,
and the top's M8 and M9 straps are twice as dense. The specification
(Floorplan and power) derives the expected figures, about 0.56% (VDD) and
0.67% (VSS) at the top. Run 14 measures them.

The project's own checks on run 10's routed netlists (`flow/checks/run.sh`,
summary in `build/checks/summary.txt`):

| check | result |
| --- | --- |
| scan shift simulation, both levels (`tests/scan`) | pass: partition chains of 1,080 and 1,081 flops, top chains of 5,191 to 5,196 (partitions 0 to 3, then 871 or 872 top flops) and an hclk chain of 89 |
| four-state reset run on the netlists (`tests/fourstate`) | pass |
| gate-level runs from random and all-ones starts (`tests/gatesim`) | pass: 24 runs |
| flat timing in OpenSTA, both modes, slow and fast | pass: func setup +29.2 ps and hold +38.5 ps at SS, +217.6 and +12.3 ps at FF; scan_shift hold +38.5 ps at SS and +12.3 ps at FF |
| SLVT share, utilization and channels, clock tree | pass at both levels |
| two-level IR sum against 2.5% (`flow/reports/ir_sum.py`) | open: VDD 0.918% + 3.174% = 4.092%, VSS 0.689% + 3.858% = 4.547%, with the top's figure (above) |
| slack at 1000 ps, per level and flat | added after run 10, not yet run |

The drc check runs the kit's deck on a sample of windows: 40 of the
partition's 196 and 192 of the top's 957 in those runs.

`make` on commit fd98631, the last of the run 10 design, rebuilt the
partition to exactly run 8's figures (setup +36.9 ps, hold +8.9 ps, 36.64 mW,
IR 0.918%, 7,408 um2); its signoff run failed only on `lock`, because that
commit's copies of the limits lacked the die area goal. Its top was not
rebuilt.

RTL freeze
----------

The RTL is frozen at commit 12b09a9. Two changes followed the first freeze
(f0b6e32, from which runs 6 to 10 were built), each with its reason in its
commit: the fractional ramp start (DR-13, DR-20 to DR-22) and the read of the
first boundary slope after a two-segment ramp (DR-25, found by the bench
case `two_segments`). The netlist freeze, after which only the ECO may
change the design, comes with the run that closes the base revision.

What is closed and what is open
-------------------------------

Closed:

- specification, interface and review table (`doc/`), with every review
  finding mapped to a test or run, the review of the changes after the
  first full pass (DR-20 to DR-24) and one fresh review of them as built
  (DR-26 to DR-34);
- the bit-exact reference model, its spur test and the fractional start
  test (`model/test_fractional_start.py`, now passing);
- the full RTL at both levels with the fractional ramp start, frozen at
  12b09a9;
- the testbench: twelve runs and two extra ones (`scan_reset`,
  `two_segments`), passing at both levels, with the three FIGUREs inside
  their limits, mutants and coverage above the bars;
- hold repair by path kind and the scan reorder by clock leaf: 919 hold
  cells after the tree in the partition of runs 12 to 14 and 928 routed in
  run 14, against 4,140 and 4,203 in run 8 (`runs/third_routing.rst`);
- the partition of the frozen RTL routed with no violation (run 14), with
  +34.0 ps of setup slack at 1000 ps (flow's extraction), and its static IR
  drop at 0.31% (VDD) and 0.35% (VSS) in signoff's `ir`, against 0.92% and
  0.69% with the single-track pins;
- the partition's M6 plan: 0.544 um supply straps, bands of M6 tracks for
  the top (740 of 2,150 tracks), height 137.568 um, checked by the floorplan
  check in all four orientations.

Open:

- run 14, the closing run of the frozen RTL: both levels to GDS, `signoff`
  on each, and the own checks;
- the partition's signoff run of run 14 failed `electrical` and `slack` on
  one path from `scan_in[3]`, which has no port buffer (hold -10.5 ps at
  SS); both stand in `signoff/pending` with their cause and fix;
- each other item of `signoff/pending`, measured on the run 10 design:
  - the top's IR drop and with it the two-level sum (`ir_sum`), which the
    wide straps and the denser M8 and M9 are to mend;
  - slew on three AHB nets of 130 to 135 um at the top (0.371 ns against
    0.32 at SS), which the 100 um wire limit before global routing is to
    mend;
- the clock raise to 1.0 GHz by timing ECO: the round scripts, the 1000 ps
  constraints, the sign-off configurations with their `[frozen]` tables and
  the own disturbance checks are in `eco/` and `signoff/*_eco.toml`, tried
  only on a rebuild of the run 8 partition (`runs/eco_rounds.rst`);
  `make signoff` does not build the ECO revision yet, and its configurations
  lack the base ones' extra benches;
- the hand-off target and the integration notes (`flow/handoff.mk`,
  `doc/integration.rst`), not yet built from a run of the frozen RTL;
- mutant survivors that show only at the partition's pins (`table_ready`
  reset to 1, `chirp_due` stuck at 1) need a bench of the partition alone,
  which does not exist (`runs/function_mutants.rst`);
- the bench does not test the 16-cycle lead of boundary slopes with
  32-sample segments: reading them 10 cycles later still passes every run;
- the bench's `ramp_to_increment_cycles` counts from the declared start, so
  it reads 31 where a start declared one sample late takes 32 (DR-28);
- with scan_mode high, a one-cycle core reset that no hclk edge sees, after
  an odd number of accesses, lets the last access run again after the reset
  (`runs/function_mutants.rst`); functional mode is not affected;
- the cell counts, about twice the estimates at both levels
  (`doc/specification.rst`, Cell counts);
- gate-level runs do not show the profile's valid bits to be needed (DR-09,
  `tests/gatesim/README.md`).

Building and testing
--------------------

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,mutants` on
both levels, the four-state reset check, the flow of `egs_partition` through
global placement with its constraint, supply and floorplan checks, the
partition's placement and views that the top's synthesis reads, and
`signoff run --early` on both levels.

Other targets:

| target | result |
| --- | --- |
| `make synth`, `make floorplan`, `make place` | both levels' stages, in `build/egs_partition` and `build/egs_top` |
| `make cts`, `make grt`, `make route`, `make gds` | the clock tree, global and detailed routing, fill, final report and GDS of both levels |
| `make partition-views` | the partition's LEF and its Liberty at slow, typical and fast, from its routed database |
| `make -j2 signoff` | every level to GDS, `signoff run` on the partition and then the top (figures to `runs/signoff.csv`), the 1.0 GHz ECO revision (`make eco-checks`: rounds, views, both sign-off runs, own checks), then `flow/checks/run.sh`; with `-j2` the top's flow and the ECO rounds run beside the sign-off runs, and `-k` goes on past a failing level |
| `make checks` | the project's own checks alone: `flow/checks/run.sh` |
| `make partition-feeds` | the partition's IR feed points from the top's floorplan (`signoff/egs_partition.feeds.toml`) |
| `make check-floorplan` | the floorplan and scan check on the placed partition |
| `make timing`, `make top-timing` | worst paths of each placed level at SS, against 1041.6 and 1000 ps |
| `make images` | placed and routed layout pictures |
| `make handoff` | the hand-off views of both revisions and levels, with a manifest each (`flow/handoff.mk`, variable `HANDOFF_OUT`) |
| `make eco-partition`, `eco-partition-views`, `eco-top`, `eco-signoff`, `eco-checks` | the 1.0 GHz ECO rounds, views, sign-off and own checks (`eco/eco.mk`, variables `ECO_BASE` and `ECO_OUT`) |
| `python3 model/generate_cases.py` | the bench's cases in `tests/cases`, from the reference model |

A stage is redone when the content of its inputs changes. `build/` may be a
link to a folder elsewhere. Synthesis and placement use four threads and the
stages from the clock tree on eight, so results repeat. By runs 8 and 10's stage
times a full `make signoff` takes about five hours on this machine: 95
minutes for each level's flow, of which 57 minutes each are detailed
routing (runs 8 and 10), about 40 minutes for the partition's signoff run at
4 threads and 43 minutes for the top's at 12, and half an hour of own
checks.

The project needs the machine's tools: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform at `$FLOW_HOME`, OpenSTA, Verilator 5, Icarus Verilog, KLayout
and Python 3 with NumPy and pytest.

Repository
----------

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `egs_pkg.sv` holds sizes, word lengths and latencies |
| `tb/` | the top-level testbench, its AHB master, and the memory models |
| `model/` | the bit-exact reference model, its tests, the table and case generators |
| `tests/cases/` | generated bench stimulus and expected vectors |
| `tests/fourstate/` | the four-state Icarus reset check |
| `tests/scan/`, `tests/gatesim/` | the scan shift simulation and the gate-level runs from random and all-ones starts |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree and routing scripts per block, the constraints, the layout reports (`flow/reports`) and the check runner (`flow/checks`) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that `signoff` reads |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interface and design review |
