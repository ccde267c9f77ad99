Release notes
=============

Release 1.0
-----------

Release 1.0 of the ``vaa`` block is commit ``26bf4b1``. It was signed off by
``make signoff SIGNOFF_ARGS=--release`` from a clean clone of that commit, with an
empty build folder and only the installed tools: SIGNOFF PASS with 32 checks passed
and nothing open, and every one of the project's own checks passed (run ``013``,
``runs/013-release.rst``). The figures that the release compares against were written
by the whole sign-off of run ``012`` with ``--record``, from a clean clone of commit
``4bb2550``. The release commit adds to that commit only the record, the run records,
the README and a make target for the README's picture, because the sign-off refuses to
record figures in a release run.

The views for the chip level are built by ``make views`` from the same clean build:
GDS with fill, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF at
both corners, the SDC of each mode and the pin file. The text views are committed in
``views/`` and the sign-off holds them to the rebuilt ones. How they are made and read
back is in the integration notes (Views, Timing models).

Closed in this release:

* the flow's extraction and estimates agree with the sign-off within about 0.1 ns on
  the worst 200 endpoints at both corners (``runs/`` record 010)
* signal transitions are held to 0.6 ns and wires to 500 um unbuffered, and the worst
  setup slack rose from +0.339 to +0.97 ns
* the routed block passes through an ECO stage, which repairs on extracted parasitics
  and reroutes only the nets it touched
* fill on every layer that the kit's density rules check, with decap cells in runs of
  fill, and the density rules on in the sign-off
* supply pins at the crossings of the chip's TopMetal2 straps, and the IR drop fed
  there
* eleven faults special to the block, each caught by a test or a check
* self-contained hand-off SDC, Liberty per corner, and an abstract with the supply
  pins and the TopMetal2 corridors, each read back by ``make check-views``

Open items are listed in the README (Status).
