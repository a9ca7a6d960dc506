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

<img src="runs/top_routed.png" alt="Routed top with its four partitions" width="360">

The specification is `doc/specification.rst`, the ports and registers are
`doc/interface.rst`, the review findings with their tests are
`doc/design_review.rst`, and chip integration reads `doc/integration.rst`.

Targets and results
-------------------

The figures are those of run 15 (`runs/fourth_routing.rst`): `make -j2 -k
signoff` from a clean checkout, whose inputs are those of commit 4f03475
(the run began at 0f2a1d2 and was restarted on the commits up to 4f03475,
each stage redone where its inputs' content had changed; `runs/fourth_routing.rst`
lists the restarts). Timing is signoff's, with extracted parasitics, 5% OCV
and 30 ps setup uncertainty, over both modes and the SS, TT and FF corners.

| target | limit | base revision (960 MHz) | ECO revision (1.0 GHz) |
| --- | --- | --- | --- |
| clk_core | 1041.6 ps base, 1000 ps ECO | partition: setup +49.2 ps, hold +5.7 ps (run 15, signoff); top: setup +67.5 ps, hold +2.9 ps (run 15, signoff); flat across both levels: setup +56.4 ps, hold +3.0 ps | partition: setup +34.9 ps, hold +6.7 ps (run 15 ECO, signoff); top: setup +25.9 ps, hold +6.2 ps after its round (the round's own report; not signed off) |
| output samples per cycle | at least 1.0 | 1.0 (bench `workload`, run 15) | same RTL |
| rx pin to tx pin | at most 20 cycles | 12 (bench `workload`, run 15) | same RTL |
| ramp start to new increment | at most 32 cycles | 31 from the declared start, with the start offset; 32 from the first sample of a start declared one sample late (specification) | same RTL |
| spurs below each target's tone | at least 80 dBc | 88.5 dBc worst (`model/test_spurs.py`) | same RTL |
| SLVT share | at most 22% base, 28% ECO, per level | partition 0.41%, top 2.50% (run 15) | partition 0.41%, top 2.50% after the rounds |
| static IR drop, partition | 1.0% per rail | 0.373% worst rail, 2.609 mV (run 15, signoff `ir`) | 0.388% (run 15 ECO, signoff) |
| static IR drop, top | 1.5% per rail | VDD 0.459%, VSS 0.491% (run 15, signoff `ir`) | not run |
| two-level IR sum | 2.5% | VDD 0.821%, VSS 0.863% (run 15, `ir_sum`) | not run |
| partition die area (goal) | at most 18,926.4 um2 | 18,925.6 um2 (137.573 x 137.568 um) | unchanged (frozen outline) |
| channels between partitions | at most 12 um | 11.92 um | unchanged |
| partition cells (estimate) | about 26,000 | 53,883 at synthesis, 54,288 placed and routed, 7,294 um2 (run 15) | 1 of 54,292 instances touched (a hold buffer), no move |
| top cells (estimate) | about 15,000 | 44,113 at synthesis, 45,298 placed and routed, 5,809 um2 (run 15) | 4 of 45,304 touched (hold buffers), no move |
| power | | partition 36.88 mW at TT (run 15); top 170.4 mW with the partitions (run 15) | |
| mutants, coverage | bars of signoff's `mutants` and `coverage` | partition 27 of 30 mutants (90%), lines and branches 100% (run 15); top 28 of 30 (93.3%), lines 99.76% (run 15) | same RTL |

Sign-off verdicts (`signoff run` with `--record`; figures in `runs/signoff.csv`):

| level | run | verdict | open items (`signoff/pending`) |
| --- | --- | --- | --- |
| `egs_partition`, base | 15 (commit 4f03475) | SIGNOFF PASS, 28 checks passed | none |
| `egs_top`, base | 15 | SIGNOFF FAIL, 28 checks passed; `clocks` failed on clock slew at TT on 2 of 3,903 pins (87.5 ps against 60 ps), the bus side's reset synchronizer | `egs_top:clocks:slew/func/TT` and `/scan_shift/TT`, listed after the run with their cause and fix |
| `egs_partition`, ECO | 15 | SIGNOFF PASS, 29 checks passed, `frozen` (no change to logic, ports, pins, pin order, outline or clock tree) and `equiv` among them | |
| `egs_top`, ECO | 15 | not run; its round closed (setup +25.9 ps, hold +6.2 ps at 1000 ps, 4 hold buffers) | |

The base revision's partition and the 1.0 GHz partition are signed off. The base revision's top is not: it missed the clock slew limit on two pins, a side effect of moving a reset synchronizer in run 15 (below). The 1.0 GHz top has not had its sign-off run.


The project's own checks on run 15 (`flow/checks/run.sh`, summary in
`build/checks/summary.txt`), all passing:

| check | result |
| --- | --- |
| SLVT share (`flow/reports/vt_share.tcl`) | partition 0.41%, top 2.50% of cells |
| utilization and channels | partition 55.5%; top 41.1% outside macros, channels 11.918 um |
| clock tree, SS and FF, both levels | pass; top registers 367.6 / 384.3 / 442.1 ps at SS (min / mean / max), partition pins 155 to 162 ps |
| scan shift simulation (`tests/scan`) | partition chains of 1,116 flops; top chains of 5,416 and an hclk chain of 89 |
| four-state reset run on the netlists (`tests/fourstate`) | pass |
| gate-level runs from random and all-ones starts (`tests/gatesim`) | pass: 28 runs |
| flat timing in OpenSTA, both modes, SS and FF | func SS setup +56.4 ps, hold +17.3 ps; func FF setup +220.0 ps, hold +3.0 ps; scan_shift hold +25.1 ps (SS), +6.2 ps (FF) |
| slack at 1000 ps, per level and flat (reported only) | partition +38.9 ps, top +25.9 ps, flat +25.9 ps at SS |
| two-level IR sum against 2.5% (`flow/reports/ir_sum.py`) | VDD 0.362% + 0.459% = 0.821%, VSS 0.373% + 0.491% = 0.863% |

The drc check runs the kit's deck on a sample of windows; it found no
violation at either level in run 15.


RTL freeze
----------

The RTL is frozen at commit 12b09a9. Two changes followed the first freeze
(f0b6e32, from which runs 6 to 10 were built), each with its reason in its
commit: the fractional ramp start (DR-13, DR-20 to DR-22) and the read of the
first boundary slope after a two-segment ramp (DR-25, found by the bench
case `two_segments`). The netlist of run 15 is the base revision's; the
1.0 GHz revision changes it only by the ECO rounds of `eco/`.

What is closed and what is open
-------------------------------

Closed:

- specification, interface and review table (`doc/`), with every review
  finding mapped to a test or run, the review of the changes after the
  first full pass (DR-20 to DR-24) and one fresh review of them as built
  (DR-26 to DR-34);
- the bit-exact reference model, its spur test and the fractional start
  test (`model/test_fractional_start.py`, passing);
- the full RTL at both levels with the fractional ramp start, frozen at
  12b09a9;
- the testbench: twelve runs and four extra ones (`scan_reset`,
  `two_segments`, and the partition-alone `table_reset` and `chirp_reset`),
  passing at both levels, with the three FIGUREs inside their limits,
  mutants and coverage above the bars;
- the partition of the base revision: SIGNOFF PASS in run 15, with its own
  checks (SLVT 0.41%, utilization, clock tree at SS and FF, scan shift
  through its four chains of 1,116 flops) passing;
- hold repair by path kind and the scan reorder by clock leaf: 929 hold
  cells in run 15's routed partition against 4,203 in run 8;
- IR drop: the partition's 0.544 um M6 supply straps and the top's denser
  M8 and M9 (partition 0.373%, top 0.491%, against 0.92% and 3.86%
  before);
- slew at the top: the 100 um wire limit before global routing
  (worst slew 0.259 ns at SS, against 0.371 ns on three AHB nets in run 10);
- the `rst_core_n` bound at the top: its pin on the west edge with both
  synchronizers at it, and the register tree's delay buffers trimmed to the
  partitions' insertion (`runs/fourth_routing.rst`);
- the ECO rounds' scripts, run on run 14's and run 15's databases
  (`runs/eco_rounds.rst`), and the partition's 1.0 GHz round of run 15:
  one hold buffer, setup +33.8 ps at 1000 ps.

Open:

- the base revision's top: SIGNOFF FAIL in run 15 on clock slew at TT on
  2 of 3,903 clock pins (87.5 ps against 60 ps). The bus side's reset
  synchronizer, moved to `rst_core_n` on the west edge for that pin's
  1000 ps bound, stands about 140 um from hclk's other registers, and the
  tree stage's long-leaf split puts one buffer at the centre of a leaf's far
  sinks, which is not near those two flops. Both items stand in
  `signoff/pending` with the fix (a leaf buffer at the synchronizer); no run
  has tried it, so the base revision is not signed off;
- the 1.0 GHz ECO revision at the top: its round on run 15 closed (setup +25.9 ps, hold +6.2 ps at 1000 ps, four hold buffers); its sign-off run
  and the ECO's own checks (`eco/checks/run.sh`: instances touched, moves,
  SLVT, flat timing at 1000 ps and `ir_sum`) were not run on run 15;
- `make -j2 signoff` runs the ECO rounds in a job slot that the top's flow
  needs first; in run 15 the partition's round was stopped and run again by
  hand, so no single `make signoff` has yet run both revisions to their
  end;
- the hand-off (`make handoff`) was not built from run 15's databases, and
  release 1.0 is not declared;
- the bench's twelve-run cap: `scan_reset`, `two_segments` and the
  partition-alone bench run as extra benches, which count for mutants and
  coverage but not at a release;
- the bench does not test the 16-cycle lead of boundary slopes with
  32-sample segments: reading them 10 cycles later still passes every run;
- the bench's `ramp_to_increment_cycles` counts from the declared start, so
  it reads 31 where a start declared one sample late takes 32 (DR-28);
- `chirp_due` stuck at 1 differs only when `chirp_start` comes within 6
  cycles of `rst_n`, which the interface excludes; it is not proved
  equivalent (`runs/function_mutants.rst`);
- with scan_mode high, a one-cycle core reset that no hclk edge sees, after
  an odd number of accesses, lets the last access run again after the reset
  (`runs/function_mutants.rst`); functional mode is not affected;
- the cell counts, about twice the estimates at both levels
  (`doc/specification.rst`, Cell counts);
- gate-level runs do not show the profile's valid bits to be needed (DR-09,
  `tests/gatesim/README.md`);
- `sram_power_limit` in `signoff/pending`: the locked memory powers are
  added to each memory's Liberty power, so the power and IR figures are on
  the safe side.

Releases
--------

No release yet. Release 1.0 waits for the 1.0 GHz revision's top to pass
`signoff` and for the hand-off of both revisions.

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
stages from the clock tree on eight, so results repeat. By run 15's stage
times: the partition's flow about 100 minutes (detailed routing 60), its
signoff run 42 minutes at 4 threads, the top's flow about 95 minutes
(detailed routing 53), its signoff run 69 minutes at 10 threads, an ECO
round 48 to 60 minutes a level (mostly the detailed router), an ECO
sign-off run about 35 minutes for the partition, and half an hour of own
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
