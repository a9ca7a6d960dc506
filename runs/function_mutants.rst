Function: bench, mutants and coverage
=====================================

We ran ``signoff run --only lock,design,bench,mutants,coverage`` on both
levels after the fit-window change. The first mutant draw left four survivors
at the top and six in the partition. Each got a better test, and the design
was left alone.

.. list-table::
   :header-rows: 1

   * - figure
     - top, first run
     - top, final run
     - partition, first run
     - partition, final run
   * - mutants caught, all modules
     - 27 of 30
     - 29 of 30
     - 26 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 20 of 20
     - 18 of 20
     - 19 of 20
   * - line coverage
     - 98.69%
     - 99.74%
     - 100%
     - 100%
   * - branch coverage
     - 97.28%
     - 99.36%
     - 100%
     - 100%
   * - bench, twelve runs
     - 2.5 s (eleven runs)
     - 5.0 s
     - the same runs
     - the same runs

The draw moves a little between runs, because a mutant is replaced when a
proof finishes in time.

New tests
---------

- ``long_ramp``: a short ramp before an 8,000-sample one, so every target
  holds one slope for about 7,300 samples, and delays chosen to put the
  product just above or below a rounding half. A carry lost in the increment
  multiplier's tree now shows at tx.
- ``segments``: a ramp with no complete segment at k = 10, then a gap in the
  next ramp's first fit window. The two chirps after must start on Doppler
  alone. This catches ``first_pending`` inverted in the sequencer and
  ``first_slope_written`` stuck in the tracker.
- ``tables``: every target's next entry is rewritten once per chirp, stepped
  so that the write lands once on every segment position. The run locks hclk
  to four core periods (``+hclk_locked=1``), because with free-running clocks
  the collision depended on the power-on state.
- ``bus_reset +scan_mode=1``: every reset bypasses its synchronizer. This
  catches an inverted bypass.
- ``chirp_wrap``: one ramp is steep enough to saturate its slopes, and one
  target plays that profile.

Survivors left
--------------

- Top, ``sine_cosine.sv``, bit 15 of the negated first-order sine stuck at 1.
  The model over all 2^18 address and residue codes keeps ``s1`` and ``c1``
  between 1 and 32766, so that bit is always set. This rests on the RTL
  matching the model, which the bench shows only where it runs.
- Partition, ``target_channel.sv``, ``chirp_due`` stuck at 1 (two draws). The
  multiplier then recomputes ``inc_next_chirp`` in every idle cycle from
  operands that have not changed, so only the switching changes. The tool's
  proof ran out of time and we have not proved it otherwise.
- Partition, ``table_port.sv``, ``table_ready`` reset to 1, and
  ``target_channel.sv``, the tone valid pipeline without reset. Both show
  only at the partition's pins. At the top the register file ignores
  ``table_ready`` until it waits for one, and a stale tone after a short reset
  meets rx samples taken in reset, so tx stays zero. A partition bench of its
  own would catch both, and none exists yet.

Not covered
-----------

- ``register_file.sv``, the empty default of the write decode, which the bus
  side never reaches because it refuses unmapped and read-only writes.
- ``ramp_tracker.sv``, a fit arriving outside the wait state and the tracker's
  read denied a grant, which the fixed pipeline timing does not produce.
- ``ramp_tracker.sv``, the tracker's write denied a grant. This is probably
  reachable when a ramp's last fit finishes as the next ramp's first slope
  read starts. No run sweeps ramp lengths for it yet.

Not run: gate-level simulation, which needs the routed netlists.
