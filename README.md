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

Figures are from run 7 (`runs/table.rst`, record `runs/first_routing.rst`),
built from commit b2b633b. The commits merged beside it add CI's view source,
the partition's IR feed points, the own checks and documents. None changes
what a flow stage does, but `make` redoes the top's stages at the merge,
because `flow/egs_top/top.mk` is an input of the top's synthesis. Both levels were routed to GDS and run through
`signoff`. Timing is signoff's, with extracted parasitics, 5% OCV and 30 ps
setup uncertainty, over both modes and the slow and fast corners. Nothing is
signed off yet: each level's verdict and its open items are below.

| target | limit | measured | from |
| --- | --- | --- | --- |
| clk_core, base revision | 1041.6 ps | partition met (setup +48.1 ps, hold +13.3 ps); top: every functional check met, flat setup +30.0 ps and hold +13.3 ps across both levels; scan_shift hold and removal between hclk and clk_core miss by up to 178 ps | run 7, signoff |
| clk_core, ECO revision | 1000 ps | not run on the routed databases | |
| output samples per cycle | at least 1.0 | 1.0 | bench `workload` |
| rx pin to tx pin | at most 20 cycles | 12 | bench `workload` |
| ramp start to new increment | at most 32 cycles | 14 | bench `workload` |
| spurs below each target's tone | at least 80 dBc | 88.5 dBc worst | `model/test_spurs.py` |
| SLVT share | at most 28% per level | partition 0.33%; top 1.19% | run 7, `flow/reports/vt_share.tcl` |
| partition utilization | 52% at floorplan | 56.1% routed, memories included | run 7 |
| channels between partitions | at most 12 um | 11.92 um | run 7, `flow/reports/utilization.tcl` |
| static IR drop, partition | 1.0% per rail | VDD 1.41%, fed at the top's M7 crossings | run 7, signoff `ir` |
| static IR drop, top | 1.5% per rail | VDD 0.92%, VSS 0.91%, fed at its M9 pins | run 7, signoff `ir` |
| partition cells (estimate) | about 26,000 | 52,921 at synthesis, 56,544 routed | run 7 |
| top cells (estimate) | about 15,000 | 40,672 at synthesis, 44,378 routed | run 7 |
| mutants, coverage | 26 of 30 and 14 of 20; 90% | pass at both levels | signoff `mutants`, `coverage` |

Sign-off verdicts of run 7:

| level | verdict | open items (`signoff/pending`) |
| --- | --- | --- |
| `egs_partition` | SIGNOFF OPEN | `electrical:port_buffers`, `ir:drop/VDD` |
| `egs_top` | not final when this was written: of 26 checks run, 6 failed, and drc and levels were still running | `electrical:slew/*`, `clocks:slew/*`, `slack:removal/scan_shift/*`, `slack:hold/scan_shift/*`, `crossings:other/rst_core_n`, `equiv:macros`, `rtl:macros`, `rtl:registers` |

The project's own checks on the routed netlists (`flow/checks/run.sh`,
summary in `build/checks/summary.txt`):

| check | result |
| --- | --- |
| scan shift simulation, both levels (`tests/scan`) | pass: partition chains of 1,080 and 1,081 flops, top chains of 5,191 to 5,196 and an hclk chain of 89 |
| four-state reset run on the netlists (`tests/fourstate`) | pass |
| gate-level runs from random and all-ones starts (`tests/gatesim`) | pass: 24 runs, every flop, clock gate latch and memory word started |
| flat timing in OpenSTA, both modes, slow and fast | func met (setup +30.0 ps, hold +30.1 ps at SS; +219.5 and +13.3 ps at FF); scan_shift hold -177.8 ps at SS and -121.1 ps at FF, listed |
| SLVT share, utilization and channels, clock tree | pass at both levels |
| two-level IR sum against 2.5% (`flow/reports/ir_sum.py`) | VDD 1.41% + 0.92% = 2.33%, VSS 0.98% + 0.91% = 1.89%, read from both runs' ir logs; the script itself needs the top's report.json, which the unfinished run had not written |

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
  filled and streamed to GDS, and run through `signoff` in full.

Open:

- each item of `signoff/pending`: the partition's two scan_out pins without a
  buffer, its VDD drop of 1.41% against 1.0% at a trajectory memory,
  the top's listed items (slew on the net into a reset synchronizer, clock
  slew at five pins, hold and removal between the clocks in scan_shift, a
  crossing entry, the partitions' scan inputs against the netlist and the RTL,
  and 55 registers that the RTL proof left undecided), the top's drc and
  levels checks, which had not finished, and the fractional ramp start (`fractional_start`), whose
  test is an expected failure in `model/test_fractional_start.py`;
- the clock raise to 1.0 GHz by timing ECO, not yet started;
- the cell counts, about twice the estimates at both levels
  (`doc/specification.rst`, Cell counts);
- gate-level runs do not show the profile's valid bits to be needed (DR-09,
  `tests/gatesim/README.md`);
- hold repair adds about one buffer a scan flop (4,132 in the partition),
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
stages from the clock tree on eight, so results repeat. By run 7's stage
times a full `make signoff` takes about five hours on this machine: 95
minutes for each level's flow, of which 56 and 55 minutes are detailed
routing, about 40 minutes for each signoff run, and half an hour of own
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
