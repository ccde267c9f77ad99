Flow and sign-off correlation, slew plan and ECO stage
======================================================

The release layout (run 009) read +0.339 ns of setup slack in the sign-off and about
+0.9 ns in the flow's own extraction, so every decision of the flow rested on the
optimistic figure. We compared the two endpoint by endpoint with
``flow/correlate.tcl``, which loads the routed database at one corner and reads the
slack of the worst 200 endpoints under each parasitics source in turn.

Causes
------

Three things kept the flow's figures apart from the sign-off's, each found in the
files rather than by trying settings.

* The kit's wire model file, sourced at every stage, writes its cut resistances into
  the database's technology, and the final stage extracted in that same session. Every
  via was counted at a tenth of the technology LEF's 20 ohm. On the worst path this was
  worth 0.14 ns.
* The sign-off's SPEF files carry a capacitance unit of 1.12 pF at the slow corner,
  1.0 at the typical and 0.88 at the fast one, so every wire capacitance is scaled per
  corner. On the worst path of run 009 each net read 1.10 to 1.12 times the flow's
  value (``net8355``: 0.297 against 0.269 pF), which was the other 0.48 ns.
* The estimates at placement and global route took the kit's wire model, whose Metal5
  capacitance (0.086 fF/um) is half of what the extraction gives on this block, while
  Metal5 carries a third of the signal wire. Fitting the sign-off's SPEF against the
  routed lengths per layer gave 0.44 ohm/um on Metal2 to Metal5, 20 ohm a cut, 0.09 cuts
  per um of wire and 0.15 to 0.17 fF/um on nets that stay on one layer.

Fixes
-----

``flow/extract.tcl`` now extracts in a session of its own from the DEF, so every
layer and cut keeps the technology LEF's resistance, and writes one SPEF file per
corner with the sign-off's capacitance scale. ``flow/wire_model.tcl`` replaces the
kit's wire model with the fitted values, scaled per corner. The routed database goes
through a new ECO stage (``flow/eco.tcl``) before the final one.

Before and after
----------------

Most optimistic and most pessimistic difference of the flow's slack from the
sign-off's over the worst 200 endpoints (ns). The release layout is that of commit
b183352 with the sign-off's parasitics of run 009. Runs A and B are new layouts,
compared with the parasitics of their own quick sign-off runs.

.. list-table::
   :header-rows: 1

   * - layout, parasitics
     - setup, slow
     - hold, fast
   * - release layout, flow extraction as it was
     - +0.755 / -0.047
     - +0.061 / -0.017
   * - release layout, placement estimate as it was
     - +1.563 / -0.219
     - +0.077 / -0.019
   * - release layout, global-route estimate as it was
     - +2.140 / -0.108
     - +0.074 / -0.011
   * - release layout, extraction from the DEF, scaled 1.12
     - +0.024 / -0.118
     - not compared at 0.88
   * - run A (f6d7429), routed extraction
     - +0.003 / -0.101
     - scaled 1.12, not compared
   * - run A, placement estimate
     - +1.314 / -0.148
     - not compared
   * - run A, global-route estimate
     - +0.563 / -0.176
     - not compared
   * - run B (aace137), routed extraction
     - +0.005 / -0.004
     - +0.003 / -0.002
   * - run B, placement estimate
     - +0.033 / -0.044
     - +0.059 / -0.009
   * - run B, global-route estimate
     - +0.095 / -0.011
     - +0.031 / -0.013

In run A only the staging write data were outside 0.1 ns (7 endpoints at placement,
4 at global route, up to +1.31 ns). Their first multiplexer gates were placed at
x = 1,466 to 1,689 um, between the east banks' read registers, and the path ran from
the select register at x = 794 um east to them, then 1.4 mm back west to the staging
register at x = 326 um. Neither estimate foresees those detours. In run B the
placement saw the corrected wire model, the path shortened, and every one of the 200
endpoints lies within 0.1 ns at every stage. We did not compare per-net parasitics
beyond the worst path of run 009.

Slew and long-wire plan
-----------------------

Signal transitions are now held to 0.6 ns and unbuffered wires to 500 um (derived in
the floorplan document). Run A showed the effect on the old worst path: 27 cells now,
every slew under 0.35 ns, and +0.525 ns in the sign-off against +0.339 before.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - flow setup / hold (ns)
     - sign-off setup / hold (ns)
     - area (um2)
   * - 009 release
     - b183352
     - +0.95 / +0.06
     - +0.339 / +0.064
     - 1,403,290
   * - A
     - f6d7429
     - +0.52 / +0.13
     - +0.525 / +0.092
     - 1,433,808
   * - B
     - aace137
     - +0.97 / +0.12
     - +0.971 / +0.119
     - 1,442,596

The quick sign-off runs checked parasitics, slack, electrical and clocks only
(``signoff-quick-3.txt``).

Worst paths of run B by unit
----------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - slack (ns)
     - what limits it
   * - banks 1, 2, 0, 3
     - +0.97 to +1.08
     - the SRAM's read access (6.75 ns of the 8.51 ns period at the slow corner with
       the derate), and the read register's clock 0.12 ns ahead of the macro's
   * - lanes 3, 2, 1, 0
     - +1.07 to +1.18
     - the 37-bit accumulate after the registered product
   * - rotator
     - +1.25
     - the phasor multiply
   * - coefficient store
     - +1.62
     - the matrix SRAM's read access
   * - staging
     - +1.63
     - the 1.4 mm from the east banks' read registers to the staging SRAM in the
       west column, now in 500 um stages
   * - snapshot port
     - +1.85
     - the 3.4 ns output budget

All 20 worst endpoints of ``clk_core`` are the read registers of bank 1. Every unit
closes with more than 0.9 ns, so no pipeline stage and no move of the staging SRAM or
the gather is called for.

ECO stage
---------

In run B the routed block had a worst hold slack of +0.032 ns at the fast corner, so
the ECO stage repaired it: 1,573 nets were routed again with no router violation, and
the final hold slack is +0.12 ns. Fed its own output as a routed database, the stage
read +0.973 ns setup and +0.124 ns hold with no slew miss, wrote "nothing violates",
and its DEF was byte for byte the one it read.
