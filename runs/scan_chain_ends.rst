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
