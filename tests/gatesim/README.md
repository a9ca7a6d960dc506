# Gate-level simulation from random and all-ones starts

We run the top-level testbench (`tb/egs_tb.sv`) on the gate-level netlist of
`egs_top`, with the gate-level netlist of `egs_partition` in all four copies
and the fakeram models of `tb/models/`, in Verilator. Before the first clock
edge every flop, every clock gate latch, every memory entry and every memory
read register is given a start value, either random from a printed seed or
all ones. The bench then compares tx with the reference vectors bit-exactly
in every cycle, as it does on the RTL.

These runs are the gate-level tests of two review items:

- DR-04. Gated flops must see clock edges while their reset is asserted,
  and a disabled target must add zero. A flop that misses its reset keeps
  its start value, which differs between the two starts and from the
  reference, so tx mismatches.
- DR-09. The profile memories have no reset. A random or all-ones profile
  must not reach the slopes, so the first chirp plays slope 0 (`phase`).

## Running

```
tests/gatesim/run.sh TOP_NETLIST PARTITION_NETLIST
```

For sign-off the two netlists are the `6_final.v` of `egs_top` and
`egs_partition`. The script needs `verilator` (5.046 was used), `make`, `g++`
and `FLOW_HOME`. It compiles once with 4 jobs and then runs fourteen bench
cases, the twelve of `designs/egs_top.json` and the extra benches
`scan_reset +scan_mode=1` and `two_segments` (in place of the earlier
`bus_reset +scan_mode=1`), from a random start and from an all-ones start,
one after the other on one thread. These variables can be set:

| variable | default | meaning |
| --- | --- | --- |
| `GATESIM_SEED` | the time in seconds | seed of the first random start, the next run adds 1 |
| `GATESIM_WORK` | `build/gatesim/run` | scratch directory, cleared at the start |
| `GATESIM_COMPILE_SECONDS` | 3600 | limit of the compile |
| `GATESIM_RUN_SECONDS` | 1800 | limit of each run |

The script exits non-zero on a missing tool or file, a compile error, a
crash, a time-out, a bench failure (tx mismatch, tx not zero in reset, bus
error or tone check), or a start that did not reach every state element.
Each run's log is `GATESIM_WORK/<case>_<start>.log`.

## How the start is applied

- The kit's flop and clock gate models keep their state inside a UDP, which
  an initial block cannot set. `sequential_cells.v` therefore models the
  sequential cells from their Liberty functions: `SDFHx*`, `DFFHQNx*`,
  `DFFHQx4`, `DFFASRHQNx1` and every `ICGx*`. A netlist with any other sequential cell (a negative-edge flop or a latch)
  stops the compile. Combinational cells are the kit's RVT models, and LVT
  and SLVT names are mapped to RVT.
- Each flop and clock gate latch takes its start value in an initial block
  from `start_state.cpp` (DPI), which counts them. An all-ones start stores
  Q = 1, so QN is low.
- The fakeram models are not changed. `fakeram_256x64_start.sv` and
  `fakeram7_256x32_start.sv` are bound into them and write every entry and
  the read register through an upward reference. Verilator's own random
  initialization gives every entry of an array the same value, which is why
  it is not used for the memories.
- `start_census.sv` is bound into `egs_tb` and prints the counts at the first
  clock edge. The script compares them with the counts in the netlists (top
  plus four times the partition), demands every bit at one for the all-ones
  start and 45% to 55% ones for the random start.
- Everything else starts from Verilator's `--x-initial unique` with the same
  seed, or all ones.

The bench and the models in `tb/` are used unchanged. The only hooks are
the three `bind` statements in `start_census.sv`.

## Results

The results below are from the RTL before its freeze at 12b09a9, with the
earlier twelve cases; the run list has changed since and has not been run on
a netlist of the frozen RTL.

The final netlists did not exist then. We ran the script on netlists written
from the placed databases (`3_place.odb` of both levels, by `write_verilog`
with the physical-only masters removed), which hold 20,868 flops (3,580 in
the top and 4,322 in each partition), 26 clock gates and 18 memories with
4,608 entries.

All 24 runs passed (seeds 1797811985 to 1797812007, one per random run).
The compile took 1,337 s and the runs took 1 to 27 s each.

| case | random start | all-ones start |
| --- | --- | --- |
| `phase` | pass, 2 s | pass, 2 s |
| `enables` | pass, 5 s | pass, 5 s |
| `workload` | pass, 10 s | pass, 9 s |
| `core_reset` | pass, 2 s | pass, 3 s |
| `bus_reset` | pass, 2 s | pass, 1 s |
| `bus_reset +scan_mode=1` | pass, 2 s | pass, 2 s |
| `tables +hclk_locked=1` | pass, 27 s | pass, 27 s |
| `segments` | pass, 4 s | pass, 6 s |
| `long_ramp` | pass, 6 s | pass, 12 s |
| `gaps` | pass, 3 s | pass, 3 s |
| `ahb` | pass, 2 s | pass, 2 s |
| `chirp_wrap` | pass, 6 s | pass, 7 s |

Every run reported the full start. These lines are from `phase`:

```
gatesim: start random, seed 1797811985
gatesim: flops 20868 ones 10464
gatesim: latches 26 ones 14
gatesim: memory words 4608 bits 278528 ones 139597 full 0
gatesim: memory outputs 18 ones 540

gatesim: start all ones
gatesim: flops 20868 ones 20868
gatesim: latches 26 ones 26
gatesim: memory words 4608 bits 278528 ones 278528 full 4608
gatesim: memory outputs 18 ones 1088
```

## Failing inputs

Each bad input below was a scratch copy under `build/gatesim/`. The first
three rows ran the three-case version of the script (`phase`, `enables`,
`workload`). The DR-04 binary was later run on the other nine cases by hand.

| bad input | result |
| --- | --- |
| partition: the enable of target 0's oscillator clock gate ANDed with QN of the partition's `rst` flop, so the gate sees no edge in reset (DR-04) | FAIL, 6 of 6 runs: `phase` 595, `enables` 299 and 346, `workload` 12,498 and 1,246 tx mismatches. The nine other cases also fail from both starts |
| scan flop model without its start line, so 20,862 flops start from Verilator's own values | FAIL, 6 of 6 runs: "6 of 20868 flops started", although the bench passed in all six |
| top: `slope_read_entry_valid` tied high, so every profile entry counts as valid | PASS, 6 of 6 runs (not caught, see below) |
| top: as above, and the 18 segment count flops of `ramp_tracker` hold their value in reset (twelve-case script) | FAIL, 7 of 24 runs: `gaps` from the random start only (718 tx mismatches), and `enables`, `core_reset` and `ahb` from both starts (count status reads `000015ff` for `000000ff`). `phase` passed |
| missing netlist file | FAIL, "missing file" |

With the DR-04 fault, the first mismatch is at sample 20 of `phase`: tx
should be zero, but the disabled target adds its unreset output (i 6726,
q -4311 from the random start, i -8192 from all ones).

The DR-09 faults show that the profile is guarded twice. The count of the
front buffer is reloaded at every ramp start, before any read, and an entry
past the count is never read. A valid bit tied high is therefore not seen,
and with unreset counts as well only the `gaps` case reaches an unwritten
entry, from the random start. `phase` alone does not demonstrate the
valid bits.

## Not covered

- Verilator is two-state, so an X on tx cannot appear and X propagation is
  not checked here. The two starts stand in for it. Unknown control outputs
  after reset are checked in Icarus by `tests/fourstate/run.sh`.
- The simulation has zero delay and no SDF. Clock tree and hold buffers are
  simulated for function only.
- `scan_en` is held low, so scan shift is not simulated here.
- Each run draws one random start from one seed. Other seeds and an
  all-zeros start are not run.
- An asynchronous reset that is already low at time zero, with no edge,
  takes effect at the first clock edge in the model of `DFFASRHQNx1`.
- The memories are the behavioural fakeram models, not the macros.
- The netlists from `6_final.odb` have not been run.
- The compile takes 14 to 24 minutes at 4 jobs on a shared machine, mostly in
  Verilator's own single-threaded conversion.
