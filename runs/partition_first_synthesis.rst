Partition: first synthesis
==========================

We synthesized ``egs_partition`` at the real clock (``ABC_CLOCK_PERIOD_IN_PS``
1041.6, SS libraries, ``CORNER = WC``) with an empty ``ADDER_MAP_FILE``,
``SYNTH_ARGS = -noabc``, ``SYNTH_HIERARCHICAL = 1`` and all three Vt
flavours open to ABC. This run sized the partition outline and the Vt policy
of synthesis.

Yosys's own lines (``synth_stat.txt``)::

    62551 1.03E+04 egs_partition
    Chip area for top module '\egs_partition': 10329.197480
      of which used for sequential elements: 1148.612400 (11.12%)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, without the four memories
     - 62,547
   * - flops (``DFFHQNx1``)
     - 3,939
   * - LVT / RVT / SLVT cells
     - 13.2% / 52.4% / 34.4%
   * - standard cell area
     - 7,577 um2
   * - memory area (Liberty)
     - 4 x 688 um2

Outline
-------

``initialize_floorplan -utilization 52`` took the synthesized area with the
memories at their LEF size (16.72 x 42.0 um, 702 um2 each), so the core is
(7,577 + 2,809) / 0.52 = 19,973 um2. At aspect ratio 1 that is a core of
141.26 x 141.21 um and, with the 1.08 um margin, a die of 143.47 x 143.47 um.
The architecture's estimate was 115 x 113 um for 26,000 cells. The count is
2.4 times the estimate and above the locked ``cells = 52000``, which leaves the
size check (1.5 times the locked value) as the only margin. Each target takes
about 15,600 cells, mostly its three multipliers (``increment_multiplier``
3,441, ``rcs_scaler`` 4,037, ``sine_cosine`` 4,129).

Diagnosis and fix
-----------------

- With SLVT open, ABC mapped a third of the cells to SLVT, above the cap of
  28% before any repair. We now synthesize with SLVT in the don't-use list
  (``flow/dont_use.mk``, ``SYNTH_DONT_USE``) and leave SLVT to repair, which
  swaps only where slack is short.
- The cell count stays open: ``TARGETS_PER_PARTITION`` was to be set to the
  value nearest 26,000 cells, and even three targets give about 47,000 here.

Not checked in this run: the scan and clock gate count (done after the swap in
the floorplan stage, see ``partition_first_placement.rst``).
