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

Figures are from run 10 (`runs/table.rst`, record `runs/second_routing.rst`):
the partition of run 8, built from commit af43c17, and the top of run 10 on
that partition's views, built from commit 4584ec6. Later commits change
constraints of the shift mode, signoff's configuration, the IR sum script and documents only;
but `make` on them redoes both levels from global placement, because the
stitch and tree scripts that run 8's partition used have changed since (see
the record). Timing is signoff's, with extracted parasitics, 5% OCV and 30 ps
setup uncertainty, over both modes and the slow and fast corners.

| target | limit | measured | from |
| --- | --- | --- | --- |
| clk_core, base revision | 1041.6 ps | partition: setup +36.9 ps, hold +8.9 ps; top: setup +29.2 ps, hold +12.3 ps in both modes; flat across both levels +29.2 ps setup and +12.3 ps hold | runs 8 and 10, signoff |
| clk_core, ECO revision | 1000 ps | not run on the routed databases | |
| output samples per cycle | at least 1.0 | 1.0 | bench `workload` |
| rx pin to tx pin | at most 20 cycles | 12 | bench `workload` |
| ramp start to new increment | at most 32 cycles | 14 | bench `workload` |
| spurs below each target's tone | at least 80 dBc | 88.5 dBc worst | `model/test_spurs.py` |
| SLVT share | at most 28% per level | partition 0.34%; top 1.17% | `flow/reports/vt_share.tcl` |
| partition utilization | 52% at floorplan | 56.1% routed, memories included | run 8 |
| channels between partitions | at most 12 um | 11.92 um | run 10, `flow/reports/utilization.tcl` |
| static IR drop, partition | 1.0% per rail | VDD 0.92%, VSS 0.69%, fed at the top's M7 crossings | run 8, signoff `ir` |
| static IR drop, top | 1.5% per rail | VDD 3.17%, VSS 3.86%, at the partitions (see below) | run 10, signoff `ir` |
| partition cells (estimate) | about 26,000 | 52,921 at synthesis, 56,534 routed | run 8 |
| top cells (estimate) | about 15,000 | 40,672 at synthesis, 44,529 routed | run 10 |
| mutants, coverage | 26 of 30 and 14 of 20; 90% | pass at both levels | signoff `mutants`, `coverage` |

Sign-off verdicts:

| level | run | verdict | open items (`signoff/pending`) |
| --- | --- | --- | --- |
| `egs_partition` | 8 | SIGNOFF PASS, 27 checks passed | none |
| `egs_top` | 10 | SIGNOFF OPEN, 27 checks passed, 2 open | `ir:drop/VDD`, `ir:drop/VSS`, `electrical:slew/*` |

The top's IR check joins each partition to the grid at one node on the
partition's centre line, tied to its single-track M6 supply pins there, so
each partition's whole 36.6 mW runs along those pins to the nearest M7
crossings. With M6 at half its resistance the figure of run 8's trial fell
from 22.2 to 14.8 mV: two thirds of it lie on the partition's own pins,
inside the partition. Run 7's top figure (0.92%) had no partition power in it.

The project's own checks on the routed netlists (`flow/checks/run.sh`,
summary in `build/checks/summary.txt`):

| check | result |
| --- | --- |
| scan shift simulation, both levels (`tests/scan`) | pass: partition chains of 1,080 and 1,081 flops, top chains of 5,191 to 5,196 (partitions 0 to 3, then 871 or 872 top flops) and an hclk chain of 89 |
| four-state reset run on the netlists (`tests/fourstate`) | pass |
| gate-level runs from random and all-ones starts (`tests/gatesim`) | pass: 24 runs |
| flat timing in OpenSTA, both modes, slow and fast | pass: func setup +29.2 ps and hold +38.5 ps at SS, +217.6 and +12.3 ps at FF; scan_shift hold +38.5 ps at SS and +12.3 ps at FF |
| SLVT share, utilization and channels, clock tree | pass at both levels |
| two-level IR sum against 2.5% (`flow/reports/ir_sum.py`) | open: VDD 0.918% + 3.174% = 4.092%, VSS 0.689% + 3.858% = 4.547%, with the top's figure (above) |

The drc check runs the kit's deck on a sample of windows: 40 of the
partition's 196 and 192 of the top's 957 in these runs.

RTL freeze
----------

The RTL is frozen at commit f0b6e32, the last that changed `rtl/`, and runs
6 and 7 were built from it. From here on an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit.

What is closed and what is open
-------------------------------

Closed:

- specification, interface and review table (`doc/`), with every review
  finding mapped to a test or run;
- the bit-exact reference model and its spur test;
- the full RTL at both levels, with `TARGETS_PER_PARTITION = 4`, now frozen;
- the testbench: twelve runs, passing at both levels and on the routed
  netlists, with the three FIGUREs inside their limits, mutants and coverage
  above the bars;
- both levels scanned, clock trees built, routed with no router marker,
  filled and streamed to GDS, and run through `signoff` in full;
- the partition: SIGNOFF PASS (run 8);
- the top's misses of run 7 (slew on `scan_mode`, clock slew on hclk, hold
  and removal between the clocks in scan_shift, the shift crossing entry, the
  partitions' scan inputs against the netlist and the RTL, the undecided
  registers), each passing in run 10.

Open:

- each item of `signoff/pending`:
  - the top's IR drop at the partitions (VDD 3.17%, VSS 3.86% against 1.5%), most of it
    on the partitions' own single-track M6 pins as signoff's solver joins
    them, and with it the two-level sum (`ir_sum`). Wider M6 supply pins in
    the partition would lower both levels' figures and take M6 tracks from
    the top's routes over the partitions;
  - slew on three AHB nets of 130 to 135 um at the top (0.371 ns against
    0.32 at SS), to be mended by an ECO buffer on each;
  - the fractional ramp start (`fractional_start`), whose test is an
    expected failure in `model/test_fractional_start.py`;
- the clock raise to 1.0 GHz by timing ECO, not yet started;
- `make` on the present commit redoes both levels from global placement, and
  that rebuild has not been run to its end (`runs/second_routing.rst`);
- the cell counts, about twice the estimates at both levels
  (`doc/specification.rst`, Cell counts);
- gate-level runs do not show the profile's valid bits to be needed (DR-09,
  `tests/gatesim/README.md`);
- hold repair adds about one buffer a scan flop (4,140 in the partition),
  mostly on shift paths.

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
| `make signoff` | every level to GDS, `signoff run` on the partition and then the top (figures to `runs/signoff.csv`), then `flow/checks/run.sh` |
| `make checks` | the project's own checks alone: `flow/checks/run.sh` |
| `make partition-feeds` | the partition's IR feed points from the top's floorplan (`signoff/egs_partition.feeds.toml`) |
| `make check-floorplan` | the floorplan and scan check on the placed partition |
| `make timing`, `make top-timing` | worst paths of each placed level at SS, against 1041.6 and 1000 ps |
| `make images` | placed and routed layout pictures |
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
