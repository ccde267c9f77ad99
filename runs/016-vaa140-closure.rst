vaa140: first layouts at 140 MHz
================================

The grade was laid out from the shared RTL with its own constraints
(``constraints/vaa140_*.sdc``) and settings (``flow/levels/vaa140.tcl``), and each layout
was timed by the sign-off with ``--only slack,electrical,clocks``. Two layouts decided
something. Layout A is commit a1ecd5d, with the cube banks hung straight on a higher
tree net. Layout B is commit 9460742, with a buffer of their own at the split, the
matrix SRAMs early too, and a repair that may spend more area. Both rebuild exactly
from their commits (layout A was built twice, the second time after a comment change,
with the same timing).

Known misses before the first layout
------------------------------------

Release 1.1's sign-off listed twelve path groups under +1.4 ns (the 140 MHz grade,
Known misses at 7.14 ns), from the bank read at +0.974 ns to the lanes' multiply at
+1.305 ns. At 7.14 ns each loses 1.329 ns, so all twelve were expected to fail, the
bank read by 0.355 ns, the lanes' accumulate by up to 0.259 ns and the rotator by up to
0.120 ns.

Synthesis for 7.14 ns took care of most of them. Its operator report shows the lanes'
37-bit accumulators built for speed, where at 8.51 ns they were built small (a ripple
of ``a21o`` cells that took 6.4 ns in release 1.1), and the same for the complex
products. The first placed timing by unit (ideal clocks, layout A) was::

    clk_core worst   -0.270 ns  total negative    -65.930 ns
        g_bank[0].u_bank           -0.270  g_bank[0].u_bank.read_data[14]$_DFF_P_/D
        u_pipe.g_lane[0].u_lane     0.020  u_pipe.g_lane[0].u_lane.product_im[32]$_DFF_P_/D
        u_pipe.g_lane[2].u_lane    -0.110  u_pipe.g_lane[2].u_lane.product_re[28]$_DFF_P_/D
        u_pipe.u_coef_store         0.110  u_pipe.u_coef_store.read_word[1][53]$_DFF_P_/D
        u_pipe.u_rotator           -0.030  u_pipe.u_rotator.product_q[32]$_DFF_P_/D
        u_staging                   0.100  u_staging.wdata_q[8]$_DFF_P_/D

Only the banks were far off, as planned, and ``synthesize -effort high`` kept the default
build (it rated its own 5.9% worse), so no RTL change was needed.

Layout A
--------

The tree stage moved each bank's clock pin onto the lowest tree net that arrived 0.6 ns
before the bank's read registers. The first try gave bank 3 only 0.537 ns, because the
macro's wire and load came on top of the net's arrival, so the stage now moves the pin
up until the offset holds (commit a1ecd5d). The sign-off then read::

    PASS  slack        36 of 36 items passed
    worst max 0.196552   (slow, u_gather.read3_word[1] -> u_staging.wdata_q[40])
    worst min 0.135472   (fast)

Every known miss had turned positive (the accumulate +0.232 ns, the rotator +0.716 ns,
the bank read +0.236 ns). The worst path was the staging write data, which runs 1.4 mm
from the gather to the staging SRAM's write register through ``sg13g2_buf_1`` and
``sg13g2_inv_1`` repeaters at 0.35 to 0.46 ns a stage. The ECO stage had tried to bring
it to its 0.25 ns margin and stopped, because the repair weighs the area it adds against
the slack it gains and judged more area not worth it.

Those wires cross open areas, where the metal fill adds most capacitance, and the
sign-off never sees the fill. ``make fill-timing`` was written to measure it: it adds
the fill of the filled GDS to a copy of the DEF as grounded wiring, extracts both and
times both. On layout A the worst setup slack fell from +0.156 to -0.002 ns with the
fill (the flow's extraction), and other bits of the same bus lost up to 0.264 ns.
Layout A would have passed the sign-off and failed on silicon with fill, so it was not
taken.

A try between the two layouts raised the banks' offset to 0.8 ns with the pin hung
straight on the tree. Bank 0 then sat on a trunk net, and its long wire raised the other
banks' read registers from 1.80 to 2.35 ns at the tree stage, over the grade's 2.14 ns
insertion bar. It was judged there and not routed.

Layout B
--------

Three changes went in. Each early macro now gets a ``sg13g2_buf_16`` of its own, placed
at the driver of the split net, so its wire loads only that buffer. The matrix SRAMs,
whose read stood at +0.255 ns, get 0.4 ns, since their inputs had +3.3 ns. And the
repair may spend more area for each percent of the period (``repair_area_per_period``),
since the block has room: the free core area is larger than the cells' own. The offsets as the tree stage
built them, and as the clock-tree check measures them on the routed tree::

    macro                                   designed   tree stage   routed   split
    g_bank[0].u_bank.u_sram.u_macro            0.600        0.774    1.058   clknet_1_0_0_clk_core
    g_bank[1].u_bank.u_sram.u_macro            0.600        0.611    0.812   clknet_2_0__f_clk_core
    g_bank[2].u_bank.u_sram.u_macro            0.600        0.713    0.745   clknet_2_2__f_clk_core
    g_bank[3].u_bank.u_sram.u_macro            0.600        0.738    0.747   clknet_2_2__f_clk_core
    u_pipe.u_coef_store.g_sram[0]...u_macro    0.400        0.514    0.486   clknet_leaf_14_clk_core
    u_pipe.u_coef_store.g_sram[1]...u_macro    0.400        0.505    0.486   clknet_leaf_14_clk_core

The tree keeps 1.77 ns of insertion (bar 2.142 ns) and 0.327 ns of skew without the six
early macros (bar 0.357 ns). Each bank around its offset, from the sign-off
(``flow/macro_clock_table.py``, ns)::

    bank       read setup  input setup    input hold     read hold
               slow        slow    fast   slow   fast    slow   fast
    g_bank[0]  +0.580      +4.143  +5.690 +0.851 +0.440  +5.103 +1.710
    g_bank[1]  +0.267      +4.433  +5.889 +0.674 +0.318  +5.369 +1.864
    g_bank[2]  +0.380      +3.888  +5.731 +0.479 +0.208  +5.480 +1.955
    g_bank[3]  +0.389      +4.031  +5.780 +0.528 +0.227  +5.472 +1.953

The same figures for release 1.1, with no offset, were +0.974 to +1.078 ns for the read,
+5.8 to +6.6 ns for the inputs and +2.2 ns for the read registers' hold at the fast
corner. The sign-off read::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=7.14 setup_slack_ns=0.26667 hold_slack_ns=0.074067

With the fill the worst setup slack is +0.265 ns (bank 1's read, which the fill hardly
touches), and the staging write data stands at +0.656 ns at the sign-off.

.. list-table::
   :header-rows: 1

   * - group, slow corner
     - release 1.1 at 8.51 ns
     - expected at 7.14 ns
     - layout A
     - layout B
   * - bank read
     - +0.974
     - -0.355
     - +0.236
     - +0.267
   * - lane accumulate
     - +1.070
     - -0.259
     - +0.232
     - +0.728
   * - lane multiply
     - +1.085
     - -0.244
     - +0.467
     - +0.693
   * - rotator multiply
     - +1.209
     - -0.120
     - +0.716
     - +0.630
   * - staging write data
     - +1.512
     - +0.183
     - +0.197
     - +0.656
   * - matrix read
     - +1.591
     - +0.262
     - +0.255
     - +0.707
   * - worst with fill (flow)
     - +0.910
     -
     - -0.002
     - +0.265
   * - hold, fast
     - +0.119
     -
     - +0.135
     - +0.074

Not run here: the whole sign-off (DRC, LVS, power, IR and the rest), which the record
run of both levels does.
