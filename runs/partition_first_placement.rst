Partition: first placement
==========================

The netlist of ``partition_first_synthesis.rst`` (62,551 cells, SLVT open in
synthesis) went through the floorplan, scan swap, global placement with the
chains stitched by location, repair and detailed placement. Timing was read at
SS alone with the functional SDC (5% OCV derates, 30 ps setup uncertainty,
ideal clocks) by ``flow/lib/report_timing.tcl``. This run found three flow
faults, which the CI checks caught before any timing was looked at.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS at 1041.6 ps / 1000 ps
     - -69.7 ps / -111.3 ps
   * - TNS at 1041.6 ps / 1000 ps
     - -2,106 ps / -6,148 ps
   * - placed cells (no taps) / standard cell area
     - 63,314 / 7,909 um2
   * - utilization (cells, taps, memories over the core)
     - 54.1%
   * - LVT / RVT / SLVT
     - 20.3% / 51.2% / 28.5%
   * - scan chains
     - 984, 985, 985, 985 flops
   * - global placement overflow, final / routing estimate
     - 0.099 / 66 tiles (0.10%)

The worst paths all end in an ``increment_multiplier`` product register and
start at ``chirp_due`` in the same target::

         3    5.1   74.0   83.8   83.8 ^ g_target[2].u_target_channel/chirp_due$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        16   12.8   32.2   32.5  190.5 ^ g_target[2].u_target_channel/place10452/Y (BUFx6f_ASAP7_75t_L)
         6   12.4  103.1   70.9  338.3 ^ g_target[2].u_target_channel/_2021_/Y (AO21x2_ASAP7_75t_R)
        19   15.7   70.5   73.8  412.0 ^ g_target[2].u_target_channel/u_increment_multiplier/place9640/Y (BUFx3_ASAP7_75t_L)
                    54.2    2.0 1044.0 ^ g_target[2].u_target_channel/u_increment_multiplier/product_low[38]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                 -69.7   slack (VIOLATED)

A third of the period goes to the operand select (``chirp_due`` fanning out
through three buffers to the multiplier's input mux) before the partial
product tree starts. Registering the selected operands ahead of the multiply
would remove it. That is an RTL change. With the RTL of run 2 on
(``carry_save_tree``) this path meets timing.

Faults found and fixed
----------------------

``check_constraints.tcl`` on the global placement failed on supplies::

    FAIL power_grid VDD: PSM-0069
    FAIL supply_pins: 9390 supply pins unconnected {.../u_increment_multiplier/place8622/VDD} ...

The buffers that timing-driven global placement and repair insert had no
supply connection, because ORFS runs ``global_connect`` only in the PDN step.
``scan_stitch.tcl`` now ends with ``global_connect``, and
``flow/lib/connect_supplies.tcl`` runs it after repair and after detailed
placement.

``check_floorplan.tcl`` failed on the reserved M6 tracks and on the pins::

    FAIL m6_reserved_tracks: 2242 M6 tracks, 748 on reserved positions
    FAIL pin_side: 16 ports off the south edge, off M5 or beyond 40 um of the south-east corner rst_n scan_en ...

The platform's ``config.mk`` sets ``MAKE_TRACKS`` with ``=``, after the
design's configuration is read, so our track script never ran. The track edit
moved into ``flow/egs_partition/floorplan.tcl``, which ORFS sources after
``make_tracks``. The pin script put a group gap after every pattern instead
of every group, and spread the 183 pins over 44 um. Groups are now lists of
patterns.

The PDN step also showed that pdngen builds no via from a 0.12 um M5 strap
to a 0.032 um M6 wire (``PDN-0110``, "Violates minimum enclosure rules"): it
wants both metal shapes of the via inside the crossing, and a 0.032 um strap
leaves no room for the M5 enclosure. ``flow/egs_partition/supply_pins.tcl``
draws the M6 straps, two ``VIA56`` cuts at each crossing (the deck wants the
cut as wide as the M6 wire) and the M6 pins after pdngen. ``check_power_grid``
then passed on both nets.

Not checked: hold (ideal clocks, no tree), routing and DRC.
