The 140 MHz grade
=================

``vaa140`` is the ``vaa`` block with ``clk_core`` at 140 MHz (7.14 ns) instead of
117.5 MHz (8.51 ns). It is built from the same RTL and the same flow, and the chip can
use it in place of ``vaa`` without any other change. The function, ports, pin file,
outline (die 2,230.08 x 1,118.88 um), supply pins, abstract and the seven SRAMs are those
of release 1.1. ``make LEVEL=vaa140`` builds the grade into ``build/vaa140``, and what it
changes is held in ``flow/levels/vaa140.tcl``, ``flow/levels/vaa140.mk`` and
``constraints/vaa140_*.sdc``. This document derives each of those figures from the
period.

Every full-cycle path of ``clk_core`` loses the 1.37 ns of the period less the 0.041 ns
that the 3% uncertainty gives back, (8.51 - 7.14) - (0.2553 - 0.2142) = 1.329 ns. The release's sign-off timing therefore
tells us, before the first layout, which paths the grade will miss (Known misses below).

What changes and what stays
---------------------------

.. list-table::
   :header-rows: 1

   * - item
     - ``vaa``
     - ``vaa140``
   * - ``clk_core`` period
     - 8.51 ns (117.5 MHz)
     - 7.14 ns (140 MHz)
   * - ``clk_core`` setup uncertainty, 3% of the period
     - 0.2553 ns
     - 0.2142 ns
   * - crossing bound, one core period
     - 8.51 ns
     - 7.14 ns
   * - reset wire bound
     - 4 ns
     - 3.57 ns
   * - scan ports of chains 1 to 7 in ``func``
     - 2.13 ns
     - 1.785 ns
   * - signal transition
     - 0.6 ns
     - 0.5 ns
   * - unbuffered wire
     - 500 um
     - 400 um
   * - ``clk_core`` insertion and skew bars
     - 2.55 ns, 0.43 ns
     - 2.14 ns, 0.36 ns
   * - clock of the four bank SRAMs
     - with their read registers
     - 0.6 ns early
   * - ECO setup margin
     - 0.25 ns
     - 0.25 ns
   * - hold uncertainty, OCV
     - 0.05 ns, 5%
     - 0.05 ns, 5%
   * - ``pclk``, scan shift
     - 20 ns, 40 ns
     - 20 ns, 40 ns
   * - port budgets
     - as the specification
     - as the specification
   * - throughput, capacity
     - 64 cycles a snapshot, 24 drained a half
     - 64 cycles a snapshot, 24 drained a half

The port budgets stay in ns (``cw_*`` 3.4 ns, ``det_*`` and ``snap_tready`` 3.8 ns,
the snapshot outputs 3.4 ns, APB 10 ns), so the time inside the block for a port path
shrinks by the full 1.37 ns. Throughput and capacity are counted in ``clk_core`` cycles
and the bench checks them at the grade's period.

Constraints from the period
---------------------------

Every crossing between ``pclk`` and ``clk_core`` is bounded by one core period in both
directions, now 7.14 ns. The held fields are used at least two cycles of the reading
clock after they change (14.28 ns on the core side, 40 ns on the APB side), so the bound
keeps them well ahead of the level that guards them.

The reset wires are bounded at half a core period, 7.14 / 2 = 3.57 ns. ``vaa`` keeps its
4 ns, which is just under half of 8.51 ns (4.26 ns). In release 1.1 the wires take
0.95 ns (``rst_core_n``) and 0.87 ns (``presetn``) at the slow corner, so the tighter
bound asks nothing new of the layout.

In ``func`` the scan ports of the ``clk_core`` chains have input and output delays of a
quarter period, 7.14 / 4 = 1.785 ns (8.51 / 4 = 2.13 ns in ``vaa``). Chain 0 keeps 5 ns,
a quarter of ``pclk``, and in ``shift`` every port keeps 10 ns, a quarter of 40 ns.

Slews and long wires
--------------------

We keep the rule of the floorplan and power plan (Slews and long wires) and hold signal
transitions to 7% of the period, 0.07 x 7.14 = 0.50 ns. In the kit's slow Liberty,
``sg13g2_buf_1`` reaches 0.418 ns at 64.8 fF and 0.687 ns at 108 fF, which is the same
6.2 ns per pF. At 0.5 ns it therefore drives 64.8 + (0.5 - 0.418) / 6.2 = 78 fF. Three
loads of about 2.6 fF leave 70 fF for the wire, and at 0.16 fF per um that is 440 um.

We round down to 400 um (64 fF). The extraction does not see the fill, which adds 9% to
the wire capacitance over the block and more on long nets across open areas (ECO margin
below), and the tenth that the rounding keeps in hand covers most of that. The 1.4 mm staging write data route now gets
at least three repeaters instead of two. The wire's own delay over 400 um (176 ohm, 64 fF)
is about 6 ps, so both bounds still come from the drivers.

Clock trees
-----------

The ``clk_core`` bars scale with the period. Insertion must stay within
0.30 x 7.14 = 2.14 ns and skew within 0.05 x 7.14 = 0.36 ns. The ``pclk`` bars stay at
6 ns and 1 ns. The tree of release 1.1 measured 1.66 ns and 0.17 ns, inside both.

The four bank SRAMs are clocked early by design (Bank clock offset below). Their clock
pins are therefore not part of the skew, which is measured over the other sinks. Each
bank's latency is stated apart, as an offset against the mean arrival at its read
registers. An early pin lies below the mean latency, so it cannot raise the insertion
delay.

Bank clock offset
-----------------

The bank read is the tightest path through a macro. At the slow corner it has this
budget at 7.14 ns, before any wire or clock skew:

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - period
     - 7.14
   * - setup uncertainty
     - -0.21
   * - 512x64 clock to output, with the 5% derate
     - -6.77
   * - scan-flop setup
     - -0.33
   * - left for the wire and the clock skew
     - -0.17

In release 1.1 the bank read stands at +0.974 ns, which gives -0.355 ns at 7.14 ns, so
the read needs about 0.35 ns. No placement gives that back, because the read registers
already sit at the macro's pins.

We take it from the clock. Each bank's clock pin hangs on a net of the tree that arrives
``d`` before its read registers' mean arrival. Below the split the macro's branch has its
own delay ``D`` and the registers' branch ``D + d``, while the common path above the
split cancels out. With 5% OCV the read launches on the late macro clock (1.05 ``D``) and
is captured on the early register clock (0.95 (``D + d``)), so it gains
0.95 ``d`` - 0.10 ``D``. The bank's input paths (its input registers to the macro) and
the read registers' hold see the opposite pair of arrivals and lose 1.05 ``d`` + 0.10 ``D``.

``D`` counts against us on both sides, so the split is made low in the tree.
``flow/cts.tcl`` takes each listed macro off the branch that the tree builder gave it and
feeds it from a ``sg13g2_buf_16`` of its own, placed at the driver of the lowest tree
net that still gives the offset. The macro's long wire then loads only that buffer, and
the other sinks keep their arrivals. Hanging the pin straight on the tree net would make
``D`` the wire alone, but on a trunk net that wire made every register below it later
(the grade's layout record in ``runs/``, 016). With the buffer ``D`` is 0.3 to 0.45 ns,
which costs 0.03 to 0.05 ns of the gain. The stage tries one tree net after another and
stops at the first that gives the offset with the macro's own wire and load, so the
built offset lies up to one tree stage (about 0.2 ns) over the designed one.

The offsets are in ``flow/levels/vaa140.tcl``, by instance:

.. list-table::
   :header-rows: 1

   * - macro
     - read at 7.14 ns, no offset
     - inputs' setup at 7.14 ns
     - designed offset
   * - cube banks (``g_bank[*]``)
     - -0.355 ns
     - +4.4 ns or more
     - 0.6 ns
   * - matrix SRAMs (``u_pipe.u_coef_store``)
     - +0.255 ns
     - +3.3 ns
     - 0.4 ns
   * - staging SRAM
     - +0.71 ns
     - +4.6 ns
     - none

With ``d`` = 0.6 ns the bank read gains about 0.95 x 0.6 - 0.10 x 0.4 = 0.53 ns and
should stand near +0.18 ns, and the other side loses about 0.67 ns. The matrix SRAMs
need no offset to pass, but their read stood at the fill margin, and 0.4 ns costs their
inputs little. The staging SRAM keeps the common tree. Its read has room, and its tight
side is the write data from the gather 1.4 mm away, which ends at a register beside the
SRAM and which a macro clock cannot help.

The clock-tree check (``checks/clock_tree_check.tcl``) measures each offset on the
routed tree, as the clock arrival at the macro against the mean arrival at its read
registers, and accepts the designed value up to 0.5 ns more: two tree stages and the
routed wires. An offset beyond its design costs the macro's input setup and its read
registers' hold about 1.05 times what it gains. In the table below the least of these
are +3.888 ns (input setup, slow) and +1.657 ns (read hold, fast), so 0.5 ns more still
leaves over 1.1 ns on both. The inputs' hold runs the other way. It gains with the
offset, and hold repair sizes it on the built tree, to +0.074 ns at the fast corner at
least, so the sign-off's timing judges it, not the bound.

Measured offsets
~~~~~~~~~~~~~~~~

On the grade's layout (run 016, layout B, rebuilt by run 017) the tree stage built 0.611
to 0.774 ns for the banks and 0.505 to 0.514 ns for the matrix SRAMs. On the routed tree
the clock-tree check measures 0.745 to 1.058 ns and 0.486 ns. Each SRAM at the sign-off,
in ns, with release 1.1's figures (no offset, 8.51 ns) under each:

.. list-table::
   :header-rows: 1

   * - SRAM
     - offset, routed
     - read setup, slow
     - input setup, slow / fast
     - input hold, slow / fast
     - read hold, slow / fast
   * - ``g_bank[0]``
     - 1.058
     - +0.580 (+1.056)
     - +4.143 / +5.690
     - +0.851 / +0.440
     - +5.103 / +1.710
   * - ``g_bank[1]``
     - 0.812
     - +0.267 (+0.974)
     - +4.433 / +5.889
     - +0.674 / +0.318
     - +5.369 / +1.864
   * - ``g_bank[2]``
     - 0.745
     - +0.380 (+1.058)
     - +3.888 / +5.731
     - +0.479 / +0.208
     - +5.480 / +1.955
   * - ``g_bank[3]``
     - 0.747
     - +0.389 (+1.078)
     - +4.031 / +5.780
     - +0.528 / +0.227
     - +5.472 / +1.953
   * - matrix ``g_sram[0]``
     - 0.486
     - +1.140 (+1.850)
     - +4.522 / +5.981
     - +0.339 / +0.091
     - +4.603 / +1.657
   * - matrix ``g_sram[1]``
     - 0.486
     - +0.707 (+1.591)
     - +4.260 / +5.832
     - +0.285 / +0.074
     - +4.727 / +1.707
   * - staging
     - none
     - +0.839 (+2.197)
     - +5.136 / +6.160
     - +0.308 / +0.100
     - +4.959 / +1.792

``flow/macro_clock_table.py`` writes this table from a sign-off run. Against release 1.1
less the 1.329 ns of the period, the banks' read gained 0.62 to 0.85 ns and the matrix
reads 0.44 to 0.62 ns. The SRAMs' input hold at the fast corner ends near the repair's
0.1 ns margin on every SRAM, early or not, because the hold repair runs after the tree
and adds delay only where the margin is short. The matrix SRAM ``g_sram[1]`` holds the
block's worst hold slack, +0.074 ns.

ECO margin
----------

The ECO stage keeps 0.25 ns of setup margin for the metal fill's capacitance, which the
extraction does not see (Floorplan and power plan, Fill and density). That capacitance
belongs to the wires and the fill rules and not to the clock, so the margin stays
0.25 ns, which at 7.14 ns is 3.5% of the period instead of 2.9%.

We no longer rely on the estimate alone. ``make fill-timing`` adds the fill of the filled
GDS to a copy of the DEF as grounded wiring, extracts it as the flow does and times the
block with and without it, and ``check-fill-timing`` fails on any negative slack with
the fill. Grounded fill is pessimistic, because the real fill floats. The fill adds 9.0%
to the wire capacitance at both grades. On the first grade layout the staging write data
fell by 0.158 ns, to -0.002 ns, and on ``vaa`` the worst slack falls by 0.069 ns. The
grade therefore lets its timing repair spend more area for each percent of the period
(``repair_area_per_period`` in ``flow/levels/vaa140.tcl``), which took the staging write
data to +0.656 ns at the sign-off. On the grade's layout the worst slack with the fill is
+0.265 ns (run 016).

Synchronizers
-------------

The crossing scheme is unchanged. The APB request reaches ``clk_core`` through a
two-flop synchronizer, and the acknowledge and the core's reset state are sampled in
``pclk``, whose period stays 20 ns. Only the synchronizers in ``clk_core`` see the new
period, and of those the request is the one with a data rate worth counting.

We use MTBF = exp(t_r / tau) / (T0 x f_clk x f_data), with t_r the period less the
clock-to-Q and the setup of the scan flop ``sg13g2_sdfrbpq_1``. The kit's slow Liberty
(1.08 V, 125 C) gives, at a clock transition of 0.1 ns and 5 fF on Q (the second flop's
D pin and a short wire), a clock-to-Q of 0.35 ns for the slower (falling) edge and a setup
on D of 0.33 ns. So t_r is 7.14 - 0.35 - 0.33 = 6.46 ns, against 7.83 ns at 8.51 ns.

The kit gives no metastability data, so tau and T0 are assumptions:

* tau = 0.1 ns, one fan-out-of-four delay of the kit at the slow corner
  (``sg13g2_inv_1`` driving four of itself, 0.097 ns in the same Liberty). The time
  constant of a flop's latch is usually quoted below one FO4 delay, so this errs long.
* T0 = 0.5 ns, several times the flop's setup-plus-hold window in the Liberty (about
  0.1 ns).
* f_data = 16.7 MHz. The request rises and falls once for every access, and we take
  accesses back to back, one every six ``pclk`` cycles (2 x 50 / 6 MHz). Software
  accesses are far rarer.

.. list-table::
   :header-rows: 1

   * - ``clk_core``
     - t_r
     - exp(t_r / tau)
     - MTBF
   * - 117.5 MHz (8.51 ns)
     - 7.83 ns
     - 1.0e34
     - 1.0e28 s (3e20 years)
   * - 140 MHz (7.14 ns)
     - 6.46 ns
     - 1.1e28
     - 9.7e21 s (3e14 years)

The ratio is exp(1.37 / 0.1) x 140 / 117.5 = 1.1e6, so the grade's MTBF is about a
millionth of ``vaa``'s and still far beyond any product's life. The exponent makes tau the
figure to watch. The grade stays above 1e9 years for any tau up to 0.124 ns, 1.3 FO4
delays.

Power, drop and strap currents
------------------------------

On the same workload, dynamic power rises with the clock by 140 / 117.5 = 1.19. Leakage
is 0.06 mW at the slow corner and under 0.2 mW at every corner, so we scale the rest and
keep it. Current and drop follow the power at each corner, because the grid is linear.
The release's figures are those of the integration notes (Power) and of the floorplan and
power plan (Supply pins).

.. list-table::
   :header-rows: 1

   * - corner
     - power, release 1.1
     - power, planned
     - current per rail, planned
     - VDD drop, planned
     - VSS drop, planned
   * - slow, 1.08 V, 125 C
     - 15.85 mW
     - 18.9 mW
     - 17.5 mA
     - 0.70 mV (0.064%)
     - 0.56 mV (0.051%)
   * - typical, 1.2 V, 25 C
     - 19.05 mW
     - 22.7 mW
     - 18.9 mA
     - 0.75 mV (0.063%)
     - 0.61 mV (0.051%)
   * - fast, 1.32 V, -40 C
     - 23.51 mW
     - 28.0 mW
     - 21.2 mA
     - 0.81 mV (0.061%)
     - 0.67 mV (0.051%)

At the fast corner the worst chip strap rises from 4.16 mA to about 4.95 mA, the worst
TopMetal1 strap from 0.78 mA to 0.93 mA and one pin area from 0.25 mA to 0.30 mA. The
worst grid segment, a Metal1 rail, goes from 9.5% to about 11.3% of its DC limit. The drop
stays under a fifteenth of the block's 10.8 mV share at the slow corner. A chip strap fed
from both ends drops about 2.0 mV instead of 1.7 mV, which counts in the chip's share.

The grade's sign-off and supply runs measured these figures on its layout (run 017):

.. list-table::
   :header-rows: 1

   * - corner
     - power
     - current per rail
     - VDD drop
     - VSS drop
     - worst chip strap
   * - slow, 1.08 V, 125 C
     - 19.12 mW
     - 17.7 mA
     - 1.440 mV (0.133%)
     - 0.813 mV (0.075%)
     - 3.97 mA
   * - typical, 1.2 V, 25 C
     - 22.99 mW
     - 19.2 mA
     - 1.530 mV (0.127%)
     - 0.882 mV (0.074%)
     - 4.30 mA
   * - fast, 1.32 V, -40 C
     - 28.34 mW
     - 21.5 mA
     - 1.620 mV (0.123%)
     - 0.960 mV (0.073%)
     - 4.77 mA

Power came out 1.21 times the release's at the slow corner, close to the plan, and the
worst grid segment at the fast corner is a Metal1 rail at 12.8% of its DC limit. The drop
is twice the plan. Each early-clocked SRAM is fed by a ``sg13g2_buf_16`` of its own,
placed beside the tree's buffer at its split, and two such pairs draw the largest local
currents of the block: the worst VDD drop lies at bank 1's pair and the worst grid vias at
the pair that feeds banks 0 and 1. The drop is still an eighth of the block's 1% share,
so the buffers stay where they are.

Known misses at 7.14 ns
-----------------------

The table lists every path group below +1.4 ns in the sign-off timing of release 1.1
(run 015, ``func``, slow corner), with its expected slack at 7.14 ns, and the stall and
the broadcast for comparison. Names are relative to ``g_bank[*].u_bank`` for the bank,
``u_pipe.g_lane[*].u_lane`` for the lane and ``u_pipe.u_rotator`` for the rotator.

.. list-table::
   :header-rows: 1

   * - path group
     - endpoints
     - path
     - slack at 8.51 ns
     - expected at 7.14 ns
   * - bank ``u_sram.u_macro`` to ``read_data``
     - 256
     - bank read
     - +0.974
     - -0.355
   * - lane ``product_re`` to ``sum_re``
     - 9
     - lane accumulate
     - +1.070
     - -0.259
   * - lane ``coef_q`` to ``product_re``
     - 18
     - lane multiply
     - +1.085
     - -0.244
   * - lane ``product_first`` to ``sum_im``
     - 14
     - lane accumulate
     - +1.111
     - -0.218
   * - lane ``product_first`` to ``sum_re``
     - 9
     - lane accumulate
     - +1.144
     - -0.185
   * - lane ``coef_i`` to ``product_im``
     - 31
     - lane multiply
     - +1.147
     - -0.182
   * - rotator ``multiply_data`` to ``product_i``
     - 3
     - rotator phasor multiply
     - +1.209
     - -0.120
   * - lane ``sample_i`` to ``product_re``
     - 8
     - lane multiply
     - +1.241
     - -0.088
   * - lane ``sample_i`` to ``product_im``
     - 9
     - lane multiply
     - +1.266
     - -0.063
   * - rotator ``sine`` to ``product_i``
     - 6
     - rotator phasor multiply
     - +1.269
     - -0.060
   * - rotator ``multiply_data`` to ``product_q``
     - 7
     - rotator phasor multiply
     - +1.278
     - -0.051
   * - lane ``sample_q`` to ``product_re``
     - 11
     - lane multiply
     - +1.305
     - -0.024
   * - ``snap_tready`` to the stall registers
     -
     - stall, port
     - +3.06
     - +1.73
   * - stall registers to the pipeline's clock-gate enables
     -
     - stall
     - +4.76
     - +3.43
   * - ``u_pipe.u_sample_buffer.sample`` to lane ``sample_i``, ``sample_q``
     -
     - broadcast
     - +6.17
     - +4.84

The multiply groups run from the lane's operand registers through the Booth multiplier
and the complex add into the 33-bit product register, and the rotator's from its
multiplier and sine registers into the dot products. The accumulate adds the product into the 37-bit
sum. The stall's port path keeps its 3.8 ns budget in ns and loses the same 1.329 ns as
the others. The next groups (the rotator's table lookup, the staging write data and the
matrix read) stand at +1.498 to +1.591 ns and so at +0.17 to +0.26 ns, which is inside
the ECO margin.

The bank read is fixed by the bank clock offset. For the rest we rely, in this order, on
the adder and multiplier structure that synthesis chooses at the tighter clock, on
placement, and then on the ECO stage. Synthesis for 8.51 ns had no reason to pick the
faster structures. The accumulate is a one-register loop fed by the product stage, which
misses too, so no clock offset can lend it time. If it still misses after the ECO stage,
the last resort is carry-save accumulation with the final add moved into the rounding
stage. That change would go into the RTL that both grades share, so the bench and
equivalence must pass on both levels and ``vaa`` must be signed off again.

Synthesis for 7.14 ns did what was hoped. It built the lanes' accumulators and the
complex products for speed, where for 8.51 ns it had built the accumulators as a ripple
of ``a21o`` cells (6.4 ns in release 1.1), and on the first placement every known miss
but the bank read was within 0.11 ns of zero. On the grade's layout the accumulate stands
at +0.728 ns, the lanes' multiply at +0.693 ns and the rotator at +0.630 ns, so the RTL
stays as it is (run 016).
