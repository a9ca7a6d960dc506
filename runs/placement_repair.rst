Placement: setup repair after detailed placement
================================================

Run 4 left the top at -66.2 ps at 1041.6 ps after placement, above the
-52 ps goal. All 50 failing endpoints were in ``echo_mixer``. Each bit of the
delayed rx sample feeds six 12 x 9 products, and about 250 ps of the path
went to fanning the bit out before the partial product tree::

    u_echo_mixer/sample_i[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    INVx3 (fanout 11) -> BUFx3 -> BUFx5 (fanout 24) -> 12 x 9 product -> u_echo_mixer/i_cosine[58]

The stock flow repairs setup only after the clock tree, so the placed netlist
was judged with fan-out nets as global placement buffered them. We added
``flow/lib/repair_placement.tcl`` as the hook after detailed placement at both
levels. It holds ``scan_en`` at 0 for the repair, because the flow's SDC
leaves it free for hold repair, and the shift paths are no setup target at
the functional period. A first try without that hold started from the shift
paths (``-1374 ps at u_echo_mixer/q_cosine[57]/SE``) and was stopped.

At the top the repair found 49 endpoints, resized 107 cells (26 of them by
Vt), inserted 11 buffers and removed 2::

    [INFO RSZ-0094] Found 49 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 11 buffers.
    [INFO RSZ-0051] Resized 107 instances: 81 up, 0 up match, 0 down, 26 VT

Duplicating the last sample register in the RTL was considered. Yosys merges
registers with equal inputs (a ``keep`` on the signal did not stop it in a
small trial), so the copies would need a kept module each. We left the RTL as
it is.

Results
-------

Timing by ``make timing top-timing``: SS alone, functional SDC, 5% OCV
derates, 10% on the memories, 30 ps setup uncertainty, ideal clocks,
placement parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, run 4
     - partition, run 5
     - top, run 4
     - top, run 5
   * - WNS at 1041.6 ps
     - -14.7 ps
     - met, worst +36.2 ps
     - -66.2 ps
     - met, worst +0.4 ps
   * - WNS at 1000 ps
     - -28.6 ps
     - met
     - -107.8 ps
     - -41.2 ps
   * - TNS at 1000 ps
     - -28.6 ps
     - 0
     - -4,358.7 ps
     - -1,611.6 ps
   * - hold, ideal clocks
     - +11.8 ps
     - +11.8 ps
     - +21.6 ps
     - +21.2 ps
   * - cells (no taps)
     - 51,391
     - 51,391
     - 40,817
     - 40,766
   * - SLVT share
     - 0%
     - 0%
     - 0%
     - 0.1%

The top's worst path at 1041.6 ps is still in the mixer (``sample_q[0]`` to
``q_sine[18]``, slack +0.4 ps). Its worst setup paths at 1000 ps are the same
products.

Not checked
-----------

- Hold with a clock tree, routing, DRC and IR drop: no level is routed yet.
- The top's routing estimate overflows 37% of its tiles, because the
  partitions' abstract blocks M1 to M5 over each partition, and the estimate
  counts those tiles. It says little before global routing.
- The partition views are from its placed database with ideal clocks, so
  paths into and out of the partitions at the top are estimates.
