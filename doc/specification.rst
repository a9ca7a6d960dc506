Rainwater-EGS specification
===========================

Rainwater-EGS is the echo synthesizer of an automotive radar target
simulator. It receives the digitized chirp of a 77 GHz FMCW radar at one
complex sample per clock, measures the chirp's frequency ramp, and returns the
chirp mixed with up to sixteen synthetic targets. Over a linear segment of
slope S, a chirp delayed by the round-trip time tau is the chirp shifted down
in frequency by S times tau, so each target is a numerically controlled
oscillator whose increment is the segment slope times the delay, plus Doppler.
The sum of the sixteen oscillators, each scaled by its RCS, multiplies the
incoming sample.

The block is built in ASAP7 and closed at 960 MHz (SS, 0.63 V, 100 C). A
second revision reaches 1.0 GHz by timing ECO on the routed databases.

Ports, registers and every collision between requests are specified in
``doc/interface.rst``. This document gives the structure, the arithmetic and
the timing.

Structure
---------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - cells (estimate)
     - macros
   * - top
     - ``egs_top``
     - 1
     - 15,000
     - 2 x ``fakeram7_256x32`` (ramp profile)
   * - partition
     - ``egs_partition``
     - 4 (``u_partition0`` to ``u_partition3``)
     - 26,000
     - 4 x ``fakeram_256x64`` (trajectories)

``TARGETS_PER_PARTITION`` in ``egs_pkg`` sets the number of targets in one
partition. It is 4, for sixteen targets in all (see `Cell counts`_).
Target ``t`` (0 to 15) sits in partition ``t / 4`` as its local target
``t % 4``.

Top units, in data-flow order: ``rx_capture``, ``frequency_estimator``,
``ramp_detector``, ``slope_fitter``, ``ramp_tracker`` with two
``profile_ram``, ``segment_sequencer``, ``sum_combiner``, ``echo_mixer``,
and on the bus side ``ahb_slave``, ``access_handshake`` and
``register_file``. Partition units: four ``target_channel`` (each with its
``trajectory_ram``, increment unit, accumulators, ``sine_cosine`` and
``rcs_scaler``) and ``partition_adder``. Memories, clock gates and
synchronizers sit behind the wrappers ``trajectory_ram``, ``profile_ram``,
``clock_gate``, ``synchronizer`` and ``reset_synchronizer``.

Sample time
-----------

Every clk_core cycle is one sample, whether ``rx_valid`` is high or not. We
number samples by the cycle ``n`` in which they stand at the rx pins. All
counters (dwell, segment position, accumulators) advance once per cycle. A
cycle with ``rx_valid`` low carries a zero sample. The frequency estimates that
use it are discarded, and the segments whose fit window contains such an
estimate are not fitted.

The oscillators run in the same time base. The accumulator value of sample
``s`` is the tone that multiplies the rx sample of cycle ``s``. The sample
path is delayed to meet the tone at the mixer, so the latency from the ramp
start at the pins to the first sample with the new increment is the same
number whether it is counted at the rx pins or at the tx pins.

Arithmetic
----------

All values are two's complement unless called unsigned. "Round" means add half
an LSB of the result and shift right arithmetically, so halves round up.
Sums that the text calls modular wrap at their width.

Frequency estimate
~~~~~~~~~~~~~~~~~~

The received sample ``x[n] = i[n] + j q[n]`` has 12-bit parts. The estimator
forms the product with the previous cycle's sample:

- ``re[n] = i[n] i[n-1] + q[n] q[n-1]`` and
  ``im[n] = q[n] i[n-1] - i[n] q[n-1]`` (25 bits, exact);
- the estimate is valid, ``ev[n] = v[n] and v[n-1]``, where ``v`` is the
  captured ``rx_valid``.

The estimate of sample ``n`` is the mean frequency between samples ``n-1``
and ``n``. The radar's ramp reset usually falls between two samples, and the
estimate that spans it lies between the old and the new frequency.

The angle of ``(re, im)`` comes from a CORDIC in vectoring mode with a 20-bit
angle ``z`` whose LSB is 2^-20 cycle:

- pre-rotation: if ``re < 0`` the vector is negated and ``z0 = 2^19`` (half a
  cycle), else ``z0 = 0``; ``x`` and ``y`` are 26 bits wide;
- iterations ``i = 0`` to ``13``: if ``y >= 0`` then
  ``x += y >>> i``, ``y -= x >>> i``, ``z += A[i]``; otherwise
  ``x -= y >>> i``, ``y += x >>> i``, ``z -= A[i]``, all from the values
  before the iteration, with ``z`` modular;
- ``A[i] = round(atan(2^-i) / 2 pi x 2^20)``: 131072, 77376, 40884, 20753,
  10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20;
- the fine frequency ``f[n]`` is ``z`` after all fourteen iterations, bits
  19:4 (16 bits, LSB 2^-16 cycle per sample);
- the coarse frequency ``fc[n]`` is ``z`` after iterations 0 to 3, bits 19:12
  (8 bits, LSB 2^-8 cycle per sample);
- the early frequency ``e[n]`` is ``z`` after iterations 0 to 9
  (``FRACTION_ITERATIONS``), bits 19:4, in the format of ``f[n]``. Its
  error is at most about 3.3e-4 cycle per sample (22 LSB), and it is ready
  four cycles before ``f[n]``.

Ramp detection
~~~~~~~~~~~~~~

A ramp start is declared at sample ``n`` when all of these hold:

- ``ev[n]`` and ``ev[n-1]``;
- ``fc[n-1] - fc[n]``, formed in 9 bits, is greater than the unsigned 8-bit
  ``DETECT.threshold``;
- the dwell count is at least ``MIN_DWELL.samples``.

The coarse estimate steps by up to about 0.04 cycle within one ramp, so
``DETECT.threshold`` must be at least 16 (1/16 cycle per sample) for the fall
test alone to reject those steps.

A fall that the reset splits across two samples is seen as two partial
falls, and only the larger is sure to reach half of the ramp's frequency
fall. ``DETECT.threshold`` must therefore also be below half that fall less
the coarse estimate's error of about 0.02 cycle (at most 75 for a fall of
0.63 cycle per sample). The declared start is then the sample whose estimate
spans the reset or the one after it.

The dwell count is the number of samples since the last declared start,
saturating at 2^20 - 1. Reset sets it to that saturated value, so the first
fall after reset is accepted. The sample at which a start is declared is
sample 0 of the new ramp, and its count is 0.

Segments and slope fitting
~~~~~~~~~~~~~~~~~~~~~~~~~~

``SEGMENT.shift`` (k, 5 to 10) and ``SEGMENT.smooth`` (a, 0 to 7) are taken
at each ramp start and hold for that ramp. A segment is ``N = 2^k`` samples.
Segment ``j`` of a ramp holds samples ``jN`` to ``(j+1)N - 1`` counted from
the start, and its boundary is sample ``jN``.

The slope of segment ``j`` is fitted over its fit window, samples ``jN + 1``
to ``(j+1)N``, one sample later than the segment. The estimate of the start
sample usually spans the reset, and a fit that contained it would give the
first segment a wrong slope. A segment is complete when ``j < 256`` and the
last sample of its fit window arrives before the next declared start, so a
ramp of ``L`` samples has ``min(256, floor((L-1)/N))`` complete segments. A
complete segment is fitted only if ``ev`` is high on every sample of its fit
window. The rest of a ramp after its last complete segment is the tail.

The fit is the least-squares slope of ``f`` over the fit window. With
``f_0 .. f_(N-1)`` the estimates of samples ``jN + 1`` to ``(j+1)N``:

- ``S0 = sum f_i`` and ``S1 = sum i f_i`` (exact);
- ``num = 2 S1 - (N - 1) S0`` (38 bits);
- ``slope = round(num x R[k] / 2^(3k - 10))``, saturated to 32 bits, with
  ``R[k] = round(6 x 2^(3k+14) / (N (N^2 - 1)))``: 98400, 98328, 98310,
  98306, 98304, 98304 for k = 5 to 10.

The slope's LSB is 2^-40 cycle per sample squared, which spans about
+/-0.002 cycle per sample squared. That is a full-band sweep in about 460
samples, far steeper than any radar ramp.

Ramp profile and tracking
~~~~~~~~~~~~~~~~~~~~~~~~~

The profile is two buffers of 256 slopes, each in one ``fakeram7_256x32``.
Each buffer has 256 valid bits in flops and a count of complete segments
(0 to 256). Reset clears the valid bits and the counts. The SRAM contents are
not reset and are never used while invalid.

During ramp ``c`` the sequencer reads the front buffer F, filled during ramp
``c-1``, and the tracker writes the back buffer B. At each ramp start the
buffers swap, the new back buffer's valid bits are cleared, and the new front
buffer's count is set to the number of complete segments of the ramp that
has just ended, at most 256.

For each complete segment ``j < 256`` of ramp ``c``, with ``old = F[j]`` and
``F`` usable when ``j < count(F)`` and ``valid_F[j]``:

.. list-table::
   :header-rows: 1

   * - segment
     - F[j] usable
     - written to B[j]
   * - fitted
     - yes
     - ``old + round((slope - old) / 2^a)`` (``old + (slope - old)`` for a = 0)
   * - fitted
     - no
     - ``slope``
   * - not fitted (gap)
     - yes
     - ``old``
   * - not fitted (gap)
     - no
     - nothing, ``valid_B[j]`` stays low

A written entry sets ``valid_B[j]``. The smoothing difference is formed in 33
bits. Whether ``F[j]`` is usable is decided as F stood during ramp ``c``, so
the fit of a last segment that finishes after the next start still uses the
valid bit that the swap has since cleared. A write that is still pending at
the second ramp start after its own ramp, when its buffer turns back and is
cleared again, is dropped whole: memory, valid bit and first-segment slope.

``STATUS.front_select`` is 0 after reset and toggles at every ramp start, so
the first ramp after reset reads buffer 1, which is empty, and writes
buffer 0. Each profile write carries the buffer select of its ramp, so the fit of
a ramp's last segment, which finishes after the next start, still lands in
that ramp's buffer. The tracker also measures the ramp period (samples between
the last two starts, shown in ``RAMP_PERIOD``).

The tracker writes ``B[j]`` at most 13 cycles after the last sample of the
fit window reaches the fitter, nine for the fit and four for the read of
``F[j]`` and the smoothing. The last fit of a ramp of ``mN + 1`` samples with
``m`` complete segments is therefore written up to 20 cycles after the next
``chirp_start``, and each further sample of the ramp moves that write one
cycle earlier.

Sequencing and broadcast
~~~~~~~~~~~~~~~~~~~~~~~~

At a ramp start the sequencer raises ``chirp_start`` with the new
``chirp_index`` (reset value 255, so the first ramp after reset is chirp 0,
counting modulo 256). Each target then plays trajectory entry
``chirp_index`` for that chirp.

The first segment of a chirp uses the first-segment slope, which each target
holds. A chirp start sets it to 0. Once the tracker has written a valid
``B[0]`` during the chirp, the sequencer broadcasts that value with
``seg_first``, for the next chirp. A chirp whose ramp left ``B[0]`` invalid
therefore starts the next chirp on Doppler alone, as does the first chirp
after reset.

After each chirp start the sequencer also broadcasts that chirp's fraction
slope with ``seg_fraction`` (see `Fractional ramp start`_).

For boundaries ``j = 1`` to ``min(count(F), 256) - 1`` the sequencer reads
``F[j]`` ahead of the boundary, broadcasts it (0 if ``valid_F[j]`` is low)
at least 16 cycles before the boundary, and raises ``seg_boundary`` at sample
``jN`` of the ramp. Beyond the last complete segment of the previous ramp, in
the tail, and past entry 255 there is no boundary, so every target holds the
last slope it received. A ramp of exactly ``m N`` samples has ``m - 1``
complete segments, so in the next chirp segment ``m - 1`` holds the slope of
segment ``m - 2``. A ramp that follows one with no complete segment runs on
Doppler alone throughout.

When the previous ramp has two complete segments, its last fit is ``F[1]``,
and the tracker can write it after the next start. With k of 6 or more the
sequencer reads ``F[j]`` 21 cycles after ``chirp_start`` (``j = 1``) or after
the strobe of boundary ``j - 1``, so ``F[1]`` is always written first, and the
slope reaches the partitions ``N - 24`` cycles (at least 40) before its
boundary. With k = 5 a read that late would leave only 8 cycles, so the
sequencer reads 11 cycles after, and the slope arrives 18 cycles before its
boundary (17 for ``j = 1``, which yields to the fraction slope).

A ramp with k = 5 must therefore not follow a ramp of ``2N + 1`` to
``2N + 10`` samples, with ``N`` of that earlier ramp. Its ``F[1]`` can be
written after the read, and the slope of boundary 1 in the next chirp is
free (``F[1]`` or 0). The reference model warns for such a ramp. When both
ramps have k = 5 these lengths are already below ``2^k + 64``, so the limit
matters only when ``SEGMENT.shift`` drops to 5 after a ramp with k of 6 or
more.

Trajectory entries
~~~~~~~~~~~~~~~~~~

Each target has 256 entries of 64 bits in its ``fakeram_256x64``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 31:0
     - ``doppler``
     - signed, cycles per sample x 2^32, added to the phase every sample
   * - 47:32
     - ``delay``
     - unsigned, round-trip delay in samples x 16 (0 to 4095.94)
   * - 63:48
     - ``rcs``
     - unsigned amplitude x 2^16 (0 to 0.99998)

The mixer multiplies by the conjugate of the tone, so a positive ``doppler``
lowers the echo's frequency (a receding target). An approaching target with
Doppler frequency ``fd`` is loaded with ``doppler = -fd / fs x 2^32``.

Increments
~~~~~~~~~~

For a slope ``S`` and the chirp's entry:

- ``inc = round(S x delay / 2^12) + doppler``, modular in 32 bits;
- ``S x delay`` is exact (48 bits); its LSB of 2^-44 cycle per sample becomes
  the phase LSB of 2^-32 after the shift.

Each target keeps two precomputed increments. ``inc_next_segment`` is the
latest boundary slope with this chirp's entry. ``inc_next_chirp`` is the
first-segment slope with the next chirp's entry. Both are formed by one
multiplier that the target shares in time. A boundary only selects
``inc_next_segment`` and a chirp start only selects ``inc_next_chirp``.

The next chirp's entry is fetched from memory after each chirp start
(entry ``chirp_index + 1``) and after the partition's reset (entry 0). A
committed table write to a target's fetched next entry also updates the
fetched copy, and ``inc_next_chirp`` is formed again. The next chirp
therefore plays the entry as it stands in memory when the chirp starts, for
every write that commits at least 16 cycles before ``chirp_start`` reaches
the partition. For a later write the order is free.

A chirp start takes ``inc_next_chirp`` together with the entry it was formed
from (``chirp_entry``), never with a fetched copy that changed after the job
launched, so, apart from the chirps that a short ramp makes free (see
`Latency`_), a chirp's increment, ``rcs``, ``doppler`` and ``delay`` come from
one entry, the old one or the new one. A job whose fetched copy
changes before its result lands is dropped, and the job formed again from the
new copy replaces both.

The same multiplier also forms each chirp's start offset, as a third job
(see `Fractional ramp start`_).

Accumulators
~~~~~~~~~~~~

Each target has a 32-bit phase accumulator ``phase`` and a 32-bit Doppler
accumulator ``dphase``, both modular. A target is active in chirp ``c`` if its
bit in ``TARGET_ENABLE`` was set when ``chirp_start`` of chirp ``c`` reached
its partition, that is at cycle ``n0 + TOP_SWITCH_LATENCY``. For an enable
write that reaches clk_core within 16 cycles of that point the order is free. For an active target, with ``s0`` the chirp's first sample and
``b_j`` the sample at which boundary ``j`` takes effect:

- ``phase[s0] = dphase[s0]``, because the delay term restarts from zero phase
  every chirp;
- ``phase[s+1] = phase[s] + inc[s]``, where ``inc[s]`` is ``inc_next_chirp``
  from ``s0`` and ``inc_next_segment`` from each ``b_j``, and
  ``phase[s0 + FRACTION_LATENCY]`` also gains the chirp's start offset, which
  the phase then carries to the end of the chirp;
- ``dphase[s+1] = dphase[s] + doppler`` of the chirp's entry.

A target that was inactive in the chirp before starts with
``dphase[s0] = phase[s0] = 0``. An inactive target's accumulators stop, its
channel clock is gated, and it adds zero to the sum. Targets are inactive
after reset and until the first chirp start.

Fractional ramp start
~~~~~~~~~~~~~~~~~~~~~

The radar's ramp is asynchronous to clk_core, so its true start ``t0`` lies
between samples, up to two samples before the declared start ``n0``. The
delay term of every target must run from ``t0``. If it ran from ``n0``, a ramp
period that is not a whole number of samples would make the echo's phase
change between chirps, and a period of 90,000.5 samples would show as a false
target at half the chirp rate. Each chirp therefore measures ``n0 - t0`` from
the early estimates around its start and adds the delay term's phase over
that time, the start offset, to every target's phase.

With ``e`` the early estimates of samples ``n0 - 2`` to ``n0 + 1``:

- ``N = 2 e[n0-2] - e[n0-1] - e[n0]`` (18 bits) and
  ``D = e[n0-2] - e[n0+1]`` (17 bits), plain differences without wrap, as
  for the detector's fall;
- the start fraction is ``frac = min(floor(256 N / D), 511)``, unsigned
  Q1.8 (9 bits, 0 to 511/256 samples);
- ``frac = 0`` when ``N < 0``, when ``D <= 0``, or when ``ev`` is low for any
  of the four samples.

Each estimate is the mean frequency over its sample interval, so
``p[k] = (e[n0-2] - e[k]) / D`` is the part of interval ``k`` that lies after
``t0``. A start declared on time has ``t0`` in the interval of ``n0``, so
``p[n0-1] = 0`` and ``n0 - t0 = p[n0]``. A start whose spanning sample does
not fall by more than the threshold is declared one sample late, with ``t0``
in the interval of ``n0 - 1``, so ``p[n0] = 1`` and ``n0 - t0 = 1 + p[n0-1]``. Both
give ``n0 - t0 = p[n0-1] + p[n0] = N / D``. The ramp's own slope over the four
samples is neglected. On the bench's steep ramps the fraction stays within
1.5/256 sample of the true start.

From the fraction:

- the fraction slope is ``P = round(S_first x frac / 2^8)``, saturated to 32
  bits, in the slope's format, where ``S_first`` is the first-segment slope
  of the chirp, the value that gives its ``inc_next_chirp`` (0 when none was
  broadcast). The top keeps a copy of that slope, which it sets and clears
  as the partitions do;
- each target forms ``offset = round(P x delay / 2^12)``, modular in 32
  bits, with the delay of the chirp's entry, whether it is active or not;
- an active target adds the offset once, at ``phase[s0 + FRACTION_LATENCY]``.
  The Doppler accumulator does not take it, so the next chirp starts from
  ``dphase`` without it. An inactive target ignores it.

The steps run at fixed cycles, counted from ``n0`` at the rx pins:

.. list-table::
   :header-rows: 1

   * - step
     - cycle
   * - ``e[n0+1]`` reaches the detector, ``N`` and ``D`` are formed
     - 16
   * - restoring division, two quotient bits per cycle
     - 17 to 21
   * - ``P``, carry-save rows and then the carry-propagate add
     - 22 and 23
   * - ``P`` at the partition pins with ``seg_fraction``
     - 25 (``chirp_start`` + 14)
   * - the offset job launches in every target
     - 26
   * - first accumulator sample with the offset
     - 31 (``n0 + SWITCH_LATENCY + FRACTION_LATENCY``)

``P`` has the broadcast bus in its cycle. A boundary slope that the profile
returns in that cycle goes out one cycle later. That happens to the first
boundary slope of every chirp with 32-sample segments, which still reaches
the partitions 17 cycles before its boundary. A first-segment slope waits for a free cycle, as it
does for boundary slopes. In a target the offset job launches in the cycle
its slope arrives, and a segment or chirp job due in that cycle waits one
cycle. The job adds the running increment in place of Doppler, so its result
is the increment plus the offset. The accumulator adds that value for one
sample and then the increment again, so its loop stays one register add.

We take the fraction of every chirp from its own start, after detection,
and do not predict it from the tracked period. One path then serves the
first chirp after reset, the first after a change of ramp period and every
other chirp alike, there is no lock state to get wrong or to verify, and the
offset still lands within the 32-cycle switch budget. The first chirp after
reset has ``S_first = 0`` and so no offset.

The design meets the budget with no cycle to spare. A start declared one
sample late has its first sample at ``n0 - 1``, so its offset lands 32 cycles
after that sample. The bench's FIGURE ``ramp_to_increment_cycles`` counts
from ``n0`` and reads 31.

Limits of the offset:

- For a ramp shorter than ``2^k + 64`` samples, where the model warns, the
  outcome of the offset is free. On a ramp of about 55 samples the top's copy
  of ``S_first`` can take a first slope that reaches the partitions too late
  for the chirp's own increment.
- ``P`` saturates once ``S_first x frac`` passes 2^31, which a ramp falling
  0.63 cycle per sample in fewer than about 450 samples can reach. Its offset
  is then short, by about 11% on a ramp of 400 samples.
- The derivation assumes that the radar's phase is continuous at its ramp
  reset. A phase step of ``dphi`` cycle in the spanning interval moves
  ``frac`` by ``-dphi / D`` sample without any flag, so a step of 0.05 cycle
  on a fall of 0.63 cycle per sample gives 0.08 sample.

Sine and cosine
~~~~~~~~~~~~~~~

The table ``T[i] = round(A sin(pi/2 x (i + 0.5) / 256))``, ``i = 0`` to 255,
holds 15-bit unsigned values. The amplitude ``A`` lies between 32766.5 and
32767 and is tuned within that half LSB for the best spur level, as in
"Magnitude Scaling for Increased SFDR in DDFS" (section II, Proposed
Scaling Algorithm). The reference model chooses ``A`` and
generates ``rtl/quarter_wave_table.sv``. The table is that of
A = 32766.508, the best spur level of the corrected output by that
algorithm. For a phase ``p``:

- quadrant ``q = p[31:30]``, address ``a = p[29:22]``, residue
  ``r = p[21:12]``; bits 11:0 are dropped;
- ``e = 2r + 1 - 1024`` (odd, 11 bits), the residue from the middle of the
  table step;
- ``m = (e x 6434) >>> 8``, where 6434 is pi/2 x 2^12 rounded;
- ``sa = T[a]`` and ``ca = T[255 - a]``, one lookup in each table copy;
- ``s1 = sa + round(ca x m / 2^23)`` and ``c1 = ca - round(sa x m / 2^23)``,
  the first-order correction;
- by quadrant, ``(sin, cos)`` is ``(s1, c1)``, ``(c1, -s1)``, ``(-s1, -c1)``
  or ``(-c1, s1)`` for q = 0 to 3 (17 bits each).

Quarter-wave symmetry is exact because the table is sampled at the middle of
each step ("A Survey of DDS Implementations for RIMFAX", section 3.3.1,
Quarter Sine Symmetry). The truncated address leaves phase-truncation spurs
(same work, section 4.2.1), which the first-order correction suppresses.

RCS scaling and sums
~~~~~~~~~~~~~~~~~~~~

- ``cos_scaled = round(cos x rcs / 2^12)`` and likewise for sine (20 bits);
- ``partition_adder`` sums its active targets into ``sum_i`` (cosine) and
  ``sum_q`` (sine), 22 bits;
- ``sum_combiner`` adds the four partitions into ``C`` and ``S`` (24 bits).

Mixer
~~~~~

With the delayed rx sample ``(i, q)`` (zero where not valid):

- ``tx_i = sat14(round((i C + q S) / 2^17))``;
- ``tx_q = sat14(round((q C - i S) / 2^17))``;
- ``sat14`` clamps to -8192 .. 8191, and ``tx_valid`` is the delayed
  ``rx_valid``.

One target at full RCS on a full-scale sample gives nearly full-scale output.
Sixteen targets in phase saturate, and software is expected to share the RCS
budget between live targets.

Spur level
~~~~~~~~~~

The reference model shows every target's spurs at least 80 dBc below its tone
at the partition sum, for ``rcs`` from 2048 to 65535 (-30.1 dB to 0 dB) and
any frequency. ``model/test_spurs.py`` prints the worst case.

Latency
-------

.. list-table::
   :header-rows: 1

   * - path
     - limit
     - design
   * - rx pin to tx pin, fixed
     - at most 20 cycles
     - ``RX_TO_TX_LATENCY``
   * - first sample of a new ramp to every target on its new increment
     - at most 32 cycles
     - ``SWITCH_LATENCY`` (14)
   * - the same, with the start offset
     - at most 32 cycles
     - ``SWITCH_LATENCY + FRACTION_LATENCY`` (31)
   * - phase accumulator with increment load
     - 1 cycle
     - 1

The constants live in ``rtl/egs_pkg.sv`` and the reference model reads them
from there. ``SWITCH_LATENCY`` is the top's part (rx pin to ``chirp_start``
at the partition pins, ``TOP_SWITCH_LATENCY``) plus the partition's part
(pin to first accumulator sample, ``PARTITION_SWITCH_LATENCY``). The same
latency applies to segment boundaries, so ``s0 = n0 + SWITCH_LATENCY`` and
``b_j = s0 + jN``. ``FRACTION_LATENCY`` (17) counts from ``s0`` to the first
accumulator sample with the start offset.

The ramp figure is the number of tx samples from the one that carries rx
sample ``n0`` to the first that carries every target's start offset, which
is the last step of the switch. Because the sample path is delayed to meet
the tone, it equals ``SWITCH_LATENCY + FRACTION_LATENCY``. The bench finds it
where tx first departs from the model's stream without that chirp's offset.
When a start is declared one sample late, the ramp's first sample is
``n0 - 1``, and the latency from it is 32 cycles.

``RX_TO_TX_LATENCY`` is ``PARTITION_TONE_LATENCY`` (accumulator to the
partition's sum pins) plus ``TOP_TONE_LATENCY`` (partition pins to tx pins).

The profile read, the trajectory read and the increment multiply all happen
between boundaries. A segment of at least 32 samples and a ramp of at least
``2^k + 64`` samples leave each precomputation finished before its boundary.
``MIN_DWELL`` should be set to at least that ramp length. A shorter ramp is not
an error. If it has no complete segment, or its ``B[0]`` is written only after
the next start, the next chirp's first segment runs on Doppler alone, as the
sequencing rules state. After a ramp shorter than 17 samples, the entries,
RCS and increments played in its chirp and in the next chirp are free, and a
target that plays them carries a free Doppler phase until it sits out a
chirp.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - clk_core
     - 1041.6 ps (base), 1000 ps (ECO revision)
     - data path, register file, partitions
   * - hclk
     - 4.0 ns, asynchronous to clk_core
     - AHB-Lite slave
   * - both, scan_shift mode
     - 10 ns
     - scan shift

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks. The
constraints set 5% derates, early and late, on cells and nets, and 10% on the
SRAMs, whose views are typical-only. The design assumes a clk_core period
shorter than the hclk period.

``rst_core_n`` is asserted asynchronously and released through a two-stage
reset synchronizer. Every other flop has a synchronous reset or none, because
ASAP7's scan flop has no asynchronous reset. The top registers the
synchronized reset once more for the partitions (``rst_n``), which register it
again at their pins, so the partitions leave reset two cycles after the top.

``hresetn`` is released synchronously to hclk by the AHB system, so the hclk
logic uses it directly as a synchronous reset, timed as an AHB input. A
synchronizer would lose the first transfer after reset.

The request and acknowledge handshake between the domains has a reset of its
own in each domain, asserted by either reset. In the domain that keeps
running, the other domain's reset is synchronized on assertion as well as on
release (an asynchronously cleared two-stage synchronizer followed by two
plain stages), so every handshake flop of that domain sees it on the same
edge. The request and acknowledge toggles pass through three stages, one more
than the reset, so the reset always arrives first.

After its own reset (``hresetn`` or the synchronized ``rst_core_n``), the
hclk side waits seven hclk cycles (``settle_count``) before it toggles the
request or trusts the acknowledge. The clk_core side's reset clears its
acknowledge within three clk_core cycles of the reset edge, and the cleared
acknowledge needs three hclk edges to come back, so with clk_core the faster
clock no stale acknowledge is left when the wait ends, however short the
reset. An access that starts during the wait is held (``pending``) and
costs only wait states.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - reset
     - clk_core logic
     - hclk logic
   * - ``rst_core_n`` alone
     - all state resets (registers to reset values, valid bits and counts
       clear, chirp index 255, targets inactive). rx samples are ignored, tx
       is 0 with ``tx_valid`` low. SRAM contents are kept.
     - keeps running. An access in flight ends with ERROR. Accesses end with
       ERROR until the synchronized reset releases, four hclk cycles after
       ``rst_core_n`` rises.
   * - ``hresetn`` alone
     - keeps running, and rx to tx is undisturbed. The clk_core side of the
       handshake resets. An access in flight takes effect or not, never
       twice.
     - resets. The first transfer after ``hresetn`` rises is accepted.

Clock gating
------------

Release 1.0 clocked every trajectory and profile memory in every cycle,
although a memory is read or written only when an entry is fetched or a
table word is accessed. The kit's memory Liberty charges its clock pin about
1.35 pJ an edge whether ``ce_in`` is set or not, so each trajectory memory
drew 2.7 mW at TT that served no access. Many register banks likewise load
a few times a chirp and hold through a feedback mux in between, while their
clock pins draw power every cycle. The measurement behind the changes below
is in the power measurement record of the run records.

Every new gate is the project's ``clock_gate``, whose enable is ORed with
the domain's reset and whose ``SE`` is ``scan_en``. A bank's gate is
``ICGx1_ASAP7_75t_R``. A memory's gate drives the memory's 25 fF clock pin
alone, unbuffered, so it is ``ICGx8DC_ASAP7_75t_R``: an ``ICGx1`` there
would give about 430 ps of slew at SS, over the memory view's 227 ps limit.
The gate latches its enable while the clock is low, so an enable computed in
one cycle passes the rising edge that ends it.

.. list-table::
   :header-rows: 1

   * - gated clock
     - enable (in the cycle before the edge)
     - registers or pins behind it
   * - trajectory memory, each target
     - ``memory_enable``, which is also ``ce_in``
     - the memory's ``clk``
   * - read register, each target
     - ``memory_done``, ``memory_enable`` a cycle later
     - ``read_data`` (64)
   * - next entry, each target
     - ``fetch_land`` or ``write_through``
     - ``next_entry`` (64)
   * - chirp entry, each target
     - a fresh chirp job's result
     - ``chirp_entry`` (64)
   * - current entry, each target
     - ``chirp_load``
     - ``current_entry`` (64)
   * - next increments, each target
     - a multiplier result of that kind
     - ``increment_next_chirp``, ``increment_next_segment`` (32 each, a gate each)
   * - start offset, each target
     - the fraction result or ``offset_load``
     - ``increment_offset`` (32)
   * - multiplier operands, each target
     - ``launch``
     - stage 1 operands and kinds (82)
   * - multiplier partial products, each target
     - ``valid_1``
     - stage 2 sum, carry and kinds (90)
   * - profile memory, each of two (top)
     - ``ram_enable``, which is also ``ce_in``
     - the memory's ``clk``
   * - profile read register, each of two (top)
     - a read issued a cycle earlier
     - ``read_data`` (32)

The valid and strobe registers stay on the free clock. A gated bank loads
on every edge that its gate passes and keeps no enable mux of its own. For
the next, chirp and current entries and the two next increments, a gate held
open changes the data that the bench checks. For the others a gate held open
costs only power and is invisible at the ports: the memories keep ``ce_in``,
the read registers copy an output that changes only after an access, and the
offset and multiplier registers are read only under their valid strobes.

Reset
  The gate passes every edge while the reset is asserted (DR-04). None of
  the new gated banks has a reset. They load values during reset that are
  replaced before use, the next entry by the fetch of entry 0 after reset,
  the chirp entry by the chirp job that follows it, and the rest by the jobs
  and loads that follow them.

Scan
  ``SE`` opens every gate while ``scan_en`` is high, so every chain shifts
  and the memories are clocked during shift, as they were before. In capture
  the enables act as in function.

Enable timing
  The enables come from registers, except the multiplier's ``launch``
  (the due flags and the fraction strobe), ``write_through`` (a compare in
  the table port, about five levels) and the top's ``ram_enable`` (the
  request arbitration), and are timed as clock gating checks. A memory's gate
  hangs one buffer above the leaf nets of the tree (``flow/lib/cts_finish.tcl``),
  so that the gate's delay (about 40 ps at SS) takes the place of the leaf
  buffer's (30 ps) and the memory is clocked with the registers around it.

First access
  A memory's gate takes the same enable as ``ce_in``, one for one, so no
  access can meet a closed gate. The read register opens in the cycle after
  each access, which is when the memory's output has changed.

Table write against entry fetch
  The table port gives the fetch the memory first and delays the table
  access, as before. Either access sets ``memory_enable`` and opens the
  memory's gate. A write that meets a landing fetch of its entry opens the
  next-entry gate through ``write_through``. A landing fetch and
  ``write_through`` are never high in one cycle, so the mux's priority does
  not matter.

Partition port budgets
----------------------

The partition is closed on its own before the top, so each of its ports
carries a delay against clk_core. The delays count from the mean clock
arrival at the partition's registers. Every partition port is registered at
the pins, so the partition's side of a port path is only a buffer and a short
wire between the pin and its flop. The top's side is longer: a broadcast
leaves a register in the spine and reaches four pin groups, and the four sums
pass through the sum combiner's adder. The top therefore gets two thirds of
the period on each side of the pins, and the partition one third.

.. list-table::
   :header-rows: 1

   * - ports
     - delay at the partition pins, max
     - min
     - left to the partition
   * - inputs (``rst_n``, ``seg_*``, ``chirp_*``, ``table_*``, ``scan_*``)
     - 2/3 of the period
     - 0
     - pin to the port flop's D, within 1/3 of the period
   * - outputs (``sum_i``, ``sum_q``, ``table_*``, ``scan_out``)
     - 2/3 of the period
     - 0
     - port flop's clock to the pin, within 1/3 of the period

The figures follow the clock. They are 694 ps at 1041.6 ps, 667 ps at
1000 ps (ECO revision) and 6.67 ns in scan shift. At the slow corner an RVT
``DFFHQNx1_ASAP7_75t_R`` with a ``BUFx4_ASAP7_75t_R`` into 10 fF takes about
125 ps from clock to pin, against the 317 ps that remain of 1/3 of
1041.6 ps after the setup uncertainty. A minimum delay of 0 makes the port
flops hold against data that changes right at the mean clock edge, and the
top's own clock to output adds margin to that. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs load 10 fF, as at the top's ports. The
partition's sign-off configuration holds its constraints to at least 66.6%
of the period on both sides.

Floorplan and power
-------------------

The floorplan follows the data flow. A spine runs west to east through the
middle of the die, from the rx pins to the tx pins, and holds the front end,
the two profile memories, the bus side, the sum combiner and the mixer. The
four partitions stand above and below it with their pin edge on the spine, at
R0 (``u_partition0``, north-west), MY (``u_partition1``, north-east), MX
(``u_partition2``, south-west) and R180 (``u_partition3``, south-east), so
every partition's pin group is at the die centre and the broadcast and the
four sums have short, equal wires. Clock, ``hresetn``, AHB and test pins are
on the south edge at the channel between partitions 2 and 3. ``rst_core_n``
is on the west edge below the rx pins, and both of its reset synchronizers
are put at it after global placement and legalized there
(``flow/egs_top/global_place.tcl``). Its port buffer, a
``BUFx6f_ASAP7_75t_L``, drives the synchronizers directly, and the buffers
that the timing-driven placement adds after it are removed. Its 1000 ps bound counts from
its 500 ps input delay at the top registers' mean clock arrival (about 420
to 470 ps at SS), which leaves its wire under 80 ps. On the south edge, in
run 14's top, the wire up the channel between partitions 2 and 3 took 107 ps
and the bound was missed by 83 ps after the tree. The same run's tree builder
clocked the top's registers 40 ps after the partitions' (474 ps mean at SS,
against 172 ps to the partition pins and at most 264 ps inside them), so the
tree stage takes delay buffers off the register tree's root until the top's
mean arrival is no later than the partitions' latest register arrival
(``flow/egs_top/clock_balance.tcl``).

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derived from
   * - partition core
     - 135.38 x 133.11 um
     - release 1.1's netlist (9,384 um2) at 52%, the release 1.0 width kept
   * - partition die
     - 137.57 x 135.46 um
     - the core inset by 1.080 um on the west and south, 1.115 um on the
       east and 1.266 um on the north, where the height is set to
       0.032 + 0.064 k um and the core to whole rows and sites
   * - spine height
     - 50.336 um
     - profile memory (42 um), four 2 um halos and two rail widths, less
       the partitions' moves onto the top's M6 tracks
   * - channels between partitions
     - 11.92 um
     - at most 12 um, wires and buffers only
   * - top die
     - 289.31 x 323.56 um
     - two partitions and a channel wide, two partitions and the spine high

The outlines as built, in each level's own coordinates (um). The outline
follows release 1.1's netlist (Yosys, Liberty areas at SS, run 26), whose
synthesized area with its memories, 9,383.8 um2, filled 52.07% of the core,
18,020.2 um2 (``flow/check_floorplan.tcl``, which allows 0.5% either side).
The netlist of fa4e23b fills 52.73% (9,502 um2, run 28), outside that band;
the outline is kept for the die area goal (``utilization_floorplan`` in
``tb/pending``):

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core
     - standard cells at synthesis
     - macros
   * - ``egs_partition``
     - (0, 0) to (137.573, 135.456)
     - (1.080, 1.080) to (136.458, 134.190)
     - 52,145 cells, 6,631.9 um2
     - 4 ``fakeram_256x64``, 2,751.9 um2
   * - ``egs_top``
     - (0, 0) to (289.306, 323.562)
     - (1.080, 1.080) to (288.198, 322.380)
     - 43,419 cells, 5,287.3 um2
     - 2 ``fakeram7_256x32``, 688.0 um2, and 4 ``egs_partition``

In each partition the four trajectory memories stand two and two against the
west and east core edges, flush with the core and stacked from the north
edge, with their pins facing the logic (MY on the west, R0 on the east).
All partition ports are on M5 on the south edge, packed from the south-east
corner, which faces the die centre in every orientation.

Layers and supply:

- Partitions route on M1 to M6. M6 tracks lie at y = 0.016 + 0.064 k um,
  and the partition plans them in periods of 45 tracks (2.88 um). Each
  period holds a VDD and a VSS strap of 0.544 um, centred on its tracks 5 and
  15, whose 0.072 um spacing blocks tracks 0 to 20, then a band of 15
  tracks (21 to 35) for the top, and 9 tracks (36 to 44) for the partition's
  own signals (``flow/egs_partition/m6_plan.tcl``). The first period starts
  at track 20, so that its VDD strap lies wholly over the M5 VDD straps, which
  begin at the first VDD rail (y = 1.327 um). The 46 strap pairs are
  the partition's supply pins, and a routing blockage over each band keeps
  partition metal off it (DR-23).
- Below the first strap pair and above the last one, where no strap fits,
  every M6 track belongs to the top, so the top has 737 of the partition's
  2,117 M6 tracks.
- The partition is 135.456 um high, 0.032 + 0.064 k um (k = 2116), so that a copy
  mirrored about the x axis keeps its bands on the top's M6 tracks (DR-24).
  It is 33 tracks lower than in releases 1.0 and 1.1, since the clock gates
  of release 1.1 took the banks' enable muxes out of the netlist.
- Partition grid: M1 and M2 rails, M5 straps of 0.12 um every 5.4 um, and
  the M6 straps above, joined at each crossing by two bar cuts of the kit's
  0.024 x 0.544 um class, 0.096 um apart.
- Top grid: M1 and M2 rails, M5 and M6 straps in the spine and channels,
  M7 pairs of 0.544 um straps every 7.2 um (two pairs always lie wholly over
  a 16.72 um memory column; at 14.4 um, in run 7, the partition's VDD drop
  at a trajectory memory was 1.41%), and M8 and M9 straps of 1.6 um every 10.8 um.
  M9 carries the block's supply pins. M6 to M7 cuts are 0.078 um apart and
  M8 to M9 cuts 0.114 um, for the deck's cut spacing.
- The spine's M6 straps are pairs of 0.288 um straps, 0.096 um apart, every
  5.4 um. One pair is centred on the spine's centre line, which
  ``flow/egs_top/pdn.tcl`` finds from the partitions' edges, so the
  outermost pairs stand about 3.2 um inside the spine from the partitions'
  pin edges (50.336 um spine, 2903 M6 pitches). Since 2903 is odd the
  centre line lies half a pitch off the M6 tracks, so each spine strap sits
  between two tracks and blocks one track more than a strap on a track
  would; the top's router reached no marker against them in run 26. A fixed offset had done so only by chance of
  the earlier outline: on this one it laid a VSS strap across the south
  partitions' pin edge (run 25, 15 detailed route markers along it).
- The partition's IR check takes its feed points from the top's floorplan:
  where the top's M7 pairs cross the M6 pins of ``u_partition0``, in the
  partition's coordinates (``make partition-feeds``, written to
  ``signoff/egs_partition.feeds.toml``). On this outline that is 19 M7
  straps of each net over 46 M6 pins, 874 points a net. The points are
  written again from each new top floorplan and must match the committed
  file before the partition's sign-off is counted.
- Top signals route on M2 to M7 (M1 holds the rails and cell pins), over partitions only M7 and the M6 bands. M8
  and M9 carry power only.
- Static IR drop, 2.5% per rail, is shared 1.0% to the partition and 1.5%
  to the top. The partition's check feeds its supplies where the top's M7
  pairs cross its M6 pins, so the drop along the M6 straps between crossings
  falls in the partition's share (DR-11).

The strap width comes from the top's VSS drop. In run 10, with 0.032 um M6
pins, the top dropped 22.2 mV on VDD and 27.0 mV on VSS at the partitions.
signoff's solver ties each partition's current to its M6 pins on the
partition's centre line, 2.5 to 4.1 um from the nearest M7 crossing, and
halving M6's resistance took 7.4 mV off VDD, so about 15 mV (VDD) and 18 mV
(VSS) lay on the pins. With the 47 pairs of that outline that part scales with
0.032 um over the strap width, to about 1 mV on VSS at 0.544 um. The rest,
about 7.4 mV (VDD) and 9.0 mV (VSS), lay mostly on the top's M7 and M8 runs
between crossings (halving M7 took 2.1 mV off VDD and halving M8 1.7 mV).
Halving the M8 and M9 pitch to 10.8 um shortens the M7 runs to the M8
crossings by half, which quarters their drop, to about 1.05 mV. At the
partition's worst point the nearest M9 straps stay where they were, so the
M8 runs keep their length and only the current in each strap halves, to
about 1.7 mV. With the pins' 0.9 to 1.1 mV and the vias' 0.3 mV we expect
about 3.9 mV (0.56%) on VDD and 4.7 mV (0.67%) on VSS at the top, against
a target of 1.3% inside the top's 1.5% share, which leaves 0.2% for the ECO
revision's buffers. Every percentage here is of the 0.7 V nominal supply,
as signoff counts it at TT. The 2.5 to 4.1 um above are run 10's figures,
measured on its own pins, and were not worked again for this outline. These are
estimates until the per-segment files of a run show where the drop lies.

Clock trees and routing
-----------------------

Each level builds its own tree from LVT ``BUFx12_ASAP7_75t_L`` on M4 and
above, in clusters of up to 30 sinks within 60 um and with no dummy loads.
The tree builder's own search had settled on clusters of 10 within 50 um and
added dummy loads to balance them: in release 1.0 the partition's tree held
548 buffers and 404 dummy loads for 4,464 registers and drew 4.19 mW of the
partition's 36.88 (power measurement of release 1.0). The tree builder would put
macros on a tree of their own, balanced apart from the registers, so the
memories' clock gates are taken off the clock net before the tree is built
and joined afterwards to the input net of the leaf buffer nearest to each
gate. A memory is then clocked with the flops around it, its gate's delay in
place of the leaf buffer's.

At the top the partitions stay on the tree builder's macro tree, which
balances each partition's clock pin against the insertion delay in the
partition's Liberty view (``min_clock_tree_path`` and
``max_clock_tree_path``). The top's registers then see the clock about when
the partitions' registers do, which the port budgets assume.

A leaf net of the tree whose farthest register lies more than 50 um from its
buffer (40 um in the partition) gets a second buffer, of the tree's kind, at
the centre of its registers beyond 25 um, which then drives them
(``flow/lib/cts_finish.tcl``). In run 27 the partition's leaf of ungated
registers held 30 flops over a 90.8 um box, the farthest 44.5 um away, and
read 59.96 ps of clock slew at TT.
The tree builder's H-tree gave hclk, whose sinks lie in a narrow strip along
the spine, leaves of up to 125 um, whose far registers broke the 60 ps clock
slew limit. Macros stay where the tree builder put them. The limit holds at
TT at the registers' clock pins of each level (signoff's clock check), so a
partition copy's clock pin at the top, a macro's, is held to the Liberty
and SDC transition limits instead.

At the top, a register whose clock pin lies more than 50 um from its leaf
net's buffer and more than 60 um from every other pin on that net is taken
off the net before that split, onto a branch of its own: buffers of the
tree's kind at most 40 um apart on the line from the leaf's buffer to it,
shared by such registers of one clock within 10 um of each other
(``flow/egs_top/isolated_sinks.tcl``). This serves the bus side's reset
synchronizer at ``rst_core_n`` on the west edge, about 130 um from hclk's
other registers: on the split's centre buffer its clock pins saw 87.5 ps of
slew at TT in run 15, and on its branch of four buffers the top's worst
clock slew is 42.0 ps elsewhere (run 16).

At the top, a leaf net whose registers lie more than 25 um from its buffer
on both sides of one axis, and span more than 60 um along it, is split at
its buffer after those branches and before the long-leaf split: a second
buffer of the same kind, beside the first and on the same input net, takes
the registers of the side whose farthest register is farther
(``flow/egs_top/wide_leaves.tcl``). Both groups stay at the same depth of
the tree. The tree builder's clusters can exceed their 60 um diameter: in
run 20 a leaf of 30 registers spread 33 um west and 42 um east of its
buffer, which the long-leaf split does not take, and its west end saw
60.66 ps of clock slew at TT.

At both levels the repairs after the tree and after global routing keep
slew and capacitance to 80% of their limits (``SLEW_MARGIN`` and
``CAP_MARGIN`` of 20), since nets along the spine came out of routing
slower than the repair's estimate, and so did four scan enable pins of a
trial partition (0.3385 ns against 0.32).

After the tree the constraints are read again with propagated clocks, so the
port budgets count from the built tree's mean arrival. Setup is repaired 45
ps beyond the 1041.6 ps period with ``scan_en`` held at 0, which with the
same uncertainty and derating is about 1000 ps, so that the 1.0 GHz ECO
finds few endpoints. Functional hold is repaired to 20 ps. In run 8 the
partition's worst hold slack fell from 16.7 ps at the tree's estimate to
+8.9 ps at sign-off, on paths with long wires and several cells, so the
margin covers the routed parasitics. The scan flops' SI checks are disabled
for that pass, since the kit's SDFH checks SI whatever SE holds. Then hold is
repaired with ``scan_en`` free to 8 ps, which only the shift paths still
miss, and so is every path at the repair after global routing; in the
partition that margin is 14 ps (``flow/egs_partition/backend.mk``), since in
runs 21 and 22 a shift path inside it held by +1.6 ps alone at FF and
missed by 1.6 ps in flat timing; with 14 ps the partition alone holds by
+8.5 ps at FF in runs 23 and 24, and flat timing by +4.7 ps. The paths
from the partition's ``scan_in`` ports to the first flop of each chain are
seen only in that second pass, so the partition's flow SDC lowers those
ports' minimum input delay from 0 to -12 ps, and they are repaired to the
functional 20 ps: a port's path counts from the mean clock arrival, so its
slack moves with the capturing flop's skew from corner to corner, and in run
14 a path from ``scan_in[3]`` repaired to 8 ps missed hold by 10.5 ps at SS.
Sign-off and the partition's views keep the minimum of 0. Each
``scan_in[k]`` of the partition also gets its port buffer at the stitch, as
``scan_out[k]`` does, since the RTL leaves those ports unloaded and the port
buffering before the stitch passes them by. A shift path
is one flop's output to the next one's SI a few micrometres away, and after
the reorder mostly on one leaf net, so it moves less from the estimate to
sign-off. Flat timing showed no penalty over the blocks alone in run 10
(+12.3 ps at FF, the top's own figure). Run 12's sign-off and flat timing
are the test of both margins. At the top, the checks at the partitions'
inputs are repaired with 6 ps more hold uncertainty (14 ps at the
partitions' clock pins, in ``flow/egs_top/flow.sdc`` alone). Release 1.1
used 25 ps there, since its views read the partition's own clock path about
a tenth shorter for hold than flat timing does, and a path into
``u_partition2/chirp_enable[1]`` held by +17.0 ps on the view and missed by
3.9 ps flat at FF. The views now take their input arcs with the derates and
by transition (``runs/view_arcs.rst``), and on run 27, the first top built
on them, they read hold at FF at most 2.0 ps optimistic at the inputs that
the top drives and 4.6 ps at ``scan_in``. Flat timing reads the top's constraints as the top's
own session resolves them, every port budget's reference pin named, since a
flat session's mean clock arrival would include the partitions' flops.
Both passes may use the kit's hold buffers ``HB1xp67`` and
``HB2xp67``, which the platform's list bars with the other xp cells.
``HB4xp67`` stays barred: in run 11 two of them on a partition input
overshot its hold need and broke its setup by 18.7 ps.

The stitch orders each chain by location before the tree exists. Once the
tree is built each chain keeps its flops, its port registers are chosen
again by clock arrival (Test), and the flops in between are taken leaf by leaf: the nearest flop left on the
current leaf net, else the nearest on any other leaf, whose leaf becomes the
current one (``flow/lib/scan_reorder.tcl``). Shift paths between flops of
one leaf have no skew. In run 11 the reorder cut the partition's shift paths
between leaf nets from 2,094 to 528, and before repair every shift path
below 8 ps of hold slack was one of those.

At the top, wires longer than 100 um are split by a buffer before global
routing (``flow/egs_top/long_wires.tcl``), because in run 10 three AHB nets
of 130 to 135 um came out of routing at 0.371 ns of slew against 0.32 after
the repair at global routing had passed them on its estimate.

Signals route on M2 to M6 in the partition and on M2 to M7 at the top.
The partition's abstract leaves its M6 bands open to the top and obstructs
every other M6 track that no supply pin covers. M8 and M9 carry power only.

The partition's views for the top (LEF abstract and a Liberty model at the
slow, typical and fast corners) are written from its routed database with
its extracted parasitics. Each Liberty corner is written in a session that
loads only that corner, because with several corners loaded every view got
the slow corner's clock to output. The clock port's driving cell is left out
of the model's arcs, since the top's own buffers drive the pin.

A timing model as written has scalar input check arcs, taken with no timing
derate and at zero transition, so against flat timing of release 1.1 the
fast view read hold up to 21.1 ps short and the slow view setup up to 70.9
ps short (``runs/partition_views.rst``). The view script therefore takes
each data input's setup and hold requirement again in the same session, with
the flow's derates, for each data edge over a grid of data and clock
transitions that covers what the top presents at the pins (clock 96 to 139
ps, data up to about 225 ps at SS), and writes each check arc as a table of
data by clock transition. Delay arcs stay as the model writes them, since
the reading tool derates them. The top's own hand-off Liberty
(``flow/lib/write_top_views.tcl``) is written the same way. A view is
refused when a requirement is missing or a line is not understood. Each
release measures both views against flat timing, every data input of every
partition copy and every port of the top, hold at FF and setup at SS, and
the target is an error within a few picoseconds, with any larger one named
with its cause. The extra hold uncertainty at the partitions' clock pins
covers the largest optimistic hold error of that measurement, 6 ps from
run 27's 4.6 ps.

The 1.0 GHz revision is reached by ECO rounds on the routed databases,
which may resize, swap Vt, buffer and add cells and move placed cells by up
to 5 um. They touch at most 3% of a level's instances, and SLVT stays at
most 28% of each level's cells, as in the base revision. Each ECO round routes only the nets it changed, with every other net held as
special wiring. The router does not count corner spacing against held wires
(run 26's top kept one M3 marker that the round did not see), so after the
held route the round runs the router's own checker on the block and falls
back to a full route on any marker.

Verification plan
-----------------

The top-level testbench (``tb/egs_tb.sv``) is written from this document and
``doc/interface.rst``. It compares tx with the reference model's vectors
bit-exactly in every cycle. The partitions are tested where they stand.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``workload``
     - sixteen live targets, the three figures at the pins
   * - ``phase``
     - Doppler alone in chirp 0, the first-segment tone, the chirp-to-chirp
       phase of a stationary target (DR-01), a ramp longer than the last
   * - ``tables``
     - updates straddling the fetch, a lone high word, interleaved loads,
       writes to the fetched entry on every segment position
   * - ``enables``
     - targets set and cleared in mid-traffic, ``rst_core_n`` with targets
       disabled
   * - ``segments``, ``long_ramp``
     - tails, exact multiples, more than 256 segments, long and short ramps
       in turn, a ramp with no complete segment, held slopes
   * - ``gaps``
     - ``rx_valid`` gaps in segments, across boundaries and at a ramp start
   * - ``core_reset``, ``bus_reset``
     - each reset alone in mid-traffic and during accesses after odd and
       even access counts, and accesses in the first cycle after each reset
   * - ``ahb``
     - every ERROR case, wait states, reset values, status registers,
       profile read-back in traffic
   * - ``chirp_wrap``
     - the chirp index wrapping past entry 255, saturated slopes and
       fraction slopes
   * - ``fraction``
     - ramps of 1100.25, 1100.75, 1100.5 and 1100.0 samples with 32-sample
       segments, the first chirps after power-on, after ``rst_core_n`` and
       after a change of period, starts declared on time and late with the
       spanning fall one coarse step either side of the threshold, the
       chirp-to-chirp phase of a stationary target against the true starts,
       targets enabled after the first-segment broadcast, fractions of 0 and
       511 from an invalid estimate and from phase steps, a fraction slope
       saturated at -2^31, a Doppler-only target held at a rounding step of
       the cosine correction, ``hresetn`` alone and during a write

Eight more runs are extra benches in the sign-off configurations, which
count for mutants and coverage but not at a release, because the bench takes
twelve runs:

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``scan_reset`` (with ``scan_mode`` high)
     - ``hresetn`` alone with a write in the first cycle after it, and a
       one-cycle ``rst_core_n`` in mid-chirp, which only the bypassed reset
       synchronizers pass
   * - ``two_segments``
     - ramps of exactly two segments whose last fit lands after the next
       start, and a change to 32-sample segments (DR-25)
   * - ``late_profile_write``
     - a ramp's last fit still pending at the second start after its ramp,
       dropped, and the entry left invalid by the ramp after (DR-54)
   * - ``short_bus_reset``
     - ``hresetn`` low for one hclk edge after odd and even access counts,
       idle and in the data phase of a read and a write, each followed by a
       read in the first cycle after it and a burst (DR-52)
   * - ``late_table_write``
     - a next entry rewritten whole with its commit swept over the cycles
       before its chirp starts, each chirp playing one whole entry (DR-53)
   * - ``table_reset``, ``chirp_reset`` (``tb/partition_tb.sv``, partition
       alone)
     - ``table_ready`` only in answer to a request across resets, and the
       first chirp 12 cycles after the partition's reset
   * - ``gate_loads``, ``gate_reset`` (``tb/partition_gate_tb.sv``,
       partition alone)
     - every clock gate's edges against the loads that the pins call for,
       no edge where none is called for, and one edge in every reset cycle
       at every gate, with its enable low and in mid-traffic (DR-04, DR-36)
   * - ``gate_loads``, ``gate_reset`` (``tb/top_gate_tb.sv``, top)
     - the top's gates' edges against the profile accesses, register file
       accesses and ramps that the pins call for, no edge at any gate where
       no load is called for, and one edge in every reset cycle at every
       top gate, idle and in mid-traffic (DR-04, DR-36)

Outside the bench: ``model/test_spurs.py`` (spur level),
``model/test_model.py`` (arithmetic against hand-worked cases),
``model/test_fractional_start.py`` (the start fraction against the true
start, and the chirp-to-chirp echo phase at a period of 90,000.5 samples),
and ``tests/fourstate/run.sh`` (no unknown control output after reset, in
Icarus). Gate-level runs, the scan shift simulation and flat
timing across the hierarchy come with the routed netlists.

Cell counts
-----------

We count cells at synthesis at the real clock (1041.6 ps, SS libraries),
without the memories.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - first synthesis
     - current synthesis
   * - partition, 4 targets
     - 26,000
     - 62,547 (modules kept, SLVT open to mapping)
     - 52,145 (flat, no SLVT in mapping, frozen netlist)
   * - top, without partitions
     - 15,000
     - 40,856 (modules kept)
     - see ``runs/table.rst``

One target costs about 12,400 to 15,600 cells, most of them in its three
multipliers (increment, sine and cosine correction, RCS), whose word lengths
the spur requirement sets. With three targets a partition would be about
39,000 to 47,000 cells, which is nearer the estimate. We keep
``TARGETS_PER_PARTITION = 4``, because the requirements ask for sixteen live
targets and three per partition would give twelve. Both counts stay under the
size check's bar of 1.5 times the locked ``cells``.

The top is larger than its estimate mainly through the CORDIC (14 stages of
three 20 to 26-bit adders) and the echo mixer (four 12 x 24 products in
pipelined pieces).

Test
----

Modes are ``func`` (``scan_en`` and ``scan_mode`` at 0) and ``scan_shift``
(both at 1, both clocks at 10 ns, and ``rst_core_n`` held at 1). In
scan_shift the tester drives both clocks in phase from one source, so that
mode times hclk and clk_core together for setup. Since no chain crosses the
clocks, the paths between them get no hold or removal check in shift. Scan is mux-D, inserted after synthesis by
swapping flops for ``SDFHx1_ASAP7_75t_R`` and stitching by location. Each
partition has four chains. The top has four clk_core chains, each through the
matching chain of partitions 0 to 3 in series and then its own top segment,
so that the partitions' scan inputs are connected as in the RTL, and one hclk
chain. No chain mixes clocks. Reset synchronizers stay out of the chains, and
``scan_mode`` bypasses them.

A chain's last flop drives ``scan_out[k]``, and the first flop of each
partition chain and of the top's hclk chain takes ``scan_in[k]``, so these
flops are port registers. Their clock must arrive within the port skew limit
of the registers' mean (5% of the period at ASAP7: 52.08 ps at 1041.6 ps and
50 ps at 1000 ps). The top's clk_core chains enter from partition 3, so
their first top flops are no port registers.

The stitch runs before the tree exists, so it ends each chain on a flop
that passes the chain end rule: a flop of the chain's clock with no clock
gate between it and the clock port, and no synchronizer stage. A
synchronizer stage is a flop whose D comes, through buffers, inverters and
at most one logic cell, from a flop of another clock, from a reset
synchronizer or from another stage. Of the flops that qualify, the one
nearest the port ends the chain. The rule does not bound the clock arrival,
so the reorder at the tree chooses the port registers again, from the
arrivals at both corners with placement parasitics and the mean as sign-off
takes it. A port register stays if it passes the rule and lies within half
the limit. Otherwise the chain's qualifying flop nearest the mean takes its
place, or, of those within half the limit, the one nearest the port. The
stitch and the reorder stop with an error when a port register breaks the
rule, and the reorder also when one lies outside the limit. In run 26 a top
chain ended on a gated valid bit, 94 ps after the mean at SS, and the hclk
chain on a synchronizer's second stage (``runs/scan_chain_ends.rst``).

Clock gates are the ``clock_gate`` wrapper around ``ICGx1_ASAP7_75t_R``, with
its test enable on ``scan_en``. We gate each target's oscillator (inactive
target), the table write path, the slope fitter and the register file. The
wrapper ORs its domain's synchronized reset into the enable, because the gated
flops would otherwise see no edge during reset and keep their old state.

RTL freeze
----------

The RTL is frozen at commit fa4e23b. Release 1.0 was
frozen at 12b09a9, after two changes that followed the first freeze
(f0b6e32): the fractional ramp start (DR-13, DR-20 to DR-22) and the first
boundary slope's read after a two-segment ramp (DR-25). They add the
partition port ``seg_fraction``, and the switch with the start offset now
takes 31 cycles. Release 1.1 adds the clock gates of the Clock gating
section (01e30da, from the power measurement of release 1.0, DR-35 to
DR-39) and maps the profile tracker's gated registers as packed arrays
(5f53e3c) read through explicit muxes (26d9732), with no change of
function; release 1.1 was frozen at 26d9732. fa4e23b mends three faults
at the ports (DR-52 to DR-54): the bus handshake's wait after a reset, a
chirp's increment taken with its own entry (one more 64-bit gated bank a
target), and a profile write dropped at the second ramp start. The fixed
latencies are unchanged. A later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, and its commit
names that reason.

The netlist freeze, after which only the ECO's changes are allowed, comes
with the run that closes the base revision at both levels.
