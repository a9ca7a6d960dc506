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

Not checked in these runs
-------------------------

- The shift paths took about one hold buffer a flop at both levels. Ordering
  the chains by clock tree leaf would need fewer, and is not tried yet.
