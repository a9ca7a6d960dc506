Power measurement of release 1.0
================================

We measured where the power of release 1.0 goes, to choose the changes for
the specification's energy goals per clk_core cycle: 30.7 pJ in all and
13.1 pJ in its own logic for a partition, 141.9 pJ and 12.6 pJ for the top,
against 38.4, 14.6, 177.5 and 14.0 pJ in the release. The run is a rebuild
of release 1.0 (commit d5274a4, whose design files are those of dc4f275)
from a clean clone, with ``make -j2 -k signoff`` in an empty build folder.
Its base sign-off runs of the partition and the top both gave SIGNOFF PASS,
with exactly the power of run 17 (36.875 mW and 170.364 mW, as in
``signoff.csv``).

The tables come from three scripts in ``flow/reports``, run on that
rebuild's files:

- ``workload_activity.py`` for memory accesses, clock gates and registers;
- ``clock_tree_cells.tcl`` for the clock trees;
- ``power_groups.py`` for power by unit and by cell class.

They were run in a checkout of d5274a4, with the rebuild's build folder as
``build``::

    python3 flow/reports/workload_activity.py --work build/reports/activity --jobs 4
    DATABASE=build/egs_partition/results/asap7/egs_partition/base/6_final.odb \
      openroad -no_init -no_splash -threads 2 -exit flow/reports/clock_tree_cells.tcl
    DATABASE=build/egs_top/results/asap7/egs_top/base/6_final.odb \
      openroad -no_init -no_splash -threads 2 -exit flow/reports/clock_tree_cells.tcl
    python3 flow/reports/power_groups.py "base partition=build/signoff/egs_partition" \
      "base top=build/signoff/egs_top"

The ECO revision is missing. In this rebuild the partition's ECO round was
killed during its detailed routing (``Killed`` at line 7436 of the make's
log, then ``make: *** [eco/eco.mk:86: ...] Error 1``), so neither the ECO
partition nor the ECO top was built or signed off. Release 1.0 gives them
37.71 mW and 174.37 mW, which we could not group.

Workload
--------

Signoff's power check runs the bench's workload run (``+test=workload`` at
1.0417 ns) on the final netlist from start to finish: 26,064 clk_core
cycles or 27,158.7 ns (``workload_ns``). The first 13,500 cycles are the bus
loading the tables with rx idle. Traffic runs from 14,088 ns to 27,153 ns,
12,560 samples in twelve chirps. Every figure below is an average over the
whole run, so a block that works only during traffic is busy for 46% to 48%
of it.

``workload_activity.py`` reads the RTL with Yosys (``read_slang``, ``proc``,
``memory``, ``opt``) and writes the design back as a flat netlist that names
the output, enable and reset of every flip-flop cell. The locked bench runs
on that netlist with a monitor module as a second top, which counts by
hierarchical reference at each register's own clock. The bench passes on
the netlist (``BENCH PASS``). A first monitor of the memory pins on the RTL
itself gave the same access counts. Partition tables are those of
``u_partition0``, the instance whose activity the partition's power check
uses. Its four targets are live and behave alike.

Memory accesses
---------------

Each memory's clock pin draws 1.345 pJ on every rising and falling edge
whether ``ce_in`` is set or not, which is 2.58 mW at 960 MHz. The release
clocks every memory in every cycle:

.. list-table::
   :header-rows: 1

   * - memory
     - clock edges
     - reads
     - writes
     - reads per 1,000 cycles
     - writes per 1,000 cycles
   * - trajectory memory, each of 16 (fakeram_256x64)
     - 26,064
     - 14
     - 12
     - 0.54
     - 0.46
   * - profile memory 0 (fakeram7_256x32)
     - 26,064
     - 364
     - 186
     - 13.97
     - 7.14
   * - profile memory 1
     - 26,064
     - 305
     - 184
     - 11.70
     - 7.06

A trajectory memory is read at reset and at each chirp start (the next
entry's fetch) and written by the twelve table loads. The profile memories
are read and written by the ramp tracker and the sequencer about once a
segment.

Registers
---------

The RTL has 4,692 register bits in a partition and 3,916 at the top, by
Yosys's count (the routed partition has 4,464 registers, since synthesis
drops constant and duplicate bits). Kit flip-flops have no enable, so a bit
that Yosys makes ``$dffe`` or ``$sdffe`` is a flip-flop with a feedback mux
on an ungated clock. The existing clock gates are open for these shares of
the run:

.. list-table::
   :header-rows: 1

   * - clock gate
     - open
   * - oscillator gate, each target
     - 46.06%
   * - table port request gate
     - 0.53%
   * - table port stage gate
     - 0.35%
   * - register file gate
     - 11.23%
   * - slope fitter gate
     - 46.03%

.. list-table::
   :header-rows: 1

   * - level, unit
     - every cycle
     - feedback mux
     - behind a clock gate
     - hclk
   * - partition, sine and cosine
     - 0
     - 0
     - 1,112
     - 0
   * - partition, entry registers
     - 264
     - 544
     - 0
     - 0
   * - partition, increment multiplier
     - 686
     - 0
     - 0
     - 0
   * - partition, RCS scaler
     - 0
     - 0
     - 664
     - 0
   * - partition, accumulators
     - 6
     - 0
     - 492
     - 0
   * - partition, increment results
     - 16
     - 384
     - 0
     - 0
   * - partition, adder
     - 204
     - 0
     - 0
     - 0
   * - partition, table port
     - 33
     - 42
     - 86
     - 0
   * - partition, input registers and slopes
     - 95
     - 64
     - 0
     - 0
   * - partition, total
     - 1,304
     - 1,034
     - 2,354
     - 0
   * - top, frequency estimator
     - 1,381
     - 15
     - 0
     - 0
   * - top, ramp tracker
     - 14
     - 771
     - 0
     - 0
   * - top, echo mixer
     - 519
     - 0
     - 0
     - 0
   * - top, slope fitter
     - 0
     - 0
     - 374
     - 0
   * - top, segment sequencer
     - 147
     - 158
     - 0
     - 0
   * - top, ramp detector
     - 97
     - 118
     - 0
     - 0
   * - top, register file, AHB slave, access handshake
     - 8
     - 55
     - 92
     - 91
   * - top, sum combiner, receive capture, reset
     - 76
     - 0
     - 0
     - 0
   * - top, total
     - 2,242
     - 1,117
     - 466
     - 91

The largest feedback-mux banks load in a small share of the cycles (target
banks summed over the four targets):

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - enable high
   * - ``target_channel.next_entry``
     - 256
     - 0.05%
   * - ``target_channel.current_entry``
     - 256
     - 0.05%
   * - ``target_channel.increment_next_segment``
     - 128
     - 1.31%
   * - ``target_channel.increment_next_chirp``
     - 128
     - 0.15%
   * - ``target_channel.increment_offset``
     - 128
     - 0.09%
   * - ``target_channel.memory_address``
     - 32
     - 0.10%
   * - partition ``segment_slope`` and ``first_slope``
     - 64
     - 1.43% and 0.25%
   * - ``table_port.table_rdata`` and ``fetched_entry``
     - 40
     - 0.00% and 0.21%
   * - top ``ramp_tracker.entry_valid`` (both buffers)
     - 512
     - 0.18%
   * - top ``ramp_tracker`` difference, old slope, write and read data, first slope
     - 193
     - 0.20% to 3.55%
   * - top ``segment_sequencer`` slopes (four banks)
     - 128
     - 0.05% to 1.36%
   * - top ``ramp_detector.ramp_count`` and ``ramp_period``
     - 56
     - 0.20%

These banks load in every cycle and seldom change:

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - value changes
     - useful when
   * - ``target_channel.read_data``
     - 256
     - 0.05%
     - a cycle after a memory access, 0.10% of cycles
   * - ``increment_multiplier`` stage 2 (``sum_2``, ``carry_2``)
     - 348
     - 1.61%
     - ``valid_1`` high, 1.50%
   * - ``increment_multiplier`` stage 1 (``slope_1``, ``delay_1``, ``doppler_1``, job flags)
     - 328
     - 0.10% to 1.60%
     - a launch, 1.50%
   * - partition input registers (``seg_slope_q``, ``table_wdata_q``, ``table_address_q``, ``chirp_index_q``)
     - 81
     - 0.05% to 1.48%
     - a strobe with them
   * - top ``segment_sequencer`` product and rounding
     - 114
     - 0.08% to 0.09%
     - ``product_valid`` high, 0.05%

In the routed partition each of these flip-flops draws 1.15 to 1.17 uW
whether or not it changes. The oscillator-gated ones draw 0.82 uW with
their gate open 46% of the run.

Clock trees
-----------

``clock_tree_cells.tcl`` follows each clock from its port through buffers
and clock gates. A buffer or inverter whose output drives nothing is a
dummy load of the tree builder. The partition's tree is the same at the
tree stage and in the final database, and so is the top's.

.. list-table::
   :header-rows: 1

   * - cells
     - partition
     - top
   * - tree buffers
     - 548 BUFx12 LVT
     - 398 BUFx12 LVT, 2 BUFx12f SLVT
   * - dummy loads
     - 404: 366 INVx1 to INVx8 and 34 CKINVDCx5p33 to x16 (RVT, LVT and SLVT), 4 BUFx12 LVT
     - 271: INVx1 to INVx8, CKINVDCx5p33 to x20, 3 BUFx12 LVT
   * - clock gates
     - 6 ICGx1 RVT
     - 2 ICGx1 RVT
   * - registers
     - 4,464 SDFHx1 LVT
     - 3,885 SDFHx1, 11 SDFHx2, 1 SDFHx4, 6 DFFASRHQNx1, all LVT
   * - macros
     - 4 trajectory memories
     - 4 partitions, 2 profile memories
   * - clock nets, buffer levels
     - 555, 8
     - 404, 14
   * - leaf nets; sinks on a leaf, mean and most
     - 456, 9.8, 15
     - 315, 12.4, 18
   * - nets with a dummy load
     - 404
     - 268

.. list-table::
   :header-rows: 1

   * - clock source
     - registers driven
   * - partition ``clk_core``, ungated (and the 4 memories)
     - 2,286
   * - partition oscillator gate, each target
     - 523
   * - partition table port request and stage gates
     - 44 and 42
   * - top ``clk_core``, ungated (and 6 macros)
     - 3,346
   * - top slope fitter and register file gates
     - 374 and 92
   * - top ``hclk``
     - 91

``CTS_BUF_LIST`` allows only BUFx12 LVT, so every leaf is a BUFx12 that
drives about ten flip-flops.

Power by unit and by cell class
-------------------------------

``power_groups.py`` reads each sign-off run's ``power/instances.tsv``,
``layout/final.v`` and ``report.json``. Registers, clock gates and macros
keep their RTL path in the netlist and are mapped by it. So are top cells
under a unit's path. Every other cell, which covers the partition's
synthesized logic (named ``_NNNNNN_``) and the repair, hold and port
buffers, takes the unit of the registers, macros and output ports that its
outputs reach through other logic, and is shared equally where it reaches
several units. The partition mapped 4,474 cells by name, 47,598 by one
endpoint unit and 1,268 shared. The top mapped 43,895 by name, 482 by one
endpoint unit and 259 shared. Nothing stayed unmapped. Clock tree cells are
found from the clock ports, and fill, tap and decap cells draw no power in
the table. Logic groups are given as a share of the level's own logic,
which is ``power_mw`` less ``macro_power_mw``. The power check adds the
locked 3.0 mW to each trajectory memory, 2.0 mW to each profile memory and
each partition's own run to the top, beyond the instance table.

.. list-table::
   :header-rows: 1

   * - unit
     - base partition, mW (share)
     - base top, mW (share)
   * - clock tree
     - 4.187 (29.8%)
     - 3.987 (29.7%)
   * - sine and cosine
     - 4.271 (30.4%)
     -
   * - RCS scaler
     - 1.922 (13.7%)
     -
   * - entry registers
     - 0.947 (6.7%)
     -
   * - increment multiplier
     - 0.780 (5.6%)
     -
   * - accumulators
     - 0.659 (4.7%)
     -
   * - partition adder
     - 0.515 (3.7%)
     -
   * - increment results
     - 0.469 (3.3%)
     -
   * - input registers and slopes
     - 0.186 (1.3%)
     -
   * - table port
     - 0.093 (0.7%)
     -
   * - frequency estimator
     -
     - 4.018 (29.9%)
   * - echo mixer
     -
     - 2.879 (21.4%)
   * - ramp tracker
     -
     - 0.963 (7.2%)
   * - ramp detector
     -
     - 0.368 (2.7%)
   * - segment sequencer
     -
     - 0.367 (2.7%)
   * - slope fitter
     -
     - 0.362 (2.7%)
   * - sum combiner
     -
     - 0.271 (2.0%)
   * - other (handshake, receive capture, AHB slave, register file, reset, scan and partition ports)
     - 0.002
     - 0.226 (1.7%)
   * - trajectory memories, Liberty
     - 10.843
     -
   * - profile memories, Liberty
     -
     - 5.423
   * - added by the power check
     - 12.000
     - 151.501
   * - own logic
     - 14.033
     - 13.440
   * - total (``power_mw``)
     - 36.875
     - 170.364

.. list-table::
   :header-rows: 1

   * - cell class
     - base partition, mW (share)
     - base top, mW (share)
   * - registers
     - 4.724 (33.7%)
     - 4.918 (36.6%)
   * - logic
     - 4.287 (30.6%)
     - 3.564 (26.5%)
   * - clock tree buffers
     - 4.016 (28.6%)
     - 3.842 (28.6%)
   * - repair and port buffers
     - 0.801 (5.7%)
     - 0.958 (7.1%)
   * - clock dummy loads
     - 0.171 (1.2%)
     - 0.145 (1.1%)
   * - hold buffers
     - 0.029 (0.2%)
     - 0.011 (0.1%)
   * - clock gates
     - 0.005 (0.0%)
     - 0.002 (0.0%)
   * - memories and macros, Liberty
     - 10.842
     - 5.422
   * - added by the power check
     - 12.000
     - 151.501
   * - total (``power_mw``)
     - 36.875
     - 170.364

The classes agree with signoff's own figures: the clock tree with the
clock gates is ``clock_power_mw`` (4.192 mW in the partition, 3.989 mW at
the top), the registers are ``sequential_power_mw``, and logic with the
repair and hold buffers is ``combinational_power_mw`` (5.118 and
4.534 mW). The tree and the registers, whose power is mostly that of their
clock pins, take 63% of the own logic in the partition and 66% at the top.
In the partition the tree buffers alone draw 2.25 mW inside the
cells and 1.77 mW in the nets that they drive.

Changes the tables justify
--------------------------

The savings below are estimates from the instance tables and the kit's
Liberty tables at TT, not from a rebuilt design. The memory figures rest on
the fakeram models, which have a typical view only. All three changes
touch the RTL or the clock tree, which are frozen for release 1.0, so they
need a new base revision and cannot be an ECO on its databases.

- **Memory clock gating.** A clock gate per memory, enabled by the access
  (``memory_enable`` in ``target_channel``, the tracker's enable for the
  profile memories), leaves a trajectory memory with 0.13 mW of its
  2.71 mW. The memory's clock pin must then leave the register tree's leaf
  that ``cts_finish.tcl`` joins it to.
- **Register bank gating.** In the partition, the entry registers, the
  increment results and both multiplier stages (1,810 registers) draw
  2.11 mW and would load in at most 1.5% of the cycles behind a gate each
  (``read_data`` on the cycle after an access, stage 1 on a launch, stage 2
  on ``valid_1``). At the top, ``entry_valid``, the tracker's other enabled
  banks, the sequencer's slopes and its product (1,001 registers) draw
  1.18 mW. The leaf buffers below new gates would also stop, which could
  save up to 1.4 mW more in the partition and 0.8 mW at the top.
- **Tree buffer sizing and dummy loads.** In the kit's TT tables at small
  slew and load, a BUFx4f draws about 35% of a BUFx12's internal energy
  (BUFx6f about 50%). BUFx4f and BUFx6f in ``CTS_BUF_LIST`` for the leaves,
  and the tree builder's ``-dont_use_dummy_load``, would save about 1.2 to
  1.4 mW in the partition and 0.9 to 1.1 mW at the top. Skew, insertion
  delay and hold at FF must be checked again.

.. list-table::
   :header-rows: 1

   * - change
     - partition, mW
     - top own logic, mW
     - top total, mW
   * - release 1.0
     - 36.88 (38.4 pJ), own logic 14.03 (14.6 pJ)
     - 13.44 (14.0 pJ)
     - 170.36 (177.5 pJ)
   * - memory clock gating
     - -10.32
     - 0
     - -46.3 (four partitions, two profile memories)
   * - register bank gating, registers alone
     - -2.07
     - -1.15
     - -9.4
   * - gated leaves below the new gates
     - up to -1.4
     - up to -0.8
     - up to -6.4
   * - leaf buffers BUFx4f, no dummy loads
     - -1.2 to -1.4
     - -0.9 to -1.1
     - -5.7 to -6.7
   * - all but the gated leaves
     - 23.1 to 23.3 (24.1 to 24.3 pJ), own logic 10.6 to 10.8 (11.0 to 11.2 pJ)
     - 11.2 to 11.4 (11.7 to 11.9 pJ)
     - 108 to 109 (112 to 113 pJ)
   * - the specification's goals
     - 30.7 pJ, own logic 13.1 pJ
     - 12.6 pJ
     - 141.9 pJ

Memory clock gating alone brings the partition to 27.7 pJ a cycle. It does
not change the own logic, since memories count as macro power. For the 10%
cut of own logic, register bank gating in the partition suffices on its own
(14.8%). At the top it gives 8.6%, and needs the tree change as well, 15% to
17% together and up to 23% with gated leaves. Gating the traffic pipeline of
the receive capture, frequency estimator, ramp detector, sum combiner and
echo mixer (2,183 registers, 3.26 mW, busy 48% of this run) would save more,
but only because half of this workload is the bus configuration, so we do
not count on it.

Not run or not checked
----------------------

- The ECO revision, as above.
- No change was built, so every saving is an estimate.
- The activity counts come from the RTL as Yosys reads it. The routed
  netlist has the same registers less those that synthesis removed, and its
  activity in the power check comes from signoff's own simulation, which we
  did not read.
- The split of shared logic between units is by count of units reached, not
  by the power of each path.
