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

![Placed top with its four partitions](runs/top_placed.png)

The specification is `doc/specification.rst`, the ports and registers are
`doc/interface.rst`, and the review findings with their tests are
`doc/design_review.rst`.

Targets and results
-------------------

Figures are from commit feb1a77. Timing is at SS (0.63 V, 100 C) with 5%
OCV derates and 30 ps setup uncertainty, after placement with ideal clocks
(run 5 of `runs/table.rst`, records in `runs/placement_repair.rst`). Nothing is
routed yet, so nothing here is signed off.

| target | limit | measured | from |
| --- | --- | --- | --- |
| clk_core, base revision | 1041.6 ps | partition met (worst +36.2 ps), top met (worst +0.4 ps), placed | run 5 |
| clk_core, ECO revision | 1000 ps | partition met, top -41.2 ps, placed | run 5 |
| output samples per cycle | at least 1.0 | 1.0 | bench `workload` |
| rx pin to tx pin | at most 20 cycles | 12 | bench `workload` |
| ramp start to new increment | at most 32 cycles | 14 | bench `workload` |
| spurs below each target's tone | at least 80 dBc | 88.5 dBc worst | `model/test_spurs.py` |
| SLVT share | at most 28% per level | partition 0%, top 0.1%, placed | run 5 |
| partition utilization at floorplan | 52% | 52% (53.6% placed) | run 5 |
| channels between partitions | at most 12 um | 11.92 um | run 5 |
| partition cells (estimate) | about 26,000 | 52,925 at synthesis | `runs/partition_flat_synthesis.rst` |
| top cells (estimate) | about 15,000 | 40,678 at synthesis | run 5 |
| mutants caught, top | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | `runs/function_mutants.rst` |
| mutants caught, partition | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | `runs/function_mutants.rst` |
| coverage, lines and branches | 90% | top 99.7% and 99.4%, partition 100% | `runs/function_mutants.rst` |
| static IR drop | 2.5% per rail | not measured | not routed |

What is closed and what is open
-------------------------------

Closed:

- specification, interface and review table (`doc/`), with every review
  finding mapped to a test or run;
- the bit-exact reference model and its spur test;
- the full RTL at both levels, with `TARGETS_PER_PARTITION = 4`;
- the testbench: twelve runs in about 5 s, all passing at both levels with
  the three FIGUREs inside their limits, mutants and coverage above the bars;
- constraints per level and mode, and `signoff run --early` with SIGNOFF
  PARTIAL on both levels;
- both levels synthesized at the real clock, scanned and placed, with placed
  WNS inside the goal at 1041.6 ps.

Open:

- the clock tree, routing, GDS and every sign-off check after placement
  (`signoff run` in full has not been run on either level);
- the fractional ramp start (`signoff/pending`, `fractional_start`), whose
  test is an expected failure in `model/test_fractional_start.py`;
- the cell counts, about twice the estimates at both levels
  (`doc/specification.rst`, Cell counts);
- the top at 1000 ps (-41.2 ps placed), for the ECO revision;
- the partition's abstract still blocks M1 to M5 over each partition, which
  the top's routing estimate counts as overflow;
- gate-level simulation and the scan shift simulation, which need the final
  netlists.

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
| `make top-place` | the top's stages alone, in `build/egs_top`, with the partition's views |
| `make check-floorplan` | the floorplan and scan check on the placed partition |
| `make timing`, `make top-timing` | worst paths of each placed level at SS, against 1041.6 and 1000 ps |
| `python3 model/generate_cases.py` | the bench's cases in `tests/cases`, from the reference model |

A stage is redone when the content of its inputs changes. `build/` may be a
link to a folder elsewhere. Every run uses four threads, so results repeat.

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
| `flow/` | synthesis, floorplan, power grid, scan and placement scripts per block, and the constraints |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that `signoff` reads |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interface and design review |
