Design review
=============

The plan was reviewed before design work by reading it against the
hand-off sheet and working concrete cases through it. Each finding below
was shown with a failing case. The plan was changed as stated, and the last
column names the test or run that shows the fix holds. Bench runs are
named by their ``+test=`` plusarg (``tb/vaa_tb.sv``). A second round of
cases came from a later reading of the plan (L1 to L3). The plan of the
140 MHz grade was read in the same way before its first layout (G1 to G3),
the plan of ECO 1 before its first edit of a routed database (E1 to E5),
the plan of the spare cells of ECO 2 before their first insertion
(S1 to S5), and ECO 4 after its first edit and before its first sign-off
(C1 to C3). For ECO 2 the reading worked through the insertion into both
grades' ECO 1 databases and its sign-off, and through later metal-only
fixes that use the spares: a register's reset value from 0 to 1, a gate on
a south-edge output, one register bit far from the west edge, and a fix in
the APB logic.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A receiver that raises TREADY only after it sees TVALID. A stall
       taken from the registered TREADY alone holds the array from reset
       on, so no beat is ever made and the block deadlocks. Random 50%
       TREADY halves the throughput.
     - serious
     - Port flops capture ``refused = tvalid & !tready`` and
       ``taken = tvalid & tready``. The stall is the registered refused,
       and the presented beat is selected by the registered taken.
     - ``backpressure`` run (TVALID-waiting receiver, random TREADY,
       bit-exact); output-stage protocol model
   * - R2
     - 24 detections a half at L = 2 use 3,072 of each 4,096 cycles, so
       only about 1,000 held cycles a half can be sustained. A half
       written in one 1,024-cycle burst leaves time for about 8.
     - serious
     - The specification states the sustained budget, that the average
       rate holds over every half, and the shortest half tolerated.
     - ``workload`` run, ``FIGURE drained_per_half``
   * - R3
     - Choosing L by cell count alone picks L = 1 if L = 2 synthesizes
       above about 34,500 cells, and L = 1 misses throughput.
     - serious
     - ``LANES`` is 2 or 4 only, whichever synthesizes nearer 31,000.
     - first synthesis count in runs/; ``FIGURE snapshot_interval_cycles``
   * - R4
     - Broadcast fan-out, Booth multiplier, complex add and 37-bit
       accumulate take 8.70 ns with setup and uncertainty, against
       8.51 ns.
     - serious
     - The lane registers its operands and the 33-bit complex product
       before the accumulator.
     - placed timing at the slow corner, lane paths in runs/
   * - R5
     - ``rst_core_n`` falls 0.5 ns after an edge during a write burst. The
       address flops clear inside the SRAM's address hold window while
       the write enable is still high, and a word lands on a wrong row.
     - serious
     - The domain is reset through a synchronizer that asserts on clock
       edges. Only the port handshake flops clear asynchronously.
     - structural check of the SRAM pins' fan-in; ``core_reset`` run
   * - R6
     - The core acknowledges an APB read and then resets, clearing the
       held data, so APB completes with a reset value. Or ``presetn``
       falls while a write request is in the core's synchronizer and the
       core writes cleared fields.
     - serious
     - A reset clears only request and acknowledge levels, never the
       guarded fields, and a raised request may finish.
     - ``core_reset`` and ``apb_reset`` runs (reset in mid read and mid
       write)
   * - R7
     - Words and APB setup phases in the first cycles after a reset are
       lost, and a slave that starts only on a setup phase never answers.
       A combinational APB response has no time in 20 ns.
     - serious
     - The end of reset is edge 3. The slave answers from flops and also
       starts on ``psel & penable`` with no response pending.
     - ``core_reset`` and ``apb_reset`` runs (access in the first cycle)
   * - R8
     - Software clears RUN after beat 3 and writes a coefficient, so the
       rest of the snapshot uses a mixed matrix.
     - serious
     - Coefficient access needs RUN = 0 and IDLE = 1 (see L2).
     - ``coef`` run
   * - R9
     - A detection read in a half's idle gap is flagged although its data
       is good, and one held past a full rewrite goes out unflagged.
     - minor
     - Completion by word count and a generation stamp per detection.
     - ``overrun`` run
   * - R10
     - A core reset after beat 3 leaves the receiver with a packet
       without TLAST.
     - minor
     - The receiver is reset with ``rst_core_n`` (integration notes).
     - ``core_reset`` run
   * - R11
     - A gather write fixed two cycles ahead meets a pipeline read moved
       by a stall.
     - minor
     - Gather writes win the staging port. Pipeline reads follow valid
       flags.
     - ``backpressure`` run; gather protocol model
   * - R12
     - Phase 0 needs cos = 1.0, which a Q1.15 table cannot give.
     - minor
     - Quarter-turn phases bypass the multiplier as exact rotations.
     - ``phases`` run; model self-test
   * - R13
     - A nine-bit TUSER shifts every later pin against the receiver's
       placed pins.
     - minor
     - TUSER is the 8-bit tag. Overrun is reported over APB.
     - pin-order check of the floorplan
   * - R14
     - The 64x64 macro's ``VDDARRAY!`` pins span only its top 19 um, so
       a coarse Metal5 pitch misses them, and ``^VDD$`` matches neither
       ``VDD!`` nor ``VDDARRAY!``.
     - minor
     - A macro grid per macro type and orientation, connect rules for the
       ``!`` names.
     - grid check on the placed database; sign-off grid and LVS
   * - R15
     - Scan ports in ``shift`` and reset ports in every mode have no
       delays, so endpoints are unconstrained.
     - minor
     - 10 ns scan port delays in ``shift``; resets bounded by
       ``set_max_delay``.
     - early sign-off in both modes in CI
   * - R16
     - The bank read leaves 1.17 ns, and an address flop beside its SRAM
       misses the slow-corner hold by about 0.6 ns.
     - minor
     - Figures corrected, two delay cells budgeted per locally driven SRAM
       input.
     - routed hold at both corners
   * - R17
     - Matrix SRAM 1 on the south edge covers the pin band east of
       x = 1,385 um.
     - minor
     - It sits about 120 um above the edge with the output stage below.
     - floorplan check of pin sides and keep-outs
   * - R18
     - About 1,300 tied SRAM pins, hold cells and lane registers were not
       counted.
     - minor
     - Added to the estimate.
     - first synthesis count by unit in runs/
   * - L1
     - A core reset ends after word 500 of a half. A count that only
       restarts at a complete half stays misaligned on every later pass,
       so every detection of that half is flagged.
     - serious
     - A new pass starts whenever the writer enters a half from the other
       one, so the count recovers at the next entry.
     - ``overrun`` run (reset in mid-half, then full passes)
   * - L2
     - With RUN = 1 and nothing pending, IDLE is 1 and coefficient writes
       are accepted. A detection then arrives and its snapshot uses a mix
       of old and new coefficients.
     - serious
     - Coefficient access needs RUN = 0 and IDLE = 1. IDLE is low from a
       snapshot's first staging read until its last beat is taken.
     - ``coef`` run (RUN = 1 with IDLE = 1 is refused)
   * - L3
     - A detection waits at the port while its half is rewritten. Stamped
       on acceptance, it carries the new generation and is read while the
       half is complete, so the stale snapshot goes out unflagged.
     - serious
     - The stamp is taken in the first cycle the detection is offered.
     - ``overrun`` run (detection held at the port through a rewrite)
   * - G1
     - The bank clock offset was sized as the read's shortfall at
       7.14 ns (0.35 ns), on a branch of its own and without OCV on that
       branch. With 1.0 ns of the macro's own tree below the split, 5% OCV
       leaves the read 0.95 x 0.35 - 0.10 x 1.0 = 0.23 ns, so it still
       misses by about 0.12 ns, and the bank inputs' setup and the read
       registers' hold lose 1.05 x 0.35 + 0.10 = 0.47 ns.
     - serious
     - The offset is sized from derated arrivals, per macro. Each bank is
       fed by a buffer of its own from the lowest tree net that gives
       0.6 ns, so the macro's own branch is one buffer and its wire, and
       the read gains about 0.53 ns (The 140 MHz grade, Bank clock
       offset).
     - bank read and bank input paths at the slow corner and the read
       registers' hold at both corners, per macro, before and after the
       tree (run 016); the clock-tree check measures each offset
   * - G2
     - Every full-cycle path loses 1.329 ns at 7.14 ns. The lane
       accumulate groups (+1.070 to +1.144 ns in run 015) come to -0.26
       to -0.19 ns and the rotator's phasor multiply (+1.209 to
       +1.278 ns) to -0.12 to -0.05 ns. The plan called them possible
       misses, with no fix in order, and the accumulate is a loop that no
       clock offset helps.
     - serious
     - They are listed as known misses before the first layout, with the
       fix in order: synthesis at 7.14 ns, placement, the ECO stage, and
       only as a last resort carry-save accumulation with the final add in
       the rounding stage, in the shared RTL with ``vaa`` signed off again.
     - the grade's first placed timing by unit (run 016), where synthesis
       at 7.14 ns left every group but the bank read within 0.11 ns of
       zero, and the routed sign-off, where all are positive; no RTL
       change was needed
   * - G3
     - Power, drop and strap currents rise by 140 / 117.5 = 1.19 on the
       same workload and were not among the figures derived again. At the
       slow corner 15.85 mW becomes about 18.9 mW, and at the fast corner
       the worst chip strap goes from 4.16 to about 4.95 mA and the worst
       grid segment from 9.5% to about 11.3% of its DC limit.
     - minor
     - The planned figures are derived in the grade's plan (The 140 MHz
       grade, Power, drop and strap currents), and the measured ones come
       from the grade's sign-off.
     - the grade's sign-off power and IR at the slow corner and its supply
       check (run 017)
   * - E1
     - In the output band most leaf buffers sit below a slot clock gate,
       whose enable is a beat pushed into that slot. A copy flop clocked
       there sees an edge only while the block is busy, when its input
       equals its output, so after a write of 1 the copy stays 0 and
       ``snap_tuser[7]`` keeps tag bit 7. A free leaf with eight sinks
       already breaks the fanout limit of 8 on clocks.
     - serious
     - Each new flop is clocked from a leaf of the ungated ``clk_core``
       tree (``clknet_leaf_*_clk_core``) that drives fewer than eight
       sinks, found by query in the edit script.
     - equivalence of each ECO netlist with the patched RTL (clocks and
       next state), the ECO bench on the gate netlists (sign-off
       ``gatesim``), the sign-off's fanout check, and the three flag runs,
       each of which fails on RTL whose copy is clocked only while a beat
       is pushed
   * - E2
     - About 60 nets change, but a detailed route on the routed block also
       rips up nearby nets and clock trunks, so a rerouted-nets target
       set from the changed nets fails, and a moved ``clk_core`` trunk
       shifts the mean port-register arrival that the hand-off SDC counts
       from.
     - serious
     - Every other net is held as special wiring while the changed nets
       are routed, and only nets whose Metal1 or Metal2 lies over a new
       cell are routed with them. The targets come from the trial ECO
       route (24 cells and 93 nets on ``vaa``, 23 and 89 on ``vaa140``),
       and the views are written again from the ECO's database.
     - the ECO levels' frozen check against their targets, and their
       sign-off timing and view checks
   * - E3
     - The flow places each decap cell between fill cells, since a decap
       cell next to some logic cells breaks M1.b. Taking out the fill
       next to a decap cell for a new gate leaves the decap against logic.
     - minor
     - A new cell takes the sites of fill and decap cells, and a decap
       cell that would touch it goes too. The gaps take plain fill after
       the route, and the run record lists every cell taken out.
     - the ECO levels' DRC with no waiver
   * - E4
     - The frozen check counts only cells with signal pins, so taking out
       fill or decap cells is no change, and an exception that names them
       fails as matching no change.
     - minor
     - The frozen table of each ECO level has no exception. Fill and decap
       cells taken out are listed in the run record.
     - the ECO levels' frozen check
   * - E5
     - With CTRL = 3 (RUN and the flag), a release 1.2 driver writes
       CTRL = 0 to load coefficients and CTRL = 1 to restart. The flag is
       then 0, and overrun snapshots leave with bit 7 low.
     - minor
     - The flag is a register of its own, USER_CTRL at 0x00C.
     - the second part of the ``overrun_flag`` run (CTRL written as a
       whole word, RUN 0 then 1, with the flag set)
   * - S1
     - Cluster 7's flop joins a clock leaf with five sinks. The leaf keeps
       the name that the tree gave it, so ``spare*`` does not match it,
       and the frozen netlist and clock-tree keeps report it as changed at
       every cluster.
     - serious
     - Each cluster's flops hang on a leaf of their own, driven by a
       ``spare_`` clock buffer that joins a tree net. The frozen check
       files the new pin of that tree net under the spare cell, so
       ``except = ["spare*"]`` alone passes, and the spare list names the
       net that each clock buffer joins.
     - the frozen check of both ECO 2 levels (run 023), and the spare list
   * - S2
     - In ``vaa140`` the buffer of a bank's early branch drives one SRAM
       clock pin, so it is the nearest leaf with room for the channel's
       cluster. The bank read keeps about 20 ps over its offset, and 10 to
       20 fF of spare pins and stub take it. A fix that used such a flop
       would also be clocked about 0.5 ns early.
     - serious
     - A spare clock buffer joins only a tree net above the leaves whose
       sinks are clock buffers or clock gates, none of them an early
       branch or an SRAM, and which reaches the port through buffers
       alone. The spare list gives each flop's insertion delay.
     - the spare check (it fails on a flop moved to an SRAM branch), the
       clock-tree check with its offsets, and the sign-off's timing of
       ``vaa140_eco2``
   * - S3
     - In the rotator the free sites are short runs of fill that end at
       decap cells. A spare NAND2 on the fill site next to a decap cell
       abuts it, and the kit's DRC fails, with no waiver on IHP. Decap made
       again after the route can meet the spares the same way.
     - serious
     - A spare never abuts a decap cell: one that it would touch goes too.
       Decap is made again only in an 8-site fill cell with fill on both
       sides, as in the route stage.
     - the DRC of both ECO 2 levels, and the run record's count of decap
       taken out
   * - S4
     - A cluster of 27 cells with seven or more tie cells covers about
       400 um2, which a 20 um square cannot hold at the block's density.
       About 40 clusters come to 2 to 3% of the standard-cell area, not 1
       to 2%, and a square grid at 200 um leaves the centre of each square
       200 um from every cluster.
     - serious
     - A staggered grid (rows 150 um apart, points 300 um apart, offset by
       half a step), cells within 40 um, and the share from the counted
       cells: 53 clusters of 455.4 um2, 3.5% of ``vaa_eco1``'s logic area.
       The reach is 150 um over the open rows and 240 um at most.
     - the spare check's counts, span and reach
   * - S5
     - A fix adds a register bit that gates the staging SRAM's write
       enable. The SRAM's input hold needs up to about 1 ns of padding, and
       a cluster's two buffers and spare inverters cannot give it and
       still leave the fix's own gates.
     - minor
     - Two delay cells of the kind that hold repair uses in every cluster.
     - the spare check's counts per kind
   * - C1
     - ECO 4, an APB reset released 2 ns before ``pclk`` edge 1 while
       ``rst_core_n`` fell 5 ns before edge 1, and a write at edge 3 with no
       setup phase. The core's synchronized reset falls after edge 1, so the
       synchronizer still shows the core ready at edge 3. The write is handed
       to a core in reset, ends after 131 ``pclk`` edges and lands after the
       core reset. In a zero-delay sweep of the core reset's fall, 34 of 151
       placements at 8.51 ns did so, with leads up to 13.5 ns.
     - serious
     - None in the synchronizer. Any view sampled at ``pclk`` edges lags the
       core's reset by up to two edges, and a clear by that reset brings back
       the fault of ECO 3. The interface gives the rule (refused when the
       core's synchronized reset asserted at the second edge before the access
       phase), and the integration notes ask a system to leave the block alone
       for two ``clk_core`` and two ``pclk`` cycles after asserting
       ``rst_core_n``.
     - reset sweep, second scenario (the APB reset's release against the
       core reset's fall, accesses at edges 3 to 5)
   * - C2
     - ECO 4, a core reset alone and an access whose access phase comes at
       one of the two ``pclk`` edges after the core's synchronized reset
       asserts. It is handed to the core and waits for the end of the core
       reset, although the logic behind the port is in reset.
     - minor
     - Accepted, as in the levels before ECO 3. Each access still ends exactly
       once, and the interface states the window.
     - reset sweep, first scenario (carried out exactly once for E - ``t``
       below 40 ns)
   * - C3
     - ECO 4, both resets pulsed in test mode with the clocks stopped, then a
       read at the first ``pclk`` edge. The core-ready synchronizer has no
       reset, so ``pready`` and ``pslverr`` are unknown.
     - minor
     - The interface asks for two ``pclk`` edges after a reset in test mode
       before an APB access.
     - not tested; stated in the interface, Scan
