Partition: hierarchy kept against flat synthesis
================================================

After the first placement we took SLVT out of synthesis and reran the
partition on the RTL of the time, which had new multiplier trees
(``carry_save_tree``). Two runs followed on that RTL: one with every module
kept (``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``) and one
flat. This decided flat synthesis.

The kept hierarchy stopped constants at module edges. ORFS's floorplan step
then gave every constant input a tie cell of its own::

    [INFO RSZ-0042] Inserted 5908 tie TIELOx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 964 tie TIEHIx1_ASAP7_75t_L instances.

Yosys's totals for the two netlists::

    74116 1.27E+04 egs_partition                                    (kept)
    52925  9478.09 cells                                            (flat)

.. list-table::
   :header-rows: 1

   * - figure
     - kept hierarchy (run 2)
     - flat (run 3)
   * - synthesized cells / area with memories
     - 74,116 / 12,697 um2
     - 52,925 / 9,478 um2
   * - flops
     - 4,579
     - 4,322
   * - die (52% at floorplan)
     - 158.76 x 158.76 um
     - 137.57 x 137.57 um
   * - placed cells (no taps) / standard cell area
     - 72,780 / 10,193 um2
     - 51,391 / 6,945 um2
   * - utilization after placement
     - 54.6%
     - 53.6%
   * - WNS at 1041.6 ps / 1000 ps, SS
     - +52.0 ps / +10 ps (no violation)
     - -14.7 ps / -28.6 ps (one endpoint)
   * - TNS at 1041.6 ps
     - 0
     - -14.7 ps
   * - LVT / RVT / SLVT
     - 50.8% / 49.2% / 0%
     - 24.5% / 75.5% / 0%
   * - global placement overflow / routing estimate
     - 0.099 / 15 tiles (0.02%)
     - 0.099 / 12 tiles (0.02%)
   * - check_floorplan, ci-place checks
     - pass
     - pass

Flat synthesis merged 257 equal flops across module edges and removed the
tie cells, for 29% fewer cells and a 13% smaller die. SLVT is unused in both,
since repair at placement only fixes slew and capacitance.

The single violation of run 3 is an output port::

    ^ u_table_port.table_rdata[22]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)  167.4
    v table_rdata[22] (out)                                             331.9
    -694.4  317.2   output external delay
    -14.7   slack (VIOLATED)

The flop also ends scan chain 1, so its QN drives the ``scan_out[1]`` pin as
well (23 fF, 300 ps slew). The stitch should end chains on flops that drive
no port. This is open, and ORFS's repair after the clock tree is expected to
cover it meanwhile. At 1000 ps the same endpoint is the only one failing.

Run times (4 threads): synthesis 5.5 min flat against 7.7 min kept, floorplan
2.2 min, global placement 4.8 min against 6.5 min, repair and detailed
placement 2.4 min against 3.3 min.
