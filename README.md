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

<img src="runs/top_routed_run28.png" alt="Routed top with its four partitions (run 28)" width="360">

The specification is `doc/specification.rst`, the ports and registers are
`doc/interface.rst`, the review findings with their tests are
`doc/design_review.rst`, and chip integration reads `doc/integration.rst`.

Targets and results
-------------------

Release 1.1's figures are those of its release run, run 24
(`runs/release_1.1.rst`): `make -j2 -k signoff SIGNOFF_FLAGS=--release`
from an empty build folder on commit 859d4da, with the lock folder beside
the clone, which built both levels and both revisions from the RTL and ran
every sign-off run and own check, all passing. Run 24 gave the figures of
run 23, the recorded development run on the same inputs
(`runs/signoff.csv` in 859d4da). Release 1.0's figures are those of its
release run, run 17 (`runs/release_1.0.rst`, commit dc4f275). Timing is
signoff's, with extracted parasitics, 5% OCV and 30 ps setup uncertainty,
over both modes and the SS, TT and FF corners. Power is signoff's at TT on
the workload; it rests on the memories' typical-only Liberty and the
locked allowance added to each memory, so every power, energy and IR
figure is an estimate.

| target | limit | base revision (960 MHz): 1.0 / 1.1 | ECO revision (1.0 GHz): 1.0 / 1.1 |
| --- | --- | --- | --- |
| clk_core, partition | 1041.6 ps base, 1000 ps ECO | setup +49.2 / +46.3 ps, hold +5.7 / +8.5 ps | setup +34.9 / +32.5 ps, hold +6.7 / +8.5 ps |
| clk_core, top | same | setup +64.3 / +11.6 ps (1.1: the `rst_core_n` bound, a 1 ns maximum delay; the clk_core group +55.9 ps), hold +3.1 / +4.7 ps | setup +22.7 / +11.6 ps (1.1: the clk_core group +14.3 ps), hold +6.3 / +6.7 ps |
| clk_core, flat across both levels | same | 1.0: setup +55.5 ps, hold +3.0 ps; 1.1: setup +11.6 ps, hold +4.7 ps | 1.0: setup +22.7 ps, hold +3.3 ps; 1.1: setup +11.6 ps, hold +6.0 ps |
| output samples per cycle | at least 1.0 | 1.0 (bench `workload`) | 1.0 |
| rx pin to tx pin | at most 20 cycles | 12 (bench `workload`) | 12 |
| ramp start to new increment | at most 32 cycles | 31 from the declared start, with the start offset; 32 from the first sample of a start declared one sample late (specification) | same RTL |
| spurs below each target's tone | at least 80 dBc | 88.5 dBc worst (`model/test_spurs.py`) | same RTL |
| SLVT share | at most 22% base, 28% ECO, per level | 1.0: partition 0.41%, top 2.50%; 1.1: partition 0.04%, top 1.62% | the same as the base |
| static IR drop, partition | 1.0% per rail | 0.373% / 0.313% worst rail | 0.388% / 0.325% |
| static IR drop, top | 1.5% per rail | VDD 0.459% / 0.426%, VSS 0.491% / 0.409% | VDD 0.469% / 0.443%, VSS 0.502% / 0.426% |
| two-level IR sum | 2.5% | 1.0: VDD 0.821%, VSS 0.863%; 1.1: VDD 0.739%, VSS 0.704% | 1.0: VDD 0.846%, VSS 0.890%; 1.1: VDD 0.769%, VSS 0.732% |
| partition die area (goal) | at most 18,660 um2 (the specification's goal since release 1.1's netlist; 18,926.4 before) | 1.1: 18,925.6 um2 (137.573 x 137.568 um), over the present goal; runs 27 and 28: 18,635.1 um2 (137.573 x 135.456 um) | 1.1: unchanged (frozen outline) |
| top die area (goal) | at most 93,700 um2 (94,833.4 before) | 1.1: 94,830.5 um2, over the present goal; runs 27 and 28: 93,608.4 um2 (289.306 x 323.562 um) | 1.1: unchanged |
| channels between partitions | at most 12 um | 11.92 um | unchanged |
| instances touched by the ECO | at most 3% per level, no move over 5 um | | 1.0: partition 1 of 54,292, top 2 of 45,304; 1.1: partition 0 of 52,590 (nothing under the round's targets), top 1 of 44,076 (a hold buffer), no move |
| partition cells (estimate) | about 26,000 | 1.0: 53,883 at synthesis, 54,288 placed and routed, 7,294 um2; 1.1: 52,145, 52,586, 7,089 um2 | 1.1: 52,586 |
| top cells (estimate) | about 15,000 | 1.0: 44,113 at synthesis, 45,298 placed and routed, 5,809 um2; 1.1: 43,419, 44,070, 5,686 um2 | 1.1: 44,071 |
| power at TT (estimate) | | partition 36.88 / 21.66 mW; top with its partitions 170.4 / 101.96 mW | partition 37.71 / 21.88 mW; top 174.4 / 103.16 mW |
| partition `energy_per_cycle_pj` (estimate) | at most 30.7 | 38.41 / 22.56 | 37.71 / 21.88 |
| partition `logic_energy_per_cycle_pj` (estimate) | at most 13.1 | 14.62 / 9.50 | 14.44 / 9.33 |
| top `energy_per_cycle_pj` (estimate) | at most 141.9 | 177.45 / 106.21 | 174.37 / 103.16 |
| top `logic_energy_per_cycle_pj` (estimate) | at most 12.6 | 14.00 / 11.40 | 13.88 / 11.28 |
| clock slew at TT | at most 60 ps | partition 36.2 / 50.8 ps; top 42.0 / 45.8 ps | the same as the base |
| mutants, coverage (release bench) | bars of signoff's `mutants` and `coverage` | 1.0: partition 26 of 30 (86.7%), top 27 of 30 (90.0%); 1.1: partition 26 of 30 (86.7%), lines and branches 100%; top 28 of 30 (93.3%), lines 99.76%, branches 99.25%; control 90% and 95% | same RTL and benches |

Sign-off verdicts of run 24 (`signoff run --release`; `lock` compares the
project's locked files and limits with the lock folder, `record` each
run's figures with the committed `runs/signoff.csv`):

| level | verdict |
| --- | --- |
| `egs_partition`, base | SIGNOFF PASS, 29 checks passed, `lock` and `record` among them |
| `egs_top`, base | SIGNOFF PASS, 30 checks passed, `lock`, `levels`, `record` and `drc` among them |
| `egs_partition`, ECO | SIGNOFF PASS, 30 checks passed, `frozen` and `equiv` among them |
| `egs_top`, ECO | SIGNOFF PASS, 31 checks passed, `frozen`, `equiv` and `levels` among them |

Release 1.1's open items stood in `tb/pending`, whose locked copy (`*`)
admits any row: `sram_power_limit` (no failing check) and
`utilization_floorplan`. The 52% outline closed the second for release 1.1's
netlist, and it is open again for fa4e23b's (below).

The figures above are release 1.1's. Release 1.2 is not declared.

### The present build: run 28

Run 28 (`runs/rtl_mends_build.rst`) built both revisions from the RTL
frozen at fa4e23b: `make -j2 -k signoff` from an empty build folder on a
clean clone of fa4e23b, whose flow is the present one, and the ECO revision
built again with `make -j2 -k eco-checks` on the ECO flow of 0caeb7f (a full
route that stops on a pin without access point starts that pin's net
afresh). The commits after 0caeb7f change records, documents, `tb/pending`
and the README only. All four sign-off runs passed (with `--record`, not `--release`), and
every own check of both revisions:

| target | limit | base revision (960 MHz) | ECO revision (1.0 GHz) |
| --- | --- | --- | --- |
| clk_core, partition | 1041.6 ps base, 1000 ps ECO | setup +51.1 ps (a port budget), hold +11.2 ps | setup +37.2 ps, hold +11.2 ps |
| clk_core, top | same | setup +26.0 ps (the `rst_core_n` bound), hold +6.6 ps | setup +18.8 ps, hold +6.9 ps |
| clk_core, flat across both levels | same | setup +27.0 ps, hold +26.6 ps (SS), +6.9 ps (FF) | setup +20.3 ps, hold +26.9 ps (SS), +6.9 ps (FF) |
| output samples per cycle, rx pin to tx pin, ramp start to new increment | 1.0, 20, 32 cycles | 1, 12, 31 (bench) | same RTL |
| SLVT share | 22% base, 28% ECO | partition 0.10%, top 1.85% | partition 0.10%, top 1.85% |
| static IR drop | partition 1.0%, top 1.5%, sum 2.5% | partition 0.303%, top 0.406%, sum VSS 0.709% | partition 0.315%, top 0.422%, sum VSS 0.738% |
| die area (goals) | partition 18,660 um2, top 93,700 um2 | partition 18,635.1 um2, top 93,608.4 um2 | unchanged |
| instances touched by the ECO | 3% per level, no move over 5 um | | partition 0, top 1 (a rewired cell), no move |
| partition energy, logic energy (estimates) | 30.7, 13.1 pJ a cycle | 22.58, 9.52 | 21.90, 9.35 |
| top energy, logic energy (estimates) | 141.9, 12.6 pJ a cycle | 106.36, 11.46 | 103.30, 11.34 |
| clock slew at TT | 60 ps | partition 47.57 ps, top 51.83 ps | the same |
| cells placed and routed (estimates about 26,000 and 15,000) | | partition 53,672, top 44,493 | the same |
| mutants, coverage | signoff's bars | partition 30 of 30, lines and branches 100%; top 29 of 30 (96.7%), lines 99.76%, branches 99.55%; control 100% at both levels | the same |

The project's own checks on run 24 (`flow/checks/run.sh` and
`eco/checks/run.sh`, summaries in `build/checks/summary.txt` and
`build/eco/checks/summary.txt`):

| check | base revision | ECO revision |
| --- | --- | --- |
| SLVT share (`flow/reports/vt_share.tcl`) | partition 0.04%, top 1.62% of cells, against 22%: pass | the same, against 28%: pass |
| instances touched and moves (`eco/checks/disturbance.sh`) | | partition 0, top 1 (0.00%, limit 3%); largest move 0 um: pass |
| utilization and channels | partition 54.4% with its memories (47.5% of the core less memories and halos); top 87.9% with its partitions and memories, channels 11.918 um: pass | |
| clock tree, SS and FF, both levels | pass | |
| scan shift simulation (`tests/scan`) | partition chains of 1,118 and 1,119 flops; top chains of 5,424 and 5,428 and an hclk chain of 89: pass | |
| four-state reset run on the netlists (`tests/fourstate`) | pass | |
| gate-level runs from random and all-ones starts (`tests/gatesim`) | pass: 28 runs | |
| flat timing in OpenSTA, both modes, SS and FF | func SS setup +11.6 ps, hold +26.0 ps; func FF hold +4.7 ps; scan_shift hold +26.0 ps (SS), +4.7 ps (FF): pass | at 1000 ps: func SS setup +11.6 ps, hold +26.1 ps; func FF hold +6.0 ps; scan_shift hold +28.8 ps (SS), +7.0 ps (FF): pass |
| slack at 1000 ps, per level and flat (reported only) | partition +32.5 ps, top +11.6 ps, flat +11.6 ps at SS | |
| two-level IR sum against 2.5% (`flow/reports/ir_sum.py`) | VDD 0.313% + 0.426% = 0.739%, VSS 0.294% + 0.409% = 0.704%: pass | VDD 0.325% + 0.443% = 0.769%, VSS 0.306% + 0.426% = 0.732%: pass |

Every row passes. In runs 21 and 22 flat timing func FF of the base
revision missed hold by 1.6 ps on a shift path inside each partition
(`g_target[0].u_target_channel.memory_address[3]` to `read_data[63]`'s SI),
which the partition alone held by +1.6 ps. The partition's hold repair
now works to a 14 ps margin in place of 8 (`flow/egs_partition/backend.mk`):
the partition alone holds by +8.5 ps at FF, and flat timing's worst hold,
+4.7 ps, is a top path, the worst of the clk_core group across both levels
(`runs/release_1.1.rst`, runs 23 and 24).

The drc check runs the kit's deck (258 rules at the top); it found no
violation at either level or revision in runs 17 and 21 to 24.

RTL freeze
----------

The RTL is frozen at commit fa4e23b: release 1.1's RTL (26d9732) with three
mends at the ports, DR-52 to DR-54 in `doc/design_review.rst` (the bus
handshake's wait after a short `hresetn`, a chirp's increment taken with
the entry it was formed from, and a late profile write dropped at the second
ramp start), each with the bench run that fails on 26d9732 and passes on
fa4e23b (`short_bus_reset`, `late_table_write`, `late_profile_write`).
Release 1.1 was frozen at 26d9732: the clock gates on the memories and the
banks that hold most cycles (01e30da, with its reasons from
`runs/power_measurement.rst`), the profile tracker's gated registers as
packed arrays (5f53e3c) and their explicit muxes for Icarus (26d9732).
Release 1.0 was frozen at 12b09a9. The netlist of runs 15 to 17 is release
1.0's base revision; the 1.0 GHz revision changes it only by the ECO rounds
of `eco/`.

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
- the base revision at 960 MHz: SIGNOFF PASS at both levels in run 16, with
  flat timing and every own check passing;
- the 1.0 GHz ECO revision: SIGNOFF PASS at both levels in run 16 (`frozen`
  and `equiv` passing), one hold buffer in the partition and two at the top,
  with its own checks passing (`runs/eco_rounds.rst`);
- the hand-off: `make handoff` built both revisions' views from run 16's
  databases (18 files each, manifests passing; `runs/fifth_routing.rst`);
- release 1.0: `make -j2 -k signoff SIGNOFF_FLAGS=--release` from an empty
  build folder on commit dc4f275 (run 17), SIGNOFF PASS with `--release`
  on all four configurations and every own check passing;
- `make -j2 -k signoff` ran both revisions to their end in run 16, in the
  new target order (the top's flow keeps a job slot, the ECO partition's
  sign-off runs early, the base checks run beside the ECO's top-level work);
- hold repair by path kind and the scan reorder by clock leaf: 929 hold
  cells in the routed partition against 4,203 in run 8;
- IR drop: the partition's 0.544 um M6 supply straps and the top's denser
  M8 and M9 (partition 0.373%, top 0.491%, against 0.92% and 3.86%
  before);
- slew at the top: the 100 um wire limit before global routing
  (worst slew 0.242 ns at SS in run 16, against 0.371 ns on three AHB nets
  in run 10);
- the power measurement of release 1.0 (`runs/power_measurement.rst`):
  memory accesses, gateable banks, the trees' buffers, and power by unit
  and cell class;
- clock gates on the memories and the banks that hold most cycles, and a
  shorter tree, reviewed by a fresh reviewer (DR-35 to DR-39): the
  partition's energy fell from 38.41 to 22.56 pJ a cycle and its logic's
  from 14.62 to 9.50 (run 18, SIGNOFF PASS in both revisions);
- self-contained hand-off SDCs, written from the routed database and read
  in plain OpenSTA by `make handoff` (`runs/handoff_sdc.rst`);
- ECO rounds route only their changed nets, holding the rest: 2.4 minutes
  for the partition's round in run 18, against 18 to 48 minutes
  (`runs/eco_rounds.rst`);
- release 1.1's power recovery, built from the RTL in runs 20 to 24: both
  revisions pass `signoff` at both levels with the four energy goals met
  (partition 22.56 and 21.88 pJ a cycle, logic 9.50 and 9.33; top 106.21
  and 103.16, logic 11.40 and 11.28), and `signoff run --release` passes on
  all four configurations in run 24 with `lock` and `record`;
- release 1.1: `make -j2 -k signoff SIGNOFF_FLAGS=--release` from an empty
  build folder on 859d4da (run 24), SIGNOFF PASS with `--release` on all
  four configurations and every own check of both revisions passing;
- flat hold inside the partitions: the partition's hold repair works to a
  14 ps margin, and the shift path that missed by 1.6 ps at FF in runs 21
  and 22 is no longer among the worst (flat hold +4.7 ps, a top path);
- the 1.0 GHz ECO round on the new base: nothing to change in the
  partition and one hold buffer at the top (0.00% of instances, no move),
  SLVT 0.04% and 1.62%, `equiv` and `frozen` passing (run 24);
- the top's own clock settings: a leaf that spreads on both sides of its
  buffer is split at it (`flow/egs_top/wide_leaves.tcl`), clock slew 45.8 ps
  at TT in run 24 (three leaves split) against 60.66 ps in run 20;
- flat timing reads the top's constraints as its routed session resolves
  them (`flow/lib/write_handoff_sdc.tcl`), so that the port budgets'
  references are the top's own registers;
- the hand-off notes' figures (`doc/integration.rst`) taken from run 24,
  and `make handoff` run on run 24's databases;
- the power estimate before routing on the new top: 102.24 mW at the tree
  stage and 103.78 mW at global routing against signoff's 101.94 mW
  (`runs/release_1.1.rst`);
- the `rst_core_n` bound at the top: its pin on the west edge with both
  synchronizers at it, the register tree's delay buffers trimmed to the
  partitions' insertion (`runs/fourth_routing.rst`), and a clock branch of
  its own for the bus side's synchronizer there (`runs/fifth_routing.rst`:
  clock slew 42.0 ps worst, against 87.5 ps at that synchronizer in run 15);
- the scan chain ends: the stitch ends each chain on an ungated flop of its
  clock that is no synchronizer stage and stops on a chain end that breaks
  the rule, and in run 27 the top's `clocks` (port skew 28.3 ps) and
  `crossings` passed where run 26 failed both (`runs/scan_chain_ends.rst`);
- the views' input check arcs, taken with the derates and tabled by data
  and clock transition (`flow/lib/view_arcs.tcl`), in the partition's views
  and the top's hand-off Liberty, with `make view-error` to measure them
  against flat timing (`runs/view_arcs.rst`);
- the plan of release 1.2 reviewed by a fresh reviewer (DR-40 to DR-51);
- three faults at the ports in release 1.1's RTL (DR-52 to DR-54: a
  one-cycle `hresetn` that slipped the bus handshake, a late table write
  that played half an update, a late last fit that revived a cleared
  profile entry), mended and frozen at fa4e23b, each with a bench run that
  fails on 26d9732 and passes on fa4e23b (`short_bus_reset`,
  `late_table_write`, `late_profile_write`, extra runs of all four
  configurations and gate-level runs);
- both revisions built from fa4e23b on the 52% outline in run 28, SIGNOFF
  PASS on all four configurations, flat timing and every own check
  passing; the top routed clean, and the flow changes after run 27 (port
  registers by clock arrival, 40 um leaf limit, 20% margins, 6 ps hold
  allowance, held route check) ran from end to end;
- an ECO full route that stops on a pin without access point routes that
  pin's net afresh and runs again (run 28's top round);
- CI runs signoff's coverage check beside lock, design, bench and mutants
  at both levels.

Open:

- `utilization_floorplan` in `tb/pending`: fa4e23b's netlist (each
  target's 64-bit chirp entry) synthesizes to 9,502 um2, 52.73% of the
  partition's fixed core, against the requirements' 52% starting
  utilization (the floorplan check allows 0.5 points; 52.07% with release
  1.1's netlist). A core for 52% would make the die about 18,900 um2, over
  the 18,660 um2 goal, so the outline is kept; run 28 placed, routed and
  signed it off;
- release 1.2: its release run from an empty build folder, the hand-off
  notes' figures taken again from it, and its declaration wait; run 28 is
  a development run with `--record`;
- the bench's twelve-run cap: `scan_reset`, `two_segments`,
  `late_profile_write`, `short_bus_reset`, `late_table_write`, the
  partition-alone bench and both clock gate benches run as extra benches,
  which count for mutants and coverage (and so in CI) but not at a release;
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
- a clock gate held open is invisible at the ports at seven of the eleven
  new gates (DR-36). The extra benches `tb/partition_gate_tb.sv` and
  `tb/top_gate_tb.sv` count each gate's edges, the top's profile memory and
  read register gates included, and catch such mutants (the top's draw
  goes from 19 to 20 of 20 control mutants), but extra benches do not count
  at a release, and the register file's gate is held only to a range for
  table and profile accesses;
- `sram_power_limit` in `tb/pending`: the locked memory powers are added
  to each memory's Liberty power, so the power and IR figures are on the
  safe side; with the memory clocks gated the Liberty part is 0.135 mW a
  trajectory memory;
- flat timing reads the worst hold path inside a partition worse than the
  partition alone: 3.2 ps in runs 21 and 22, 1.9 ps in run 24 and 6.0 ps
  in run 26 (+4.81 ps flat, +10.80 ps alone), because the common path
  pessimism is removed only up to the top's last clock buffer, and the
  partition's clock port feeds two first-level buffers
  (`runs/view_arcs.rst`); the partition keeps 14 ps of hold margin inside
  it against it;
- the views against flat timing on run 27 (`make view-error` was not run
  on run 28), whose top was built on them:
  hold at FF within -2.5 to +4.6 ps at the partitions' inputs and up to
  +4.1 ps at the top's ports, setup at SS up to +5.9 ps at the inputs that
  the top drives; setup from a partition's `scan_out` to the next one's
  `scan_in` stays up to 30.6 ps optimistic, from the launching copy's
  output arc, which one Liberty arc cannot carry for both launches
  (`runs/view_arcs.rst`). The top's flow now repairs the partitions' input
  checks with 6 ps of extra hold uncertainty in place of 25, which no build
  has used yet;
- release 1.0's ECO configurations were not measured by unit: the rebuild
  that measured release 1.0 lost its ECO round to the out-of-memory killer
  (`runs/power_measurement.rst`);
- a held ECO route can leave a corner spacing marker against a held wire
  that the router does not count (once in six trials on the kit's gcd, and
  in the top's round of run 26). The round now runs the router's checker
  on the tiles around its routed wires and changed cells, on the round's
  output and on its input, and falls back to the full route on a marker
  that the input does not have. In run 28 the top's round went to the full
  route on 7 such corner spacing markers by its one rerouted net; whether
  they were real errors was not judged (`runs/rtl_mends_build.rst`);
- the M2 corner spacing error of run 27's top, which its router did not
  count, did not come back in run 28, whose placement differs; its cause
  was not found;
- mutants of the mends drawn by hand, which signoff's draw did not reach:
  the stale-job flags of `target_channel` (`chirp_fresh_1`, `chirp_fresh_2`)
  survive every case, since a stale chirp result is followed by a fresh one
  within two cycles and only a chirp start between the two shows it, which
  needs a first-segment slope at the chirp start, as only ramps shorter
  than `2^k + 64` samples give (not proved); a settle count of 3 to 6 in
  place of 7 survives at the bench's clock ratio; the `settled` term of
  `acknowledged` survives and is redundant with `pending` by reasoning;
- `late_table_write` checks the free chirps by their phase step only, not
  their RCS, and keeps Doppler unchanged; which cycles the sweep reaches
  depends on the bench's bus timing, which the generator does not check;
- `short_bus_reset`: whether a write cut by the reset lands depends on the
  clock phase, and no write that launched and was then dropped is
  exercised; a replayed write of the same value is invisible;
- the reference model keeps a dropped profile write in its memory word
  (the RTL keeps the older word); no case reads such an invalid entry back.
  No case covers a stale `B[0]` (first-segment slope) dropped at the second
  start: the one tried failed against the model, which takes the front
  buffer's valid `B[0]` where the RTL, as the specification says, runs
  that chirp's first segment on Doppler alone;
- the flat timing logs at FF list 1,816 output pins under "min
  capacitance" (the kit's SIMPLE RVT Liberty at FF alone sets
  `min_capacitance`, 1.44 to 5.76 fF); no check judges a minimum
  capacitance, and none was made for it (`runs/release_1.0.rst`).

Releases
--------

Release 1.0 is commit dc4f275. Its release run is run 17
(`runs/release_1.0.rst`): `make -j2 -k signoff SIGNOFF_FLAGS=--release` on
a clean clone of dc4f275 in an empty build folder, 10:31 to 13:18 UTC on
2026-12-22, exit code 0. Both revisions pass `signoff run --release` at both
levels, with flat timing, the ECO revision within the disturbance limit and
equivalent to the frozen netlist, and `make handoff` built both revisions'
views from run 17's databases (manifests passing, naming dc4f275).
`signoff/pending` then held one row, `sram_power_limit`, which is no
failing check. Release 1.0 is built from dc4f275 itself; the commits after
it carry release 1.1's work.

Release 1.1, the power recovery of both revisions with the hand-off fixes,
is commit 859d4da, on the RTL frozen at 26d9732. Its release run is run 24
(`runs/release_1.1.rst`): `make -j2 -k signoff SIGNOFF_FLAGS=--release`
in an empty build folder, 12:15 to 15:42 UTC on 2026-12-23, exit code 0,
on a clean clone of 15868c9 that was fast-forwarded to 859d4da while it
ran (the two differ in `runs/signoff.csv` alone, which no stage reads).
The top's two sign-off runs compared their figures with 859d4da's rows;
the partition's base run was under way when 27ba90e's rows were pulled,
and its ECO run compared with 27ba90e, whose ECO rows were still run 21's;
`record` passed on all four, and run 24's figures equal 859d4da's rows. Both
revisions pass `signoff run --release` at both levels, with flat timing and
every own check passing, the four energy goals met, the ECO revision
within the disturbance limit and equivalent to the frozen netlist, and
`make handoff` built both revisions' views from run 24's databases (18
files each, manifests passing and naming 859d4da, the hand-off SDCs read in
plain OpenSTA). `tb/pending` then held two rows,
`sram_power_limit` (no failing check) and `utilization_floorplan`. An earlier release run, run 22 on 44976ab, passed
`signoff run --release` on all four configurations but missed flat hold
by 1.6 ps at FF.

Building and testing
--------------------

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants`
on both levels, the four-state reset check, the flow of `egs_partition` through
global placement with its constraint, supply and floorplan checks, the
partition's placement and views that the top's synthesis reads, and
`signoff run --early` on both levels.

Other targets:

| target | result |
| --- | --- |
| `make synth`, `make floorplan`, `make place` | both levels' stages, in `build/egs_partition` and `build/egs_top` |
| `make cts`, `make grt`, `make route`, `make gds` | the clock tree, global and detailed routing, fill, final report and GDS of both levels |
| `make partition-views` | the partition's LEF and its Liberty at slow, typical and fast, from its routed database |
| `make -j2 signoff` | every level to GDS, `signoff run` on the partition and then the top (figures to `runs/signoff.csv`), the 1.0 GHz ECO revision (`make eco-checks`: rounds, views, both sign-off runs, own checks) and `flow/checks/run.sh` (`make signoff-checks`); with `-j2` the top's flow keeps one job slot while the partition's sign-off and ECO round take the other, and `-k` goes on past a failing level |
| `make -j2 -k signoff SIGNOFF_FLAGS=--release` | the same with signoff's release bars in place of `--record`: every open item fails, and each run's figures are compared with the committed `runs/signoff.csv` |
| `make checks` | the project's own checks alone: `flow/checks/run.sh` |
| `make partition-feeds` | the partition's IR feed points from the top's floorplan (`signoff/egs_partition.feeds.toml`) |
| `make check-floorplan` | the floorplan and scan check on the placed partition |
| `make timing`, `make top-timing` | worst paths of each placed level at SS, against 1041.6 and 1000 ps |
| `make images` | placed and routed layout pictures |
| `make view-error` | each input arc of the partition's and the top's Liberty views against flat timing, hold at FF and setup at SS (`flow/reports/view_error.mk`, variables `VIEW_ERROR_*`) |
| `make power-estimate` | workload power of each level at the tree stage and after global routing, from the stage's netlist (`flow/reports/power.mk`; `POWER_BLOCKS=egs_partition` for the partition alone) |
| `make handoff` | the hand-off views of both revisions and levels, with a manifest each (`flow/handoff.mk`, variable `HANDOFF_OUT`) |
| `make eco-partition`, `eco-partition-views`, `eco-top`, `eco-signoff`, `eco-checks` | the 1.0 GHz ECO rounds, views, sign-off and own checks (`eco/eco.mk`, variables `ECO_BASE` and `ECO_OUT`) |
| `python3 model/generate_cases.py` | the bench's cases in `tests/cases`, from the reference model |

A stage is redone when the content of its inputs changes. `build/` may be a
link to a folder elsewhere. Synthesis and placement use four threads, the
stages from the clock tree on and the ECO rounds eight, and sign-off runs
six, so results repeat. By run 15's and run 16's stage times: the
partition's flow about 100 minutes (detailed routing 60 to 67), the top's
about 100 (tree stage 8, global routing 13, detailed routing 56), the
partition's sign-off run 27 minutes and the top's 76 (its `drc` check all of
it), an ECO round 45 to 48 minutes a level (mostly the detailed router), the
ECO partition's sign-off run 26 minutes and the ECO top's 74, and about
40 minutes of own checks (the gate-level runs most of it). From an empty
build folder, `make -j2 -k signoff` should take about 5.7 hours; run 17, on
a machine whose detailed router took 28 to 30 minutes a level, took 2 hours
47 minutes, run 20 (release 1.1's flow, with held ECO routes) 2 hours
36 minutes to the end of the four sign-off runs, beside another build, and
run 24, the release run of 1.1, 3 hours 27 minutes with every own check,
of which it stood stopped for 46 minutes, beside run 23.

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
