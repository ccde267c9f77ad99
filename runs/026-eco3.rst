ECO 3 on both ECO 2 levels
==========================

ECO 3 clears the core-ready synchronizer in ``pclk`` with the core's synchronized reset in
place of the APB reset, so that an APB access at edge 3 or 4 after an APB reset, with the
core still in reset, ends with PSLVERR at once (doc/interface.rst, Resets). Its RTL and
testbench changes are the patches in ``eco/eco3_core_ready/``, and
``eco/eco3_core_ready/edit.tcl`` makes the change on the routed database of each ECO 2
level in the metal layers alone, as ``vaa_eco3`` and ``vaa140_eco3``. This record covers
the bench test, the trial edit and route in the working build, the equivalence that
stayed undecided and its fix, and the first whole sign-off of both levels with
``--record`` from a clean clone.

The bench test
--------------

``apb_reset_in_core_reset`` is a directed run of the ECO testbench, written from the
interface specification. Inside a core reset of 2,000 ``clk_core`` cycles it releases an
APB reset of four ``pclk`` edges and places one access with its access phase first
sampled at edge 3, 4 or 5, with and without a setup phase, as a read of PHASE_SCALE, a
read of STATUS or a write of PHASE_SCALE: 18 rounds. Each must end with PSLVERR and
``prdata`` 0 within four ``pclk`` cycles, and after the core reset PHASE_SCALE, CTRL,
STATUS and USER_CTRL must hold their reset values, so a write that reached the core would
show. Four accesses at edge 3 after an APB reset alone must end OKAY within 16 cycles,
and the write must read back.

.. list-table::
   :header-rows: 1

   * - RTL
     - 8.51 ns
     - 7.14 ns
   * - release 1.4 (ECO 1's patch only)
     - FAIL: read 0x008 at edge 3, without setup: no answer within 4 pclk cycles
     - FAIL, the same
   * - with ECO 3's patch
     - pass, 0.41 s; PSLVERR one cycle after the access phase
     - pass, 0.41 s

On the release RTL the bench stops at the first round. Run one at a time from a copy of
the bench, the rounds at edges 3 and 4 failed with and without a setup phase, and those at
edge 5 passed, since by then the synchronizer has sampled the core's reset. With the
stalled access let through, the release RTL answered it OKAY after the core reset and
PHASE_SCALE read 0x2C3, the value of the write that should have been refused. On the
patched RTL the twelve runs of the ECO 2 bench passed at both periods, and the new run
passed in the four-state simulator and from random start states (``init1``, ``init2``).
The sign-off holds twelve runs at most, so the new run takes the place of ``backpressure``
seed 1, which ``make check-eco-bench`` now runs beside seed 2.

The edit
--------

.. list-table::
   :header-rows: 1

   * - figure
     - ``vaa_eco3``
     - ``vaa140_eco3``
   * - core reset net joined (its driver's distance for its strength)
     - ``_1366_``, the reset multiplexer's output (10 um)
     - ``net13118``, two inverters below it (20 um)
   * - spare inverter, tie-high
     - ``spare_c10_inv_3`` (33 um), ``spare_c10_tiehi_1`` (55 um)
     - ``spare_c10_inv_2`` (32 um), ``spare_c10_tiehi_1`` (52 um)
   * - pins moved to other nets
     - 7
     - 7
   * - nets routed, of them over a moved pin
     - 8, 2
     - 8, 2
   * - net left without a sink (the old data net of the first flop)
     - ``u_core_ready_sync._04_``
     - ``u_core_ready_sync._03_``
   * - violations of the ECO route on routed nets
     - 0
     - 0
   * - cells added, moved, removed, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - chains
     - 84, 619, 622, 620, 619, 620, 620, 620 (unchanged)
     - unchanged

The first route stopped in the splice: the old data net of the first flop kept its driver
and lost its only sink, and the router gives such a net no wiring. The edit now takes the
wiring off a net that is left without a sink and does not route it. The router also
reported 265 and 697 shorts between held wires of non-default rules and their spacing
blockages, which name no routed net, as in ECO 2.

The new reset path runs from ``u_core_reset.stage2`` through the reset multiplexer to
both flops' reset pins. Under the one-period maximum delay between the clocks its
recovery check has +7.440 ns of slack on ``vaa_eco3`` and +5.858 ns on ``vaa140_eco3``
(flow timing, slow corner). The flow's worst setup and hold slacks did not move from
the ECO 2 levels, except the ``pclk`` setup of ``vaa_eco3`` (+7.850 to +7.830 ns).

Equivalence
-----------

The first quick sign-off (``--only`` the logic checks) passed equiv on ``vaa_eco3`` in
46 s. On ``vaa140_eco3`` the sign-off's equiv and the project's own equivalence were both
still at work after 20 minutes and were stopped, while ``vaa140_eco2``'s own equivalence
passed in 50 s beside them. The netlist for the equivalence was then a new synthesis of
the patched RTL, and that synthesis rebuilt parts of the lane multipliers: ``u_pipe``
holds 32,407 cells in it against 32,065 in the grade's synthesis, whose structure the
routed netlist keeps (32,139 in the ECO 2 level's). Proving two multipliers of different
structure equal is what stalled.

For a metal-only ECO the netlist to compare with is now the ECO 2 level's synthesis with
the same change, made by ``eco/eco3_core_ready/synth_edit.tcl``: the two flops reset by
the core's reset, the first one's data tied high, and their readers behind an inverter.
The checker's hints are that synthesis's stages. The sign-off's equiv then passed in 19 s
on ``vaa140_eco3`` and 42 s on ``vaa_eco3``, and the own equivalence proved the routed
netlist of ``vaa140_eco3`` equal to the patched RTL in about a minute. The sign-off's
``rtl`` still compares the routed netlist with the patched RTL itself.

The fault that takes ECO 3's RTL change out of the copy first did so with ``patch -R``
and a shell redirect, which the sign-off's fault runner does not promise to run. It is
now ``tests/faults/core_ready_from_apb_reset.py``, which puts the release's synchronizer
back and stops if it is not there. ``--only faults`` on ``vaa_eco3`` in the working build
then caught all three faults of the level in 118 s. Two starts of the record run were
stopped during their rebuild, one for each of these two changes.

Record
------

``make -k -j2 signoff-vaa_eco3 signoff-vaa140_eco3 SIGNOFF_ARGS=--record`` ran from a
clean clone of commit ``1827388``, with an empty build folder, an empty home folder and
the installed tools only. Each level rebuilt its start from scratch (the grade, its ECO 1
and ECO 2 levels, then ECO 3), ran the whole sign-off at the normal bars, power and drop
at the typical and fast corners, and every one of its own checks. Both ended with SIGNOFF
PASS, 32 checks passed, and every own check passed; ``make`` exited with 0 after 53
minutes. The run wrote the ECO 3 rows of ``runs/signoff.csv``. The excerpt is
``signoff-eco3-record-026.txt``::

    PASS  equiv        6 of 6 items passed, 129 s
    PASS  crossings    9 of 9 items passed, 106 s
    PASS  frozen       9 of 9 items passed, 222 s
    PASS  goals        8 of 8 items passed, 0 s
            pass nets_rerouted: 9 (at most 10)
    PASS  faults       3 of 3 items passed, 107 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vaa_eco3: 32 passed; not applicable: levels, record
    SIGNOFF PASS vaa140_eco3: 32 passed; not applicable: levels, record

On the way each level rebuilt the routed DEFs of release 1.4 byte for byte (MD5
``b232067f…`` ``vaa``, ``d6ca736f…`` ``vaa140``, ``de02aabe…`` ``vaa_eco1``,
``661650f6…`` ``vaa140_eco1``, ``0f7401ba…`` ``vaa_eco2``, ``8b1b0a41…``
``vaa140_eco2``). The ECO 3 DEFs equal those of the working build (``cd53edc8…`` and
``cb6dc1a1…``), and the committed views equal the built ones.

.. list-table::
   :header-rows: 1

   * - figure (ECO 2, run 023 → ECO 3, run 026)
     - ``vaa_eco2`` → ``vaa_eco3``
     - ``vaa140_eco2`` → ``vaa140_eco3``
   * - setup, slow corner (ns)
     - +0.993 → +0.993
     - +0.290 → +0.290
   * - hold, fast corner (ns)
     - +0.118 → +0.118
     - +0.066 → +0.066
   * - ``clk_core`` insertion / skew without spare flops and designed macros, slow
       (ns, clock-tree check)
     - 1.687 / 0.175 → 1.687 / 0.175
     - 1.779 / 0.328 → 1.779 / 0.328
   * - mean ``pclk`` arrival at the port registers, slow (ns, hand-off SDC)
     - 0.848 → 0.849
     - 0.823 → 0.823
   * - power on the workload, slow (mW)
     - 17.09 → 17.09
     - 20.65 → 20.65
   * - static IR drop, slow (mV)
     - 0.61 → 0.61
     - 1.17 → 1.17
   * - nets rerouted (frozen check), target
     - 9, at most 10
     - 9, at most 10
   * - cells of the equivalence's netlist (sign-off ``size``)
     - 35,790 → 35,792
     - 35,976 → 35,978

The crossing check listed ``u_core_reset.stage2`` among the ``other`` crossings that it
takes on their reasons. The fault check caught all three faults of each level: the
release's synchronizer by the bench (``apb_reset_in_core_reset``, no answer at edge 3),
the ECO 2 database by equiv (48 registers' next states differ), and the moved cell by
frozen. The mutant survivors are those of the ECO 2 levels (31 and 104).

Not run here: the six levels of release 1.4 were rebuilt but not signed off again, and
their record stands from runs ``017``, ``020`` and ``023``. The release bars come in the
release run.
