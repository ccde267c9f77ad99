ECO 2 trials: spare cells on both ECO 1 levels
=============================================

ECO 2 adds 53 clusters of spare cells to the routed databases of ``vaa_eco1`` and
``vaa140_eco1`` (doc/floorplan.rst, Spare cells). This record covers the trial insertions
and routes in the working build, from the first edit to commit ``b64ad79``, and the two
trial sign-offs. Each problem below was found on a trial layout, and each fix went into
``eco/eco2_spare_cells/edit.tcl`` or the ECO route before the next one. The first trial
route set the targets of both levels (``signoff/*_eco2.toml``) before any sign-off: no
cell moved, removed or resized, at most 1,440 and 1,400 nets rerouted (1,313 and 1,276
routed, with a tenth over that).

Clusters split across a macro
-----------------------------

On the first edit three clusters in the west bank channel spanned 460 to 770 um
(``c39``, ``c46``, ``c47``), and the spare check's reach failed on 493 cells in the
north-west corner. Rows are cut under the macros, so one height holds several row
segments, and the script kept only the last segment of each height. A cluster in the
channel then took its window from the spine's segment. The rows now keep every segment,
and a window is clipped to each.

Clocks of the spare flops
-------------------------

The plan gave each spare flop the nearest leaf of the free-running tree that drives flops
alone and keeps fewer than eight sinks. On ``vaa_eco1`` only 106 such leaves exist, 67
of them with eight sinks already, and they hold 59 free places for 106 flops. The nearest
free leaf stood 500 to 2,700 um from most clusters. Each cluster now gets a leaf of its
own, through a clock buffer that joins a tree net above the leaves.

The first such trial connected the buffer inside the cluster and routed every changed net
whole, the tree nets included. 110 clock nets were routed again, those that gained a
buffer and those whose Metal1 or Metal2 lay over a new pin. The rerouted nets took up to 77 fF more
(``clknet_leaf_17_clk_core``, 0.174 to 0.250 pF) and moved their subtrees by up to
90 ps. The flow's timing of ``vaa_eco2`` fell from +0.98/+0.12 ns (setup, fast hold) to
+0.82/+0.03 ns, and with the scan enable left free a shift path into
``g_bank[0].u_bank.read_data[33]`` came to 0.00 ns. The fixes:

* no spare cell stands under the Metal1 or Metal2 of a clock net, with a micron to
  spare, so no clock net is opened over a new pin;
* the tree net keeps its wiring and gains a branch from its driver to the clock buffer,
  which stands beside the driver, and the branch is routed in a round of its own
  (``flow/eco_route.py``, STUBS.txt).

After them no clock net was routed again, and the flow's timing came back to
+0.98/+0.10 ns on ``vaa_eco2`` and +0.29/+0.07 ns on ``vaa140_eco2``.

The branches
------------

Four problems of the branch route, in order:

* ``DRT-0073``: no access point on ``clkbuf_7_3_0_clk_core/X`` (``sg13g2_buf_2``), whose
  only one held the net's own via. The held wiring over the driver's pin was hidden from
  the branch's round, so the branch could use that point.
* With the branches routed together with the other nets, those nets did not see the
  hidden wiring either: nine nets of ``vaa140_eco2`` touched another net's metal and the
  extraction stopped (``RCX-0577``). The branches moved to a round of their own after the
  other nets, in which every other net is held, and the first round keeps Metal2 free
  over the new clock buffers' inputs, which the branches need.
* The first sign-off of ``vaa_eco2`` failed ``parasitics``: ``clknet_7_7__f_clk_core``
  had two pieces in the extraction. The branch's first wire started on a point that only
  a later wire of the branch reached, and the reader of the DEF does not join wires that
  meet that way. The splice now orders a branch's wires so that each starts on metal
  already drawn (the net's or the branch's own, or the driver's pin), and drops vias that
  the net already has in the same place. The parasitics check then passed.
* The second sign-off failed DRC with eight Metal2 notches (M2.b) at four branches, where
  a branch ran over the hidden wiring of its own net with a 5 nm offset. The branch now
  sees all of the held wiring, keeps another net's spacing from it and takes an access
  point of its own on the driver's pin. To leave it one, only tree nets driven by a
  buffer of strength 4 or more are joined. The router then reports the shared pin as a
  violation between a net and its own branch (53 on ``vaa_eco2``, 44 on
  ``vaa140_eco2``), which the route script counts apart.

Other checks
------------

* The sign-off's ``clocks`` check failed on four spare flops: a transition of 278 ps at
  ``spare_c08_flop_1/CLK`` at the typical corner, against 150 ps, at the end of a 474 um
  leaf driven by one ``sg13g2_buf_4``. Each cluster now has two clock buffers, the second
  in the cluster (37 cells a cluster, 1,961 in all), and the check passed.
* The clock-tree check measured a skew of 0.990 ns on ``vaa_eco2``, because spare flops
  under higher tree nets arrive up to 0.8 ns before the others. No path reaches a spare
  flop, and the fix that uses one is timed with the spare list's insertion delays, so the
  check leaves spare flops out of the skew, as it does the macros with a designed offset,
  and prints their range.
* The floorplan check's scan coverage failed on the 106 spare flops, which the plan keeps
  off the chains. It now leaves them out and fails if one is on a chain.
* ``vaa140_eco2``'s abstract changed the antenna figures of ``cw_addr[9]``, whose net lay
  over a new pin and was routed again. Spare cells now keep off the Metal1 and Metal2 of
  the ports' nets too, and both ECO 2 abstracts equal their ECO 1 levels' byte for byte.

Trial sign-offs
---------------

Both trial sign-offs ran in the working build, between the fixes above. The first, at
the normal bars, was stopped after the parasitics, clocks and design failures; the
design failure came from a build that lacked the patched sources. The second, at the
release bars for speed, passed every check of ``vaa_eco2`` but DRC, among them frozen
(8 of 8), slack, clocks, parasitics, LVS and power. The layouts of both levels changed
after it, so the record run (``runs/023``) is the sign-off of the final layouts.
