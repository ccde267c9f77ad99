Release 1.0
===========

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit 26bf4b1, the
release commit, with an empty build folder and an empty home folder, on the installed
tools only. The flow rebuilt synthesis, layout, fill and views, and the sign-off ended
with SIGNOFF PASS: 32 checks passed, frozen and levels not applicable, nothing open.
The record check compared the run's figures with those that run 012 wrote, and all 17
agreed, so the release rebuilt the same block. The views rebuilt equal to the committed
ones. As the sign-off does at a release of over 10,000 cells, the kit's extra DRC rules
were left out; run 012 ran them on the same GDS and found nothing. The excerpt is
``signoff-release-1.0.txt``.

::

    PASS  drc          3 of 3 items passed, 1412 s
    PASS  faults       11 of 11 items passed, 88 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=19.05 period_ns=8.51 setup_slack_ns=0.97438 hold_slack_ns=0.11853
    SIGNOFF PASS vaa: 32 passed; not applicable: frozen, levels

Every one of the project's own checks that ``make signoff`` runs after the sign-off
passed: the floorplan, reset fan-in, ready fan-out, scan shift, reset simulation, clock
tree, grid currents and the four view checks, and each check's self-test failed on its
bad input as it should.

The sign-off refuses ``--record`` together with ``--release`` ("CI and releases compare
figures with the record; write it in a run of your own"), so the record was written by
run 012 and committed before the release commit was frozen.

Two mutant survivors were printed again, ``u_regs.phase_scale`` never reset and the
staging SRAM's enable stuck on; both are argued in record 008 and change no output.
