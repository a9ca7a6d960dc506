First routing
=============

Runs 6 and 7 took both levels from placement through the clock tree,
global and detailed routing, fill and GDS, and ran ``signoff`` on each. They
used the stages of ``flow/lib/backend.mk`` at 8 threads, and placement at 4.

Run 6, partition with abutted memories
--------------------------------------

The tree and global routing went as planned. Setup met after the tree with
no repair, and hold repair at a 20 ps margin added 4,022 buffers, nearly all
on scan shift paths (Q straight to the next flop's SI). Global routing had no
overflow (M2 33.7%, M3 32.1%, M6 0.7% of the derated tracks).

Detailed routing left two markers from iteration 15 on:

::

  violation type: Metal Spacing
    srcs: inst:g_target\[1\].u_target_channel.u_trajectory_ram.u_memory
          net:g_target\[0\].u_target_channel.memory_data\[0\]
    bbox = (17.7760, 94.3200) - (17.8000, 94.3680) on Layer M4

and its mirror image in the east column. A memory's ``rd_out[0]`` pin lies
0.048 um above its bottom edge, and with the memories abutted its M4 access
came within spacing of the M4 obstruction of the memory below. The run was
stopped at iteration 35, still at two markers, and the floorplan now leaves
24 M4 tracks (1.152 um) between the stacked memories.

A top on views written from this partition's tree database (placement
estimates) was taken through global routing to see the top early. Its tree
balanced the top's registers against the partitions' insertion delay, and
global routing had no overflow (M2 22.6%, M6 5.1%, M7 0.2%). Every path
met at 1041.6 ps except three bounds from ``rst_core_n`` (worst -28.9 ps), a
figure that depends on the partition's insertion delay (see run 7). Its
detailed routing was stopped in iteration 1, since the views it used were
not the routed partition's.

Run 7, partition
----------------

With the memories apart, detailed routing ended with no marker after 56
minutes (6,789 markers after iteration 0, 1,034 after 1, 537 after 2, 11
after 3). The tree's late arrivals with extracted parasitics
(``flow/reports/clock_tree.tcl``, 5% late derate included):

.. list-table::
   :header-rows: 1

   * - corner
     - register clock pins, min / mean / max
     - memory clock pins, min / max
   * - SS
     - 245.8 / 267.6 / 296.1 ps
     - 279.2 / 290.4 ps
   * - FF
     - 148.1 / 159.4 / 177.5 ps
     - 167.4 / 179.2 ps

Hold repair again added 4,132 buffers after the tree and 71 after global
routing, which take the partition from 52,921 cells at synthesis to 56,544
standard cells routed (7,409 um2). SLVT is 0.33% of cells and the
utilization 56.1% of the core, memories included.

``signoff run signoff/egs_partition.toml`` failed on one item:

::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
  PASS  slack        36 of 36 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed

Setup slack was +48.1 ps and hold slack +13.3 ps over both modes and
corners, and power 36.65 mW. The scan stitch adds the scan ports after the
flow has buffered the ports, so the last flop of chains 0 and 1 drives its
scan_out pin directly (in chain 1 that flop is also the ``table_rdata[22]``
port flop). The item stands in ``signoff/pending`` until the stitch adds an
output buffer. The IR check of this run fed the partition over all its M6
pin shapes. It is now fed where the top's M7 straps cross those pins
(``make partition-feeds``), as DR-11 asks.

Picture: ``partition_routed.png`` (metal layers of the final GDS, by ``make
images``).

Run 7, top
----------

The top was built again from synthesis on the routed partition's views. Its
tree balanced the partitions' clock pins against the views' insertion delay:

.. list-table::
   :header-rows: 1

   * - corner
     - top register clock pins, min / mean / max
     - partition clock pins
     - memory clock pins
   * - SS
     - 365.8 / 386.1 / 412.2 ps
     - 143.0 to 152.7 ps
     - 397.6 to 403.2 ps
   * - FF
     - 223.8 / 235.2 / 246.3 ps
     - 93.5 to 104.5 ps
     - 242.7 to 246.6 ps

With the partition's own 246 to 296 ps at SS, its registers see the clock
about when the top's do. Hold repair added 2,789 buffers after the tree and
24 after global routing. Global routing had no overflow (M2 22.5%, M6 5.0%,
M7 0.15%), and detailed routing ended with no marker after 55 minutes. With
the routed partition's insertion delay (about 270 ps instead of the 320 ps
estimated in run 6), the ``rst_core_n`` bounds met (+12.6 ps at global
routing).

The final stage failed twice before the top had a GDS. The drop analysis
stopped with ``PSM-0021`` (M8 and M9 have no resistance in the platform),
and the GDS merge with ``LEF Cell 'egs_partition' has no matching GDS/OAS
cell``. The top's final stage now sets the extraction rules' M8 and M9
values and passes the partition's GDS in.

``signoff run signoff/egs_top.toml`` failed these items, each now in
``signoff/pending``:

::

  FAIL  electrical   slew/func/SS: 7 pins over; worst u_access_handshake/u_bus_reset_release/_08_/A 0.5892 ns (at most 0.32)
  FAIL  slack        removal/scan_shift/SS: -0.17781 ns, u_access_handshake/bus_reset_request_n$_DFF_P_/QN
                       to u_access_handshake/u_bus_reset_release/stage[1]$_DFF_PN1_/SETN
                     hold/scan_shift/SS: -0.16539 ns, u_ahb_slave/request_wdata[12]$_DFFE_PP_/QN
                       to u_access_handshake/access_wdata[12]$_DFFE_PP_/D; 49 of 7610 endpoints miss
  FAIL  crossings    other/rst_core_n: hresetn: matches no crossing that an earlier entry has not taken
  FAIL  equiv        macros: 4 of 498 macro inputs differ from the synthesised netlist: u_partition0/scan_in[0] ...
  FAIL  clocks       slew/func/TT: 85.655 ps (at most 60), u_access_handshake/u_core_reset/data_out$_DFF_P_/CLK

The shift-mode misses are paths between hclk and clk_core, which scan_shift
times as one clock in phase. No chain crosses the clocks (the scan trace
checks it), so these are functional D paths and an asynchronous set path
that shift does not use, and the shift constraints are to drop them with a
written reason. The functional mode met every setup and hold check.
When this record was written, 26 of the top's checks had run and 6 had
failed, and drc and levels were still running, so the top has no verdict
here. The drc check splits the top into 192 windows, and 48 had finished in
its first 19 minutes at 8 threads, so it needs about 80 minutes. Flat timing of both levels in OpenSTA (``flow/lib/flat_timing.tcl``)
gave in func a worst setup slack of +30.0 ps and hold of +30.1 ps at SS, and
+219.5 and +13.3 ps at FF, and in scan_shift the same hold misses between
the clocks (-177.8 ps at SS, -121.1 ps at FF). Its 1,964 unannotated drivers
are the tree's dummy loads and the unread ``htrans[0]``, none with a load. It
failed on a missing SPEF (``no file build/nothing.spef``).

The two levels' drops add to 2.33% on VDD (1.41% + 0.92%) and 1.89% on VSS
(0.98% + 0.91%), within 2.5%, read from the ir logs of both runs. Read later:
the top's ir check of this run gave each partition 0 W, so its 0.92% left
the partitions' current out (``second_routing.rst``, The top's IR drop).

Picture: ``top_routed.png``.

Not checked in these runs
-------------------------

- The shift paths took about one hold buffer a flop at both levels. Ordering
  the chains by clock tree leaf would need fewer, and is not tried yet.
- The fast partition view read the kit's later ``SIMPLE_RVT_FF`` Liberty
  file of 2025 beside the 2021 one that the flow reads.
- No run has been made at 1000 ps on the routed databases.
