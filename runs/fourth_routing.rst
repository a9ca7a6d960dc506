Fourth routing
==============

This record carries run 14's top, the changes that its top and its
partition's signoff run asked for, and run 15, the closing run of the base
revision. Placement ran at 4 threads and the tree onwards at 8, as before.

Run 14, top
-----------

Run 14's ``make signoff`` stopped at the partition's verdict (``third_routing.rst``).
Its top was then built in the same checkout (commit 887c1d0) by
``make build/egs_top/final.gds``, on the run 14 partition's views.

The tree builder balanced the top's register tree against the partitions'
insertion delay with a chain of five delay buffers at its root (19 delay
buffers in all). The top registers' mean clock arrival came out at 473.7 ps
at SS, where the partitions' pins were reached at about 172 ps and their
slow view gives 197 to 264 ps inside (``min_clock_tree_path`` and
``max_clock_tree_path``), so the top was clocked about 40 ps after the
partitions' latest registers. Setup after the tree was -83.7 ps, on
``rst_core_n``'s bound alone: ``set_max_delay -ignore_clock_latency 1000``
counts from its input delay of 500 ps at the top registers' mean arrival
(973.7 ps), and the pin stood on the south edge, 140 um down the channel
between partitions 2 and 3 from the synchronizers in the spine (107 ps of
buffers and wire)::

    500.0  973.7 ^ input external delay
      6.8  980.6 ^ rst_core_n (in)
     19.1  999.7 ^ input6915/Y (BUFx12f_ASAP7_75t_SL)
     33.9 1033.6 ^ u_core_reset/wire7486/Y (BUFx12f_ASAP7_75t_SL)
     30.4 1064.0 ^ u_core_reset/wire4016/Y (BUFx12f_ASAP7_75t_SL)
     23.8 1087.8 ^ u_core_reset/stage[0]$_DFF_PN1_/SETN (DFFASRHQNx1_ASAP7_75t_L)
    1000.0 1000.0   max_delay, 4.8 ps recovery
     -83.0   slack (VIOLATED)

Every other path met the 45 ps repair margin. Global routing had no
overflow, the 100 um wire limit before it (``flow/egs_top/long_wires.tcl``)
buffered 83 long nets with 103 buffers, and detailed routing ended with no
violation after 59 minutes. With signoff's extraction the ``rst_core_n``
paths read -30.9 ps at 1000 ps (the ECO round's first report, below), the
same bound at either period.

``signoff run signoff/egs_top.toml --only ir,electrical`` on this top:

- ``ir`` passed on both rails: VDD 3.338 mV (0.48%) and VSS 3.434 mV
  (0.49%), against 22.2 mV and 27.0 mV in run 10. The only failures were
  the pending rows for the old misses, which signoff reports once nothing
  fails under them; the rows were removed.
- ``electrical`` passed every slew, capacitance and port buffer item at
  each corner and mode. The worst slew at SS is 0.2595 ns
  (``u_segment_sequencer/_1467_/Y``, limit 0.32 ns), so the three AHB nets
  of run 10 (0.371 ns) are below it too.

Where the drop lies, from ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``
(each cell and macro supply terminal, fed at the 26 VDD and 27 VSS M9 pin
shapes): the partitions' M6 supply pins sit 2.15 to 2.40 mV below VDD and
1.65 to 2.56 mV above VSS, and the worst terminals, the profile memories' and
a clock leaf buffer's near the die centre, 3.34 and 3.43 mV. So about two
thirds of the top's drop lies between M9 and the partitions' pins (M9, M8,
M7 and the M6 to M7 cuts, now with 0.544 um M6 straps under them) and one
third in the spine's own rails. The segment file ``ir/NET.current.csv``
(569,368 VDD segments) gives currents, not node voltages, and was not
summed by layer.

The top at 1000 ps was also the first trial of the top's ECO round
(``eco/egs_top.tcl``) on the ECO views of run 14's partition: it found the
four ``rst_core_n`` paths, which no sizing can mend, added one hold buffer,
and ran to the end of its reroute (``eco_rounds.rst``).

The top's changes
-----------------

- ``rst_core_n`` moved to the west edge, four tracks below the rx pins, and
  both reset synchronizers (``u_core_reset`` and the bus side's
  ``u_core_reset_release``) with the buffers between them and the pin are
  put at the pin after global placement, ahead of the port buffers and the
  design repair, for the detailed placement to legalize
  (``flow/egs_top/global_place.tcl``). A placement region for them made the
  global placer diverge (``GPL-0304``), and with the cells moved after the
  repair, a buffer that the timing-driven global placement had kept stayed
  76 um into the spine.
- The tree stage takes delay buffers off the register tree's root, the one
  next to the tree first, while the top registers' mean arrival at SS is
  later than the partitions' latest register arrival, or while
  ``rst_core_n``'s slack is under the 45 ps setup margin and the top's mean
  stays no earlier than the partitions' earliest register arrival
  (``flow/egs_top/clock_balance.tcl``, run by ``flow/egs_top/cts_finish.tcl``
  before the shared tree script).

A trial of both on run 14's top (its synthesis and the run 14 partition's
views, from the floorplan to global routing):

.. list-table::
   :header-rows: 1

   * - tree stage, SS
     - top registers' mean arrival
     - partitions' registers
     - ``rst_core_n`` slack
   * - as built
     - 440.3 ps
     - 385.4 to 453.1 ps
     - -10.4 ps
   * - one delay buffer off
     - 421.3 ps
     -
     - +12.4 ps
   * - two off
     - 403.1 ps
     -
     - +34.3 ps

After the tree's repair the worst ``rst_core_n`` path read +38.8 ps and
every clk_core path at least +45.3 ps (placement estimate), and global
routing had no overflow.

The partition's changes
-----------------------

Run 14's partition failed ``electrical:port_buffers`` and hold on
``scan_in[3]`` (``third_routing.rst``). Each ``scan_in[k]`` now gets its
port buffer at the stitch (``flow/lib/scan_stitch.tcl``), and the flow SDC
gives those ports a minimum input delay of -12 ps, so that their paths, which
only the shift pass of hold repair sees, are repaired to the functional 20 ps
(``flow/egs_partition/flow.sdc``; the views and signoff keep 0). A first try
replaced the disabled SI checks in the functional pass by a hold false path
from every register to every SI pin; ``unset_path_exceptions`` on it ran
for more than 17 minutes and was stopped.

The ECO round left a ``dont_touch`` on every register, so that hold repair
stopped with ``RSZ-3009`` on the net into one (a trial on run 14's
partition). Registers now keep their cells through ``set_dont_use`` on every
sequential master instead (``eco/round.tcl``).
