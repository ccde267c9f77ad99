Release notes
=============

Release 1.6
-----------

Release 1.6 adds ECO 4 to both ECO 3 levels. In ECO 3 the core's synchronized reset
clears the core-ready synchronizer between ``pclk`` edges, and the APB slave's endpoints
can sample that fall apart, so an access that starts in a window of about 0.2 ns can be
refused with PSLVERR and still be carried out, or make the core repeat the access before
it. ECO 4 makes the synchronizer a plain two-flop synchronizer of the core's synchronized
reset with no reset of its own, so every access ends exactly once with its own answer.
The synchronizer shows the core's reset two ``pclk`` edges late, and an access in those
edges is handed to the core and ends after the core reset (:doc:`interface`, Resets). The
change is made in the metal layers alone, as the levels ``vaa_eco4`` and ``vaa140_eco4``,
and uses no further spare cell. The ports, pins, outline, abstract, supply pins and base
layers stay as they were. The chip takes a new GDS, netlist, SPEF, Liberty, hand-off SDCs
and spare list (:doc:`integration`, section ECO 4). The eight levels of releases 1.4 and
1.5 are unchanged, and the ECO 3 levels should be replaced by their ECO 4 levels.

Release 1.6 is commit ``c1a0563``. ``make -k -j2 signoff-vaa_eco4 signoff-vaa140_eco4
SIGNOFF_ARGS=--release`` from a clean clone of it rebuilt every level on the way and
signed off both ECO 4 levels, each with SIGNOFF PASS at the release bars, every figure
within the record and every fault caught, followed by every one of their own checks (run
``029``, ``runs/029-release-1.6.rst``). The ECO 3 DEFs rebuilt byte for byte, and the
eight levels of releases 1.4 and 1.5 keep the sign-off of runs ``025`` and ``027``. The
record of the ECO 4 levels is run ``028`` (``--record`` from a clean clone of commit
``e5873c8``, ``runs/028-eco4.rst``). ``vaa_eco4`` meets 8.51 ns with +0.993 ns of setup
and +0.118 ns of hold slack, ``vaa140_eco4`` meets 7.14 ns with +0.290 ns and +0.066 ns,
and the power on the workload is that of ECO 3 (17.09 and 20.65 mW).

* The RTL change is a patch in ``eco/eco4_core_ready_sync/``, applied after those of ECO 1
  and 3. The bench is that of ECO 3, and ``apb_reset_in_core_reset`` still fails on the RTL
  without the patches of ECO 3 and 4.
* The reset sweep (``tests/reset_sweep/``) simulates the APB side with the slow corner's
  cell delays. It places the fall of the core's reset against the first edge of an access
  and against the end of an APB reset in 31,604 trials 10 ps apart, and checks that each
  access ends exactly once with its own answer and is refused whenever the core's reset
  was seen in time. ECO 3's RTL fails it, and ECO 4's passes.
* ``make check-reset-domain`` traces every flop's asynchronous reset and set to its own
  clock domain. It fails on the ECO 3 netlists and passes on every other level.
* One script, ``eco/eco4_core_ready_sync/edit.tcl``, edits both ECO 3 databases. The core's
  reset net moves from the synchronizer's reset pins to the first flop's data pin, and the
  tie-high net of ECO 3 the other way. Three pins move and two nets are routed again with
  every other net held.
* Each ECO 4 level has a sign-off configuration with its grade's limits, the crossing of
  the core's reset listed as a synchroniser again, a ``[frozen]`` table that keeps every
  part of ECO 3's layout except the two flops whose pins moved, targets of no cell changed
  and at most three nets rerouted, and four faults of its own, one of which puts the ECO 3
  layout in place and must fail the crossings.
* CI runs the ECO 4 bench with its self-test, the reset sweep with its self-test, the early
  sign-off of both ECO 4 levels and the reset-domain check of their netlists.

Release 1.5
-----------

Release 1.5 adds ECO 3 to both ECO 2 levels. An APB access whose access phase falls on
edge 3 or 4 after an APB reset, while the core is still held in reset, now ends with
PSLVERR at once. Release 1.4 handed it to the core, so it held the APB bus until the core
reset ended. The core-ready synchronizer in the ``pclk`` domain is cleared by the core's
synchronized reset in place of the APB reset, in the form of a reset synchronizer. The
change is made in the metal layers alone, with one spare inverter and a spare tie-high
cell of ECO 2, as the levels ``vaa_eco3`` and ``vaa140_eco3``. The function is otherwise
that of ECO 2, and the ports, pins, outline, abstract, supply pins and base layers stay
as they were. The chip takes a new GDS, netlist, SPEF, Liberty, hand-off SDCs and spare
list (:doc:`integration`, section ECO 3). The six levels of release 1.4 are unchanged.

Release 1.5 is commit ``17fbb77``. ``make -k -j2 signoff-vaa_eco3 signoff-vaa140_eco3
SIGNOFF_ARGS=--release`` from a clean clone of it rebuilt every level on the way and
signed off both ECO 3 levels, each with SIGNOFF PASS at the release bars, every figure
within the record and every fault caught, followed by every one of their own checks (run
``027``, ``runs/027-release-1.5.rst``). The six routed DEFs of release 1.4 rebuilt byte
for byte, and those levels keep the sign-off of run ``025``. The record of the ECO 3
levels is run ``026`` (``--record`` from a clean clone of commit ``1827388``,
``runs/026-eco3.rst``). ``vaa_eco3`` meets 8.51 ns with +0.993 ns of setup and +0.118 ns
of hold slack, ``vaa140_eco3`` meets 7.14 ns with +0.290 ns and +0.066 ns, and the power
on the workload is that of ECO 2 (17.09 and 20.65 mW).

* The RTL change and the bench test are patches in ``eco/eco3_core_ready/``, applied
  after ECO 1's. The new run ``apb_reset_in_core_reset`` places one access at edges 3, 4
  and 5 after an APB reset inside a long core reset, with and without a setup phase, and
  checks PSLVERR within four ``pclk`` cycles and every register after the core reset. It
  also carries out accesses at edge 3 after an APB reset alone. It takes the place of
  ``backpressure`` seed 1 in the sign-off's twelve runs, which ``make check-eco-bench``
  runs beside the other seeds, and fails on the RTL without the patch
  (``make selftest-eco-bench``).
* One script, ``eco/eco3_core_ready/edit.tcl``, edits both ECO 2 databases. It moves
  seven pins to other nets: the two flops' reset pins to the nearest net of the core's
  reset tree, the first flop's data to the tie-high of cluster ``c10``, and the two APB
  gates that read the flops to a spare inverter of ``c10``. Nine nets are routed again
  with every other net held.
* Each ECO 3 level has a sign-off configuration with its grade's limits, the crossing of
  the core's reset into the synchronizer with its reason, a ``[frozen]`` table that keeps
  ports, netlist, clock tree, placement, base layers, pins, pin order and outline except
  the five cells whose pins moved, targets of no cell changed and at most ten nets
  rerouted, and three faults of its own.
* ``make check-spare`` takes the cells that a metal fix used from the edit's record, and
  CI runs the ECO 3 bench with its self-test and the early sign-off of both ECO 3 levels.

Release 1.4
-----------

Release 1.4 adds ECO 2 to both ECO 1 levels: spare cells in the base layers, so that a
fault found after the chip's tape-out can be mended in the metal layers alone. 53 clusters
of 37 cells stand on a staggered grid over the core, each with two scan flops, gates,
multiplexers, buffers, two hold delay cells, an antenna diode, tie cells and two clock
buffers. Every input is tied within its cluster, every output is open, and each
cluster's flops are clocked from the free-running tree through a leaf of their own. The
levels are ``vaa_eco2`` and ``vaa140_eco2``. The function, ports, pins, outline, abstract
and supply pins stay those of ECO 1, and the chip takes a new GDS, netlist, SPEF, Liberty
and hand-off SDCs, and the spare list (:doc:`integration`, section ECO 2). ``vaa``,
``vaa140``, ``vaa_eco1`` and ``vaa140_eco1`` stay as release 1.3 made them, and their
routed DEFs rebuild byte for byte.

Release 1.4 is commit ``df90cf2``. ``make signoff SIGNOFF_ARGS=--release`` from a clean
clone of it rebuilt both grades and signed off all six levels, each with SIGNOFF PASS at
the release bars, every figure within the record and every fault caught, followed by
every one of the project's own checks (run ``025``, ``runs/025-release-1.4.rst``). The
routed DEFs of ``vaa``, ``vaa140``, ``vaa_eco1`` and ``vaa140_eco1`` rebuilt byte for byte
as release 1.3's, and those of the ECO 2 levels as those of the record, run ``023``
(``--record`` from a clean clone of commit ``75dc99e``, ``runs/023-record-eco2.rst``).
``vaa_eco2`` meets 8.51 ns with +0.993 ns of setup and +0.118 ns of hold slack,
``vaa140_eco2`` meets 7.14 ns with +0.290 ns and +0.066 ns. The spares add 1.21 mW and
1.51 mW to the power on the workload at the slow corner (17.09 and 20.65 mW). An
earlier release run from commit ``05e5982`` lost ``vaa140``'s fault check to a full disk
(``runs/024-release-1.4-attempt.rst``).

* One script, ``eco/eco2_spare_cells/edit.tcl``, inserts the spares into both ECO 1
  databases. Cells take fill sites first and a decap cell only where a cluster needs its
  room, never abut a decap cell, and keep off the Metal1 and Metal2 of clock and port
  nets. No cell of release 1.3 moves, is removed or resized.
* The tie nets and spare clock nets are routed with every other net held. Each tree net
  that a spare clock buffer joins keeps its wiring and gains a branch from its driver,
  routed in a round of its own.
* Each ECO 2 level has a sign-off configuration with its grade's limits, a ``[frozen]``
  table that keeps ports, netlist, clock tree, placement, pins, pin order and outline
  except ``spare*``, targets for the cells added and the nets rerouted, and two faults of
  its own.
* ``make check-spare`` holds each ECO 2 layout to the plan of its spares, and its
  self-test fails on an open input, a flop on an SRAM branch and a cluster short of a
  kind. The clock-tree check leaves the spare flops out of the insertion and the skew,
  and the floorplan check leaves them out of the scan coverage and shows them apart from
  the utilization bound.
* ``make signoff`` signs off the six levels, the ECO 2 levels in a third round, and CI
  runs the early sign-off of every ECO level on its synthesized netlist.

Release 1.3
-----------

Release 1.3 adds ECO 1 to both grades. A new register, USER_CTRL (0x00C), holds
OVERRUN_FLAG. With it set, every beat of a snapshot carries the snapshot's overrun flag
on ``snap_tuser[7]`` in place of tag bit 7, so the DSP can drop an overrun snapshot as it
arrives. The change is made as a functional ECO on the routed databases of release 1.2,
as the levels ``vaa_eco1`` and ``vaa140_eco1``. The chip keeps the abstract, pin file,
outline and supply pins, and takes new Liberty, SDCs, netlist, SPEF and GDS
(:doc:`integration`, section ECO 1). ``vaa`` and ``vaa140`` stay as release 1.2 made
them, and their routed DEFs rebuild byte for byte.

Release 1.3 is commit ``dac9a16``. It was signed off by ``make signoff
SIGNOFF_ARGS=--release`` from a clean clone of that commit, with an empty build folder
and only the installed tools, which rebuilt both grades and signed off all four levels
two at a time. All four ended with SIGNOFF PASS, nothing open and every figure within
the record, and every one of the project's own checks passed for each (run ``021``,
``runs/021-release-1.3.rst``). The record of the ECO levels was written by run ``020``
with ``--record``, from a clean clone of commit ``82e7c67``, and the grades keep the
record of run ``017``. ``vaa_eco1`` meets 8.51 ns with +0.974 ns of setup and +0.120 ns
of hold slack, ``vaa140_eco1`` meets 7.14 ns with +0.274 ns and +0.074 ns.

* The RTL, model and testbench changes are patches in ``eco/eco1_overrun_flag/``, which
  make applies to a copy in the level's build folder. The bench adds three runs with the
  flag set (overruns provoked, writes while snapshots are in flight or beats are refused,
  each reset alone, CTRL written as a whole word, random backpressure), and its cases are
  those that the patched model makes (``make check-eco-cases``).
* One edit script, ``eco/eco1_overrun_flag/edit.tcl``, changes both grades' routed
  databases. It places 24 cells on ``vaa`` and 22 on ``vaa140`` on fill and decap sites,
  and moves, removes or resizes no cell. The two new flops take a free ``clk_core`` leaf
  and join a ``clk_core`` chain. The changed nets are routed with every other net's wiring
  held, and 93 and 83 nets came out with changed wiring.
* Each ECO level has a sign-off configuration with its grade's limits, a ``[frozen]``
  table that holds ports, pins, pin order, outline and placement to the grade's routed
  DEF, targets for cells added, moved, removed and resized and for nets rerouted, set from
  a trial route, and two faults of its own.
* ``snap_tuser[7]`` loses 0.275 ns of setup slack on ``vaa`` and 0.333 ns on ``vaa140`` at
  the slow corner and keeps +2.041 and +0.672 ns. The block's worst setup and hold slack
  did not fall on either grade.
* ``make signoff`` builds and signs off the four levels, two at a time, since four
  sign-offs side by side need more than the machine's 47 GB. An ECO level's own checks
  also prove its routed netlist equal to the patched RTL.
* The clock-tree check's bound of 0.5 ns over a macro's designed clock offset now rests
  on the measured input setup and read hold of the grade (:doc:`grade_vaa140`, section
  Bank clock offset).

Release 1.2
-----------

Release 1.2 adds a second speed grade. ``vaa140`` is the same block with ``clk_core``
at 140 MHz, built from the same RTL and scripts, and a drop-in replacement for ``vaa``:
the same ports, pin file, outline, supply pins and abstract geometry, the same SRAMs,
APB clock, scan shift and port budgets. ``vaa`` keeps the layout of releases 1.0 and
1.1, byte for byte.

Release 1.2 is commit ``3b85cf3``. It was signed off by ``make signoff
SIGNOFF_ARGS=--release`` from a clean clone of that commit, with an empty build folder
and only the installed tools, which built and signed off both grades side by side. Both
ended with SIGNOFF PASS, 32 checks passed and nothing open, twelve of twelve faults
caught and every figure within the record, and every one of the project's own checks
passed for both (run ``018``, ``runs/018-release-1.2.rst``). The figures that the release
compares against were written by run ``017`` with ``--record``, from a clean clone of
commit ``0104686``, and two configuration fixes of the grade's faults followed it
(``runs/017-record-both-grades.rst``). ``vaa140`` meets 7.14 ns with +0.267 ns of setup
and +0.074 ns of hold slack, draws 19.12 mW at the slow corner and drops 1.44 mV.

* ``make signoff`` builds and signs off both grades side by side from a clean checkout,
  each with its own build folder, sign-off configuration and own checks. What differs
  between the grades stands in ``flow/levels/``: the build folder, the constraints, the
  slew and wire plan, the SRAMs' designed early clock, the repair's area setting, the
  models' guard band and the thread count.
* The grade's constraints derive every figure from its period: crossing bounds of one
  core period, the reset wire bound of half of it, scan ports at a quarter, setup
  uncertainty of 3%, transitions of 7% and unbuffered wires of 400 um. The plan in
  ``doc/grade_vaa140.rst`` derives them, and the clock tree's bars, the ECO margin, the
  synchronizers' MTBF and power, drop and strap currents, again.
* The four cube banks are clocked 0.6 ns or more before their read registers, and the
  two matrix SRAMs 0.4 ns or more, each from a buffer of its own at a tree net found by
  query. The clock-tree check states those offsets apart from skew.
* Synthesis at 7.14 ns builds the lanes' accumulators and products for speed, so every
  path group that release 1.1 left under +1.4 ns meets 7.14 ns without an RTL change.
* ``make fill-timing`` measures the metal fill's effect on timing with the fill as
  grounded wiring, and ``check-fill-timing`` holds every slack positive with it. It
  replaces the earlier estimate, and on the first grade layout it found the staging
  write data 2 ps short, which the released layout no longer is.
* ``make check-drop-in`` holds the grade's abstract and pin file to ``vaa``'s. The
  grade's views are in ``views/vaa140/``, held by ``[[rebuilt]]``, and the integration
  notes say what the chip changes when it takes the grade.
* CI runs the grade's bench, placement, equivalence, early sign-off and placement checks
  besides ``vaa``'s, in about 12 minutes in all.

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
