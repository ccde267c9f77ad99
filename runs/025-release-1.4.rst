Release 1.4
===========

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit ``df90cf2``, the
release commit, with an empty build folder, an empty home folder and the installed tools
only. It rebuilt both grades, signed off ``vaa`` and ``vaa140``, then ``vaa_eco1`` and
``vaa140_eco1``, then ``vaa_eco2`` and ``vaa140_eco2``, two at a time, each followed by
its own checks. All six ended with SIGNOFF PASS at the release bars and nothing open, and
each record check found every figure within the record (run ``017`` for the grades, run
``020`` for the ECO 1 levels and run ``023`` for the ECO 2 levels). The whole run took
1 h 59 min and ``make`` exited with 0. The excerpt is ``signoff-release-1.4.txt``::

    PASS  faults       12 of 12 items passed, 343 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vaa: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS vaa140: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS vaa_eco1: 33 passed; not applicable: levels
    SIGNOFF PASS vaa140_eco1: 33 passed; not applicable: levels
    PASS  frozen       8 of 8 items passed, 291 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       3 of 3 items passed, 160 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vaa_eco2: 33 passed; not applicable: levels
    SIGNOFF PASS vaa140_eco2: 33 passed; not applicable: levels

This is the second release run of 1.4. The first (run ``024``) lost ``vaa140``'s fault
check to a full disk. This one ran on a machine with about 114 GB free at the start, and
the disk was never seen below 100 GB free when it was read during the run.

Layouts
-------

The routed DEFs of release 1.3's four levels came out byte for byte as that release's,
and those of the ECO 2 levels as run ``023``'s::

    b232067fe778e806d4e68c28ad592aa6  build/flow/final.def
    d6ca736fe04e4477286dbba206252370  build/vaa140/flow/final.def
    de02aabe01a7a0d958f2f556ac610218  build/vaa_eco1/flow/final.def
    661650f67964a24e730fb050ba98f779  build/vaa140_eco1/flow/final.def
    0f7401ba58392623f8225d242e621c55  build/vaa_eco2/flow/final.def
    8b1b0a419200506a3a880f9bec69e3fe  build/vaa140_eco2/flow/final.def

The views of every level rebuilt equal to the committed ones (``rebuilt``, 8 of 8 for the
released levels and 9 of 9 with the spare list for the ECO 2 levels).

.. list-table::
   :header-rows: 1

   * - figure
     - ``vaa``
     - ``vaa140``
     - ``vaa_eco1``
     - ``vaa140_eco1``
     - ``vaa_eco2``
     - ``vaa140_eco2``
   * - setup slack (ns)
     - +0.974
     - +0.267
     - +0.974
     - +0.274
     - +0.993
     - +0.290
   * - hold slack (ns)
     - +0.119
     - +0.074
     - +0.120
     - +0.074
     - +0.118
     - +0.066
   * - power, slow corner (mW)
     - 15.85
     - 19.12
     - 15.87
     - 19.14
     - 17.09
     - 20.65
   * - IR drop, VDD (mV)
     - 0.585
     - 1.437
     - 0.585
     - 1.437
     - 0.610
     - 1.169
   * - cells placed
     - 47,145
     - 49,012
     - 47,169
     - 49,034
     - 49,130
     - 50,995
   * - cells added, moved, removed, resized
     -
     -
     - 24, 0, 0, 0
     - 22, 0, 0, 0
     - 1,908, 0, 0, 0
     - 1,908, 0, 0, 0
   * - nets rerouted
     -
     -
     - 93
     - 83
     - 1,329
     - 1,285

Every figure equals that of release 1.3 (run ``021``) for the four released levels and
that of run ``023`` for the ECO 2 levels.

Own checks
----------

Every own check that ``make signoff`` runs after each sign-off passed for all six levels,
and the run's log holds no error from make. The ECO 2 levels passed the spare check
(names and counts, span, reach, ties, outputs, clock, spare flops in no chain), the clock
tree check without the spare flops (``clk_core`` 1.687 ns insertion and 0.175 ns skew on
``vaa_eco2``, 1.779 ns and 0.328 ns on ``vaa140_eco2``), the scan shift through the eight
chains of release 1.3's lengths, the view checks at both corners and the equivalence of
the routed netlist with ECO 1's patched RTL (``Verdict: EQUIVALENT``), and each self-test
failed on its bad input as it should.

CI (``.ci/run``) passed its 27 steps on a fresh clone of ``df90cf2`` with an empty home
folder in 609 s, beside the first stages of this run.

Notes of the sign-off
---------------------

The kit's extra DRC rules are left out at a release of this size, as in releases 1.1 to
1.3. Run ``023`` ran them on the same ECO 2 layouts and found nothing. The mutant
survivors are those of release 1.2, argued in ``008-mutant-survivors.rst``.
