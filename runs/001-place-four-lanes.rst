Placement with four lanes
=========================

With ``LANES = 4`` synthesis gives 35,460 cells (4,422 flops), against 24,427 with two
lanes, and estimates the lane product path (operand register to product register) at
-1.37 ns with ideal clocks and fan-out wires. The outline was recomputed from that
netlist (doc/floorplan.rst, "Outline") to a core of 2,220.48 x 1,111.32 um and the
block was placed again.

Placement meets the clock with room. The product path of every lane ends between
+0.6 and +0.9 ns, the broadcast operand registers of the lanes have over 6 ns, and
no RTL change is needed for the lanes.

::

    clk_core worst    0.850 ns  total negative      0.000 ns
        u_pipe.g_lane[0].u_lane     0.970  u_pipe.g_lane[0].u_lane.product_im[31]$_DFF_P_/D
        u_pipe.g_lane[3].u_lane     0.860  u_pipe.g_lane[3].u_lane.product_re[28]$_DFF_P_/D
        g_bank[0].u_bank            1.030  g_bank[0].u_bank.read_data[1]$_DFF_P_/D
    pclk     worst    7.540 ns  total negative      0.000 ns
    Design area 1365344 um^2 55% utilization.

The first placement left ``scan_en`` without a buffer tree, because the functional
constraints hold it at 0 by case analysis and repair leaves such nets alone. The
placement now frees ``scan_en`` and ``test_mode`` while the port buffers and repair
run, and reads the constraints again before the reports.

.. list-table::
   :header-rows: 1

   * - figure
     - two lanes, first outline
     - four lanes, new outline
   * - cells at synthesis
     - 24,427
     - 35,460
   * - core (um)
     - 2,123.52 x 1,062.18
     - 2,220.48 x 1,111.32
   * - clk_core WNS at placement (ns)
     - +0.54
     - +0.85
   * - worst lane product path (ns)
     - +0.54
     - +0.86
   * - utilization after placement
     - 55%
     - 55%

Placement slack is read with ideal clocks and estimated wires. Hold is not judged at
this stage.

Cells by unit at the first synthesis
------------------------------------

The lane count was set from these counts: two lanes gave 24,427 cells and four gave
35,460, and 35,460 lies nearer the planned 31,000. Both columns come from the ``units.txt``
of the first synthesis of the complete RTL at each lane count. The plan's line for tie
cells and hold padding (200 to 1,600 cells) has no column here, since ties and delay
cells are added after synthesis. Cells are
counted before port buffers, tie-fanout repair and scan swap.

.. list-table::
   :header-rows: 1

   * - unit
     - plan at L = 2
     - L = 2
     - L = 4
   * - cube writer
     - 600
     - 211
     - 211
   * - bank ports (4)
     - 1,400
     - 830
     - 842
   * - gather
     - 1,500
     - 782
     - 799
   * - staging
     - 400
     - 524
     - 527
   * - rotator
     - 5,000
     - 6,759
     - 6,814
   * - sample buffer
     - 1,800
     - 2,368
     - 2,372
   * - calibration lanes
     - 14,400
     - 10,487
     - 21,140
   * - coefficient store
     - 500
     - 622
     - 857
   * - output stage
     - 800
     - 197
     - 348
   * - APB, crossing, registers, synchronizers
     - 2,500
     - 1,025
     - 1,023
   * - top level and pipe glue
     - 
     - 622
     - 527
   * - total
     - 29,500 to 31,000
     - 24,427
     - 35,460
