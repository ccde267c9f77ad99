ECO 1 on both grades
====================

ECO 1 adds USER_CTRL (0x00C) and sends each snapshot's overrun flag on ``snap_tuser[7]``
(doc/interface.rst). Its RTL, model and testbench changes are the patches in
``eco/eco1_overrun_flag/``, and ``eco/eco1_overrun_flag/edit.tcl`` makes the change on
the routed database of each grade as ``make`` rebuilds it for release 1.2. The levels
are ``vaa_eco1`` and ``vaa140_eco1``. This record covers the trial routes, the fixes
that followed and the first whole sign-off of both levels, run in the working build at
commit ``0a780eb``.

The edit
--------

The script reads the grade's ``final.odb``, finds the registers that the change reads by
name and the nets into ``u_cdc.done_error``, ``u_cdc.done_rdata[0]`` and the port buffer
of ``snap_tuser[7]``, and adds the new cells on sites that fill and decap cells held.
Tag bit 7 is taken at the last net before the port with the port's polarity, behind the
slot multiplexer's buffer and inverter pair. A decap cell that would touch a new cell
goes too (E3). The new flops take a leaf of the ungated ``clk_core`` tree with fewer
than eight sinks, all flops, and join the chain in front of a ``clk_core`` flop (E1).
Then every net whose pins changed loses its wiring, and the route holds every other net
as special wiring (``flow/eco_route.py``, ``flow/eco_route.tcl``), except nets whose
Metal1 or Metal2 lies within half a micron of a new pin.

.. list-table::
   :header-rows: 1

   * - figure
     - ``vaa_eco1``
     - ``vaa140_eco1``
   * - cells added
     - 24 (2 flops, 17 gates, 5 buffers)
     - 22 (2 flops, 17 gates, 3 buffers)
   * - fill and decap cells taken out
     - 92 (39 ``decap_8``, 53 fill)
     - 84 (37 ``decap_8``, 47 fill)
   * - fill cells placed after the route
     - 65
     - 52
   * - nets whose pins changed
     - 62
     - 60
   * - nets routed (with those near new pins)
     - 95, of which 93 came out with other wiring
     - 84, of which 83
   * - violations of the ECO route on routed nets
     - 0
     - 0
   * - chains 2 / 3 after the ECO
     - 622 / 620
     - 621 / 621

``eco_edit.txt`` in each level's flow folder lists every cell added and every fill and
decap cell taken out, with its place. The router also reports shorts between held clock
wires and the spacing blockages that stand over them (245 on ``vaa``), which name no
routed net and which it cannot move.

Trials and fixes
----------------

The first trial route (commit ``1b5ac1c``) gave 24 cells and 93 rerouted nets on ``vaa``
and 23 and 89 on ``vaa140``. The targets in ``signoff/*_eco1.toml`` were set from it
before the first sign-off: no cell moved, removed or resized, at most 26 and 25 cells
added and 100 nets rerouted.

Three problems came up on the way and each was fixed in the script.

* Thirteen slew misses against the plan's 0.6 ns at the first route, on the idle and
  address NOR gates and on a reset net that the new flop had joined 238 um from its
  ``buf_1`` driver. The existing ECO stage then repaired and moved cells, which the
  frozen table forbids. The edit now takes a tap by its driver's distance over its
  strength, follows inverter pairs, and sizes each new cell from its estimated slew (next
  size up, or a buffer beside the largest of its kind). The ECO stage then passed both
  databases through unchanged.
* The frozen check's netlist would not read: each new net had its cell's name. New nets
  now end in ``_out``.
* The clock-tree check failed on ``vaa``: skew 0.500 ns against 0.425. The copy flop had
  taken a free leaf that feeds clock gates, which stands higher in the tree and arrived
  at 1.166 ns against 1.49 to 1.66 ns for the other flops. A flop now takes a leaf whose
  sinks are all flops and stands among them. Skew went back to 0.170 ns.

After these the trial gave 24 cells and 93 nets on ``vaa`` and 22 cells and 83 nets on
``vaa140``, inside the targets, which were left as they were.

Timing
------

In the flow's timing of the routed blocks (ns, slow and fast corners), before the ECO
(release 1.2) and after:

.. list-table::
   :header-rows: 1

   * - endpoint
     - ``vaa`` setup, slow / fast
     - ``vaa_eco1``
     - ``vaa140``
     - ``vaa140_eco1``
   * - ``snap_tuser[7]``
     - +2.316 / +3.862
     - +2.041 / +3.751
     - +1.005 / +2.564
     - +0.672 / +2.425
   * - ``snap_tuser[6]``, a neighbour
     - +1.925 / +3.717
     - +1.890 / +3.703
     - +1.083 / +2.588
     - +0.999 / +2.553
   * - ``u_cdc.done_error``
     - +5.586 / +7.373
     - +5.359 / +7.282
     - +4.331 / +6.059
     - +4.095 / +5.966
   * - ``u_cdc.done_rdata[0]``
     - +4.888 / +7.093
     - +4.606 / +6.987
     - +3.775 / +5.839
     - +3.534 / +5.747
   * - ``u_regs.user_ctrl``, new
     -
     - +5.706 / +7.450
     -
     - +4.367 / +6.071
   * - ``u_regs.overrun_flag``, new
     -
     - +6.166 / +7.447
     -
     - +4.818 / +6.107

Hold at these endpoints stays between +0.29 and +1.38 ns. The sign-off's figures of the
whole block:

.. list-table::
   :header-rows: 1

   * - figure
     - ``vaa``
     - ``vaa_eco1``
     - ``vaa140``
     - ``vaa140_eco1``
   * - setup, func, slow
     - +0.974
     - +0.974
     - +0.267
     - +0.274
   * - hold, func, fast
     - +0.119
     - +0.120
     - +0.074
     - +0.074
   * - setup, shift, slow
     - +2.424
     - +2.294
     - +1.622
     - +1.503
   * - power, slow (mW)
     - 15.854
     - 15.871
     - 19.121
     - 19.137
   * - IR drop (mV)
     - 0.585
     - 0.585
     - 1.437
     - 1.437
   * - clock skew (sign-off)
     - 0.165
     - 0.165
     - 0.330
     - 0.329

Sign-off
--------

``signoff run signoff/vaa_eco1.toml`` and ``signoff/vaa140_eco1.toml`` on the working
build::

    PASS  frozen       5 of 5 items passed, 456 s
    PASS  equiv        6 of 6 items passed, 315 s
    PASS  drc          3 of 3 items passed, 4056 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 278 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vaa_eco1: run once with --record, and commit it
    SIGNOFF FAIL vaa_eco1 (not signed off): 32 passed; failed: record; not applicable: levels
    figures: ... cells_added=24 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=93

    SIGNOFF FAIL vaa140_eco1 (not signed off): 32 passed; failed: record; not applicable: levels
    figures: ... cells_added=22 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=83

Every check passed but ``record``, which needs the rows that a ``--record`` run writes.
Both faults of each level were caught: the grade's routed DEF in place of the ECO's
(``eco_left_out``, caught by ``equiv``) and ``u_regs.run`` moved by one site
(``cell_moved_one_site``, caught by ``frozen``). The sign-off's DRC now runs six more
decks than at release 1.2 and took 68 minutes a level.

The mutant draw left the two survivors that record 008 argues (``u_regs.phase_scale``
never reset, the staging SRAM's enable stuck on). The new registers and the
multiplexer on ``snap_tuser[7]`` gave none.

The whole excerpt is ``signoff-eco1-019.txt``.

Own checks
----------

Every own check of both levels then passed on the same build, with its grade's bars:
floorplan, reset fan-in and ready fan-out (synthesized and routed netlists), the scan
shift through every chain of the routed netlist, the four-state reset on the routed
netlist with the kit's cell models, the clock tree, grid currents, supply at three
corners, TopMetal2, the views at both corners, drop-in against ``vaa``, fill timing and
every self-test::

    SCAN PASS                                     (chains of 84 to 622 flops)
    XPROP PASS                                    (scan_out not checked in a netlist)
    clock clk_core: pass, insertion 1.660 ns (at most 2.553), skew 0.170 ns (at most 0.425)
    VIEW LIBERTY PASS slow: every arc within 0.015 ns of the flat block with the 0.05 ns
        guard band, and at most 0.0 ns optimistic and 0.3 ns pessimistic against sign-off
    DROP-IN PASS: the same outline, pins, supply pins, obstructions and pin file
    FILL TIMING PASS: every group keeps a positive slack with the fill
    Verdict: EQUIVALENT (exit 0) ...                    (make equivalence, each level)
    selftest: the equivalence check failed as it should: ... Verdict: NOT-EQUIVALENT
    ECO cases: the committed cases are those that the patched model makes

``make equivalence`` proved each routed netlist equal to the patched RTL, and the
grade's routed netlist failed against it. The reset simulation leaves ``scan_out`` out
on a netlist, where it ends a chain of flops that no reset clears. The self-test of the
cases check was run on its own afterwards and failed as it should.
