Release notes
=============

Release 1.1
-----------

Release 1.1 of the ``vaa`` block is commit ``ab31d90``. It was signed off by ``make
signoff SIGNOFF_ARGS=--release`` from a clean clone of that commit, with an empty build
folder and only the installed tools: SIGNOFF PASS with 32 checks passed and nothing
open, twelve of twelve faults caught, and every one of the project's own checks passed
(run ``015``, ``runs/015-release-1.1.rst``). The figures that the release compares
against were written by the whole sign-off of run ``014`` with ``--record``, from a
clean clone of commit ``4bec9be``.

Release 1.1 changes how the block meets the chip, and leaves the RTL, the placement
and the routing of release 1.0 as they were.

* TopMetal2 and TopVia2 belong to the chip. The block no longer fills TopMetal2, and
  its abstract leaves TopMetal2 open over the whole block, so the chip can route,
  fill and run straps there. The supply pins and the chip's strap centres are as in
  release 1.0.
* The kit's density rules are left to the chip's DRC, which merges the block. ``make
  density`` runs them on the filled block alone: every rule passes except
  TopMetal2's minimum, which the chip meets. The integration notes give each
  layer's density.
* Power and static drop are judged at the slow corner, as the specification states
  its targets. The typical and fast figures come from ``make supply-corners``, the
  grid's current density is judged at the fast corner, where the current is highest,
  and the integration notes give each rail's drop and each chip strap's current.
* Every arc of the timing models carries the block's derates and the setup and hold
  arcs a 0.05 ns guard band, so the chip applies no derate to the macro. The reset
  pins carry no arc, and the integration notes state what the chip's resets must
  meet. There is one hand-off SDC for each mode and corner (``vaa_func_slow.sdc``,
  ``vaa_func_fast.sdc``, ``vaa_shift_slow.sdc``, ``vaa_shift_fast.sdc``), which
  replace ``vaa_func.sdc`` and ``vaa_shift.sdc``.

Release 1.0 stays buildable from its own commit.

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
