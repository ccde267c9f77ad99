Release 1.6
===========

``make -k -j2 signoff-vaa_eco4 signoff-vaa140_eco4 SIGNOFF_ARGS=--release`` ran from a
clean clone of commit ``c1a0563``, the release commit, with an empty build folder, an
empty home folder and the installed tools only. Each level rebuilt its start from scratch
(the grade, its ECO 1, 2 and 3 levels, then ECO 4), then ran the whole sign-off at the
release bars and every one of its own checks. Both ECO 4 levels ended with SIGNOFF PASS,
nothing open, every figure within the record of run ``028`` and every fault caught. The
run took 58 minutes and ``make`` exited with 0. The excerpt is
``signoff-release-1.6.txt``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  crossings    9 of 9 items passed, 181 s
    PASS  faults       4 of 4 items passed, 149 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vaa_eco4: 33 passed; not applicable: levels
    SIGNOFF PASS vaa140_eco4: 33 passed; not applicable: levels

At the release bars the sign-off leaves the kit's extra DRC rules out for a block of over
10,000 cells, as in releases 1.4 and 1.5. The record run ``028`` ran 862 rules of the
kit's deck, and both layouts passed.

Layouts
-------

Every routed DEF came out byte for byte: the eight of releases 1.4 and 1.5 as those
releases', and the two of ECO 4 as the record's::

    b232067fe778e806d4e68c28ad592aa6  build/flow/final.def
    d6ca736fe04e4477286dbba206252370  build/vaa140/flow/final.def
    de02aabe01a7a0d958f2f556ac610218  build/vaa_eco1/flow/final.def
    661650f67964a24e730fb050ba98f779  build/vaa140_eco1/flow/final.def
    0f7401ba58392623f8225d242e621c55  build/vaa_eco2/flow/final.def
    8b1b0a419200506a3a880f9bec69e3fe  build/vaa140_eco2/flow/final.def
    cd53edc8d04b5005ed82f03db6c95787  build/vaa_eco3/flow/final.def
    cb6dc1a19171db0e9bb3a9abe0b7c5eb  build/vaa140_eco3/flow/final.def
    bcc6fc69efd8f262d0edbd411e166ebe  build/vaa_eco4/flow/final.def
    f5b329f2baeee3a185f1d89091110c6e  build/vaa140_eco4/flow/final.def

The views of both ECO 4 levels rebuilt equal to the committed ones (``rebuilt``, 9 of 9
with the spare list).

.. list-table::
   :header-rows: 1

   * - figure
     - ``vaa_eco4``
     - ``vaa140_eco4``
   * - setup slack (ns)
     - +0.993
     - +0.290
   * - hold slack (ns)
     - +0.118
     - +0.066
   * - power on the workload, slow corner (mW)
     - 17.09
     - 20.65
   * - static IR drop, slow corner (mV)
     - 0.61
     - 1.17
   * - utilization of the core
     - 59.4%
     - 60.3%
   * - nets rerouted, cells added or moved
     - 2, 0, 0
     - 2, 0, 0

Own checks
----------

Every own check of both levels passed, each self-test included: floorplan, reset fan-in
and ready fan-out on the equivalence's netlist and the routed one, scan shift through
every chain, the four-state reset, clock tree, grid current, supply at every corner,
TopMetal2, the view checks with the read-back and the drop-in against ``vaa``, fill
timing, the spare check with the cells of ECO 3 and 4 named, the equivalence of the
routed netlist with the patched RTL (and the ECO 3 netlist not equivalent, as it should
be), the committed cases, the seven bench runs beyond the twelve with the self-test of
``apb_reset_in_core_reset`` on the RTL without ECO 3 and 4, the reset-domain check on
both netlists (and the ECO 3 netlist failing it), and both scenarios of the reset sweep,
31,604 trials, with the ECO 3 RTL failing it.

Not run here: the eight levels of releases 1.4 and 1.5 were rebuilt, byte for byte, but
not signed off again. Their sign-off stands from runs ``025`` and ``027``. Two scripts
that the ECO 3 levels share with ECO 4 changed: the self-test of the ECO bench takes a
list of patches to reverse, and the fault script that puts the release's synchronizer
back finds the synchronizer in either form. In the working build
``make LEVEL=vaa_eco3 selftest-eco-bench`` failed as it should, the fault script gave the
release's form from ECO 3's RTL, and ``make LEVEL=vaa_eco3 check-reset-domain`` failed on
the two flops that ECO 4 mends.
