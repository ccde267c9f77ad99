Record of the ECO 2 levels
==========================

``make -k -j2 signoff-vaa_eco2 signoff-vaa140_eco2 SIGNOFF_ARGS=--record`` ran from a
clean clone of commit ``75dc99e``, with an empty build folder, an empty home folder and
the installed tools only. Each level rebuilt its start from scratch (the grade, then its
ECO 1 level, then the spares), then ran the whole sign-off at the normal bars, the kit's
extra DRC rules included, power and drop at the typical and fast corners, and every one
of its own checks. Both ended with SIGNOFF PASS, 32 checks passed, and every own check
passed; ``make`` exited with 0. The run took 1 h 45 min. It wrote the ECO 2 rows of
``runs/signoff.csv``, against which later runs are compared. The excerpt is
``signoff-eco2-record-023.txt``::

    PASS  frozen       8 of 8 items passed, 382 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3736 s
    PASS  faults       3 of 3 items passed, 206 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vaa_eco2: 32 passed; not applicable: levels, record
    SIGNOFF PASS vaa140_eco2: 32 passed; not applicable: levels, record

A first attempt from a clean clone of ``e96254f`` stopped before any sign-off: in a clean
build ``make`` had no rule for the edit's spare list, which the views need. Commit
``75dc99e`` makes the list depend on the edit's database.

Layouts
-------

On the way to its start each level rebuilt the routed DEFs of release 1.3 byte for byte
(MD5 ``b232067f…`` ``vaa``, ``d6ca736f…`` ``vaa140``, ``de02aabe…`` ``vaa_eco1``,
``661650f6…`` ``vaa140_eco1``). The ECO 2 DEFs equal those of the working build
(``0f7401ba…`` and ``8b1b0a41…``), and the committed views equal the built ones
(``rebuilt`` 9 of 9).

.. list-table::
   :header-rows: 1

   * - figure
     - ``vaa_eco2``
     - ``vaa140_eco2``
   * - clusters, cells added (check counts, without diodes)
     - 53, 1,961 (1,908)
     - 53, 1,961 (1,908)
   * - decap cells taken out, and their share of the block's decap area
     - 1,155 (14,669 um2, 2.57% of 569,974)
     - 1,185 (15,050 um2, 2.68% of 560,690)
   * - fill cells taken out, placed again, decap made again
     - 2,319, 1,170, 0
     - 2,309, 1,079, 0
   * - nets changed by the edit (ties, spare clock nets)
     - 530
     - 530
   * - nets routed in the first round, of them over new pins
     - 1,345, 815
     - 1,306, 776
   * - branches of tree nets (second round)
     - 38
     - 33
   * - violations on routed nets
     - 0
     - 0
   * - nets rerouted (frozen check), target
     - 1,329, at most 1,440
     - 1,285, at most 1,400
   * - spare check: span, reach
     - 39.4 um, 222 um
     - 39.8 um, 237 um

No freed gap was an 8-site fill cell with fill on both sides, so no decap was made again;
the decap lost stands against the block's whole decap area above. The nets routed again
over new pins are signal nets only: no clock net and no port's net lay under a new pin.
The router also reports the spacing blockages over held wires of non-default rules (255
and 662 in the first round) and the shared pin of each net with its own branch (53 and
44), which the splice makes one net; the sign-off's DRC found the layouts clean.

Timing, clocks and power
------------------------

.. list-table::
   :header-rows: 1

   * - figure (release 1.3, run 021 → run 023)
     - ``vaa_eco1`` → ``vaa_eco2``
     - ``vaa140_eco1`` → ``vaa140_eco2``
   * - setup, slow corner (ns)
     - +0.974 → +0.993
     - +0.274 → +0.290
   * - hold, fast corner (ns)
     - +0.120 → +0.118
     - +0.074 → +0.066
   * - hold, slow corner (ns)
     - +0.375 → +0.362
     - +0.286 → +0.263
   * - ``clk_core`` insertion / skew without spare flops and designed macros, slow
       (ns, clock-tree check)
     - 1.660 / 0.170 → 1.687 / 0.175
     - 1.770 / 0.327 → 1.779 / 0.328
   * - spare flops' ``clk_core`` arrival, slow (ns)
     - 0.90 to 2.34
     - 1.03 to 2.24
   * - mean ``clk_core`` arrival at the port registers, slow (ns, sign-off)
     - 1.624 → 1.638
     - 1.642 → 1.651
   * - skew at the port registers (ns, sign-off)
     - 0.082 → 0.089
     - 0.205 → 0.201
   * - power on the workload, slow (mW)
     - 15.87 → 17.09
     - 19.14 → 20.65
   * - clock tree power (mW)
     - 3.57 → 4.34
     - 4.24 → 5.23
   * - static IR drop, slow (mV)
     - 0.59 → 0.61
     - 1.44 → 1.17
   * - utilization of the core (sign-off)
     - 58.4% → 59.4%
     - 59.3% → 60.3%

The clock-tree figures of run 021 are those of its own checks; the others are the
sign-off's. The power grows by 7.7% and 7.9%: the spare flops' clock pins and their clock
buffers toggle with the clock. The sign-off's own skew figure counts the spare flops and
reads 1.44 and 1.21 ns; its clock checks, slews included, passed.

Own checks
----------

Every own check of each level passed: floorplan (spares shown apart from the 60% bound:
59.3% without them on ``vaa140_eco2``, and none on a chain), reset fan-in and ready
fan-out on both netlists, scan shift through every chain, the four-state reset, clock
tree, grid current, supply at every corner, TopMetal2, the view checks with the read-back
and the drop-in against ``vaa``, fill timing, the spare check and every self-test, the
equivalence of the routed netlist with ECO 1's patched RTL (EQUIVALENT, and the grade's
netlist NOT-EQUIVALENT as it should), the committed cases and the six bench runs beyond
the twelve. The spare check's self-test failed as it should on an open input, on a flop
moved to an SRAM's clock net (``macro_clock_1017186`` on ``vaa140_eco2``, the staging
SRAM's leaf on ``vaa_eco2``) and on a cluster short of an XOR2.

Not run here: the four levels of release 1.3 were rebuilt but not signed off again (their
record stands from runs ``017`` and ``020``); the release run of 1.4 from its release
commit follows.
