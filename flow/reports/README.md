# Layout reports

These scripts cover the layout targets that `signoff` does not measure: the SLVT share, placed utilization with the channel and spine widths, clock insertion delay and skew per level, and the IR drop of the partition and the top added per rail. Each prints a short table and ends with `NAME: PASS` or `NAME: FAIL reason`, and exits with 1 on a failure. A missing or unreadable input, an empty result or a line it cannot parse is a failure. The Tcl scripts run in OpenROAD from the repository root:

    BLOCK=egs_partition DATABASE=build/egs_partition/placed.odb LIMIT_PCT=22 openroad -no_init -no_splash -threads 2 -exit flow/reports/vt_share.tcl

| script | reads | fails when |
|---|---|---|
| `vt_share.tcl` | `BLOCK`, `DATABASE`, `LIMIT_PCT` (22 for the base revision, 28 for the ECO revision) | SLVT above `LIMIT_PCT` of the level's standard cells (taps, fill and decaps left out), or `LIMIT_PCT` unset |
| `utilization.tcl` | `BLOCK`, `DATABASE`, the block's `config.mk` for the halo | a die, core, channel or spine size differs from the specification's table (Floorplan and power) by more than its rounding, a channel is wider than 12 um, or a profile memory has less than two halos to a partition |
| `clock_tree.tcl` | `BLOCK`, `DATABASE`, `CORNER` (slow or fast), `MACRO_LIBS`, optional `SPEF` | a clock net feeds sinks without a clock buffer (no tree), or a register, memory or partition clock pin has no clock |
| `ir_sum.py` | `--partition`, `--top` (signoff run folders, default `build/signoff/egs_partition` and `build/signoff/egs_top`) | a level has no IR run, its report and its voltages disagree, or the two levels' drops on VDD or VSS add up to more than 2.5% |

Utilization is printed two ways: standard cells (taps included) over the core less the macros and their 2 um halos, and cells and macros over the whole core. No placed utilization limit is locked, so it is printed and not judged. `check_floorplan.tcl` keeps the 52% starting utilization.

`clock_tree.tcl` reads the functional SDC with propagated clocks, and the layer values of `flow/lib/set_rc.tcl` with the placement estimate unless `SPEF` names extracted parasitics. Insertion delay is the late arrival of the rising clock edge at each clock pin, with the SDC's 5% late derate. At the top, the arrival at a partition's `clk_core` pin stops at the pin, so the partition's own insertion delay (from its own run) adds to it. No skew or latency limit is locked, so the figures are printed and only the tree's presence and the clocking of every pin are judged.

`ir_sum.py` reads each level's `report.json` (`ir_drop_pct` and `ir_drop_mv` of the ir check) and `ir/VDD.voltage.csv` and `ir/VSS.voltage.csv`, which `analyze_power_grid -voltage_file` writes (header `Instance,Terminal,Layer,X location,Y location,Voltage`). The supply comes from the report's figures (mV over percent) and must agree within 1% with `voltage_map` of VDD in the kit's typical Liberty files, the corner of signoff's power check. The drop of VDD is the supply less the lowest voltage, and that of VSS the highest voltage. The worst of the two must match the report's `ir_drop_pct` within 0.02 points.

## Results on the placed databases

Runs on `3_place.odb` of both levels, 2 threads each.

| figure | egs_partition | egs_top |
|---|---|---|
| standard cells (without taps) | 51,391 | 40,802 |
| LVT / RVT / SLVT cells | 12,595 / 38,796 / 0 | 12,984 / 27,792 / 26 |
| SLVT share of cells (area) | 0.00% (0.00%) | 0.06% (0.05%) |
| core area | 18,312.6 um2 | 93,491.4 um2 |
| macros with halos in the core | 3,221.0 um2 | 79,077.5 um2 |
| cells over core less macros and halos | 46.4% | 36.8% |
| cells and macros over core | 53.6% | 87.4% |
| die | 137.573 x 137.573 um | 289.306 x 327.796 um |
| core | 135.378 x 135.270 um | |
| channels, north and south | | 11.918 and 11.918 um |
| spine, west and east columns | | 50.464 and 50.464 um |
| memory to partition clearance | | 4.192 um |
| vt_share | PASS | PASS |
| utilization | PASS | PASS |
| clock_tree (slow) | FAIL no tree | FAIL no tree |

The clock_tree failures are expected on a placed database. The partition's `clk_core` port drives 2,148 sinks and its six clock gates up to 523 each. At the top, `clk_core` drives 3,029 sinks and `hclk` 91.

We also ran `clock_tree.tcl` on the partition's first `4_cts.odb` (placement estimate, not extracted). It passed at both corners:

| corner | pins | count | min (ps) | mean | max | max-min |
|---|---|---|---|---|---|---|
| slow | registers | 4,322 | 284.5 | 308.7 | 334.0 | 49.5 |
| slow | memories | 4 | 316.9 | 327.3 | 338.2 | 21.3 |
| fast | registers | 4,322 | 169.1 | 181.1 | 201.3 | 32.2 |
| fast | memories | 4 | 188.0 | 197.2 | 206.9 | 18.9 |

`report_clock_latency` gives a skew of 89.3 ps (slow) and 59.1 ps (fast) between early and late arrivals. The worst `report_clock_skew` pair (198.2 ps, slow) ends at the clock pin of a target's clock gate. The tree has 920 buffers and clock inverters, at most 16 sinks on a net.

`ir_sum.py` was developed on hand-made run folders under `build/reports/ir_cases/`. On its first real signoff runs (run 8's partition with run 8's trial top) it failed with `no figure ir_drop_pct`, because signoff 1.6 writes a check's figures as `{"value": ..., "recorded": ..., "scale": ...}` and gives a listed miss the status `open`; it now reads both. On those runs it gives VDD 0.918% + 3.176% = 4.094% and VSS 0.689% + 3.859% = 4.549%, and fails on the 2.5% limit.

## Bad inputs

Each script was seen to fail on a real bad input. The copies and cases are scratch files under `build/reports/`.

| script | input | outcome |
|---|---|---|
| `vt_share.tcl` | partition copy with every RVT cell swapped to its SLVT twin (`bad/egs_partition_slvt.odb`) | `vt_share: FAIL SLVT 75.49% of cells, limit 28%` (before `LIMIT_PCT`, at a fixed 28%) |
| `vt_share.tcl` | a copy of run 15's routed partition with 13,352 RVT cells swapped to their SLVT twins by `swapMaster` (25.00% of cells; a scratch copy outside the build folder, not kept), `LIMIT_PCT=22` | `vt_share: FAIL SLVT 25.00% of cells, limit 22%`; the same copy passes at `LIMIT_PCT=28` |
| `vt_share.tcl` | `LIMIT_PCT` unset, and `LIMIT_PCT=abc` | `vt_share: FAIL BLOCK, DATABASE and LIMIT_PCT must be set`, `vt_share: FAIL LIMIT_PCT 'abc' is not a percentage` |
| `vt_share.tcl` | a text file as the database | `vt_share: FAIL database build/reports/garbage.odb unreadable: database file is not an OpenDB Database` |
| `utilization.tcl` | top copy with `u_partition1` moved 8.082 um east (`bad/egs_top_channel.odb`) | `utilization: FAIL channel_width north 20.000 um (spec 11.92, at most 12.0)` |
| `utilization.tcl` | a missing database | `utilization: FAIL no database build/nothing.odb` |
| `clock_tree.tcl` | both placed databases | `clock_tree: FAIL no tree: 7 clock nets feed sinks without a clock buffer: clk_core (2148 sinks, driven by a port), ...` (partition), `... 4 clock nets ...` (top) |
| `clock_tree.tcl` | partition `4_cts.odb` copy with one flop's CLK taken off its net (`bad/egs_partition_unclocked.odb`) | `clock_tree: FAIL 1 clock pins unclocked: g_target[0].u_target_channel.phase[7]$_SDFF_PP0_/CLK` |
| `clock_tree.tcl` | `MACRO_LIBS` left out | `clock_tree: FAIL no Liberty view of fakeram_256x64 in MACRO_LIBS` |
| `ir_sum.py` | no signoff IR runs yet (default folders) | `ir_sum: FAIL no IR run for egs_partition: build/signoff/egs_partition/ir is missing` |
| `ir_sum.py` | top VSS file with one row cut to five fields | `ir_sum: FAIL .../egs_top/ir/VSS.voltage.csv line 3 unparsed: u_cell1,VSS,M1,11.0000,21.0000` |
| `ir_sum.py` | partition VDD file with its worst row removed | `ir_sum: FAIL egs_partition: worst drop 0.686% from the voltages, 0.71% in the report` |
| `ir_sum.py` | top dropping 21 mV on VDD | `ir_sum: FAIL drop over 2.5% of the supply: VDD 3.714%` |
| `ir_sum.py` | run 8's partition report with `ir_drop_pct` taken out of the ir check's and the run's figures (`/tmp/bad_ir`) | `ir_sum: FAIL /tmp/bad_ir/report.json: no figure ir_drop_pct` |
| `ir_sum.py` | the same report with the ir check's status set to `error` | `ir_sum: FAIL /tmp/bad_ir/report.json: the ir check did not run (error)` |

The good hand-made case passes with sums of 1.786% (VDD) and 1.686% (VSS).

## Not covered

- The SLVT cap is judged by cell count per level. The four partition copies and the top are not added into one figure.
- Utilization is not judged, and macros outside the core are left to `check_floorplan.tcl`.
- `clock_tree.tcl` judges no skew or latency, and has not run on a top database with a tree, or on extracted parasitics.
- `ir_sum.py` relies on the ir check's figures being named `ir_drop_pct` and `ir_drop_mv` in `report.json`, and on the voltage files being named after the nets. It adds the two levels' worst drops wherever they lie, which overstates the sum where the worsts are in different places.

## View error

`view_error.tcl` measures how far the Liberty views' input arcs stand from flat timing, and judges nothing. For each input of each partition copy, and for each of the top's own inputs, the error is the slack at the view's pin in a session that reads the view, less the worst slack flat over the leaf pins of the same net inside the block. A positive error is optimistic. Hold is read at FF and setup at SS in the functional mode (`CHECK=hold` or `CHECK=setup` overrides the corner's check). `make view-error` runs every session, two at each corner and level, and then the comparisons, with the netlists, parasitics and resolved SDC of the flat timing in `flow/checks/run.sh`:

    make -j3 view-error VIEW_ERROR_SIGNOFF=/path/to/build/signoff VIEW_ERROR_SDC=/path/to/build/checks/egs_top.func.resolved.sdc \
      VIEW_ERROR_PARTITION_VIEWS=/path/to/build/egs_partition/views VIEW_ERROR_TOP_VIEWS=/path/to/handoff/base/egs_top

| step (`STEP`) | reads | writes |
|---|---|---|
| `view` | `LEVEL` (partition or top), `CORNER`, `TOP_NETLIST`, `RESOLVED_SDC`, and `PARTITION_VIEW` with `TOP_SPEF`, or `TOP_VIEW` | `OUTPUT`: one slack a pin and data edge |
| `flat` | `LEVEL`, `CORNER`, `TOP_NETLIST`, `PARTITION_NETLIST`, `TOP_SPEF`, `PARTITION_SPEF`, `RESOLVED_SDC` | `OUTPUT`, as above |
| `compare` | `VIEW_TABLE`, `FLAT_TABLE`, optional `OUTPUT` (CSV of every arc) | range and count of optimistic arcs by group, the five most optimistic arcs of each |

The top's hand-off view is timed as the one cell of a wrapper netlist with the top's ports. Since none of the top's registers exists there, both of the top's sessions read the resolved SDC with its reference pins taken out, so its port budgets count from the clock edge at the port. `rst_core_n` is left out, because its only constraint is a bound with `-ignore_clock_latency`, which no check arc can carry. A step fails on a missing file or variable, a pin that the view session lacks, a net that the flat session cannot find, a line of the SDC or of a table that it cannot parse, and an arc that has a slack in one session but not in the other. It does not check the parasitics' coverage, which the flat timing check does for the same files. The tables of run 26 stand in `runs/view_arcs.rst`.

It was seen to fail on these inputs (scratch copies under `build/bad/`):

| input | outcome |
|---|---|
| a view table with one line cut to two fields | `view_error: FAIL line 21 of .../cut.txt is not understood: u_partition0/chirp_start rise` |
| the partition's fast view with the hold arcs of `chirp_start` removed | `view_error: FAIL u_partition0/chirp_start rise has a slack flat and none in the view session` |
| the top's fast view without its `rx_valid` pin | `view_error: FAIL no pin u_top/rx_valid in the view session` |
| the top's slow views with `rst_core_n` still measured | `view_error: FAIL rst_core_n fall has a slack flat and none in the view session` |

## Power measurement

Three scripts measure where the power goes and judge nothing. Each stops with `NAME: FAIL reason` and exit code 1 on a missing or unreadable input, an unparsed line, or a bench that does not pass. Their tables for release 1.0 stand in `runs/power_measurement.rst`.

| script | reads | prints |
|---|---|---|
| `workload_activity.py` | `designs/egs_top.json` and its files, from the repository root; `--work` (default `build/reports/activity`) | memory reads and writes, clock gate duty, and for every register bank its clocking, load enable duty, value changes and bit toggles in the bench's workload run |
| `clock_tree_cells.tcl` | `DATABASE` | tree buffers, dummy loads, clock gates and sinks by master and Vt, leaf fanout, and the registers under each clock gate |
| `power_groups.py` | `NAME=FOLDER` for each sign-off run: `report.json`, `power/instances.tsv`, `layout/final.v`, `power/macro*.lib`, and the kit's TT Liberty files | power by unit and by cell class, in mW and as a share of the level's own logic |

`workload_activity.py` reads the RTL with Yosys (`read_slang`, `proc`, `memory`, `opt`) and writes it back as a flat netlist with a net for each flip-flop's output, enable and reset. The bench runs on that netlist under Verilator with a monitor module as a second top, which counts by hierarchical reference. The clock gate cell gets a latch model of its own there. `power_groups.py` maps registers, clock gates and macros by their RTL path, and every other cell by the units of the registers, macros and output ports that its outputs reach through other logic, shared equally between them.
