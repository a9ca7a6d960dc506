Self-contained hand-off SDCs
============================

The hand-off SDCs were plain copies of ``flow/constraints/`` (and of the
ECO's patched functional SDCs). Each of them sources ``/opt/signoff/sdc.tcl``
for ``at_mean_arrival``, so chip integration could not read them without the
sign-off installation. Where that installation is present but the tree is
not marked as built, the procedure returns ``-clock CLOCK`` alone, and the
port budgets silently lose their reference pin.

We now write every mode's SDC with ``write_sdc`` from the routed database and
its SPEF, SS and FF loaded and the clocks propagated
(``flow/lib/write_handoff_sdc.tcl``). Each written SDC is then read in plain
OpenSTA on the delivered netlist, with ``source`` refused
(``flow/lib/read_handoff_sdc.tcl``), and any error or warning in that read
fails ``make handoff``.

The same read on the present copies, on the routed netlists of the baseline
rebuild:

::

  Error: egs_partition.func.sdc, 31 the SDC sources /opt/signoff/sdc.tcl, which chip integration does not have
  Error: egs_partition.func.sdc, 32 invalid command name "at_mean_arrival"
  Error: egs_partition.func.sdc, 38 can't read "outside": no such variable
  FAIL egs_partition.func.sdc: 6 errors and warnings in a plain OpenSTA session

.. list-table::
   :header-rows: 1

   * - SDC
     - present copy
     - written from the database
     - reference pins
   * - ``egs_partition.func.sdc``
     - FAIL, 6 errors
     - PASS
     - clk_core 1
   * - ``egs_partition.scan_shift.sdc``
     - FAIL, 6 errors
     - PASS
     - clk_core 1
   * - ``egs_top.func.sdc``
     - FAIL, 19 errors
     - PASS
     - clk_core 1, hclk 1
   * - ``egs_top.scan_shift.sdc``
     - FAIL, 11 errors
     - PASS
     - clk_core 1, hclk 1

The figures hold for both revisions. In a session with the routed database
and SPEF at SS, the written partition SDC moves port slack by 1.2 to 1.5 ps
against the flow's SDC (worst input setup slack 49.20 ps before, 47.68 ps
after), and the top's by at most 1 ps on clk_core and not at all on hclk.
The reason is that the written pin is the one nearest the mean at SS and FF
together, where a single SS session picks the nearest at SS alone.

Not checked:

- the ECO revision's own databases, because the ECO partition round of the
  rebuild was killed before it wrote one. The ECO rules ran on the base
  databases with the ECO's functional SDCs at 1000 ps.
- reading the SDCs in any STA tool other than OpenSTA.
