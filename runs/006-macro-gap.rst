Gap between the macros back to back
===================================

The kit's deck, run by sign-off on the first routed layout, marked both seams where a
64x64 macro abuts the lower bank above it (y = 632.4 um, over the full width of each
column). Metal2 shapes of the two macros stood 0.05 um apart across the seam (M2.b,
2,582 markers). Sign-off does not count markers inside the kit's SRAMs, which it takes
as black boxes, so its DRC check passed, but the merged GDS carried the errors.

::

    back.lyrdb   M2.b   2582   edge-pair: (2086.29,632.395;2086.49,632.395)|(2086.49,632.445;2086.29,632.445)

The floorplan now places the staging SRAM and the first matrix SRAM 2 um below the
lower bank. The gap is narrower than a row, so no cells stand in it. The layout was
rebuilt from the floorplan on; global routing had no overflow, detailed routing no
violation, and the flow's timing moved little.

We ran the kit's n-well and Metal2 to Metal5 rules (tables ``nwell`` and ``metaln``,
flat, without the extra rules) on the whole new GDS ourselves, and they left no marker.
The whole sign-off on this layout (``007-signoff-final-layout.rst``) found no Metal2
marker either.

The same sign-off runs also left NW.b1 markers (wells of different nets closer than
1.8 um) in the arrays of the lower banks and of the macros under them: 516 on the first
layout, where the two macros' markers merged across the seam, and 1,032 with the gap,
516 in each macro (y 611.5 to 630.4 um and 632.4 to 778.3 um). They lie wholly inside
the kit's SRAMs, appear with and without the gap, and the flat run of the same rules on
the whole GDS finds none, so we take them for an effect of the deck's hierarchical mode
on the SRAMs' wells. This is not proved.

.. list-table::
   :header-rows: 1

   * - figure
     - abutted
     - 2 um gap
   * - M2.b markers (kit deck)
     - 2,582
     - 0
   * - NW.b1 markers (sign-off, hierarchical)
     - 516
     - 1,032
   * - NW.b1 markers (kit deck, flat)
     - not run
     - 0
   * - overflow after global route (tracks)
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - setup / hold, flow extraction (ns)
     - +0.61 / +0.07
     - +0.95 / +0.06
