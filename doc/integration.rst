Rainwater-EGS integration notes
===============================

Rainwater-EGS is delivered as one hard macro, ``egs_top``, in ASAP7. It holds
four placed copies of the hardened partition ``egs_partition``, two
``fakeram7_256x32`` profile memories in the spine and sixteen
``fakeram_256x64`` trajectory memories in the partitions. It has one supply
(VDD and VSS), two clocks (``clk_core`` and ``hclk``) and two active-low
resets. Two revisions are delivered: the base revision closed at 960 MHz and
the ECO revision at 1.0 GHz. Both have the same ports, pins and outline.

These notes give what chip integration needs to place, connect, time and
test the block. The ports and registers are specified in the Rainwater-EGS
interface, and the structure and timing in the Rainwater-EGS specification.

Instantiating the block
-----------------------

The chip instantiates ``egs_top`` once, with no parameters, from
``egs_top.v`` of the chosen revision (a gate-level netlist in which the four
``egs_partition`` instances are cells of their own, given in
``egs_partition.v``). For RTL simulation the module is ``rtl/egs_top.sv``
with the other files of ``rtl/``. For placement the chip reads
``egs_top.lef``, and for timing ``egs_top_slow.lib``, ``egs_top_typ.lib`` or
``egs_top_fast.lib``. The partition's views are delivered too, for flat
checks and for reading the netlist, but the chip needs only the top's.

The rx pins are on the west edge with ``rst_core_n`` just below them, the tx
pins on the east edge, and the clocks, ``hresetn``, AHB and test on the south
edge. The block should be placed with its
west edge facing the receive converter and its east edge the transmit
converter, because the rx and tx budgets assume adjacent converters.

The abstract obstructs M1 to M9 over the whole block apart from its pins, so
the chip routes nothing over it below the Pad layer.

Hand-off files
--------------

``make handoff`` writes both revisions, each in its own folder with one
folder per level (``build/handoff/base/egs_top/``,
``build/handoff/eco/egs_partition/`` and so on) and a ``manifest.csv``.
It does not start the flow. It takes the routed databases as they stand and
fails when any file is missing or stale.

.. list-table::
   :header-rows: 1

   * - file (per level)
     - content
     - made from
   * - ``LEVEL.gds``
     - layout (the top's takes in the partition's)
     - the routed database's GDS
   * - ``LEVEL.lef``
     - abstract with outline, pins and obstructions
     - the routed database
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model at SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
     - the routed database and its SPEF, one openroad run a corner
   * - ``LEVEL.v``
     - gate-level netlist without physical-only cells
     - the routed database
   * - ``LEVEL.spef``
     - extracted parasitics, for every corner
     - the flow's final extraction
   * - ``LEVEL.func.sdc``, ``LEVEL.scan_shift.sdc``
     - constraints by mode, with resolved reference pins
     - the routed database, with ``flow/constraints/`` or the ECO's patched
       copy (func)

The partition's LEF and Liberty views are the ones each revision's top was
built against (``make partition-views``, ``make eco-partition-views``),
written by ``flow/lib/write_views.tcl``. The top's are written by
``flow/lib/write_top_views.tcl`` in the same way, on the partition's view of
the same corner and revision. Its abstract is refused unless VDD and VSS
have shapes on M9.

Each row of ``manifest.csv`` gives the file, what it is, its corner or mode
(with the clk_core period for an SDC), its size and sha256, its status, the
file it was made from, the level's source database with its date, and the
commit of the checkout (noted when the checkout has uncommitted changes).
A file is ``ok`` only if it exists and is not empty, is no older than its
source, comes from a source no older than the level's database (SDCs aside),
and looks like its kind. The last means a GDS header, a ``MACRO``, ``cell``
or ``module`` of its level, a Liberty file at its corner's nominal voltage, a
SPEF header with its design, and a functional SDC at the revision's period.
A missing file or source reads ``not built``. Files in the folder that the
hand-off did not make are listed as ``unexpected``. Any of these fails the
target.

The sources are make variables, so a revision built elsewhere can be handed
off from this checkout:

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``HANDOFF_OUT``
     - ``build/handoff``
   * - ``HANDOFF_CHECKOUT`` (whose commit is recorded)
     - ``.``
   * - ``HANDOFF_BASE_BUILD``
     - ``build``
   * - ``HANDOFF_BASE_ODB_LEVEL``, ``_GDS_``, ``_NETLIST_``, ``_SPEF_``
     - ``HANDOFF_BASE_BUILD/LEVEL/results/asap7/LEVEL/base/6_final.odb``,
       ``.gds``, ``.v``, ``.spef``
   * - ``HANDOFF_BASE_FUNC_SDC_LEVEL``
     - ``flow/constraints/LEVEL.func.sdc``
   * - ``HANDOFF_BASE_VIEWS``
     - ``HANDOFF_BASE_BUILD/egs_partition/views``
   * - ``ECO_OUT``
     - ``build/eco``
   * - ``HANDOFF_ECO_ODB_LEVEL``, ``_GDS_``, ``_NETLIST_``, ``_SPEF_``
     - ``ECO_OUT/LEVEL/results/asap7/LEVEL/eco/6_final.odb``, ``.gds``,
       ``.v``, ``.spef``
   * - ``HANDOFF_ECO_FUNC_SDC_LEVEL``
     - ``ECO_OUT/constraints/flow/constraints/LEVEL.func.sdc``
   * - ``HANDOFF_ECO_VIEWS``
     - ``ECO_OUT/egs_partition/views``

For example, ``make handoff-base HANDOFF_BASE_BUILD=/path/to/build
HANDOFF_CHECKOUT=/path/to/checkout HANDOFF_OUT=/tmp/handoff`` hands off a
base revision built in another checkout. ``handoff-base`` and
``handoff-eco`` make one revision each.

The two revisions
-----------------

.. list-table::
   :header-rows: 1

   * - revision
     - clk_core
     - functional SDC
     - databases
   * - base
     - 1041.6 ps (960 MHz)
     - ``flow/constraints/LEVEL.func.sdc``
     - the flow's routed databases
   * - ECO
     - 1000 ps (1.0 GHz)
     - the same, patched to 1000 ps by ``eco/func_1000ps.patch``
     - the ECO rounds on the base databases (``eco/eco.mk``)

The ECO rounds may resize cells, swap Vt, buffer and add cells, and move
placed cells by at most 5 um, and touch at most 3% of the instances at each
level. The RTL, latencies, outline, pins, macros and clock tree are those of the
base revision. The scan shift SDC is the same in both. The manifests' sha256
show which files are identical between the revisions. The Liberty models do
not depend on the SDC's clock period (a partition model written with the
functional SDC at 1000 ps was byte-identical to the one at 1041.6 ps), so the
two revisions' models differ only where their layouts do.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - scan_shift
     - notes
   * - ``clk_core``
     - 1041.6 ps (base), 1000 ps (ECO)
     - 10 ns
     - sample clock of rx and tx and of the partitions
   * - ``hclk``
     - 4.0 ns, asynchronous to clk_core
     - 10 ns, in phase with clk_core
     - AHB clock

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks. The
clk_core period must be shorter than the hclk period. The block crosses
between the clocks internally, by a request and acknowledge handshake, and its
SDC bounds those paths with ``set_max_delay -ignore_clock_latency`` of 1.0 ns
in each direction and no hold check. The chip's constraints need no
exception between the two clocks for the block.

In shift the tester drives both clocks from one 100 MHz source, in phase,
because the shift mode times hclk and clk_core together. Both clock pins are
on the south edge at the die centre, where the clock trunk starts. The block
has no clock outputs and generates no clocks.

Resets
------

``rst_core_n`` may be asserted at any time. It is released inside the block
through a two-stage reset synchronizer on clk_core, and the partitions leave
reset two cycles after the top. ``hresetn`` must be released synchronously to
hclk, as the AHB system does, because the hclk logic uses it directly as a
synchronous reset. It may be low for as little as one hclk cycle. The first
access after either reset takes up to seven more wait states than others.

.. list-table::
   :header-rows: 1

   * - reset alone
     - clk_core side
     - hclk side
   * - ``rst_core_n``
     - all state resets. rx is ignored, tx is 0 with ``tx_valid`` low. Memory
       contents are kept.
     - keeps running. Accesses end with ERROR until four hclk cycles after
       ``rst_core_n`` rises.
   * - ``hresetn``
     - keeps running, rx to tx undisturbed. An access in flight takes effect
       once or not at all.
     - resets. The first transfer after ``hresetn`` rises is accepted.

With ``scan_mode`` high the reset synchronizers are bypassed. In shift the
tester holds ``rst_core_n`` high.

Port timing
-----------

The functional budgets, from the functional SDC and the block's sign-off
limits. Delays count from the mean arrival of the port's clock at the
block's registers, not from the clock pin. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs load 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (max, min)
     - output delay (max, min)
   * - ``rx_i[11:0]``, ``rx_q[11:0]``, ``rx_valid``
     - clk_core
     - 450 ps, 0
     -
   * - ``tx_i[13:0]``, ``tx_q[13:0]``, ``tx_valid``
     - clk_core
     -
     - 420 ps, 0
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``, ``hresetn``
     - hclk
     - 2.0 ns, 0
     -
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - hclk
     -
     - 2.0 ns, 0
   * - ``rst_core_n``, ``scan_en``, ``scan_mode``, ``scan_in[3:0]``
     - clk_core
     - 500 ps, 0
     -
   * - ``scan_out[3:0]``
     - clk_core
     -
     - 500 ps, 0
   * - ``scan_in[4]``, ``scan_out[4]``
     - hclk
     - 500 ps, 0
     - 500 ps, 0

- ``rst_core_n`` reaches only reset synchronizers, so its paths are bounded
  to 1.0 ns by ``set_max_delay -ignore_clock_latency`` and have no hold
  check. The bound counts from its input delay of 500 ps at the top
  registers' mean clock arrival, so both synchronizers sit at the pin
  (``flow/egs_top/global_place.tcl``).
- ``hrdata``, ``hreadyout`` and ``hresp`` come straight from flops, because
  2.0 ns on each side leaves no time for a combinational path.
- In scan_shift every port has 4.0 ns of its 10 ns clock, both ways.
- In func ``scan_en`` and ``scan_mode`` must be held at 0.

The delivered SDCs are self-contained and source no file. The flow's own
SDCs take each port delay's reference from ``at_mean_arrival``, a procedure
of the sign-off installation, so ``make handoff`` writes every mode's SDC
again with ``write_sdc`` from the routed database and its SPEF, with the
clocks propagated (``flow/lib/write_handoff_sdc.tcl``). Each port delay then
names its clock and a ``-reference_pin``, the clock pin of the register whose
arrival is nearest the clock's mean at the slow and fast corners. For the top
that is one of its own registers, with the partitions read as their timing
models. The written files keep every constraint but none of the comments,
which stay in ``flow/constraints/``.

Each written SDC is then read in a plain OpenSTA session (``sta``) with the
kit's slow Liberty files, the memory and partition models and the delivered
netlist, and with ``source`` refused (``flow/lib/read_handoff_sdc.tcl``).
Any error or warning in that read, such as a pin or port that is not found,
fails the file. The manifest also lists an SDC older than its level's
database as made from an older database. The Liberty models need no
reference pin, since their arcs include the block's clock insertion delay.

Scan
----

Scan is mux-D. After synthesis every flop is swapped for the
``SDFHx*_ASAP7_75t_*`` scan flop of the same drive and Vt, with SE on
``scan_en`` (``flow/lib/scan_insert.tcl``), and after global placement the
flops are stitched by location (``flow/lib/scan_stitch.tcl``). The reset
synchronizers' flops stay out of the chains. Clock gates are
``ICGx1_ASAP7_75t_R``, and ``ICGx8DC_ASAP7_75t_R`` where a gate drives a
memory's clock pin alone, all with their SE on ``scan_en``, so every gated
flop and memory is clocked while scan shifts.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - path
     - flops (routed netlists of run 24)
   * - 0 to 3
     - clk_core
     - ``scan_in[k]``, chain k of ``u_partition0`` to ``u_partition3`` in
       series, then the top's own flops, ``scan_out[k]``
     - 5,424, 5,428, 5,424, 5,428 (1,118 or 1,119 per partition and 952
       in the top)
   * - 4
     - hclk
     - ``scan_in[4]``, the top's hclk flops, ``scan_out[4]``
     - 89

Within each clock the flops are ordered in a serpentine over bands of ten
rows and cut into equal runs. Once the clock tree is built, each chain keeps
its flops, its flops at the scan ports are chosen again by clock arrival, and
the flops between are taken again leaf by leaf of the tree
(``flow/lib/scan_reorder.tcl``), so that most shift paths run between flops
of one leaf. The chains invert, because the scan flop has only
QN. No chain mixes clocks, and none ends on a gated flop or on any stage
of a synchronizer.

Chain lengths and inversions change with every layout, so the tester takes
them from the delivered netlist: ``tests/scan/run.sh egs_top egs_top.v
egs_partition.v`` traces every chain, prints its length and inversion, and
shifts a pattern through it. Capture is not simulated.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS side by side in
vertical pairs of 1.6 um straps, repeated across the die
(``flow/egs_top/pdn.tcl``). Their pitch is set in the Rainwater-EGS
specification, Floorplan and power, and the exact positions are in
``egs_top.lef``. The block has no metal on the Pad layer. The chip's grid is
expected above it, crossing the M9 straps at right angles on the Pad layer and
joined to every strap by via arrays, so that each strap carries its own share
of the current.

The block's static IR limit of 2.5% per rail is counted from the M9 pins,
which its sign-off feeds at the nominal supply. We split it 1.0% to the
partitions and 1.5% to the top. Any drop in the chip's grid down to the M9
pins comes on top of that. The sign-off power of run 24, the release run of
release 1.1 on 859d4da, is 101.96 mW at TT in the sustained workload for
the base revision, each partition 21.66 mW, and 103.16 mW for the 1.0 GHz
revision, each partition 21.88 mW, with the specification's 3 mW added for each
``fakeram_256x64`` and 2 mW for each ``fakeram7_256x32`` on top of their
typical-only Liberty power. These are estimates: the memories have no
slow or fast view, and the allowance stands in for what their Liberty
leaves out. Static IR drop in run 24 is 0.313% inside the partition and
0.426% in the top (base revision), 0.739% summed on the worse rail (VDD).

Layers
------

The top routes signals on M2 to M7. M8 and M9 carry power only. Over the
partitions the top uses M7 and the reserved M6 bands alone.

Each partition routes signals on M2 to M6. Its grid has M1 and M2 rails, M5
straps and wide M6 straps, VDD and VSS side by side, which are its supply
pins. The top's M7 straps cross them and join them with via arrays. The top
keeps one M6 track in three over each partition for its own broadcast
wiring, as contiguous bands of free tracks between the partition's supply
straps, and every strap period holds at least a third of its tracks free.
The partitions are placed on the top's M6 track grid, and the partition is
0.032 + 0.064k um high, so the bands line up in all four orientations. The
M6 strap widths, the strap pitch and the band positions are set in the
Rainwater-EGS specification, Floorplan and power
(``flow/egs_partition/m6_plan.tcl`` and
``flow/egs_partition/supply_pins.tcl``).

Pin orders
----------

.. list-table::
   :header-rows: 1

   * - level
     - script
     - edge and layer
     - order
   * - ``egs_top``
     - ``flow/egs_top/floorplan.tcl``
     - west, M4, centred on the spine
     - ``rx_valid``, ``rx_i[0]`` to ``[11]``, ``rx_q[0]`` to ``[11]``,
       northwards, 0.096 um apart
   * - ``egs_top``
     - ``flow/egs_top/floorplan.tcl``
     - east, M4, centred on the spine
     - ``tx_valid``, ``tx_i``, ``tx_q``, northwards, 0.096 um apart
   * - ``egs_top``
     - ``flow/egs_top/floorplan.tcl``
     - south, M5, centred on the die centre
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``scan_mode``,
       ``scan_in``, ``scan_out``, ``hclk``, ``hresetn``, ``hsel``,
       ``htrans``, ``hwrite``, ``hsize``, ``hready``, ``haddr``,
       ``hwdata``, ``hreadyout``, ``hresp``, ``hrdata``, eastwards,
       0.096 um apart
   * - ``egs_partition``
     - ``flow/egs_partition/floorplan.tcl``
     - south, M5, from the south-east corner
     - ``clk_core``, ``sum_*``, ``seg_*``, ``chirp_*``, ``table_*``,
       ``rst_n``, ``scan_*``, westwards, 0.144 um apart, groups 0.96 um
       apart

Buses run from bit 0. ``flow/egs_top/floorplan.tcl`` also places the four
partitions (R0, MY, MX and R180, pins at the die centre) and the profile
memories, and ``flow/egs_top/outline.tcl`` sizes the die. The partition's
supply pins are drawn by ``flow/egs_partition/supply_pins.tcl`` and the
top's by ``flow/egs_top/pdn.tcl``.

What is estimated
-----------------

- The memories have typical views only. ``fakeram_256x64`` and
  ``fakeram7_256x32`` serve every corner from their typical Liberty, with a
  10% derate both ways in the SDCs. Their LEF and GDS are the kit's
  abstracts, and the GDS holds no memory layout, so the chip must replace
  them with real memories of the same footprint and pins.
- The top was closed on the partition's abstract views (LEF and Liberty
  timing models), not on its full layout. Flat timing across both levels is
  a separate check (``flow/lib/flat_timing.tcl``).
- The Liberty models' input setup and hold arcs are taken with the flow's
  timing derates and given as tables by data transition (5 to 240 ps) and
  clock transition (5 to 160 ps), since the tool that writes the models
  applies no derate to them and takes them at zero transition
  (``flow/lib/view_arcs.tcl``). Against flat timing of run 27, whose top
  was built on these models, the top's fast model reads hold up to 4.1 ps
  short at its inputs and its slow model setup up to 2.3 ps short, and the
  partition's models up to 4.6 ps (hold, FF) and 5.9 ps (setup, SS) short
  (``runs/view_arcs.rst``; run 26 read up to 5.2 ps and 5.8 ps). Setup from
  one partition's ``scan_out`` to the next one's ``scan_in`` reads up to
  30.6 ps short, because output arcs are written at zero clock transition.
  Delay arcs are derated by the reading tool. Time the inputs from the
  netlists and SPEF, as flat timing does, or add 6 ps of hold and 6 ps of
  setup margin at the block's inputs. These figures are from development
  runs, and the release run of the present outline will give them again.
- The Liberty models are abstract timing models of the routed layouts, and
  the top's is written on the partitions' models. The typical models
  are written for the chip but were not used in closure, which ran at the
  slow and fast corners.
- The kit's extraction rules have one process corner, so one SPEF serves the
  slow, typical and fast corners.
- The SRAM power above is the locked figure added to each memory's Liberty
  power, not a measured one.

Reference model
---------------

The bit-exact reference model is ``model/egs_model.py``. It needs Python 3
with numpy, and pytest for its tests, and runs from the checkout:

::

  python3 -m pytest -q model

.. code-block:: python

  import sys
  sys.path.insert(0, "model")
  from egs_model import EgsModel

  model = EgsModel({"target_enable": 0x0003, "segment_shift": 6, "smooth_shift": 2})
  model.load_entry(target=0, entry=0, doppler=-1234567, delay=16 * 150, rcs=40000)
  result = model.run(rx_i, rx_q, rx_valid, events=[(5000, "enable", 0x0001)])
  result["tx_i"][s]   # at the tx pins in cycle s + model.latency["RX_TO_TX_LATENCY"]

Sample 0 is the first clk_core cycle after reset whose rx sample is captured.
Registers given to the constructor hold from sample 0. A reset of clk_core in
mid-traffic is a second run after ``model.set_registers(...)``. The model
reads its latency constants from ``rtl/egs_pkg.sv`` and its sine table from
``rtl/quarter_wave_table.sv``. ``python3 model/generate_cases.py`` writes the
bench's cases into ``tests/cases/`` (one run by name, or all).
