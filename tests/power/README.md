# Power estimate before detailed routing

We estimate the workload power of a level on its clock tree database (`cts.odb`) and on its globally routed database (`grt.odb`). A change in power can then be judged before detailed routing, and the estimate can be compared with sign-off's power check on the routed run. The estimate follows that check as closely as the earlier stages allow: the workload case of the testbench on the stage's own netlist, clock pins included, at the TT corner with the constraints' period.

## Running

```
make power-estimate
make power-estimate POWER_BLOCKS=egs_partition
flow/reports/power_estimate.sh egs_partition grt [DATABASE]
```

The make target runs both stages of each level, the partition first, from `flow/reports/power.mk`. The script needs `FLOW_HOME`, `openroad`, `verilator` (5.046 was used), `make`, `g++` and `python3`. `DATABASE` defaults to `build/BLOCK/STAGE.odb`. These variables can be set:

| variable | default | meaning |
| --- | --- | --- |
| `POWER_WORK` | `build/power/BLOCK/STAGE` | scratch directory, cleared at the start |
| `PARTITION_DATABASE` | `build/egs_partition/STAGE.odb` | the partition simulated inside the top |
| `PARTITION_SUMMARY` | the partition's `summary.txt` beside `POWER_WORK` | the partition estimate charged to each copy at the top |
| `POWER_COMPILE_SECONDS` | 3600 | limit of the compile |
| `POWER_RUN_SECONDS` | 3600 | limit of the workload run |

The script prints a table of figures in mW and writes them to `summary.txt` in its scratch directory. It exits non-zero on a missing tool or file, a compile error, a crash, a time-out, a workload run without `BENCH PASS`, a bench period more than 1% from the constraints' period, a `[power]` window, workload, mode or corner in the sign-off configuration (which it does not follow), or fewer than 90% of the pins annotated. In the last case it prints no figure. With 2 threads on a shared machine, one stage of the partition took 25 to 31 minutes (20 to 26 minutes of compile, 4 to 5 minutes of workload with tracing, where it takes 8 s without, and one minute in OpenROAD), and one stage of the top about 45 minutes.

## Method

- `power_netlist.tcl` writes the stage's database as a netlist, with the clock tree buffers, inverters and clock gates and without taps. For the partition, the top's RTL runs around four copies of it. For the top, the partition netlist is written from the partition's database of the same stage.
- The bench runs `+test=workload` in Verilator with the cell models of `tests/gatesim`: the kit's RVT models for every Vt, the sequential cells from their Liberty functions, and a random start from seed 1. The bench and the memory models are used unchanged.
- `activity_dump.sv` is bound into the bench and writes a SAIF file of the whole run. No sign-off configuration sets a power window, so the window is the whole run (27,158.688 ns), the same as sign-off's `workload_ns`.
- OpenROAD reads the TT Liberty files of all three Vt flavours, the memory's Liberty (typical only), the stage's database, and the functional SDC with `clock_tree_built` set and propagated clocks. Parasitics use the layer values of `flow/lib/set_rc.tcl`, estimated from placement for `cts.odb` and from the global routes stored in `grt.odb`.
- `read_saif` takes the activity of `egs_tb/dut/u_partition0` (the bench instance of `designs/egs_partition.json`) or `egs_tb/dut`. The reader annotates cell pins only, so the cell models are traced with their ports. Its parser takes no `/` in a name, even escaped, and the flattened top's instance names hold it, so it becomes `.` in the activity file and in the instance names held in memory.
- OpenSTA starts its activity search at the register outputs of the Liberty functions and at pins without an arc into them. A memory's or partition's clock-to-output arc is neither, so its outputs, and the logic that they alone drive, would keep no activity (512 pins of the partition, 3,481 pins of the top, the adders of the partition sums among them). The script therefore reads copies of the memory Liberty and the partition view without those arcs.
- Each memory is charged the specification's allowance beyond its Liberty power, 3.0 mW per 256x64 and 2.0 mW per 256x32, read from the `[power]` table of the sign-off configuration. At the top, each partition is charged the partition's own estimate of the same stage, since its Liberty view carries no power.

The split follows OpenSTA's groups, which are also sign-off's figures: memories (`macro_power_mw`), clock network of buffers, inverters and clock gates (`clock_power_mw`), registers (`sequential_power_mw`) and other logic (`combinational_power_mw`). The internal, switching and leakage parts leave the allowances out, as sign-off's do.

## Results

We ran the partition of a rebuild of release 1.0 and of the build with clock-gated memories and register banks, and the top of the rebuild, and compare them with sign-off's power check on each routed run. All figures rest on the typical-only fakeram model and are estimates. The top at grt ran the script as it stands from start to end. The other columns reuse the workload activity of earlier runs of the script, whose compile and workload steps were the same, and ran its netlist and power steps again.

| figure (mW) | release 1.0 cts | release 1.0 grt | release 1.0 sign-off | gated cts | gated grt | gated sign-off |
| --- | --- | --- | --- | --- | --- | --- |
| power | 36.919 | 37.290 | 36.875 | 21.705 | 21.991 | 21.658 |
| internal | 19.585 | 19.599 | 19.600 | 5.434 | 5.456 | 5.443 |
| switching | 4.789 | 5.145 | 4.729 | 3.729 | 3.993 | 3.674 |
| leakage | 0.545 | 0.545 | 0.546 | 0.542 | 0.542 | 0.542 |
| memories | 22.846 | 22.846 | 22.842 | 12.543 | 12.543 | 12.542 |
| clock network | 4.248 | 4.386 | 4.192 | 1.406 | 1.453 | 1.355 |
| registers | 4.710 | 4.733 | 4.724 | 2.712 | 2.747 | 2.716 |
| other logic | 5.116 | 5.325 | 5.118 | 5.044 | 5.248 | 5.044 |
| pins annotated | 98.26% | 98.26% | | 99.63% | 99.63% | |

The clock tree estimate is within 0.2% of the routed figure in both builds. The global routing estimate is 1.1% (release 1.0) and 1.5% (gated) high, because its wire capacitance is above the extracted one, which shows in switching power. Clock gating shows at both stages as in sign-off: 15.2 mW less at cts and 15.3 mW less at grt, against 15.2 mW less routed.

The top of the rebuild, with each partition charged the partition's estimate of the same stage:

| figure (mW) | release 1.0 cts | release 1.0 grt | release 1.0 sign-off |
| --- | --- | --- | --- |
| power | 170.654 | 172.574 | 170.364 |
| internal | 14.060 | 14.104 | 14.050 |
| switching | 4.623 | 5.014 | 4.515 |
| leakage | 0.293 | 0.298 | 0.299 |
| memories | 9.424 | 9.424 | 9.423 |
| partitions | 147.678 | 149.159 | 147.501 |
| clock network | 4.044 | 4.210 | 3.989 |
| registers | 4.944 | 4.961 | 4.918 |
| other logic | 4.565 | 4.821 | 4.534 |
| pins annotated | 97.13% | 97.14% | |

Sign-off gives the memories and partitions as one figure (`macro_power_mw`, 156.924 mW), split here by the partitions' charge. The top's own part is 22.976 mW at cts and 23.415 mW at grt, against 22.863 mW routed.

## Failing inputs

Each case ran the script on the partition of release 1.0 at cts. Where a case needs its own activity or bench output, a stand-in for Verilator built a simulator that writes a saved activity file and the bench's period and verdict lines.

| bad input | result |
| --- | --- |
| bench instance `dut` for the partition, so the activity is read at the top's scope | `FAIL, only 0.00% of the pins have activity from the workload, at least 90% needed` |
| the workload's activity file with every tenth cell of the partition removed | `FAIL, only 88.49% of the pins have activity from the workload, at least 90% needed`, no figure and no summary |
| an activity file with the nets only, as Verilator writes it without the cell models | `FAIL, only 0.00% ...` |
| bench period 1.0 ns | `FAIL, the bench ran clk_core at 1000.0 ps, the constraints give 1041.599976 ps` |
| the bench printing `BENCH FAIL` | `FAIL, workload run did not pass: BENCH FAIL` |
| `from_ns = 2000` added to `[power]` | `FAIL, signoff/egs_partition.toml: unhandled [power] from_ns = 2000` |
| `cts.odb` given for the grt stage | `FAIL, .../cts.odb holds no global routes` |
| a missing database, and stage `route` | `FAIL, missing database ...`, `FAIL, stage route is neither cts nor grt` |
| the top without a partition estimate | `FAIL, no partition estimate ..., run egs_partition cts first` |

## Not covered

- The macro outputs have no arc in the Liberty copies, so they drive their loads with an ideal slew. The loads' internal power is then read at the smallest slew of their tables.
- The ungated part of the clock tree takes the clock's own activity from the SDC, which the bench matches. Those pins are not counted as annotated (3,260 of 187,233 in the partition of release 1.0).
- At the top, a partition's power is its own estimate, and the activity inside the partitions is not used.
- The simulation has zero delay, so glitches are not counted, as in sign-off.
- Parasitics are estimates, not extracted, so the parts that depend on wires are only as good as the placement and global routing.
- The activity is that of one seed and one random start.
