Scan shift simulation
=====================

`tests/scan/run.sh` shifts a pseudo-random pattern through every scan chain of a gate-level netlist
and compares every bit that leaves a scan_out port with the bit that entered, delayed by the
chain's length and inverted once for each inversion in the chain. The top instantiates
egs_partition four times as a black box, so at the top the partition netlist is given as well.

```
tests/scan/run.sh egs_partition build/egs_partition/results/asap7/egs_partition/base/6_final.v
tests/scan/run.sh egs_top build/egs_top/results/asap7/egs_top/base/6_final.v \
  build/egs_partition/results/asap7/egs_partition/base/6_final.v
```

It needs `openroad`, `iverilog`, `vvp` and `FLOW_HOME`. The last line is `scan: PASS, LEVEL, chain
lengths ...` or `scan: FAIL, reason`, and the exit status is non-zero on any failure, including a
missing tool or file and a run longer than `SCAN_SECONDS` (900 s by default). Scratch files go to
`build/scan/LEVEL/`, among them `members.txt` with every chain's flops in shift order.

Trace
-----

`trace_chains.tcl` reads the netlists in OpenROAD, flattens the partitions into the top and follows
each chain from port `scan_in[k]` through buffers and inverters to the SI pin of the next SDFH,
then from its QN, until it reaches port `scan_out[k]`. Each SDFH counts one inversion because it has
only QN, and so does each inverter on the way. The chain lengths and inversions that the simulation
expects come from this trace only.

The trace fails when:

- a chain breaks, forks (reaches more than one SI or scan_out), loops, or ends at another chain's
  scan_out;
- a scan flop is in no chain;
- the flops of one chain are clocked from different ports, the clock being followed back through
  buffers, inverters and clock gates;
- a scan flop's SE, or a clock gate's SE, does not come from `scan_en` through buffers and an even
  number of inverters;
- a chain ends on a synchronizer's first stage, that is a flop whose D comes through buffers and
  inverters from a flop or memory on another clock (the stitch in `flow/lib/scan_trace.tcl` looks
  at direct connections only);
- a chain enters the top's own logic or one partition twice.

At the top the trace also prints the run of each chain through the blocks, for example
`chain 0 runs through u_partition0 1080, u_partition1 1080, u_partition2 1080, u_partition3 1080,
top 871`.

Simulation
----------

`scan_tb.sv` holds `scan_en` and `scan_mode` high, the resets inactive and every functional input
low, and drives clk_core and hclk in phase from one 100 MHz clock, as the tester does in shift.
Each `scan_in[k]` gets its own 32-bit LFSR sequence for twice the longest chain plus 16 shifts, so
every chain is filled and then flushed. Once chain k is full, `scan_out[k]` after shift n must equal
the bit driven at shift n - L(k), inverted if the chain inverts. A wrong bit, an X or Z at a
scan_out of a full chain, or a scan_out that never rises or never falls fails the run.

Two choices keep the top within about six minutes in Icarus:

- The trace writes a shift cone of the netlist (`cone.v`). With `scan_en` high an SDFH ignores D, so
  only the fan-in of every scan flop's SI, SE and CLK pins and of the scan_out ports is kept, and D
  is left open. A flop that does not see SE high then turns unknown, which reaches scan_out and
  fails the run. `SCAN_FULL=1` simulates the given netlists whole instead.
- Cells are read as their RVT kit models (LVT and SLVT are renamed, as they have the same function),
  except SDFH, which is read as `scan_flop.v`, a behavioural model of QN = !(SE ? SI : D). The kit's
  SDFH model took 35 s against 12 s for 4000 flops and 2000 shifts. Before its results count, the
  bench compares `scan_flop` with the kit's SDFHx1 to SDFHx4 for all eight values of D, SE and SI.
  `scan_flop` has a 50 ps clock-to-QN delay, because the kit's models have none, and without it a
  flop behind a deeper clock branch would take its neighbour's new value in the same time step.

Results
-------

The final netlists do not exist yet. We ran the script on netlists written from the placed
databases (`3_place.odb` of each level) with `write_verilog -remove_cells` over every master without
signal pins, into `build/scan/egs_partition.v` and `build/scan/egs_top.v`.

| level | chains (flops) | inverting | bits checked per chain | wall time | result |
| --- | --- | --- | --- | --- | --- |
| egs_partition | 1080, 1081, 1080, 1081 | chains 1 and 3 | 1098 to 1099 | 22 s | PASS |
| egs_partition, `SCAN_FULL=1` | 1080, 1081, 1080, 1081 | chains 1 and 3 | 1098 to 1099 | 237 s | PASS |
| egs_top | 5191, 5195, 5191, 5196 (clk_core), 89 (hclk) | chains 0, 1, 2 and 4 | 5213 to 5218, 10320 on hclk | 385 s | PASS |

At the top each clk_core chain runs through chain k of partitions 0 to 3 in order and then through
871 or 872 flops of the top (run 10; in run 7 the top's flops came first), and every one of the
20,862 scan flops is in exactly one chain. The
shift cone keeps 4,557 of 51,395 cells in the partition and 22,017 of 246,384 at the top.

Failing inputs
--------------

Each bad netlist is a copy of the good one in `build/scan/`, and each run exits with status 1.

| bad input | how it was made from the good netlist | what failed |
| --- | --- | --- |
| SI nets of two flops in chains 1 and 2 swapped | `sed -e '206268s/_01413_/_00821_/' -e '221197s/_00821_/_01413_/'` | trace |
| chain 1 cut | `sed "231386s/\.SI(_03197_)/.SI(1'b0)/"` | trace |
| clock gate not held open | `sed "208706s/\.SE(net4970)/.SE(1'b0)/"` | trace |
| `table_rdata[10]` on the inverted clock | `sed -e '/table_rdata\[10\]\$_DFFE_PP_ /s/\.CLK(clk_core)/.CLK(clock_inverted)/' -e '/^endmodule/i\ wire clock_inverted;\n INVx1_ASAP7_75t_R clock_inverter (.A(clk_core), .Y(clock_inverted));'` | simulation, wrong bits |
| an inverter shorted onto an SI net | `sed '204557s/\.Y(_05989_)/.Y(_03197_)/'` | simulation, unknown bits |
| hclk chain ending on a synchronizer's first stage (top) | `sed '/^ BUFx2_ASAP7_75t_L output6972 (/s/\.A(net7012)/.A(\\u_access_handshake\/u_acknowledge\/_1_ )/'` | trace |
| missing netlist, missing tool, time limit | `build/scan/missing.v`, `PATH=/usr/bin:/bin`, `SCAN_SECONDS=20` | run.sh |

The swapped SI nets:

```
$ tests/scan/run.sh egs_partition build/scan/egs_partition_swapped.v
scan: chain 1 ends at port scan_out[2]
scan: chain 2 ends at port scan_out[1]
scan: chain 0 on clk_core, 1080 flops, not inverting
scan: chain 1 on clk_core, 1349 flops, inverting
scan: chain 2 on clk_core, 812 flops, not inverting
scan: chain 3 on clk_core, 1081 flops, inverting
scan: 4322 scan flops, 4322 in chains
scan: trace FAIL, problems: 2
scan: FAIL, trace exited with 1, log in build/scan/egs_partition/trace.log
```

The inverted clock, which the trace accepts because it only names the clock port:

```
$ tests/scan/run.sh egs_partition build/scan/egs_partition_clock_inverted.v
scan: chain 1, shift 1083, scan_out 0, expected 1
scan: chain 1, shift 1084, scan_out 1, expected 0
...
scan: chain 1, 1081 flops, inverting, 1098 bits checked, 532 wrong, 0 unknown, 266 rising and 266 falling
scan: bench FAIL, 1 of 4 chains wrong, 2178 shifts
scan: FAIL, the bench did not pass, log in build/scan/egs_partition/simulation.log
```

The short on an SI net:

```
scan: chain 1, shift 1081, scan_out x, expected 1
...
scan: chain 1, 1081 flops, inverting, 1098 bits checked, 0 wrong, 571 unknown, 0 rising and 0 falling
scan: bench FAIL, 1 of 4 chains wrong, 2178 shifts
```

The first stage at the end of the hclk chain:

```
scan: chain 4 reaches 2 scan inputs after u_access_handshake\/u_acknowledge\/stage\[0\]$_DFF_P_: ...
scan: chain 4 ends on u_access_handshake\/u_acknowledge\/stage\[0\]$_DFF_P_, a first stage from u_access_handshake\/acknowledge$_SDFFE_PP0P_ on 'clk_core'
scan: 21 of 20862 scan flops are in no chain, first ...
scan: trace FAIL, problems: 3
```

We also made `scan_flop` ignore D once, and the bench's comparison with the kit's models failed
(`scan_flop gives 1, the kit 0000, for D 1, SE 0, SI 0`).

What it does not cover
----------------------

- Timing. The simulation has no delays apart from the 50 ps clock-to-QN, so setup and hold in shift
  are left to static timing in the scan_shift mode.
- Capture. No capture cycle is run, and the default run removes every cell that feeds only D pins,
  so the functional logic between the flops is not simulated. `SCAN_FULL=1` keeps it, but at the
  top that would take hours.
- The kit's SDFH model is not used in the chains. `scan_flop` is compared with it for 0 and 1 only,
  so the two may treat X on an input differently.
- The order of the blocks in a top chain is printed but not checked, beyond each block being entered
  once.
- Clock polarity is not checked by the trace. A flop on an inverted clock shows up only as wrong bits
  in the simulation.
- A synchronizer's first stage is found only when its D comes from the other clock's flop through
  buffers and inverters. One behind other logic is not seen.
- Only SDFH flops are counted. The reset synchronizers' DFFASRHQN flops are outside the chains by
  design and are not reported.
- The trace reads the LEF of the cells and of the two fakeram macros only, so a netlist with any
  other macro fails to link.
- The final netlists (`6_final.v`) have not been run yet, and with a clock tree the trace will follow
  more buffers and the simulation more cells.
