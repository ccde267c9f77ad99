Release 1.1
===========

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit ab31d90, the
release commit, with an empty build folder, on the installed tools only. The flow
rebuilt synthesis, layout, fill and views, and the sign-off ended with SIGNOFF PASS: 32
checks passed, frozen and levels not applicable, nothing open. The record check
compared the run's figures with those that run 014 wrote, and all 17 agreed. The
views rebuilt equal to the committed ones, the four hand-off SDCs included. The
excerpt is ``signoff-release-1.1.txt``.

::

    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  lvs          11 of 11 items passed, 980 s
    PASS  drc          3 of 3 items passed, 1086 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  faults       12 of 12 items passed, 305 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vaa: 32 passed; not applicable: frozen, levels

The twelfth fault, ``top_metal_fill_shape``, runs only at a release because it needs
the GDS. The fill script drew one TopMetal2 box into the fault's copy, and
``make check-top-metal`` failed on it as it should:

::

    top_metal_fill_shape pass the command exited with 2 and printed '1 TopMetal2 shape in cell vaa_top'

The kit's density rules are not run at the block's level, which the DRC's note says,
and run 014 ran them on the filled block alone. The kit's extra DRC rules are left out
at a release of this size, and run 014 ran them on the same routed layout and fill and
found nothing.

Every one of the project's own checks that ``make signoff`` runs after the sign-off
passed: the floorplan, reset fan-in, ready fan-out, scan shift, reset simulation, clock
tree, grid currents at the fast corner, supply drop per corner, nothing on TopMetal2,
the four view checks with the TopMetal2 crossing, and each check's self-test failed on
its bad input as it should.

The routed DEF is byte-identical to run 014's. The filled GDS differs in its bytes,
but every layer holds the same number of shapes with the same area. The DRC of run
014 took 2,814 s with the extra rules; this one took 1,086 s without them.
