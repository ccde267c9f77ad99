Release 1.3
===========

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit ``dac9a16``, the
release commit, with an empty build folder, an empty home folder and the installed tools
only. It rebuilt both grades, then signed off all four levels two at a time, each
followed by its own checks. All four ended with SIGNOFF PASS at the release bars and
nothing open, and each record check found every figure within the record (run ``017``
for the grades, run ``020`` for the ECO levels). The whole run took 1 h 51 min. The
excerpt is ``signoff-release-1.3.txt``::

    PASS  faults       12 of 12 items passed, 433 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vaa: 32 passed; not applicable: frozen, levels
    PASS  faults       12 of 12 items passed, 426 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vaa140: 32 passed; not applicable: frozen, levels
    PASS  frozen       5 of 5 items passed, 482 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 163 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vaa_eco1: 33 passed; not applicable: levels
    SIGNOFF PASS vaa140_eco1: 33 passed; not applicable: levels

Layouts
-------

The routed DEFs are byte for byte those of release 1.2 for the grades and those of runs
019 and 020 for the ECO levels::

    b232067fe778e806d4e68c28ad592aa6  build/flow/final.def
    d6ca736fe04e4477286dbba206252370  build/vaa140/flow/final.def
    de02aabe01a7a0d958f2f556ac610218  build/vaa_eco1/flow/final.def
    661650f67964a24e730fb050ba98f779  build/vaa140_eco1/flow/final.def

The views of all four levels rebuilt equal to the committed ones (``rebuilt``, 8 of 8
each), and the frozen check held both ECO layouts to their grade's ports, pins, pin
order, outline and placement.

.. list-table::
   :header-rows: 1

   * - figure
     - ``vaa``
     - ``vaa140``
     - ``vaa_eco1``
     - ``vaa140_eco1``
   * - setup slack (ns)
     - +0.974
     - +0.267
     - +0.974
     - +0.274
   * - hold slack (ns)
     - +0.119
     - +0.074
     - +0.120
     - +0.074
   * - power, slow corner (mW)
     - 15.85
     - 19.12
     - 15.87
     - 19.14
   * - IR drop, VDD (mV)
     - 0.585
     - 1.437
     - 0.585
     - 1.437
   * - cells placed
     - 47,145
     - 49,012
     - 47,169
     - 49,034
   * - cells added, moved, removed, resized
     -
     -
     - 24, 0, 0, 0
     - 22, 0, 0, 0
   * - nets rerouted
     -
     -
     - 93
     - 83

Own checks
----------

Every own check that ``make signoff`` runs after each sign-off passed for all four
levels, and the run's log holds no error from make: floorplan, reset fan-in and ready
fan-out on the synthesized and routed netlists, scan shift through every chain, the
reset simulation at each level's period, clock tree, grid current at the fast corner,
supply drop per corner, nothing on TopMetal2, the view checks with the TopMetal2
crossing, drop-in, fill timing, and each check's self-test on its bad input. The ECO
levels also proved their routed netlists equal to the patched RTL (``Verdict:
EQUIVALENT``), failed as they should with the grade's netlist in their place, and
matched their committed cases to those of the patched model. The scan chains of the ECO
levels are 84, 619, 622, 620, 619, 620, 620, 620 (``vaa_eco1``) and 84, 619, 621, 621,
619, 620, 620, 620 (``vaa140_eco1``) flops long.

Notes of the sign-off
---------------------

The kit's extra DRC rules are left out at a release of this size, as in releases 1.1 and
1.2. Run 019 ran them on the same ECO layouts and found nothing, as run 017 did on the
grades' layouts. The DRC took about 24 minutes a level here, against about 70 with the
extra rules. The sign-off's comparison of the synthesized netlist with the RTL (``rtl``)
notes that 303 to 319 of 15,345 to 15,351 compare points, in the lanes' products, rest
on 20,000 random cycles rather than a proof. ``make equivalence`` proves each ECO
level's routed netlist equal to the patched RTL outright. The two mutant survivors are
those of release 1.2, argued in ``008-mutant-survivors.rst``.
