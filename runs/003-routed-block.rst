Routed block
============

The clock tree, the repairs on placed and global wires at both corners, antenna repair,
fill and detailed routing ran through on the layout of the wider channels. Detailed
routing ended with no violations and no antenna violation. The GDS was streamed from
the final DEF with the cell and SRAM layouts merged.

The first timing of the final database read a hold miss of -0.73 ns at the slow corner
on 170 endpoints, all SRAM data inputs. That session had extracted the parasitics
without reading them back, so every wire counted as zero (STA-9772). The final stage
now writes the SPEF and reads it again before the reports, and the same paths then meet
hold by 0.07 ns or more.

::

    clk_core setup slow worst    0.870 ns  total     0.000 ns  failing     0
    clk_core hold  slow worst    0.070 ns  total     0.000 ns  failing     0
    clk_core hold  fast worst    0.070 ns  total     0.000 ns  failing     0
    pclk     setup slow worst    7.660 ns  total     0.000 ns  failing     0
    Total wire length = 2500758 um.
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core WNS (ns)
     - TNS (ns)
     - hold WNS, slow / fast (ns)
     - overflow (tracks)
     - area (um2)
   * - placement (ideal clocks)
     - +0.85
     - 0
     - not judged
     - 
     - 1,365,344
   * - clock tree, repaired
     - +0.84
     - 0
     - +0.11 / +0.10
     - 
     - 1,394,443
   * - global route, before repair
     - +0.86
     - 0
     - -0.21 / -0.13
     - 2
     - 1,394,443
   * - global route, repaired
     - +0.83
     - 0
     - +0.18 / +0.10
     - 1
     - 1,403,265
   * - routed and extracted
     - +0.87
     - 0
     - +0.07 / +0.07
     - 
     - 1,403,265

The clock tree of ``clk_core`` has 927 buffers, a latency of 1.75 to 1.90 ns and a
skew of 143 ps between registers as built. The quick sign-off run (slack and
electrical) on this layout passed, with a setup slack of 0.274 ns and a hold slack of
0.061 ns. Its worst setup path runs from the gather's read word through the read
multiplexer, whose first level sits in the west channel, to the staging write register
next to the staging SRAM, across about 1.5 mm of wire (excerpt in
``signoff-quick-1.txt``). The flow's own extraction read this path about 0.6 ns better.
