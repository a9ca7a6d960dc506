Function: bench, mutants and coverage
=====================================

We ran ``signoff run --only lock,design,bench,mutants,coverage`` on both
levels after the fit-window change. The first mutant draw left four survivors
at the top and six in the partition. Each got a better test, and the design
was left alone.

.. list-table::
   :header-rows: 1

   * - figure
     - top, first run
     - top, final run
     - partition, first run
     - partition, final run
   * - mutants caught, all modules
     - 27 of 30
     - 29 of 30
     - 26 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 20 of 20
     - 18 of 20
     - 19 of 20
   * - line coverage
     - 98.69%
     - 99.74%
     - 100%
     - 100%
   * - branch coverage
     - 97.28%
     - 99.36%
     - 100%
     - 100%
   * - bench, twelve runs
     - 2.5 s (eleven runs)
     - 5.0 s
     - the same runs
     - the same runs

The draw moves a little between runs, because a mutant is replaced when a
proof finishes in time.

New tests
---------

- ``long_ramp``: a short ramp before an 8,000-sample one, so every target
  holds one slope for about 7,300 samples, and delays chosen to put the
  product just above or below a rounding half. A carry lost in the increment
  multiplier's tree now shows at tx.
- ``segments``: a ramp with no complete segment at k = 10, then a gap in the
  next ramp's first fit window. The two chirps after must start on Doppler
  alone. This catches ``first_pending`` inverted in the sequencer and
  ``first_slope_written`` stuck in the tracker.
- ``tables``: every target's next entry is rewritten once per chirp, stepped
  so that the write lands once on every segment position. The run locks hclk
  to four core periods (``+hclk_locked=1``), because with free-running clocks
  the collision depended on the power-on state.
- ``bus_reset +scan_mode=1``: every reset bypasses its synchronizer. This
  catches an inverted bypass.
- ``chirp_wrap``: one ramp is steep enough to saturate its slopes, and one
  target plays that profile.

Reset pulses and the last survivors
-----------------------------------

The first round left four survivors and one coverage item that looked
reachable. We ran both levels before and after the work below, each with
``signoff run --only lock,design,bench,mutants,coverage -j 3``. Lock fails in
all four runs only because ``signoff/egs_top.limits.toml`` and
``signoff/egs_partition.limits.toml`` lack the ``die_area_um2`` goal of their
locked copies, which were brought up to date afterwards. Every other check
passes. These runs were on the design before the fractional ramp start;
the figures with it are in the section after.

.. list-table::
   :header-rows: 1

   * - figure
     - top, before
     - top, after
     - partition, before
     - partition, after
   * - mutants caught, all modules
     - 29 of 30
     - 29 of 30
     - 27 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20
     - 19 of 20
     - 20 of 20
   * - line coverage
     - 99.74% (1144 of 1147)
     - 99.74% (1144 of 1147)
     - 100% (486 of 486)
     - 100% (486 of 486)
   * - branch coverage
     - 99.36% (621 of 625)
     - 99.52% (622 of 625)
     - 100% (334 of 334)
     - 100% (334 of 334)
   * - simulation of the twelve runs
     - 5.4 s
     - 5.6 s
     - 5.9 s
     - 5.8 s

Bench and cases
~~~~~~~~~~~~~~~

The bus master can now hold ``rst_core_n`` low for a given number of samples
from an exact sample (script code 12), so a pulse of one cycle is possible.
The bench already has the twelve runs that signoff allows, and the twelfth
is now ``fraction``, so the new run ``scan_reset +scan_mode=1`` is an extra
bench in each level's signoff configuration (``[[extra_bench]]``), which
counts for mutants and coverage but not at a release. It takes over from
``bus_reset +scan_mode=1``, which no run holds now: it repeats hresetn alone
with a write in the first cycle after it and a pipelined read back, with
scan_mode high. The scan-path mutant that the old
run caught (``reset_synchronizer.sv``, ``!reset_n`` inverted in the handshake's
synchronizer) is caught by the new run. The case takes 7,600 samples and
0.27 s.

- ``rst_core_n`` low for one cycle in mid-chirp, with all sixteen targets
  playing and rx live. With scan_mode high the top's flops see the reset on
  one edge and the partitions' two cycles later, and the next rx sample is
  taken. The model starts from reset at that sample, so tx is valid and zero
  until the targets are enabled again. A tone left in the partitions'
  pipelines meets the first two samples. This catches the tone valid pipeline
  without reset (partition, ``target_channel.sv:213``). On a scratch copy of
  the RTL with that reset removed, the run gives 2 tx mismatches (samples
  2847 and 2848), and the design passes.
- The first chirp after the pulse starts 6 samples after it, and a table read
  follows 16 samples after it, as the first access.
- Ramps of 650 samples (20 segments of 32 and 10 samples). The last fit of
  each such ramp is written in the cycle in which the sequencer reads the next
  ramp's first boundary slope from the same buffer, so the tracker's write
  waits one cycle. This covers ``ramp_tracker.sv:165``. A scratch copy with a
  print at that branch shows five such waits in the run, all at entry 19.
  Lengths of 648 and 651 samples do not meet the read.

Sine and cosine proof
~~~~~~~~~~~~~~~~~~~~~

``tests/sine_cosine/run.sh`` builds ``rtl/sine_cosine.sv`` in Verilator
beside a copy in which bit 15 of ``-sine_first`` (the quadrant 2 sine) is
stuck at 1, and feeds both every code of phase bits 31:12, with random low
bits, which are not read. Each output is compared with the model and with the
mutant. The module is a four-stage pipeline without feedback, so each output
depends only on the phase four edges earlier, and the sweep covers every
input.

.. list-table::
   :header-rows: 1

   * - mutant
     - result
   * - bit 15 stuck at 1 (the survivor)
     - PASS, 1,048,576 codes, first-order values 1 to 32766, none differ
   * - bit 14 stuck at 1 (``run.sh 14 1``)
     - FAIL, 174,754 codes differ from the mutant
   * - bit 16 stuck at 0 (``run.sh 16 0``)
     - FAIL, 262,144 codes differ from the mutant
   * - one model value changed by hand
     - FAIL, 1 code differs from the model

The survivor is therefore equivalent on the RTL itself. Signoff's own proof
still does not finish, so its count keeps it as a survivor.

With the fractional ramp start
------------------------------

After the fractional ramp start went in, the twelfth run is ``fraction`` and
``scan_reset +scan_mode=1`` runs as the extra bench. We ran
``signoff run --only lock,design,bench,mutants,coverage -j 3`` on both levels
again. Every check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - top
     - partition
   * - mutants caught, all modules
     - 28 of 30 (93.3%; 90.0% by the twelve runs alone)
     - 26 of 30 (86.7%)
   * - mutants caught, control logic
     - 19 of 20 (95%)
     - 20 of 20 (100%; 95% by the twelve runs alone)
   * - line coverage
     - 99.76%
     - 100%
   * - branch coverage
     - 99.55%
     - 100%
   * - bench runs, with the extra bench
     - 16 items passed
     - 15 items passed

The draw is new with the changed RTL. The top's survivors are the oscillator
clock gate's enable stuck at 1 (two places), which changes only power, and
``-sine_first`` bit 15, proved equivalent above. The partition's are the
clock gate's enable, ``chirp_due`` stuck at 1 and ``table_ready`` reset to 1,
below.

Survivors left
--------------

- Top, ``sine_cosine.sv``, bit 15 of ``-sine_first`` stuck at 1. Proved
  equivalent by the exhaustive run above.
- Partition, ``table_port.sv``, ``table_ready`` reset to 1. No top-level run
  can show it, because the register file reads ``table_ready`` only while an
  access waits, and the handshake holds every access for 31 cycles after the
  top's reset. The partition bench below now catches it.
- Partition, ``target_channel.sv``, ``chirp_due`` stuck at 1 (draws 2 and
  21). It shows only when ``chirp_start`` comes 3 to 5 cycles after ``rst_n``
  rises, and there the mutated target plays what the specification asks and
  the design does not (see below). It is not a fault, and no test written
  from the specification can catch it. At the top ``chirp_start`` comes no
  earlier than 12 cycles after ``rst_n`` rises.
- Partition, ``clock_gate.sv``, the oscillator gate's enable stuck at 1,
  which changes only power.

Partition bench
---------------

``tb/partition_tb.sv`` drives ``egs_partition`` alone at its pins. Its
expected sums come from the reference model's increment, sine and cosine and
RCS scaling (``model/generate_partition_cases.py``, case
``tests/cases/partition_reset``), placed by ``PARTITION_SWITCH_LATENCY``,
``PARTITION_TONE_LATENCY`` and ``FRACTION_LATENCY``. It runs as a second extra
bench of the partition's sign-off configuration. Verilator reports 0.001 s
of wall time for each run.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``table_reset``
     - ``table_ready`` only in answer to a request, in every cycle from the
       release of the power-on reset on, through two more resets. Entries written before a
       reset read back by a request in the first cycle after it. A low word
       staged before a reset no longer matches, so its high word ends with
       ``table_error``.
   * - ``chirp_reset +spacing=12``
     - a first-segment broadcast and rewrites of entry 0, then ``rst_n`` low
       for one cycle and ``chirp_start`` (entry 0, every target enabled) 12
       cycles after it rises. The sums must show entry 0 as rewritten, with the
       first-segment slope at 0, then a boundary slope 40 cycles in, for 96
       samples.

The interface document does not give ``table_ready`` a reset value. It
defines it only as the one-cycle response to a request, with one request at
a time, so the bench requires it low whenever no request is open. The
``table_ready`` mutant is caught by both runs. It holds ``table_ready`` high
from two cycles after ``rst_n`` falls until one cycle after it rises, so a
one-cycle reset shows for one cycle.

For the first chirp after the partition's reset the specification is
definite. A chirp start selects ``inc_next_chirp``, which is the
first-segment slope with the entry fetched after the reset (entry 0). The
reset clears the slope to 0, as the first chirp after reset has
``S_first = 0``. The interface document sets a 16-cycle margin before a
boundary strobe for a slope broadcast, and before ``chirp_start`` for a
table write, but gives no margin between ``rst_n`` rising and
``chirp_start``. So the chirp must play Doppler alone at any spacing.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - ``table_ready`` reset to 1
     - ``chirp_due`` stuck at 1 in target 2
   * - ``table_reset``
     - PASS
     - FAIL (8 errors)
     - PASS
   * - ``chirp_reset +spacing=12``
     - PASS
     - FAIL (2 errors)
     - PASS
   * - ``chirp_reset +spacing=3``, ``4`` or ``5``
     - FAIL (95 of 96 samples)
     - FAIL
     - FAIL (95 of 96 samples)

The mutants were applied by hand to a scratch copy of the RTL. With
``chirp_start`` 0 to 5 cycles after ``rst_n`` rises, the design's sums match
those of every target on ``round(S x delay / 2^12) + doppler``, with ``S``
the slope broadcast before the reset and the rewritten entry. That slope
survives the reset in ``inc_next_chirp``. From 6 cycles on the design
passes. The mutated target plays Doppler alone from 3 cycles on, and the
other three targets still play the old slope. The runs at 3 to 5 cycles
were a miss of the design against the interface document as it stood. The
document now asks for at least 6 cycles from ``rst_n`` rising to
``chirp_start`` and leaves the first chirp's increment free for a sooner
start. The top leaves at least 12 cycles (its detector needs three valid
samples after the reset, and the switch adds 11), so the runs at 3 to 5
cycles are outside the interface and are not in the sign-off configuration.
``chirp_due`` stuck at 1 differs from the design only in that window, so it
is not a fault at the partition's specified pins; no proof of that is run.

We ran ``signoff run --only lock,design,bench,mutants,coverage -j 3`` on the
partition with the new bench. Every check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, previous section
     - partition, with the partition bench
   * - mutants caught, all modules
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%; 86.7% by the twelve runs alone)
   * - mutants caught, control logic
     - 20 of 20 (100%)
     - 20 of 20 (100%; 95% by the twelve runs alone)
   * - line coverage
     - 100%
     - 100% (503 of 503)
   * - branch coverage
     - 100%
     - 100% (344 of 344)

Open
----

- The case ``two_segments`` plays ramps of exactly two segments of 64
  samples with short tails after the last fit window. After a tail of 10
  samples or less, the sequencer read ``F[1]`` for the next chirp's only
  boundary, 12 samples after that chirp's start, before the tracker had
  written it, found its valid bit still low and sent 0, where the
  specification and the model use the fitted slope (716 tx mismatches). The
  sequencer now reads ``F[1]`` at position 21 when segments are 64 samples or
  longer, after the latest write, and the case passes as an extra bench run.
  A 32-sample ramp that follows such a two-segment ramp of 64 samples or more
  cannot be served within the 16-cycle lead, so the specification leaves
  its first boundary slope free and the model warns.
- With scan_mode high, a one-cycle ``rst_core_n`` pulse that no hclk edge
  sees, after an odd access count, lets the clk_core side of the handshake run
  the last access again after the reset. A scratch case shows it at 6 of 8
  pulse positions. In functional mode the hclk side's reset synchronizer
  clears asynchronously, so it cannot miss a pulse. ``scan_reset`` keeps its
  count even.

Not covered
-----------

- ``register_file.sv``, the empty default of the write decode, which the bus
  side never reaches because it refuses unmapped and read-only writes.
- ``ramp_tracker.sv``, a fit arriving outside the wait state and the tracker's
  read denied a grant. The tracker's read and the fit come at fixed offsets
  from the sequencer's reads of the same buffer, so we expect neither, and
  none of the twelve runs reaches them.

Not run: gate-level simulation, which needs the routed netlists.

Clock gate survivors
--------------------

On the release 1.1 RTL the partition's draw left four survivors, all in the
clock gates of a target. We confirmed them with
``signoff run signoff/egs_partition.toml --only bench,mutants -j 2``:

- draws 2 and 22, ``target_channel.sv:178``, one term of ``chirp_due``
  stuck at 1 (targets 2 and 1). The target then launches a chirp job in
  every cycle without another job, and the operand, partial product and
  ``increment_next_chirp`` banks load every cycle. Each job reads the
  current operands, so every value at the pins is as in the design;
- draw 10, the reset term of the operand gate's enable stuck at 0
  (target 2). The operand bank has no reset and its loads during reset are
  never used;
- control draw 105, the partial product gate's enable stuck at 1
  (target 1), one of the seven gates of DR-36.

None of these changes a pin, but each breaks a rule of the specification's
Clock gating section: a bank loads only when its load is called for, and the
gate passes every edge while the reset is asserted (DR-04). The earlier
note that no test from the specification can catch ``chirp_due`` stuck at 1
looked only at the pins.

The new bench ``tb/partition_gate_tb.sv`` drives the partition at its pins
and binds a probe into every ``ICGx1``/``ICGx8DC`` cell. The probe counts
the cell's gated clock edges under a path that is the same in the RTL and
in the flattened netlist that the mutant runs use. The bench counts the
loads that its own stimulus calls for from the specification and the
interface document, and compares them with the edges counted.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``gate_loads``
     - Table loads and reads, a write to the fetched next entry, a write to
       the playing entry, a lone high word, first-segment, fraction and
       boundary slopes, and two chirps with targets dropped. Memory and
       read register edges equal fetches plus reads plus committed writes,
       next entry edges equal fetches plus writes to the fetched entry,
       current entry edges equal chirp starts, and offset edges equal two
       per fraction slope. ``increment_next_chirp`` and
       ``increment_next_segment`` loads lie between the operand changes
       that need a new increment and all operand changes. Operand loads
       equal results, and partial product loads equal operand loads. In
       windows of 48 cycles with nothing called for, no gate pulses except
       an active target's oscillator, which pulses in every cycle.
   * - ``gate_reset``
     - Resets of 1 and 4 cycles with every enable low, and of 1, 1 and 3
       cycles that meet a fraction slope in mid-chirp, a boundary slope and
       a table read. Every gate must pass exactly one edge in each reset
       cycle, and none in a quiet window after the reset.

Windows start 16 cycles after the last stimulus, the interface's margin
from a slope or table write to its use. For the multiplier the bench
accepts a range because the specification does not say whether the cleared
first-segment slope at a chirp start and the fetch that follows it make one
job or two.

Both runs pass from 20 random starts (``+verilator+rand+reset+2``, seeds
1 to 20), on the RTL and on the draw's netlist with no mutant selected. On
the draw's netlist (``+signoff_mutant=N``):

.. list-table::
   :header-rows: 1

   * - mutant
     - ``gate_loads``
     - ``gate_reset``
   * - none
     - PASS
     - PASS
   * - 2, ``chirp_due`` term stuck at 1, target 2
     - FAIL, 15 errors
     - FAIL, 15 errors
   * - 22, ``chirp_due`` term stuck at 1, target 1
     - FAIL, 15 errors
     - FAIL, 15 errors
   * - 10, operand gate without its reset, target 2
     - FAIL, 1 error (the reset in chirp 1)
     - FAIL, 4 errors (every reset)
   * - 105, partial product gate held open, target 1
     - FAIL, 5 errors
     - FAIL, 5 errors

A typical line, for draw 10::

  ERROR cycle 60: g_target[2].u_target_channel.u_increment_multiplier.u_operand_gate
  passed 0 edges in a reset of 1 cycles (one cycle, every enable low), where
  the gate passes every edge while the reset is asserted (specification,
  Clock gating, Reset; DR-04)

The bench is a third ``[[extra_bench]]`` of the partition's sign-off
configuration. We ran the same command again with it.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all modules
     - 27 of 30 (90.0%)
     - 30 of 30 (100%)
   * - mutants caught, control logic
     - 19 of 20 (95%)
     - 20 of 20 (100%)
   * - by the design's own bench alone
     - 86.7% and 90.0%
     - 86.7% and 90.0%
   * - survivors
     - 2, 10, 22 and 105
     - none
   * - ``bench`` check
     - 71 s
     - 62 s
   * - ``mutants`` check
     - 236 s
     - 158 s
   * - whole command
     - 3 min 57 s
     - 2 min 39 s

The new bench adds about 11 s to the ``mutants`` check (1.0 s of Verilator
and about 10 s of C++ build, on one of the two jobs) and 0.004 to 0.007 s
for each run. The check still got shorter, because each survivor had run
every bench and waited for its proof. The ``bench`` check runs only the
design's own bench, so its 9 s of difference come from other load on the
machine. The draw's record names ``gate_reset`` as the run that caught all
four.
``signoff run --only lock,design,coverage -j 2`` passes with the new bench
(design and coverage; lock is not applicable in this checkout, which has no
lock folder).

Left open:

- Extra benches do not count at a release, so at a release the partition
  stays at 86.7% and 90.0% by the design's own bench alone.
- The top's profile memory and profile read register gates are not counted
  by any run. A gate held open there would still survive.
- DR-04's covered-by says that a clock gate that misses its reset fails
  every gate-level run. Draw 10 passed all sixteen RTL runs of the draw,
  because the operand bank's loads in reset are never used. We did not run
  the gate-level simulation to test that statement.

Top clock gates
---------------

On the release 1.1 RTL the top's draw left two survivors. We ran
``signoff run signoff/egs_top.toml --only lock,design,bench,mutants -j 4``:

- draw 32, ``sine_cosine.sv``, bit 15 of ``-sine_first`` stuck at 1, proved
  equivalent above;
- control draw 95, ``target_channel.sv:276``, the ``active`` and
  ``chirp_load`` terms of the oscillator gate's enable stuck at 1 in
  ``u_partition2`` target 1 (target 9). The top's draw includes the
  partitions' RTL, so a partition gate can survive there too. The
  oscillator's clock then runs while the target is inactive, and its sum
  stays zero, so only power shows it.

No run counted the top's own eight gates: the two profile memories, the two
profile read registers, the valid bits of each buffer, the register file
and the slope fitter. The new bench ``tb/top_gate_tb.sv`` drives the top at
its pins, rx and AHB-Lite, with its own bus tasks. As in the partition
bench, a probe is bound into every ``ICGx1``/``ICGx8DC`` cell, including the
partitions' cells. The top's gates are counted against the loads that the
stimulus calls for. The partitions' gates are held only to quiet windows,
where only an active target's oscillator may pulse, and to the reset,
because their loads are counted at the partition's own pins. In the
flattened netlist Verilator replaces the longest instance names with a hash
(the partitions' multiplier gates, 95 characters), so the bench
takes the partition gates as found, requires all 168 of them, and looks up
only the oscillators by name.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``gate_loads``
     - Register writes and reads, writes that the bus side refuses, table
       writes, a read and a lone high word, and read-backs of both buffers. Then six ramps
       after a lead-in: a gap in a segment whose ``F[j]`` is usable and one
       in a segment whose ``F[j]`` is not, a ramp of 64-sample segments, and
       read-backs in traffic, counted to segment 255 of the last ramp. Each
       profile memory's edges equal sequencer reads plus tracker reads
       plus tracker writes plus read-backs, each read register's edges
       equal the reads, and each valid bit gate's edges equal the swaps
       that clear it plus the writes, all derived from the ramp lengths
       and the profile rules. The register file takes two edges for each
       register access, and from three edges up to the clk_core cycles of
       its data phase for each table or profile access. The fitter runs in
       every cycle from the first start to the fit of segment 255 (10
       cycles of slack at the end). ``RAMP_COUNT`` and ``FIT_DROPPED`` must
       read 6 and 254, so the train was detected as played. Quiet windows
       of 48 cycles come after reset, after the setup, in the lead-in with
       rx live, after the train and after a final reset.
   * - ``gate_reset``
     - ``rst_core_n`` low for 1 and 4 cycles with every enable low, then for
       1 cycle in mid-ramp with two targets active and for 3, 2 and 1 cycles
       during a profile read, a table read and a register write. The
       synchronized reset covers L + 2 edges for L cycles of ``rst_core_n``,
       and every top gate must pass exactly that many. Each partition gate
       must pass L + 2 edges in the L + 4 cycles from the fall, exactly
       L + 2 in an idle reset. A quiet window and a register read of
       exactly two register file edges, with no edge at the other top
       gates, follow each reset.

In ``gate_loads`` the counted edges on the RTL were:

.. list-table::
   :header-rows: 1

   * - gate
     - counted
     - expected
   * - profile memory 0, 1
     - 54, 37
     - 54, 37
   * - profile read register 0, 1
     - 33, 22
     - 33, 22
   * - valid bits 0, 1
     - 24, 18
     - 24, 18
   * - register file
     - 90
     - 51 to 348
   * - slope fitter
     - 9,384
     - 9,383 to 9,393

Both runs pass from 20 random starts (``+verilator+rand+reset+2``, seeds 1
to 20) on the RTL, and on the draw's netlist with no mutant selected. Draw
95 (``+signoff_mutant=95``) fails ``gate_loads`` with 6 errors and
``gate_reset`` with 8, and draw 32 passes both. A typical line::

  ERROR cycle 109: u_partition2.g_target[1].u_target_channel.u_oscillator_gate
  clocked 48 times in 48 cycles with no partition load called for, expected 0,
  after the power-on reset (specification, Clock gating; Accumulators: an
  inactive target's clock is gated)

No survivor of the draw sits in a top gate, so we also changed a scratch
copy of the RTL by hand, one change at a time, and built the bench on it:

.. list-table::
   :header-rows: 1

   * - change
     - ``gate_loads``
     - ``gate_reset``
   * - profile memory gates' enable held at 1
     - FAIL, 14 errors
     - FAIL, 24 errors
   * - profile read register gates' enable held at 1
     - FAIL, 14 errors
     - FAIL, 24 errors
   * - register file gate's enable held at 1
     - FAIL, 7 errors
     - FAIL, 12 errors
   * - slope fitter gate's enable held at 1
     - FAIL, 7 errors
     - FAIL, 12 errors
   * - profile memory gates without their reset term
     - FAIL, 2 errors
     - FAIL, 12 errors
   * - read register gates also open in the access cycle
     - FAIL, 2 errors (the counts, 77 and 53 against 33 and 22)
     - PASS

With the profile memory gates held open, the design's fourteen runs
(``egs_tb``, the twelve and both extra runs) all pass, as DR-36 says.

The bench is a third ``[[extra_bench]]`` of the top's sign-off
configuration. We ran the same command again with it, on the same draw.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all modules
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - mutants caught, control logic
     - 19 of 20 (95%)
     - 20 of 20 (100%)
   * - by the design's own bench alone
     - 93.3% and 95.0%
     - 93.3% and 95.0%
   * - survivors
     - 32 and 95
     - 32
   * - ``bench`` check
     - 23 s
     - 18 s
   * - ``mutants`` check
     - 438 s
     - 384 s
   * - whole command
     - 7 min 20 s
     - 6 min 26 s

The draw's record names ``top_gate_tb`` ``gate_reset`` as the run that
caught draw 95. The new bench adds about 26 s of build to the ``mutants``
check (7 s of Verilator and about 19 s of C++) and 0.05 to 0.15 s for each
run. The check still got shorter, because survivor 95 had run every bench
and then waited for its proof. The ``bench`` check runs only the design's own
bench, so its 5 s of difference come from other load on the machine.
``signoff run signoff/egs_top.toml --only lock,design,coverage -j 4`` passes
with the new bench: lines 99.76% (1234 of 1237), branches 99.55% (661 of
664), and the items not reached are those under Not covered above.

Left open:

- extra benches do not count at a release, so there the top stays at 93.3%
  and 95.0% by the design's own bench alone;
- the documents give no latency for a table or profile access, so the
  register file's gate is held only to a range for those accesses, and a
  gate that stays open a few cycles longer there would pass;
- the partitions' gates are not counted against their loads at the top,
  only in quiet windows and resets;
- neither run has ``scan_mode`` or ``scan_en`` high, and neither ran on the
  synthesized or routed netlist (``gatesim`` was not run).
