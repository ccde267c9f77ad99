Release 1.5
===========

``make -k -j2 signoff-vaa_eco3 signoff-vaa140_eco3 SIGNOFF_ARGS=--release`` ran from a
clean clone of commit ``17fbb77``, the release commit, with an empty build folder, an
empty home folder and the installed tools only. Each level rebuilt its start from scratch
(the grade, its ECO 1 and ECO 2 levels, then ECO 3), then ran the whole sign-off at the
release bars and every one of its own checks. Both ECO 3 levels ended with SIGNOFF PASS,
nothing open, every figure within the record of run ``026`` and every fault caught. The
run took 33 minutes and ``make`` exited with 0. The excerpt is
``signoff-release-1.5.txt``::

    PASS  equiv        6 of 6 items passed, 124 s
    PASS  frozen       9 of 9 items passed, 203 s
    PASS  faults       3 of 3 items passed, 103 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vaa_eco3: 33 passed; not applicable: levels
    SIGNOFF PASS vaa140_eco3: 33 passed; not applicable: levels

At the release bars the sign-off leaves the kit's extra DRC rules out for a block of over
10,000 cells, as in release 1.4. The record run ``026`` ran them, and both layouts passed.

Layouts
-------

Every routed DEF came out byte for byte: the six of release 1.4 as that release's, and
the two of ECO 3 as the record's::

    b232067fe778e806d4e68c28ad592aa6  build/flow/final.def
    d6ca736fe04e4477286dbba206252370  build/vaa140/flow/final.def
    de02aabe01a7a0d958f2f556ac610218  build/vaa_eco1/flow/final.def
    661650f67964a24e730fb050ba98f779  build/vaa140_eco1/flow/final.def
    0f7401ba58392623f8225d242e621c55  build/vaa_eco2/flow/final.def
    8b1b0a419200506a3a880f9bec69e3fe  build/vaa140_eco2/flow/final.def
    cd53edc8d04b5005ed82f03db6c95787  build/vaa_eco3/flow/final.def
    cb6dc1a19171db0e9bb3a9abe0b7c5eb  build/vaa140_eco3/flow/final.def

The views of both ECO 3 levels rebuilt equal to the committed ones (``rebuilt``, 9 of 9
with the spare list).

.. list-table::
   :header-rows: 1

   * - figure
     - ``vaa_eco3``
     - ``vaa140_eco3``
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

Own checks
----------

Every own check of both levels passed, each self-test included: floorplan, reset fan-in
and ready fan-out on the equivalence's netlist and the routed one, scan shift through
every chain, the four-state reset, clock tree, grid current, supply at every corner,
TopMetal2, the view checks with the read-back and the drop-in against ``vaa``, fill
timing, the spare check with the cells of the fix named, the equivalence of the routed
netlist with the patched RTL (and the ECO 2 netlist NOT-EQUIVALENT, as it should be), the
committed cases, and the seven bench runs beyond the twelve with the new test's self-test
on the ECO 2 RTL.

Not run here: the six levels of release 1.4 were rebuilt, byte for byte, but not signed
off again. Their sign-off stands from run ``025``. The scripts that they share with
ECO 3 changed in their views' spare-list rule (the same two tools, now named apart) and
in the spare check (an option that they do not use). In the working build the spare
check and its self-test passed again on ``vaa_eco2`` and ``vaa140_eco2``, and
``vaa_eco2``'s spare list rebuilt equal to the committed one.
