Rainwater-EGS interface
=======================

This is what is seen at the ports and registers of ``egs_top`` and of the
partition ``egs_partition``. The arithmetic behind the data ports is in
``doc/specification.rst``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - sample clock, 960 MHz (1.0 GHz in the ECO revision)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - clk_core domain reset, active low
   * - ``rx_i``, ``rx_q``
     - in
     - 12 each
     - clk_core
     - received sample, signed
   * - ``rx_valid``
     - in
     - 1
     - clk_core
     - sample valid. A cycle with it low is still a sample time
   * - ``tx_i``, ``tx_q``
     - out
     - 14 each
     - clk_core
     - echo sample, signed, zero when ``tx_valid`` is low
   * - ``tx_valid``
     - out
     - 1
     - clk_core
     - ``rx_valid`` delayed by ``RX_TO_TX_LATENCY``, low during reset
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 250 MHz, asynchronous to clk_core
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low, released synchronously to hclk; may be low for
       as little as one hclk cycle
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs, each straight from a flop
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     - test controls, 0 in functional mode
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, out
     - 5 each
     -
     - chains 0 to 3 on clk_core, chain 4 on hclk

AHB-Lite slave
--------------

The slave takes a transfer when ``hsel``, ``hready`` and ``htrans[1]`` are
high. IDLE and BUSY transfers get a zero-wait OKAY. Only 32-bit accesses are
legal. These end with a two-cycle ERROR and change nothing:

- ``hsize`` other than 2 (word), or ``haddr[1:0]`` not zero;
- an address outside the map (register offsets not listed below included),
  a write to a read-only register or to the profile, a ``SEGMENT.shift``
  outside 5 to 10;
- a trajectory high-word write without a matching staged low word (see
  `Trajectory tables`_);
- any access while the clk_core logic is in reset, as seen from hclk, and an
  access in flight when a reset asserts. Such an access takes effect once or
  not at all, since a table write that has reached its partition can still
  commit.

Every legal access crosses to clk_core by one request and acknowledge
handshake, so it takes wait states (``hreadyout`` low). A register access
takes five to nine wait states, because each direction passes three
synchronizer stages. The first access after ``hresetn`` or ``rst_core_n``
rises takes up to seven more, while the hclk side of the handshake waits for
the clk_core side's reset to reach it. A table or profile access takes longer when the
memory is busy with the data path. The number of wait states is not fixed, and
a master must wait for ``hreadyout``.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - address
     - region
   * - 0x0000 to 0x00FF
     - registers
   * - 0x1000 to 0x17FF
     - profile read-back, buffer 0 then buffer 1
   * - 0x8000 to 0xFFFF
     - trajectories, 16 targets x 256 entries x 8 bytes

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x45475301
     - block identifier
   * - 0x04
     - ``TARGET_ENABLE``
     - RW
     - 0
     - [15:0] one bit per target. Taken at each chirp start
   * - 0x08
     - ``DETECT``
     - RW
     - 0x40
     - [7:0] ``threshold``, the frequency fall that marks a ramp start, in
       2^-8 cycle per sample
   * - 0x0C
     - ``MIN_DWELL``
     - RW
     - 1024
     - [19:0] ``samples``, the least number of samples between ramp starts
   * - 0x10
     - ``SEGMENT``
     - RW
     - 0x205
     - [3:0] ``shift`` (k, segment of 2^k samples, 5 to 10); [10:8]
       ``smooth`` (a, smoothing gain 2^-a). Taken at each ramp start
   * - 0x14
     - ``STATUS``
     - RO
     - 0x000000FF
     - [7:0] ``chirp_index``; [16:8] ``front_count``, complete segments in
       the front buffer; [24] ``front_select``; [25] ``ramp_seen``, a ramp
       start since reset. ``chirp_index`` changes one cycle after
       ``ramp_seen``, ``RAMP_COUNT`` and ``RAMP_PERIOD``, and
       ``front_count`` and ``front_select`` nine cycles after
       ``chirp_index``
   * - 0x18
     - ``RAMP_PERIOD``
     - RO
     - 0
     - [23:0] samples between the last two ramp starts, saturating. 0 until
       the second ramp start after reset
   * - 0x1C
     - ``RAMP_COUNT``
     - RO
     - 0
     - [31:0] ramp starts since reset, modular
   * - 0x20
     - ``FIT_DROPPED``
     - RO
     - 0
     - [15:0] complete segments not fitted because of an ``rx_valid`` gap,
       saturating

Unused bits read as 0 and are ignored on write. A ``DETECT``, ``MIN_DWELL``
or ``SEGMENT`` write reaches clk_core in one cycle t of its access, and the
detector uses the new value from sample t - 8 on.

Profile read-back
~~~~~~~~~~~~~~~~~

``0x1000 + 0x400 x buffer + 4 x entry`` reads the slope stored in that entry
of buffer 0 or 1 (signed, 2^-40 cycle per sample squared), whether the entry
is valid or not. Writes end with ERROR.

Trajectory tables
~~~~~~~~~~~~~~~~~

``0x8000 + 0x800 x target + 8 x entry`` is the low word (``doppler``) of the
entry, and the next word is the high word (``delay`` in [15:0], ``rcs`` in
[31:16]).

- A low-word write is staged in its partition with the target and entry. It
  replaces any staged word and does not change the memory.
- A high-word write whose target and entry match the staged word writes the
  whole 64-bit entry in one cycle and clears the stage. Without a match it
  ends with ERROR, and the memory and the stage are unchanged.
- A read returns either word as it stands in memory. A staged low word is not
  visible until its high word is written.

So an entry changes in one step, and a fetch never sees half of an update.
When two masters interleave loads to one partition, a high word whose low
word has since been replaced ends with ERROR, whichever master wrote it.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - trajectory write and the next-entry fetch of the same target
     - the fetch has the memory first and the write waits. A committed write
       to the fetched next entry also updates the fetched copy, so the next
       chirp plays the entry as it stands in memory, for writes that commit
       at least 16 cycles before ``chirp_start`` reaches the partition. For
       a later write the order is free
   * - trajectory write to the entry now playing
     - the playing chirp keeps the values it took at its start. The write is
       used when the entry is next fetched
   * - trajectory read and the fetch
     - the fetch goes first, the read waits
   * - profile read-back and the sequencer or the tracker
     - the sequencer goes first, then the tracker, then the read-back, which
       returns the entry as it is when it is read
   * - sequencer and tracker reading the front buffer in one cycle
     - the sequencer goes first and the tracker reads in the next free cycle
   * - tracker writing a ramp's last fit, which is ``F[1]`` of the next ramp
       after a ramp of two complete segments, and the sequencer reading it
     - with k of 6 or more the read comes after the write for every ramp
       length. With k = 5 after a ramp of ``2N + 1`` to ``2N + 10`` samples
       the read can come first, and boundary 1 then gets ``F[1]`` or 0
   * - fraction slope and a boundary or first-segment slope on the broadcast
       in one cycle
     - the fraction slope goes at its fixed cycle. The boundary slope goes
       one cycle later and the first-segment slope in the next free cycle
   * - offset job and a segment or chirp job in a target in one cycle
     - the offset job goes first, and the others wait for it
   * - ``TARGET_ENABLE`` write in mid-chirp
     - the new enables apply from the next chirp start. A target that is
       cleared plays to the end of its chirp and then adds zero. A target
       that is set starts silent at the next chirp start with that chirp's
       entry
   * - ``SEGMENT`` write in mid-ramp
     - used from the first ramp start at sample t - 8 or later, t being the
       cycle in which the write reaches clk_core
   * - ``DETECT`` or ``MIN_DWELL`` write in mid-ramp
     - used from sample t - 8 on, t being the cycle in which the write
       reaches clk_core
   * - ``rst_core_n`` during an access
     - the access ends with ERROR, and later ones too until the reset is
       released and synchronized to hclk (four hclk cycles). The clk_core
       side of the handshake stays in reset for 31 cycles after its own
       release, so that a short ``rst_core_n`` pulse cannot replay the last
       access before hclk has cleared its request. This holds for hclk
       periods up to about 7 ns
   * - ``hresetn`` during an access
     - the bus is reset. A write in flight to clk_core takes effect once or
       not at all, and nothing is repeated. The first transfer after
       ``hresetn`` rises is accepted

Partition ports
---------------

Every partition port is registered inside the partition and every output
comes straight from a flop. All are on clk_core and stand on the edge that
faces the spine.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_core``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top, active low
   * - ``seg_slope``
     - in
     - 32
     - broadcast slope or fraction slope, valid with ``seg_slope_valid``
   * - ``seg_slope_valid``
     - in
     - 1
     - ``seg_slope`` is for the next boundary, with ``seg_first`` for the
       next chirp's first segment, or with ``seg_fraction`` the running
       chirp's fraction slope
   * - ``seg_first``
     - in
     - 1
     - qualifies ``seg_slope_valid``
   * - ``seg_fraction``
     - in
     - 1
     - qualifies ``seg_slope_valid``. Never high with ``seg_first``
   * - ``seg_boundary``
     - in
     - 1
     - boundary strobe: select ``inc_next_segment``
   * - ``chirp_start``
     - in
     - 1
     - chirp start strobe: select ``inc_next_chirp``, take the enables,
       fetch the next entry
   * - ``chirp_index``
     - in
     - 8
     - index of the chirp that starts, valid with ``chirp_start``
   * - ``chirp_enable``
     - in
     - 4
     - this partition's bits of ``TARGET_ENABLE``, taken with
       ``chirp_start``
   * - ``table_valid``
     - in
     - 1
     - table request, one cycle
   * - ``table_write``
     - in
     - 1
     - write when high, read when low
   * - ``table_target``
     - in
     - 2
     - local target
   * - ``table_address``
     - in
     - 9
     - entry in [8:1], word in [0] (0 low, 1 high)
   * - ``table_wdata``
     - in
     - 32
     - write data
   * - ``table_ready``
     - out
     - 1
     - one-cycle response. A new request may follow in the next cycle
   * - ``table_error``
     - out
     - 1
     - with ``table_ready``: a high word without a matching staged word
   * - ``table_rdata``
     - out
     - 32
     - read data, valid with ``table_ready``
   * - ``sum_i``, ``sum_q``
     - out
     - 22 each
     - sum of the active targets' scaled cosine and sine
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains

A strobe that is high at the partition pins in cycle ``t`` takes effect at
accumulator sample ``t + PARTITION_SWITCH_LATENCY``. The tone of accumulator
sample ``s`` is at ``sum_i`` and ``sum_q`` in cycle
``s + PARTITION_TONE_LATENCY``. A slope broadcast must reach the pins at least
16 cycles before its boundary strobe. There is one table request at a time.
After ``rst_n`` rises, ``chirp_start`` must not come within 6 cycles, since
the first chirp's increment is formed in those cycles; for a sooner start the
increment is free. The top leaves at least 12 cycles, because its detector
needs three valid samples after the reset and the switch adds 11 cycles.

The fraction slope of each chirp reaches the pins 14 cycles after its
``chirp_start``, in a cycle that carries no other slope. Every target starts
its offset job in the next cycle, whatever its enable, and an active target
adds the offset at accumulator sample ``t + 6`` for a fraction slope at the
pins in cycle ``t``, which is ``s0 + FRACTION_LATENCY``.
