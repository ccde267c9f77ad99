Sign-off from a clean clone
===========================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
``b183352`` with an empty build folder. It synthesized, placed, built the
clock trees, routed and streamed the block in about five minutes, ran the
whole sign-off in 62 minutes (DRC took 51 of them) and then the project's
own checks. The sign-off ended with SIGNOFF PASS, and every own check
passed. The run wrote ``runs/signoff.csv``, which later runs are held to.

The layout came out the same as the one of run ``007``, so the figures
agree with it to the last digit. The excerpt is in ``signoff-release.txt``.

::

    PASS  drc          3 of 3 items passed, 3036 s
    PASS  lvs          11 of 11 items passed, 949 s
    PASS  slack        36 of 36 items passed, 166 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vaa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst (func, slow)
     - +0.339 ns, gather read word to the staging write register
   * - hold slack, worst (fast)
     - +0.064 ns, ``scan_in[1]`` to a writer address flop
   * - setup slack, shift (slow)
     - +2.005 ns
   * - clock skew, latency, slew (sign-off)
     - 0.164 ns, 1.92 ns, 55 ps
   * - port skew
     - 0.092 ns
   * - clock tree, own check (clk_core)
     - insertion 1.86 ns, skew 0.19 ns
   * - cells at synthesis, placed
     - 35,626 and 43,061
   * - utilization
     - 56.9%
   * - power on the workload (typical)
     - 18.8 mW
   * - static IR drop
     - 0.052% (0.63 mV)
   * - worst grid segment current
     - Metal1 at 9.6% of its DC limit
   * - DRC, router violations
     - 0 and 0

What the run did not judge: metal density (no fill is added, and the
density rules are not part of the run), the inside of the kit's SRAMs
(black boxes for LVS, and NW.b1 markers inside them are not counted, see
``006``), crossings in ``shift`` mode, and power with glitches. Static IR
drop and the grid currents are computed with the TopMetal1 straps fed as
pins over their whole length, which a chip grid that touches them only at
sparse TopMetal2 crossings would not give. The ``rtl`` check rests 304 of
15,345 compare points (lane products) on 20,000 random cycles, as it notes.
