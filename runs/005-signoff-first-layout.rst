Whole sign-off on the first routed layout
=========================================

The whole sign-off ran once on the first routed layout (the 100 um channels, before the
output stage change). It took 54 minutes, most of them in the DRC deck's extra rules,
and failed on three checks, none of them in the layout.

::

    FAIL  structure    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": paddr[0], paddr[1]
    FAIL  crossings    fail unlisted/func: 625 crossings with no [[crossing]] entry
    ERROR record       error run: runs/signoff.csv has no row for vaa: run once with --record, and commit it
    PASS  drc          3 of 3 items passed, 3223 s
    PASS  lvs          11 of 11 items passed, 1053 s
    figures: power_mw=18.602 setup_slack_ns=0.27409 hold_slack_ns=0.060751

The unread inputs are APB's byte-offset address bits, and the crossings had no entries
yet. Both are entries of the sign-off configuration. The record check needs a run with
``--record``. Every layout check passed: placement, macros, grid, routing (no router
violation, opens or shorts, nothing above Metal5), antenna, power (18.6 mW on the
workload, typical corner), IR drop (0.06%, 0.7 mV), DRC, LVS, slack, clocks and
electrical. The excerpt is in ``signoff-whole-1.txt``.

The DRC check passed, but the kit's deck had left markers in its reports: 2,582 on
M2.b and 516 on NW.b1, all along the seams where the lower bank and the 64x64 macro
under it abut (y = 632.4 um). Sign-off takes the kit's SRAMs as black boxes and does
not count markers inside them, yet the merged GDS carries the errors. The next layout
keeps the two macros 2 um apart (``006-macro-gap.rst``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, worst of modes and corners (ns)
     - +0.274 (gather read word to staging write register)
   * - hold, worst (ns)
     - +0.061 (bank 3 address, fast corner)
   * - clock skew / latency (ns)
     - 0.255 / 1.95
   * - port skew (ns)
     - 0.085
   * - utilization
     - 56.9%
   * - router violations
     - 0
   * - IR drop
     - 0.06%

Not checked by this run: density (the decks leave it out), the inside of the SRAMs
(black boxes), and shift-mode crossings.
