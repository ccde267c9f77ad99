ECO 4 on both ECO 3 levels
==========================

ECO 3 clears the core-ready synchronizer in ``pclk`` asynchronously with the core's
synchronized reset. That reset comes from ``clk_core`` flops, so ``core_ready`` falls at
any instant within a ``pclk`` cycle. In ``vaa_apb_regs`` it forms both
``start = transfer && core_ready`` and ``refuse = transfer && !core_ready``, which reach
separate ``pclk`` endpoints: the ``request`` flop of the handshake, ``pready`` and
``pslverr``, and the clock gate of the held fields. When the fall lands between the
instants at which they sample it, a request is raised while PSLVERR is returned, or the
clock gate misses the edge and the core carries out the previous access again, whose
reply then ends the bridge's next access. The zero-delay bench of ECO 3 could not see
this, since every flop there samples the fall at the same instant.

ECO 4 makes the synchronizer a plain two-flop synchronizer of the core's synchronized
reset with no reset of its own, so ``core_ready`` changes only after a ``pclk`` edge.
This record covers the new tests, the edit and trial checks in the working build, and the
first whole sign-off of both levels with ``--record`` from a clean clone.

The reset sweep
---------------

``tests/reset_sweep/`` synthesizes the APB side of ``vaa_top`` (both reset synchronizers,
the core-ready synchronizer, ``vaa_apb_regs`` and ``vaa_cdc_handshake``, copied with their
connections from the given ``vaa_top.sv``) onto the kit's cells and simulates it with the
slow corner's cell delays, no wire delay and ideal clocks. A model of the core registers
answers each access one cycle later. Each trial writes and reads PHASE_SCALE, drops
``rst_core_n`` so that the core's synchronized reset falls at ``t``, drives a write of
0x0000DEAD to 0x010 with no setup phase so that its access phase is first sampled at
``pclk`` edge E, releases the core reset about 200 ``pclk`` cycles later and reads 0x020.
The write must end once, refused with nothing carried out or carried out exactly once,
and the read must end once with its own value. E - ``t`` runs from -2 ns to 62 ns in
10 ps steps, 6,401 trials in four slices, in about 4 s.

.. list-table::
   :header-rows: 1

   * - RTL
     - 8.51 ns
     - 7.14 ns
   * - release 1.4 (the grade's)
     - pass, 6,401 trials
     - not run
   * - ECO 3
     - FAIL, 19 of 6,401 (E - ``t`` from 710 to 890 ps)
     - FAIL, 19 of 6,401
   * - ECO 4
     - pass, 6,401 trials
     - pass, 6,401 trials

The window sits near 0.7 ns rather than at 0 because ``core_ready`` falls through the
flops' reset-to-output delay (0.46 ns) and the gates after them. The failures of ECO 3
come in three kinds::

    FAIL  E-t 710 ps: write OKAY; the write ended OKAY, and the core carried out read of 0x008 ...
    FAIL  E-t 770 ps: write open; unknown response (pready x, pslverr x, prdata 00000000) ...
    FAIL  E-t 880 ps: write PSLVERR; access is unknown at a clk_core edge ...

From 710 to 760 ps the request flop took the access and the clock gate of the held
fields did not, so after the core reset the core repeated the earlier read of
PHASE_SCALE, its reply ended the write OKAY and 0xDEAD never landed. From 770 to 890 ps
setup violations on ``request``, the field gate, ``pready`` and ``pslverr`` make the
response unknown, which a real flop resolves to either outcome. On ECO 4 the write ends
OKAY for E - ``t`` below 40.00 ns and with PSLVERR from there on, with no timing-check
violation at all.

A review of ECO 4 by cases (``doc/design_review.rst``, C1 to C3) then showed that an
access at edge 3 after an APB reset released just after the core reset began is handed
to the core, because the synchronizer shows the core's reset two ``pclk`` edges late.
No form sampled at ``pclk`` edges can avoid that lag, so the interface now states the
rule, and a second scenario of the sweep holds the design to it. It releases an APB
reset, lets the core's synchronized reset fall from 42 ns before to 42 ns after edge 1 in
10 ps steps, and places a write at edge 3, 4 or 5. The access must be refused when that
reset was asserted at the second edge before its access phase (with 300 ps either side
of that edge left open), and must end exactly once either way.

.. list-table:: Second scenario on ECO 4, 8,401 trials per edge
   :header-rows: 1

   * - access at
     - refused
     - carried out after the core reset
     - failed
   * - edge 3
     - 4,201 (reset fell at or before edge 1)
     - 4,200
     - 0
   * - edge 4
     - 6,201 (at or before edge 2)
     - 2,200
     - 0
   * - edge 5
     - 8,201 (at or before edge 3)
     - 200
     - 0

ECO 3's RTL fails 19 trials of this scenario too, at edge 3, in the same window of 0.71
to 0.89 ns. A copy whose synchronizer always shows the core ready passes the first
scenario and fails 18,510 trials of the second, so its refusal check is seen to fail.
Both scenarios together take about 15 s in eight slices.

The sweep's limits are listed in its README: a synthesized netlist rather than the routed
block, the slow corner only, no metastability beyond the cycle, the APB reset released
at one phase, and a core model that answers one cycle after it takes an access.

The reset-domain check
----------------------

``checks/reset_domain_check.py`` traces each flop's clock to its port and each source of
its asynchronous reset or set in functional mode, and fails on a ``pclk`` flop cleared
from the core's side or a ``clk_core`` flop cleared from the APB side. It found exactly
the two flops of the core-ready synchronizer in every ECO 3 netlist, and nothing in the
grades', ECO 1's, ECO 2's or ECO 4's::

    FAIL  u_core_ready_sync.stage1$_DFF_PP1_ (pclk) RESET_B from clk_core: u_core_reset.stage2$_DFF_P_ -> _1817_
    FAIL  u_core_ready_sync.stage2$_DFF_PP1_ (pclk) RESET_B from clk_core: u_core_reset.stage2$_DFF_P_ -> _1817_
    reset domain check FAILED: 2 faults in 4530 flops

The edit
--------

``eco/eco4_core_ready_sync/edit.tcl`` reads the two nets of ECO 3 off the flops and swaps
them. The first flop's data pin takes the core's reset net (``_1366_`` on ``vaa_eco4``,
``net13118`` on ``vaa140_eco4``), and both reset pins take ``spare_c10_tiehi_1_out``, which
then ties the cluster's own reset pins and these two. The spare inverter of ECO 3 still
turns the flops' output into the level that the APB slave reads. Three pins move, and the
ECO route draws two nets with every other net held, with no violation on a routed net.
It reports 265 and 697 shorts between held wires and their blockages, as the earlier
ECO routes did, none on a routed net. The scan chains keep their counts (84 flops in
chain 0, 619 to 622 in the others). ``synth_edit.tcl`` makes the same swap on the ECO 3
synthesis for the sign-off's equivalence.

Trial checks in the working build, before the first commit of the levels:

.. list-table::
   :header-rows: 1

   * - check
     - ``vaa_eco4``
     - ``vaa140_eco4``
   * - sign-off ``crossings`` (synchroniser entry in place of ``other``)
     - pass, 9 of 9
     - pass, 9 of 9
   * - sign-off ``equiv``, ``rtl``, ``frozen``
     - pass (69, 401, 117 s)
     - pass (72, 430, 117 s)
   * - nets rerouted, cells added, moved, removed, resized
     - 2, 0, 0, 0, 0
     - 2, 0, 0, 0, 0
   * - sign-off ``bench`` on the patched RTL
     - 16 of 16
     - not run
   * - own equivalence (routed netlist against the patched RTL)
     - no difference, seconds
     - not run

The goal of at most three rerouted nets was set from these two.

The record run
--------------

``make -k -j2 signoff-vaa_eco4 signoff-vaa140_eco4 SIGNOFF_ARGS=--record`` ran from a
clean clone of commit ``e5873c8``, with an empty build folder and an empty home folder.
Each level rebuilt its chain from scratch (the grade, its ECO 1, 2 and 3 levels, then
ECO 4), ran the whole sign-off and then every one of its own checks. The ECO 3 DEFs
rebuilt byte for byte as released (``cd53edc8``, ``cb6dc1a1``), and the ECO 4 DEFs are
``bcc6fc69`` and ``f5b329f2``, the same as in the working build. The run took 94 minutes,
with CI running beside it for 13 of them. The excerpt is ``signoff-eco4-record-028.txt``.

Both levels passed 30 checks and ended with SIGNOFF FAIL on one item::

    ERROR faults       3 of 4 items passed, 200 s
            error core_ready_cleared_by_core_reset: fails = 'crossing' is not a check that can catch a fault; see 'signoff help checks'
    SIGNOFF FAIL vaa_eco4: 30 passed; failed: faults; not applicable: lock, levels, record

The new fault named the check ``crossing`` where the sign-off calls it ``crossings``, and
the configuration check (``signoff validate``) does not read that name. With the name
mended, ``signoff run --only faults`` on ``vaa_eco4`` in the working build caught all
four faults, the new one by the crossing check::

    caught by crossings:unlisted/func: 2 crossings with no [[crossing]] entry: u_core_reset.stage2 (clk_core) to u_core_ready_sync.stage2 (pclk)

The lock was not applicable because the clone stood outside the folder that holds it,
and the release run compares it. Every own check passed on both levels, among them the
reset-domain check on both netlists, the first scenario of the reset sweep (the second
came with a later commit), the own equivalence, the spare check with the cells of ECO 3
and 4 as used, and every self-test.

.. list-table::
   :header-rows: 1

   * - figure
     - ``vaa_eco3`` (run 026)
     - ``vaa_eco4``
     - ``vaa140_eco3`` (run 026)
     - ``vaa140_eco4``
   * - setup slack
     - +0.993 ns
     - +0.993 ns
     - +0.290 ns
     - +0.290 ns
   * - hold slack
     - +0.118 ns
     - +0.118 ns
     - +0.066 ns
     - +0.066 ns
   * - power on the workload
     - 17.09 mW
     - 17.09 mW
     - 20.65 mW
     - 20.65 mW
   * - timed endpoints
     - 19,222
     - 19,221
     - 19,222
     - 19,221
   * - nets rerouted against the start
     - 9
     - 2
     - 9
     - 2

One endpoint fewer is timed, because the two reset pins that ECO 3 timed for recovery
are now tied, and the first flop's data pin is timed in their place. The record rows of
both levels are in ``signoff.csv``.
