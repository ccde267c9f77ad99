Whole sign-off on the final layout
==================================

The whole sign-off ran on the layout with the output stage change and the 2 um gap
between the macros back to back, with the crossings and the unread APB address bits
now listed in the configuration. It took 59 minutes. Every check passed except
``record``, which needs a run with ``--record`` whose ``runs/signoff.csv`` is then
committed.

::

    PASS  drc          3 of 3 items passed, 3130 s
    PASS  lvs          11 of 11 items passed, 961 s
    PASS  slack        36 of 36 items passed, 190 s
    ERROR record       error run: runs/signoff.csv has no row for vaa: run once with --record, and commit it
    figures: synth_cells=35626 power_mw=18.78 setup_slack_ns=0.33877 hold_slack_ns=0.064288
    SIGNOFF FAIL vaa (not signed off): 29 passed; failed: record

The worst setup path is again the gather's read word through the read multiplexer to
the staging write register (+0.339 ns), which the flow's own extraction reads at about
+0.9 ns. Its first multiplexer level stands in the west bank channel and its last
wire runs about 1.5 mm to the staging SRAM, with slews near 1 ns, where the two
extractions part most. The worst hold is +0.064 ns from ``scan_in[1]`` at the fast
corner. The excerpt is in ``signoff-whole-2.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout (``005``)
     - final layout
   * - checks failed
     - structure, crossings, record
     - record
   * - setup slack (ns)
     - +0.274
     - +0.339
   * - hold slack (ns)
     - +0.061
     - +0.064
   * - clock skew (ns)
     - 0.255
     - 0.164
   * - port skew, worst (ns)
     - 0.085
     - 0.092
   * - clock slew (ps)
     - 63
     - 55
   * - utilization
     - 56.9%
     - 56.9%
   * - wire length (um)
     - 2,500,758
     - 2,554,460
   * - router violations
     - 0
     - 0
   * - power, workload at typical (mW)
     - 18.6
     - 18.8
   * - IR drop
     - 0.06%
     - 0.05%

Not checked here: density (the decks leave it out), the inside of the kit's SRAMs,
and shift-mode crossings. The NW.b1 markers inside the SRAMs are described in
``006-macro-gap.rst``. The rtl check rests 316 of 15,345 compare points (lane
products) on random simulation, as it notes.
