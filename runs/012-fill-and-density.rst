Fill, decap cells and the kit's density rules
=============================================

The sign-off now checks ``final_filled.gds`` with the kit's density rules on. Three
steps were needed, each judged with the kit's density deck alone (about ten minutes)
before a whole sign-off.

First fill
----------

``flow/fill.py`` filled Activ, Metal1 to Metal5 and TopMetal1 on the layout of run
009, and a sign-off run with ``--only drc`` on that filled GDS took 3,820 s. It failed
two global rules and nothing else; every window rule, the fill rules and the main and
extra decks were clean, and ``gds/wires`` and ``gds/cells`` held the filled GDS to the
database.

::

    FAIL  drc          3 of 5 items passed, 3820 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

Activ stood at 34.58%. Only 65,400 um2 of the die lies outside the cell outlines and
the SRAMs, and no Activ fill may go over a cell, so the fill cannot reach 35%. TopMetal2
stood at 0%, because the block drew none.

Decap cells
-----------

A decap cell holds 6.4 um2 of Activ against 5.3 um2 in an 8-site fill cell. The route
stage (and the ECO stage, which takes the fill out and puts it back) now replaces every
8-site fill cell that has fill on both sides with a decap cell and a 1-site fill cell:
45,346 at routing and 44,916 after the ECO of run 012. No decap cell stands next to
logic, where some break M1.b. The kit's main deck on a 240 x 240 um window with 2,087
decap cells (x 750 to 1,000 um, y 10 to 250 um) gave 1,377 markers, all on the window's
cut edge and none inside it. Activ rose to 37.45%.

TopMetal2
---------

The first answer was to leave TopMetal2 to the chip and list TM2.c as pending, since
TopMetal2 belongs to the top level. But the block's own area has to meet the rule, and
the abstract closes the layers that the block fills, so the block now fills TopMetal2
itself outside corridors 10 um beyond each band of supply pins. The chip's straps run in
those corridors, and the abstract closes TopMetal2 everywhere else. TopMetal2 stands at
32.9%, and the kit's density deck on the filled GDS of commit 4bb2550 reported no
violation. The kit's main and extra rules on a 400 x 400 um window with TopMetal2 fill
(x 1,000 to 1,400 um, y 30 to 430 um) gave 2,708 markers, all on the window's cut edge
(28 of them TM2Fil.a, on fill boxes that the cut made narrow) and none inside it.

Timing
------

Timing does not see the fill, because it exists only in the GDS. The floorplan document
estimates its capacitance (6% of the wire capacitance over the block, up to 30% on long
nets in open areas) and the 0.23 ns it took from the worst path of run 009. The ECO
stage keeps a setup margin of 0.25 ns, and the worst setup slack of run 012 is
+0.98 ns, so no repair was needed for it.

Whole sign-off (run 012)
------------------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit 4bb2550 with an
empty build folder. The flow rebuilt synthesis to the filled GDS and the views, and the
sign-off ended with SIGNOFF PASS: 31 checks passed, frozen, levels and record not
applicable. The DRC, with the density rules and the extra rules, took 4,044 s and found
nothing; LVS took 1,164 s. The eleven faults were all caught. ``runs/signoff.csv`` holds
its figures. The excerpt is ``signoff-whole-3.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 009 (b183352)
     - run 012 (4bb2550)
   * - setup slack (ns)
     - +0.339
     - +0.974
   * - hold slack (ns)
     - +0.064
     - +0.119
   * - power on the workload (mW)
     - 18.78
     - 19.05
   * - IR drop
     - 0.052%, straps fed whole
     - 0.053%, fed at the crossings
   * - worst grid segment
     - Metal1 9.6%
     - Metal1 8.8%
   * - placed cells
     - 43,061
     - 47,145
   * - utilization
     - 56.9%
     - 58.4%
   * - DRC
     - clean, no density rules
     - clean, density rules on
   * - faults
     - none listed
     - 11 of 11 caught

Every one of the project's own checks that followed passed: the floorplan, the reset
fan-in, the ready fan-out, the scan shift, the reset simulation, the clock tree
(insertion 1.66 ns, skew 0.17 ns), the grid currents (worst Metal1 8.8% of its limit),
the views (SDC within 1 ps at the judged corners, Liberty within 15 ps of the flat block,
the LEF against the pin file, all of them in an empty top), and the self-test of every
check on its bad input.
