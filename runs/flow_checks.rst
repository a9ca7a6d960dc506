Floorplan, scan and CI checks
=============================

``flow/check_floorplan.tcl`` holds a placed database and the flow's settings
to the floorplan and scan targets. ``flow/lib/check_constraints.tcl`` and the
``ci-place`` target fail on an unconstrained endpoint, a constraint that
matches nothing and an unconnected supply. The illegal macro cases are in the
first script (placement status, inside the core, manufacturing grid,
overlap, edge and orientation). Each check was seen to fail, on real faults of
the flow and on inputs broken on purpose, which stay out of the repository.

Real faults
-----------

- First placement, ``check_constraints.tcl``:
  ``FAIL supply_pins: 9390 supply pins unconnected``. Fixed by
  ``global_connect`` after global placement, repair and detailed placement
  (``partition_first_placement.rst``).
- First placement, ``check_floorplan.tcl``:
  ``FAIL m6_reserved_tracks: 2242 M6 tracks, 748 on reserved positions`` and
  ``FAIL pin_side: 16 ports ... beyond 40 um of the south-east corner``.
  Fixed in ``flow/egs_partition/floorplan.tcl``.
- First top global placement, ``check_floorplan.tcl`` with ``BLOCK=egs_top``::

      FAIL single_driver: 4 nets with more than one driver u_access_handshake/_008_ u_echo_mixer/_00175_ ...
      FAIL scan_chain 0: 0 flops, ends at scan_out[0]: 0
      FAIL scan_coverage: 89 of 3574 scan flops on a chain

  At the top, ``scan_in[k]`` reaches the partitions through a buffer that
  timing-driven placement inserts. The stitch took every pin of that
  buffer's output net as a load, its output among them, so the buffer ended
  up driving the chain's last functional net (the top's worst path then ran
  from ``scan_in[2]`` into the frequency estimator, -418.9 ps). The stitch now
  moves input pins only.

Broken inputs
-------------

The placed flat partition (run 3) with its first memory turned to R0 and
``scan_en`` moved to the north edge::

    FAIL macro_edge g_target\[0\].u_target_channel.u_trajectory_ram.u_memory: flush with the west or east core edge
    FAIL macro_orientation g_target\[0\].u_target_channel.u_trajectory_ram.u_memory: orientation R0 on the inner edge
    FAIL macro_halo_rows: 164 rows inside a 2.0 um halo ROW_337_3 ROW_338_3 ...
    FAIL macro_halo_cells: 865 cells inside a 2.0 um halo _50611_ _50612_ ...
    FAIL pin_side: 1 ports off the south edge, off M5 or beyond 40 um of the south-east corner scan_en
    check_floorplan: 5 failures

An SDC that adds ``set_false_path -from [get_ports table_wdata_bad*]`` to the
flow's SDC leaves this line in the log, on which ``ci-place`` fails::

    [WARNING STA-0366] port 'table_wdata_bad*' not found.

The functional SDC without its output delays::

    FAIL check_setup with build/scratch/bad_unconstrained.sdc:
    Warning: There are 82 unconstrained endpoints.

The unmodified run 3 passes every check of ``check_floorplan.tcl`` (55 items)
and of ``ci-place``, and ``signoff run --early`` gives SIGNOFF PARTIAL with
lock, placement, exceptions, constrained and sdc passed.

Not covered
-----------

The shift mode SDC is not read by ``ci-place``: OpenSTA passes no clock
through a clock gate whose SE is held at 1, so with
``egs_partition.scan_shift.sdc`` every scan input after a flop behind one of
the six gates reads as unconstrained (4,356 endpoints). ``signoff run --early``
judges that mode.
