Rebuild after the output stage change
=====================================

The output stage's RTL changed (its last flags are now reset), and the build reran
every stage from synthesis, as the content keys asked. Synthesis gave 35,633 cells,
173 more than the netlist that set the outline, with the same 4,422 flops. The outline
stays as it was, so utilization rose slightly.

This time global routing ended with no overflow at all. Detailed routing again ended
with no violations and no antenna violation. The worst setup path has moved into the
lanes, from ``product_first`` through the select and the 37-bit accumulator adder to
``sum_re[36]``. The quick sign-off run on this layout agrees with the flow's own
extraction to within 2 ps.

::

    setup/func/slow_1p08V_125C: pass, 0.61185 ns (at least 0), u_pipe.g_lane[3].u_lane.product_first$_DFF_PP0_/Q to u_pipe.g_lane[3].u_lane.sum_re[36]$_DFF_P_/D
    hold/func/fast_1p32V_m40C: pass, 0.054355 ns (at least 0), cw_data[49] to u_writer.data_q[49]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - figure
     - first routed layout
     - after the rebuild
   * - cells at synthesis
     - 35,460
     - 35,633
   * - clk_core WNS at placement (ns)
     - +0.85
     - +0.63
   * - overflow after global route repair (tracks)
     - 1
     - 0
   * - router violations
     - 0
     - 0
   * - setup slack, flow extraction (ns)
     - +0.87
     - +0.61
   * - setup slack, sign-off (ns)
     - +0.274
     - +0.612
   * - hold slack, sign-off (ns)
     - +0.061
     - +0.054
   * - design area (um2)
     - 1,403,265
     - 1,401,541

The first layout's worst sign-off path, into the staging write register, read 0.6 ns
worse at sign-off than in the flow, because it carried slews of over 1 ns across
1.5 mm of wire. On the new layout that path is no longer the worst, and the two
timers agree.
