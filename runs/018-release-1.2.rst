Release 1.2
===========

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit ``3b85cf3``,
the release commit, with an empty build folder and the installed tools only. It built
and signed off both grades side by side. Both ended with SIGNOFF PASS at the release
bars, nothing open, and each record check found every figure within the record of run
017. The excerpt is ``signoff-release-1.2.txt``.

::

    PASS  faults       12 of 12 items passed, 438 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vaa: 32 passed; not applicable: frozen, levels
    PASS  faults       12 of 12 items passed, 431 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vaa140: 32 passed; not applicable: frozen, levels

Both routed DEFs are byte-identical to run 017's, and ``vaa``'s to release 1.1's. The
faults of both grades were caught, the TopMetal2 fill fault of each included, which runs
only at a release. The views of both grades rebuilt equal to the committed ones.

Every one of the project's own checks that ``make signoff`` runs after each sign-off
passed for both grades, and ``make signoff`` exited 0: floorplan, reset fan-in, ready
fan-out, scan shift through every chain, reset simulation at each grade's period, clock
tree (``vaa140`` with its six early SRAMs stated apart), grid currents at the fast
corner, supply drop per corner, nothing on TopMetal2, the four view checks with the
TopMetal2 crossing, drop-in, fill timing, and each check's self-test on its bad input.

Notes of the sign-off
---------------------

The kit's extra DRC rules are left out at a release of this size, and run 017 ran them
on the same layouts and found nothing. Density is not run at the block's level, and
``make density`` ran it on each grade's filled block alone (``density-014.txt``,
``density-017-vaa140.txt``). The sign-off's equivalence notes for both grades that 303
of 15,345 compare points, in the lanes' products, rest on 20,000 random cycles rather
than a proof. ``make equivalence``, which CI runs on each grade's placed netlist, proves
the netlist equal to the RTL outright. Two mutants survive as in release 1.1, argued in
``008-mutant-survivors.rst``.
