Scan chain ends
===============

The stitch orders each clock's scan flops by location and cuts them into
runs, one for each chain, and the last flop of a run drives ``scan_out[k]``.
That flop is a port register, so signoff's ``clocks`` check holds its clock
arrival to 5% of the period (52.08 ps) from the registers' mean, and the
``crossings`` check lets a synchronizer stage other than the last feed
nothing but its next stage. The old stitch moved only a synchronizer's
first stage off a chain's end (``is_first_stage``), and that test looked
at the cell driving D directly, so it missed the inverter in front of
every plain stage (SDFH has only QN). In run 26 the new partition
outline moved the flops, and two of the top's chains ended on flops that
the rule let through:

- chain 3 on ``u_ramp_tracker/entry_valid[222]``, behind the valid bits'
  clock gate, at 508.0 ps at SS against the mean of 414.3 ps
  (``port_skew/func/SS/clk_core`` 93.7 ps);
- chain 4 (hclk) on ``u_access_handshake/u_acknowledge/data_out``, stage 2
  of the acknowledge synchronizer's 3, which failed ``crossings``.

Rule
----

The end is chosen before the tree exists, so the stitch chooses it by
structure. A chain may end only on a flop of its own clock with no clock
gate between it and the clock port, and on no synchronizer stage. We take
a synchronizer stage to be a flop whose D comes, through buffers, inverters
and at most one logic cell, from a flop of another clock, from an
asynchronously cleared flop (a reset synchronizer) or from another stage.
The netlist needs the one logic cell twice: the reset synchronizers' scan
bypass (an OA21) sits in front of the first plain stage of ``u_core_reset``
and ``u_bus_reset``, and the handshake's third stages
(``acknowledge_synced``, ``request_synced``), which the ``crossings``
configuration counts as stages, have their reset term (an AND) in front of
D. The same definition also catches registers loaded across one cell from
another clock's data (the access fields, the register file, the AHB read
data) and a few registers behind them, 173 of the top's 3,897 scan flops in
all. That only keeps them off the chain ends. In the partition no flop is a
stage.

Of the flops of a run that pass, the stitch moves the one nearest the port
to the end and leaves the rest in location order. After the last chain it
checks the flop behind every ``scan_out[k]`` again (``check_chain_ends`` in
``flow/lib/scan_trace.tcl``) and stops with an error if any breaks the rule.
``scan_end`` in ``flow/check_floorplan.tcl`` uses the same rule.

Trial on run 26's placement
---------------------------

Run 26's ``global_place.odb`` is written after the stitch, so we ran
global placement again from its ``3_2_place_iop.odb`` with the flow's
settings and 4 threads, with the stitch replaced by a write of the
database. On that copy the old stitch gave exactly run 26's chain ends at
both levels. We then ran the old stitch, the new stitch, and the new stitch
with its choice of the end deleted, and the chain end check after each.

Old stitch, top::

  Scan end: chain 3 (clk_core) ends on u_ramp_tracker/entry_valid\[222\]$_SDFF_PP0_, behind a clock gate
  Scan end: chain 4 (hclk) ends on u_access_handshake/u_acknowledge/data_out$_DFF_P_, a synchronizer stage
  2 chain end faults

The new stitch with its choice of the end deleted stops on the top::

  2 scan chains end on a flop that breaks the chain end rule

New stitch, top::

  Scan end: chain 0 (clk_core) ends on u_access_handshake/release_count\[1\]$_SDFFE_PP0N_
  Scan end: chain 1 (clk_core) ends on u_ramp_detector/samples_since_start\[0\]$_SDFFE_PP1P_
  Scan end: chain 2 (clk_core) ends on u_segment_sequencer/ramp_buffer$_SDFFE_PP1P_
  Scan end: chain 3 (clk_core) ends on u_echo_mixer/delayed_i\[59\]$_DFF_P_
  Scan end: chain 4 (hclk) ends on u_ahb_slave/hreadyout$_SDFF_PN1_
  0 chain end faults

In the partition all four chains of run 26 end behind a clock gate, and
``check_floorplan.tcl`` on run 26's partition database now fails::

  FAIL scan_end 0: last flop g_target\[2\].u_target_channel.u_rcs_scaler.cosine_carry_1\[15\]$_DFF_P_ behind a clock gate
  ...
  check_floorplan: 4 failures

With the new stitch the partition's chains end on
``u_table_port.table_rdata[14]``, ``u_partition_adder.sine_masked[46]``,
``table_wdata_q[5]`` and ``g_target[2].u_target_channel.memory_done``, and
every ``scan_end`` passes. The whole global placement step of each level
with the committed flow (at the top with the reset cells and port buffers
after the stitch) also ran through and gave the same nine ends.

Clock arrival
-------------

The same instances exist in run 26's later databases. The table gives each
end's clock arrival at SS from run 26's sign-off timing (routed, extracted
parasitics) as an offset from the mean of all registers of its clock at its
level. We also read them with OpenSTA on each level's ``cts.odb`` from
run 26, with placement parasitics, where the means are 479.0 ps (clk_core)
and 287.5 ps (hclk) at the top and 354.5 ps in the partition, and every
offset is within 14 ps of the routed one.

.. list-table::
   :header-rows: 1

   * - chain
     - old end, offset at SS
     - new end, offset at SS
   * - top 0
     - ``y_out[6]`` (frequency estimator), -29.1 ps
     - ``release_count[1]``, -14.2 ps
   * - top 1
     - ``x_out[16]`` (frequency estimator), -31.0 ps
     - ``samples_since_start[0]``, -15.2 ps
   * - top 2
     - ``rounded[4]``, -33.1 ps
     - ``ramp_buffer``, -31.5 ps
   * - top 3
     - ``entry_valid[222]``, +93.7 ps
     - ``delayed_i[59]``, -31.2 ps
   * - top 4 (hclk)
     - ``u_acknowledge/data_out``, +15.1 ps
     - ``hreadyout``, +8.5 ps
   * - partition 0
     - ``cosine_carry_1[15]``, -3.8 ps
     - ``table_rdata[14]``, +18.6 ps
   * - partition 1
     - ``read_data[1]``, +2.2 ps
     - ``sine_masked[46]``, +16.3 ps
   * - partition 2
     - ``doppler_1[25]``, -0.6 ps
     - ``table_wdata_q[5]``, +13.9 ps
   * - partition 3
     - ``cosine_sum_2[7]``, -5.4 ps
     - ``memory_done``, +23.8 ps

The means at SS are 414.3 ps (clk_core, 3,812 registers) and 223.8 ps
(hclk, 91) at the top, and 297.7 ps in the partition. The limit is 52.08 ps
for clk_core and 200 ps for hclk. At FF the new ends lie between -15.4 and
+22.5 ps.

The two levels differ. At the top the 2,682 ungated clk_core flops that are
no stage lie 13.9 to 45.3 ps before the mean at SS, and the 1,042 gated
ones 62.1 to 101.7 ps after it, so every gated flop would fail there. In
the partition 3,962 of the 4,474 scan flops are gated, and the tree puts
them at the mean (-16.2 to +39.2 ps), while the 512 ungated flops lie 0.9
ps before to 50.8 ps after it. The rule holds in the partition too, but
its worst ungated flop has only 1.3 ps to spare, where the four chosen ends
have 28 ps or more, and run 26's gated ends were closer to the mean.

The ports are on the south edge at both levels. At the top the new
clk_core ends lie 145 to 174 um from their ports (old ends 190 to 265 um),
and the hclk end 50 um (old 188 um). In the partition they lie 2 to 109 um
from them (old ends 59 to 155 um).

Not checked
-----------

- No build after global placement with the new stitch. The arrivals above
  are run 26's tree for the same instances, and the next build places and
  clocks them differently, so ``port_skew`` and ``crossings`` are confirmed
  only by the next sign-off.
- A stage behind two or more logic cells is not recognized. The RTL's
  synchronizers have none, and the ``crossings`` configuration lists three
  stages at most.
- The first flop of each partition chain takes ``scan_in[k]`` and is a port
  register too. The rule does not cover it. Gated flops sit at the mean in
  the partition, and at the top the clk_core chains begin in partition 0.
- The chain end check runs in the stitch and in ``check_floorplan.tcl``,
  not after the reorder at the tree, which keeps each chain's ends.
- ``tests/scan/trace_chains.tcl`` still reports only a synchronizer's first
  stage at a chain's end.

Port registers by clock arrival
-------------------------------

The rule above cannot bound a port register's clock arrival. In run 26's
partition the flops that pass it lie 0.9 ps before to 50.8 ps after the
mean at SS, against a limit of 52.08 ps, and at the top an isolated-sink
branch or a split leaf can move any flop. The rule also left out the first
flop of every partition chain and of the top's hclk chain, which
``scan_in[k]`` drives. The top's clk_core chains enter from partition 3, so
their first top flops take no port.

The reorder at the tree (``flow/lib/scan_reorder.tcl``, at both levels) now
chooses these flops again before it orders the chains leaf by leaf. It
propagates the clocks, estimates placement parasitics, and takes each
register's arrival and the mean of its clock's registers from sign-off's
own SDC library (``::clock_arrival::measure``), at both of the flow's
corners. A port register stays if it passes the chain end rule and lies
within half the limit at both corners. Otherwise it changes places with the
chain's flop that passes the rule and lies nearest the mean, or, of those
within half the limit, the one nearest the port. Each chain is followed
back from ``scan_out[k]`` through buffers, so a repair buffer inside a
chain does not cut it short. After the reorder, every scan flop that a scan
port reaches through buffers must lie within the limit and pass the rule,
and ``check_chain_ends`` runs again. Either failure stops the stage. The
constraints read after the reorder propagate the clocks and estimate the
parasitics again, so the repair works on the same constraints as before.

Replay on run 26
~~~~~~~~~~~~~~~~

We ran the clock tree stage (``do-4_1_cts``) with 4 threads on run 26's
``3_place.odb`` at both levels, which holds the old stitch. At the top we
also placed run 26's floorplan again with the committed stitch
(global placement to ``3_place``) and ran the stage on that. The tree at 4
threads is not exactly run 26's, which was built with 8.

The means with placement parasitics are 333.6 ps (SS) and 194.8 ps (FF) in
the partition, 451.6 and 272.0 ps for the top's clk_core, and 271.2 and
174.4 ps for hclk. Run 26's sign-off gives 297.7, 414.3 and 223.8 ps at
SS on the routed database with extracted parasitics. The same measurement
on run 26's routed partition with its SPEF and the functional SDC gives
297.73 ps, sign-off's figure, and +18.6 and +23.8 ps for ``table_rdata[14]``
and ``memory_done``, as in the table under Clock arrival. The placement
estimate puts the partition's mean 36 ps and the top's 37 to 47 ps later,
mostly on the clock wires, and moved the offsets by up to 14 ps.

Partition, run 26's placement (offsets at SS / FF, ps):

.. list-table::
   :header-rows: 1

   * - chain
     - old head
     - new head
     - old tail
     - new tail
   * - 0
     - ``sine_carry_1[29]``, gated, -5.5 / -3.7
     - ``table_rdata[13]``, +16.6 / +15.0
     - ``cosine_carry_1[15]``, gated, +2.1 / +2.1
     - ``table_rdata[14]``, +16.6 / +15.0
   * - 1
     - ``cosine_sum_1[12]``, gated, +2.9 / +3.0
     - ``sine_masked[45]``, +13.2 / +7.1
     - ``read_data[1]``, gated, +2.4 / -0.4
     - ``sine_masked[46]``, +13.2 / +7.2
   * - 2
     - ``read_data[5]``, gated, +1.6 / -0.8
     - ``table_wdata_q[11]``, +12.3 / +6.2
     - ``doppler_1[25]``, gated, -4.5 / -4.4
     - ``table_wdata_q[5]``, +11.9 / +5.8
   * - 3
     - ``doppler_1[27]``, gated, -4.5 / -4.4
     - ``memory_enable``, +23.8 / +21.9
     - ``cosine_sum_2[7]``, gated, -0.5 / +2.1
     - ``memory_done``, +24.1 / +22.2

The new tails are the ones that the committed stitch picks. The gated flops
sit nearer the mean in the partition, but the rule keeps them off the
ports, and the chosen flops lie nearest the ports among those within
26.04 ps.

Top, run 26's placement and the committed stitch's (offsets at SS / FF, ps):

.. list-table::
   :header-rows: 1

   * - chain
     - run 26's placement, before
     - run 26's placement, after
     - committed stitch, after
   * - 0 tail
     - ``y_out[6]``, -21.2 / -12.0
     - stays
     - ``release_count[1]``, -24.5 / -11.6, stays
   * - 1 tail
     - ``x_out[16]``, -24.1 / -15.0
     - stays
     - ``samples_since_start[0]``, -25.3 / -13.7, stays
   * - 2 tail
     - ``rounded[4]``, -25.5 / -12.4
     - stays
     - ``ramp_buffer``, -22.3 / -10.6, stays
   * - 3 tail
     - ``entry_valid[222]``, gated, +87.7 / +52.4
     - ``partition_first_slope[31]``, -24.4 / -11.3
     - ``delayed_i[59]``, -22.3 / -9.9, stays
   * - 4 tail (hclk)
     - ``u_acknowledge/data_out``, stage, +13.7 / +9.7
     - ``hreadyout``, +18.3 / +12.1
     - ``hreadyout``, +18.0 / +12.0, stays
   * - 4 head (hclk)
     - ``hrdata[30]``, stage, +19.0 / +12.9
     - ``hresp``, +20.2 / +14.0
     - ``hrdata[30]`` replaced by ``hresp``, +19.8 / +13.8

``hrdata[30]`` counts as a stage because the AHB read data is loaded across
one cell from clk_core data, which the rule's definition includes. The top's
clk_core tails all lie 21 to 26 ps before the mean at SS, close to half the
limit, because every ungated clk_core flop there is early (Clock arrival
above). After each replay we followed every chain from its input through
the repair's buffers to ``scan_out[k]``: all 4,474 partition and 3,897 top
scan flops are chained, once each.

The stage took 2:16 to 2:35 (partition) and 5:17 to 6:38 (top) with 4
threads. Timed inside the stage, the arrivals take 10.1 s (partition) and
14.5 s (top), the choice 2.3 and 1.7 s, and the check after the reorder
under 0.1 s.

Check on a bad input
~~~~~~~~~~~~~~~~~~~~

In a copy of the script we made chain 0 of the top end on its flop farthest
from the mean, on the committed stitch's placement. The stage stopped::

  Forced: chain 0 tail u_register_file/access_rdata\[25\]$_DFFE_PP_ (+69.0 at slow, +33.3 at fast)
  Scan end: chain 0 (clk_core) ends on u_register_file/access_rdata\[25\]$_DFFE_PP_, behind a clock gate
  [WARNING FLW-0028] Port register of scan_out[0] u_register_file/access_rdata\[25\]$_DFFE_PP_ (+69.0 at slow, +33.3 at fast) lies outside 52.08 of the mean.
  Error: cts.tcl, 90 scan reorder: 2 scan port registers break the chain end rule or the clock arrival limit

On run 26's placement the first version of the choice also stopped, with
``no flop of the chain through scan_out[3] may be its port register``,
because it looked only at the part of chain 3 behind a repair buffer. The
committed version follows each chain through buffers.

Not checked
~~~~~~~~~~~

- No routing or sign-off after the replays. The offsets are placement
  estimates, and the routed ones moved by up to 14 ps in run 26, so
  ``port_skew`` is confirmed only by the next sign-off. The new partition
  heads and tails keep 28 ps or more of the 52.08 ps limit at SS.
- The arrival check after the reorder was not seen to fail on a flop that
  passes the rule, because no such flop lies outside the limit on these
  placements. The bad input above breaks both.
- The timing repair after the reorder can add hold buffers in front of a
  head or behind a tail. It leaves the clock tree alone, so the arrivals
  stand, but the check does not run again after it.
- Swapping a tail or head with a flop of its chain leaves both shift paths
  to the hold repair. We did not compare the repair's buffer counts with
  run 26's.
- Where a buffer on a moved link also drives other loads, the scan path
  leaves it, which can add or drop an inversion. The scan shift simulation
  reads the inversions from the netlist, and we did not run it. Here this
  happened once: in the partition, run 26's chain 3 reached ``scan_out[3]``
  through three long-wire buffers, the first of which also drives two
  functional loads. That buffer stays with ``cosine_sum_2[7]``, and
  ``memory_done`` drives the other two and the port buffer, none of them
  an inverter.
