Run 18: power recovery, first build
===================================

Run 18 is the first build of the release 1.1 changes: the clock gates of the
specification's Clock gating section and the shorter clock tree (clusters of
up to 30 sinks within 60 um, no dummy loads), chosen from the power
measurement of release 1.0 (``runs/power_measurement.rst``). It is a
development run in the working build folder, not a release run. The
partition was built on the inputs of commit 01e30da (its sources are
unchanged since), the top on those of 5f53e3c. Commit 26d9732 then changed
two expressions of ``rtl/ramp_tracker.sv`` (the same bits selected by
explicit muxes, for Icarus), so the top of run 18 is one RTL commit behind
the freeze and must be built again.

We ran, in this order:

- the partition from synthesis to GDS and its sign-off run, in
  ``make -j2 -k signoff`` (the top's synthesis failed there, below);
- the partition's 1.0 GHz ECO round and its sign-off run, in the same make;
- the top from synthesis to GDS, ``make build/egs_top/final.gds``;
- the top's sign-off run with every check but ``drc``, ``coverage``,
  ``mutants``, ``frozen``, ``rebuilt``, ``faults`` and ``record``
  (``--only``, so SIGNOFF PARTIAL at best);
- mutants and coverage of both levels on the RTL, and the power estimate
  (``flow/reports/power_estimate.sh``) on the partition's tree and
  global-route databases.

Not run: the top's ``drc``, the ECO round of the top and its sign-off run,
flat timing, the own checks (``flow/checks/run.sh``, ``eco/checks/run.sh``)
and ``make handoff``.

Energy per cycle
----------------

Figures are signoff's, at TT on the workload. The memories' power rests on
their typical-only Liberty and the locked allowance, so every power figure
here is an estimate.

.. list-table::
   :header-rows: 1

   * - level, revision
     - goal
     - release 1.0 (run 17)
     - run 18
     - bar
   * - egs_partition, base
     - ``energy_per_cycle_pj``
     - 38.41
     - 22.56
     - 30.7
   * - egs_partition, base
     - ``logic_energy_per_cycle_pj``
     - 14.62
     - 9.50
     - 13.1
   * - egs_partition, ECO
     - ``energy_per_cycle_pj``
     - 37.71
     - 21.87
     - 30.7
   * - egs_partition, ECO
     - ``logic_energy_per_cycle_pj``
     - 14.44
     - 9.33
     - 13.1
   * - egs_top, base
     - ``energy_per_cycle_pj``
     - 177.45
     - 106.23
     - 141.9
   * - egs_top, base
     - ``logic_energy_per_cycle_pj``
     - 14.00
     - 11.44
     - 12.6
   * - egs_top, ECO
     - both
     - 174.37 / 13.88
     - not built
     - 141.9 / 12.6

``goals`` passed in all three sign-off runs. The partition's power went
from 36.88 to 21.66 mW and the top's from 170.36 to 101.98 mW.

.. list-table::
   :header-rows: 1

   * - part (signoff, base)
     - partition, 1.0
     - partition, run 18
     - top, 1.0
     - top, run 18
   * - memories and partitions (``macro_power_mw``)
     - 22.84
     - 12.54
     - 156.92
     - 91.00
   * - clock network
     - 4.19
     - 1.36
     - 3.99
     - 2.19
   * - sequential
     - 4.72
     - 2.72
     - 4.92
     - 4.26
   * - combinational
     - 5.12
     - 5.04
     - 4.53
     - 4.53
   * - leakage
     - 0.55
     - 0.54
     - 0.30
     - 0.30

Each trajectory memory now draws 0.135 mW of Liberty power besides the
locked 3.0 mW (it drew 2.71 mW), since its clock runs only in its 26
accesses of the workload's 26,064 cycles. By unit
(``flow/reports/power_groups.py``), the partition's own logic is now led by
the sine and cosine (4.26 mW), the RCS scaler (1.90 mW) and the clock tree
(1.34 mW); the increment multiplier fell to 0.07 mW and the entry registers
to 0.05 mW. At the top the registers draw 4.26 mW, logic 3.56, the clock
tree 2.19 and repair and port buffers 0.96.

Power estimate before routing
-----------------------------

``flow/reports/power_estimate.sh`` runs the workload on the stage's netlist
(Verilator, the kit's cell models), reads the activity as SAIF and reports
power at TT in OpenROAD with the locked memory allowance added. Its
Verilator build takes 20 to 25 minutes a level.

.. list-table::
   :header-rows: 1

   * - partition
     - tree stage
     - global route
     - signoff, routed
   * - release 1.0 rebuild
     - 36.92 mW
     - 37.29 mW
     - 36.88 mW
   * - run 18
     - 21.71 mW
     - 21.99 mW
     - 21.66 mW

The estimate at the tree stage reads within 0.2% of signoff's routed
figure, and at global routing 1.1% (release 1.0) and 1.5% (run 18) above
it, mostly in switching power, since the global route's wire capacitance
is above the extracted one; 98.3% and 99.6% of the pins were annotated. For
the release 1.0 top the estimate read 170.65 mW at the tree stage and
172.57 mW at global routing, against 170.36 mW from signoff. The top of
run 18 was not estimated. The columns other than the release 1.0 top's
global route reuse the workload activity of an earlier run of the same
script, with the netlist and power steps run again.

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.0
     - partition run 18
     - top 1.0
     - top run 18
   * - setup, SS (clk_core)
     - +49.2 ps
     - +48.4 ps
     - +64.3 ps
     - +46.2 ps
   * - hold, FF
     - +5.7 ps
     - +1.6 ps
     - +3.1 ps
     - -1.8 ps (2 endpoints)
   * - clock slew, TT
     - 36.2 ps
     - 49.7 ps
     - 42.0 ps
     - 60.27 ps (2 pins)
   * - ECO at 1000 ps, setup / hold
     - +34.9 / +6.7 ps
     - +35 / +5 ps
     - +22.7 / +6.3 ps
     - not built

The partition's worst setup path is still an input port's budget
(``table_wdata[19]``, +48.4 ps). Its worst hold path now ends at a memory
input (``memory_address[3]`` into the trajectory memory, +1.6 ps at FF),
since the memory is clocked through its gate. The partition passes
SIGNOFF PASS (28 checks) and its ECO revision SIGNOFF PASS (29 checks,
``frozen`` and ``equiv`` among them). The ECO round added one hold buffer and
routed it with every other net held in 0.5 minutes (2.4 for the round).

The top fails three checks:

::

  slack hold/func/FF -0.00177 ns (at least 0), u_frequency_estimator/g_iteration[5].u_iteration/y_out[18]$_DFF_P_/QN to u_register_file/target_enable[3]$_SDFFE_PP0P_/SI; 2 of 8258 endpoints miss
  clocks port_skew/func/SS/clk_core 0.070736 ns (at most 0.05208), u_slope_fitter/number[31]$_DFFE_PP_/CLK at 0.4977, mean 0.427; 2 of 58 port registers over
  clocks slew/func/TT 60.269 ps (at most 60), u_access_handshake/u_core_reset_release/stage[1]$_DFF_PN1_/CLK; 2 of 3903 pins over
  levels egs_partition build/signoff/egs_partition/report.json says PASS, but changed since: rtl/ramp_tracker.sv

The first three come from the top's new tree: with clusters of up to 30
sinks its leaves are longer, the bus side's reset synchronizer on the west
edge again sees the slowest clock edge (it was 87.5 ps in run 15 before
its own branch), and two slope fitter registers at partition ports arrive
70.7 ps after the mean. The top's clk_core setup slack fell from +64.3 to
+46.2 ps. The fourth only says that the partition's run is older than a
top-only source: the partition's run must be repeated with the final RTL.

Next
----

- Keep the partition's tree settings, and give the top clusters that keep
  its port skew and slew inside their limits. The top's logic energy has
  1.16 pJ of margin, and its tree saves about 1.8 mW against release 1.0,
  so a smaller cluster at the top can still meet 12.6 pJ.
- Build the top again on the frozen RTL (26d9732), then run its ECO round,
  both sign-off runs with ``drc``, flat timing, the own checks and
  ``make handoff``, and then the release run.

Pictures: ``partition_routed_run18.png`` and ``top_routed_run18.png`` (metal layers, ``make images``).
