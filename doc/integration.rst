Integration notes
=================

The ``vaa`` macro is placed once per chip, between the Doppler FFT and CFAR
subsystem and the angle-estimation DSP. It is one flat hard macro of
2,230.08 x 1,118.88 um on IHP SG13G2, with signal pins on its south and west
edges and supply pins on TopMetal1. These notes list what the chip level must
provide and what it can rely on. Figures name the run in ``runs/`` that made
them.

Views
-----

``make views`` builds the hand-off views from the routed block into
``build/views/``. The text views are also committed in ``views/``, and the
sign-off holds those copies to the rebuilt ones.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - kept
   * - layout, filled
     - ``vaa_top.gds``
     - built
   * - abstract
     - ``vaa_top.lef``
     - committed
   * - timing, slow corner (1.08 V, 125 C)
     - ``vaa_top_slow.lib``
     - committed
   * - timing, fast corner (1.32 V, cells at -40 C, SRAMs at -55 C)
     - ``vaa_top_fast.lib``
     - committed
   * - netlist
     - ``vaa_top.v``
     - built
   * - parasitics, slow and fast
     - ``vaa_top_slow.spef``, ``vaa_top_fast.spef``
     - built
   * - constraints, functional and scan shift, slow and fast corners
     - ``vaa_func_slow.sdc``, ``vaa_func_fast.sdc``, ``vaa_shift_slow.sdc``,
       ``vaa_shift_fast.sdc``
     - committed
   * - pin file
     - ``vaa.pins``
     - committed

Timing models
-------------

Each Liberty file is written in a session that loads only its own corner, so
the fast model never takes the slow corner's clock-to-output times. Both read
the routed block's parasitics as the sign-off extracts them: the kit's rule
file with the technology LEF's resistances, and capacitance scaled by 1.12 at
the slow corner and 0.88 at the fast one. The fast model mixes the cells'
views at -40 C with the SRAMs' at -55 C, which is how the kit characterises
them, and its nominal temperature reads -40 C.

Every arc of the models carries the block's own 5% derates, early and late,
and the setup and hold arcs carry a further guard band of 0.05 ns. The chip
must apply no derate of its own to the macro's arcs (``set_timing_derate`` of
1.0 on its instance), while its own cells and wires keep theirs. The guard
band covers the difference between the flow's extraction, from which the
models are written, and the sign-off's, which puts a few input paths up to
39 ps ahead.

``make check-views`` times an empty top that holds the block as its model and
compares every port's arcs with the flat block under the same constraints and
parasitics, where they must agree within 15 ps once the guard band is taken
off. It also compares them with the sign-off's own port timing, where no arc
may be optimistic and none more than 0.3 ns pessimistic. The table gives the
range of each kind of arc against the sign-off in run ``014``, positive where
the model is pessimistic.

.. list-table::
   :header-rows: 1

   * - arcs at the ports
     - slow corner
     - fast corner
   * - setup at the inputs
     - +0.011 to +0.070 ns
     - +0.035 to +0.056 ns
   * - hold at the inputs
     - +0.039 to +0.094 ns
     - +0.047 to +0.066 ns
   * - clock to output, late
     - +0.093 to +0.226 ns
     - +0.038 to +0.094 ns
   * - clock to output, early
     - +0.060 to +0.158 ns
     - +0.027 to +0.070 ns

The outputs read more pessimistic than the inputs because the sign-off credits
each output with the clock path that its register shares with the reference
register of the port budgets, and no register of the chip shares that path.

The reset pins carry no timing arc. Both resets are asynchronous, and each
is sampled by its domain's two-flop synchronizer inside the block, so neither
edge has a setup, hold, recovery or removal relation to a clock. The pins keep
their capacitance (``rst_core_n`` 3.7 fF, ``presetn`` 18.2 fF) and the
transition limit of 2.5 ns. Clocks and resets below gives what the chip must
meet instead.

There is one hand-off SDC for each mode and corner. Each is written in a
session that loads only its corner, with every port delay resolved to a
number from the mean clock arrival at the port registers at that corner, and
a comment names the arrival and the reference register. Read back on the
routed block, each gives the project's input slacks at its corner within
1 ps for setup and hold. Outputs read up to 0.164 ns (slow) and 0.072 ns
(fast) pessimistic, because they lose the common-path credit described above.

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival, slow
     - mean arrival, fast
   * - ``clk_core``
     - 1.632 ns
     - 0.712 ns
   * - ``pclk``
     - 0.834 ns
     - 0.342 ns

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - ``clk_core``
     - 117.5 MHz (8.51 ns), 25 MHz in scan shift, running during reset
   * - ``pclk``
     - 50 MHz (20 ns), 25 MHz in scan shift, asynchronous to ``clk_core``,
       running during reset
   * - ``rst_core_n``, ``presetn``
     - low for at least three rising edges of the domain's clock, with the
       clock running (25.53 ns for ``rst_core_n``, 60 ns for ``presetn``),
       driven glitch-free from a register, with no timing relation to
       either clock

* The domain leaves reset at the third rising edge after its reset port
  rises. The first stream word accepted is the one sampled at that edge.
* A low reset pin clears the port flops (``det_ready``, ``snap_tvalid`` and
  the APB response) directly, within 0.95 ns at the slow corner, and any
  glitch does the same. Their clear pins need a low pulse of at least
  0.39 ns (``rst_core_n``) and 0.53 ns (``presetn``) at the slow corner,
  far less than three clock edges.
* Inside the block the reset wires are bounded at 4 ns. At the slow corner
  they take 0.95 ns (``rst_core_n``) and 0.87 ns (``presetn``).
* A core reset cuts a snapshot short without ``snap_tlast``, so the DSP's
  stream sink must be reset with ``rst_core_n``.
* A core reset keeps the contents of the seven SRAMs, so the coupling
  matrix survives it, but the configuration registers return to their reset
  values and software must set ``PHASE_SCALE`` and ``CTRL.RUN`` again.
* The clock tree of ``clk_core`` has a mean arrival of 1.63 ns at the port
  registers at the slow corner and 0.71 ns at the fast one, with 0.081 ns of
  skew between port registers (run 014). The chip must balance its own
  registers that talk to the block against these arrivals.

Traffic
-------

* The write stream is never backpressured. Its average rate must hold over
  every half: a half with 24 detections must last at least 1,650 cycles at
  ``LANES`` = 4 (3,250 at ``LANES`` = 2), plus one cycle for each beat that
  the DSP refuses. Detections of a half that is rewritten before they are
  drained are sent and flagged as overrun (``OVERRUN_COUNT``,
  ``OVERRUN_TAG``).
* A receiver may wait for ``snap_tvalid`` before raising ``snap_tready``.
* Coefficients can be written only with ``CTRL.RUN`` at 0 and the block
  idle. Software clears RUN, polls ``STATUS.IDLE``, loads the matrix and
  sets RUN again.
* The registers, their addresses and reset values are given in the interface
  specification (APB).

Pins
----

Signal pins lie on the south edge (``cw_*``, then ``det_*``, then
``snap_*``, west to east, each bus with bit 0 at the west end, on Metal2)
and on the west edge (scan, clocks, resets and APB, on Metal3). The order
matches the neighbours' port lists because the DSP subsystem's pins are
already placed. North and east have no pins.

``views/vaa.pins`` places every signal pin of the block, and the floorplan
reads the same lines from ``flow/vaa.pins``. Each line that is not a comment
places a run of pins along one edge at one pitch, in the order written.
Positions are pin centres in um from the die's lower left corner, counted west
to east on the south edge and south to north on the west edge. A bus written
as ``cw_addr[0:10]`` stands for its bits from 0 up, so bit 0 lies furthest
west or south. Text after ``#`` is a comment, and every port of ``vaa_top``
except ``VDD`` and ``VSS`` appears once. For example, the first south line
puts ``cw_valid`` at x = 300.00 um, ``cw_addr[0]`` at 304.80 um and
``cw_data[0]`` at 357.60 um.

.. list-table::
   :header-rows: 1

   * - field
     - meaning
     - example
   * - side
     - ``south`` or ``west``
     - ``south``
   * - layer
     - routing layer of the pins
     - ``Metal2``
   * - first
     - centre of the first pin along the edge (um)
     - ``300.00``
   * - pitch
     - distance between neighbouring pin centres (um)
     - ``4.80``
   * - ports
     - ports and buses in edge order
     - ``cw_valid cw_addr[0:10] cw_data[0:63]``

A pin is a 0.20 x 0.72 um rectangle on Metal2 that touches the south edge,
or a 0.72 x 0.20 um rectangle on Metal3 that touches the west edge, centred
on its position, as in the abstract LEF. The abstract obstructs Metal1 to
TopMetal1 over the whole block, apart from the supply pins, and leaves
TopVia2 and TopMetal2 open (see Power).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. Its supply
pins are TopMetal1 areas of 2.2 x 10 um, 174 for VDD and 150 for VSS, which
lie under TopMetal2 straps that the chip must run east to west across the
whole block. The chip joins each pin area with TopVia2 cuts (five fit in one
column, one carries the current) and reaches the block's grid nowhere else.

TopMetal2 and TopVia2 belong to the chip. The block draws nothing on them,
neither wire nor pin nor fill, and its abstract leaves them open over the
whole block. Besides its straps, the chip may route, fill and run its own
grid on TopMetal2 anywhere over the block.

.. list-table::
   :header-rows: 1

   * - net
     - TopMetal2 centres, y from the block's origin (um)
     - width (um)
     - pitch (um)
   * - VDD
     - 58, 258, 458, 658, 858, 1,058
     - 10
     - 200
   * - VSS
     - 158, 358, 558, 758, 958
     - 10
     - 200

The pin areas lie on the block's TopMetal1 straps, every 75.6 um in x from
56.2 um (VDD) and 18.4 um (VSS). The block must be placed so that the chip's
straps of each net fall on these centres. A TopMetal2 strap at any other
height meets no pin.

The sign-off computes the power on the workload (``test=workload``, seed 1,
``clk_core`` at 8.51 ns) and the static drop, fed with ideal supplies at the
pin areas. It judges both at the slow corner. ``make supply-corners`` repeats
them at the typical and fast corners, and ``make check-supply`` gives each
rail's drop and each strap's current. All figures are from run ``014``.

.. list-table::
   :header-rows: 1

   * - corner
     - power
     - current per rail
     - VDD drop
     - VSS drop
   * - slow, 1.08 V, 125 C
     - 15.85 mW
     - 14.7 mA
     - 0.585 mV, 0.054%
     - 0.466 mV, 0.043%
   * - typical, 1.2 V, 25 C
     - 19.05 mW
     - 15.9 mA
     - 0.630 mV, 0.053%
     - 0.513 mV, 0.043%
   * - fast, 1.32 V, -40 C
     - 23.51 mW
     - 17.8 mA
     - 0.678 mV, 0.051%
     - 0.566 mV, 0.043%

The drops of the chip and the block add within the 3% static budget of each
rail. The block takes 1% of it and uses about a twentieth of that at every
corner. The other 2% (21.6 mV at the slow corner) is the chip's, from its
supply to the pin areas. The TopVia2 cuts add about 0.1 mV, which counts in
the chip's share.

Each chip strap carries the current of the pin areas under it. The table
gives each strap's current at the fast corner, the highest of the three.
One pin area carries at most 0.25 mA.

.. list-table::
   :header-rows: 1

   * - net
     - strap centre, y (um)
     - current, fast (mA)
     - current, slow (mA)
   * - VDD
     - 58
     - 2.09
     - 1.74
   * - VDD
     - 258
     - 3.84
     - 3.18
   * - VDD
     - 458
     - 3.83
     - 3.21
   * - VDD
     - 658
     - 2.75
     - 2.29
   * - VDD
     - 858
     - 4.06
     - 3.34
   * - VDD
     - 1,058
     - 1.14
     - 0.91
   * - VSS
     - 158
     - 4.16
     - 3.46
   * - VSS
     - 358
     - 3.68
     - 3.05
   * - VSS
     - 558
     - 3.50
     - 2.95
   * - VSS
     - 758
     - 3.30
     - 2.71
   * - VSS
     - 958
     - 3.07
     - 2.50

A 10 um TopMetal2 strap has 3.2 ohm across the block, so 4.16 mA drawn
evenly along it drops 1.7 mV when it is fed from both ends and 6.7 mV when
fed from one. That drop counts in the chip's share.

Density
-------

The kit's density rules are rules of the whole chip, so the block's sign-off
runs its DRC without them and the chip's DRC runs them with the block merged.
The block fills Activ, Metal1 to Metal5 and TopMetal1 itself, because its
abstract closes those layers to the chip's fill. TopMetal2 over the block is
the chip's to fill, and the block adds nothing to it. The table gives the
filled block's densities (``make density``, run ``014``) on the kit's grid of
800 um windows, so that the chip's fill can plan around them.

.. list-table::
   :header-rows: 1

   * - layer
     - global (%)
     - lowest window (%)
     - highest window (%)
   * - Activ
     - 37.45
     - 36.64
     - 37.91
   * - GatPoly
     - 24.29
     -
     -
   * - Metal1
     - 36.26
     - 34.96
     - 36.73
   * - Metal2
     - 36.42
     - 29.60
     - 39.82
   * - Metal3
     - 36.79
     - 29.44
     - 37.57
   * - Metal4
     - 44.21
     - 35.44
     - 46.06
   * - Metal5
     - 39.45
     - 27.98
     - 47.52
   * - TopMetal1
     - 32.14
     -
     -
   * - TopMetal2
     - 0.00
     -
     -

Run on the block alone, every density rule of the kit passes except
TopMetal2's global minimum of 25% (TM2.c), which only the chip can meet.

Scan
----

The block has full scan in eight chains, stitched by location after the
first placement. Chain 0 holds the ``pclk`` domain and chains 1 to 7 hold
``clk_core``. Every chain shifts at 25 MHz, and the shift mode's constraints
(``views/vaa_shift_slow.sdc`` and ``vaa_shift_fast.sdc``) time the scan
ports with 10 ns budgets against each clock.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - input, output
   * - 0
     - ``pclk``
     - 84
     - ``scan_in[0]``, ``scan_out[0]``
   * - 1 to 7
     - ``clk_core``
     - 619 or 620 each, 4,338 in all
     - ``scan_in[1:7]``, ``scan_out[1:7]``

* ``scan_en`` high shifts every chain and enables every clock gate.
* ``test_mode`` high bypasses the reset synchronizers, so the reset ports
  reach the flops directly, and holds every SRAM disabled. The tester keeps
  both resets released while it shifts.
* Both are 0 in functional use, and the chip must tie or drive them so.
* The chains are flushed in simulation through every flop (``make
  check-scan``). No test patterns are generated here.

The 140 MHz grade
-----------------

``vaa140`` is the same block with ``clk_core`` at 140 MHz (7.14 ns), built from the same
RTL and scripts (The 140 MHz grade). A chip that runs its core clock at 140 MHz takes
``vaa140`` in place of ``vaa`` and changes only what the first table lists.

.. list-table::
   :header-rows: 1

   * - item
     - ``vaa``
     - ``vaa140``
   * - ``clk_core`` in ``func``
     - 8.51 ns, setup uncertainty 0.2553 ns
     - 7.14 ns, setup uncertainty 0.2142 ns
   * - Liberty views
     - ``views/vaa_top_slow.lib``, ``views/vaa_top_fast.lib``, guard band
       0.05 ns
     - ``views/vaa140/vaa_top_slow.lib``, ``views/vaa140/vaa_top_fast.lib``,
       guard band 0.06 ns
   * - hand-off SDC
     - ``views/vaa_*_*.sdc``
     - ``views/vaa140/vaa_*_*.sdc``
   * - mean ``clk_core`` arrival at the port registers, slow / fast
     - 1.632 / 0.712 ns
     - 1.647 / 0.710 ns
   * - shortest ``rst_core_n`` pulse (three rising edges)
     - 25.53 ns
     - 21.42 ns
   * - antenna figures of the pins in the abstract
     - those of its layout
     - those of its layout, so the chip's antenna check reads the grade's LEF
   * - power, currents and MTBF
     - the tables above
     - the tables below

Everything else stays. ``make check-drop-in`` holds the grade's abstract to ``vaa``'s
(outline, every pin's name, layer and shape, the 174 VDD and 150 VSS pin areas, the
obstructions) and its pin file to ``vaa``'s, so the chip's TopMetal2 straps, its
floorplan and its routes to the pins are the same for both. The port budgets, the APB
clock, scan shift, the reset and clock requirements other than the pulse above, the
traffic rules and the register map do not change, and neither do throughput (64 cycles a
snapshot) and capacity (24 detections drained a half), which the testbench checks at
7.14 ns.

The grade's models were checked as ``vaa``'s. Against the flat block they agree within
15 ps once the guard band is taken off. Against the sign-off's port timing no arc is
optimistic, the late clock-to-output reads up to 0.251 ns pessimistic (``scan_out[7]``)
and the input setup up to 0.40 ns at ``cw_valid`` and ``cw_addr[1]``, whose worst paths
end at early-clocked banks where another start is worse, so the sign-off's table does
not hold them. The flat block agrees with the model there.

Inside the block four cube banks and both matrix SRAMs are clocked 0.5 to 1.1 ns before
their read registers by design (The 140 MHz grade, Bank clock offset). That is internal
to the macro and in its models, and the chip need not balance it.

On the workload at 140 MHz the grade draws more from the same supply pins (run 017):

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
     - 1.440 mV, 0.133%
     - 0.813 mV, 0.075%
     - 3.97 mA (VDD, y = 458 um)
   * - typical, 1.2 V, 25 C
     - 22.99 mW
     - 19.2 mA
     - 1.530 mV, 0.127%
     - 0.882 mV, 0.074%
     - 4.30 mA (VDD, y = 458 um)
   * - fast, 1.32 V, -40 C
     - 28.34 mW
     - 21.5 mA
     - 1.620 mV, 0.123%
     - 0.960 mV, 0.073%
     - 4.77 mA (VDD, y = 858 um)

One pin area carries at most 0.33 mA and one of the block's own TopMetal1 straps 0.93 mA,
both at the fast corner. The chip's straps and its share of the drop must allow for these
figures when it takes ``vaa140``.

The two-flop synchronizers of ``clk_core`` have 1.37 ns less to resolve. With the
assumed time constant of the grade's plan their MTBF falls from about 3e20 to 3e14
years, still far beyond a product's life.

ECO 1: overrun flag on ``snap_tuser[7]``
----------------------------------------

ECO 1 lets the angle-estimation DSP drop each snapshot whose data was overrun. Software
sets USER_CTRL.OVERRUN_FLAG (0x00C, bit 0), and from the next idle block on every beat
of a snapshot carries that snapshot's overrun flag on ``snap_tuser[7]`` in place of tag
bit 7. With the bit at 0, which reset gives, the ports behave as in release 1.2. In
release 1.2 an access to 0x00C ends with PSLVERR, so a driver can read 0x00C to tell the
two apart. The register and the port are specified in :doc:`interface`, in its section
on the overrun flag. OVERRUN_COUNT, OVERRUN_TAG, CTRL and every other port and register
are unchanged.

The change is a functional ECO on each grade's routed database, so the chip keeps the
abstract, the pin file, the outline and the supply pins, and ``make check-drop-in`` holds
both ECO levels to ``vaa``'s. The chip takes these views again:

.. list-table::
   :header-rows: 1

   * - view
     - ``vaa_eco1`` (117.5 MHz)
     - ``vaa140_eco1`` (140 MHz)
   * - Liberty, slow and fast
     - ``views/vaa_eco1/vaa_top_*.lib``
     - ``views/vaa140_eco1/vaa_top_*.lib``
   * - hand-off SDC, four
     - ``views/vaa_eco1/vaa_*_*.sdc``
     - ``views/vaa140_eco1/vaa_*_*.sdc``
   * - GDS, netlist, SPEF
     - ``make LEVEL=vaa_eco1 views``
     - ``make LEVEL=vaa140_eco1 views``
   * - abstract and pin file
     - identical to ``vaa``'s, committed again beside the others
     - identical to ``vaa``'s

The ECO adds two scan flops, both clocked by the free-running ``clk_core`` and stitched
into a ``clk_core`` chain next to a flop of that clock, and the logic around them
(24 cells on ``vaa``, 22 on ``vaa140``). No cell of the release moved, and no port,
SRAM, clock gate, crossing, chain count or TopMetal1 strap changed. The chains after the
ECO:

.. list-table::
   :header-rows: 1

   * - chain
     - release 1.2
     - ``vaa_eco1``
     - ``vaa140_eco1``
   * - 0 (``pclk``)
     - 84
     - 84
     - 84
   * - 2
     - 620
     - 622
     - 621
   * - 3
     - 620
     - 620
     - 621
   * - 1, 4 to 7
     - 619, 619, 620, 620, 620
     - unchanged
     - unchanged

``snap_tuser[7]`` gains two multiplexers between the slot flops and its port buffer. In
the flow's timing of the routed blocks it lost 0.275 ns of setup on ``vaa`` (+2.316 to
+2.041 ns at the slow corner) and 0.333 ns on ``vaa140`` (+1.005 to +0.672 ns), against
its output budget of 3.4 ns. Its hold rose slightly at both corners. The nets that the
ECO route moved cost their neighbours a few tens of picoseconds (``snap_tuser[6]``
-0.035 and -0.084 ns), and the worst slack of each block did not move: +0.979 ns on
``vaa`` and +0.272 to +0.276 ns on ``vaa140``. The mean ``clk_core`` arrival at the port
registers, which every port budget of the hand-off SDC counts from, moved by at most
1 ps.

What stays: the port budgets, the clocks and resets, power and the supply pins, the
traffic rules and the release's register map apart from 0x00C. The chip's own timing
must be run again with the new Liberty views, and its LVS and DRC with the new GDS.

ECO 2: spare cells
------------------

Release 1.4 adds spare cells to the base layers of both ECO 1 levels, so that a fault
found after the chip's tape-out can be mended in the metal layers alone. ``vaa_eco2`` and
``vaa140_eco2`` hold 53 clusters of 37 cells each, on a staggered grid with rows 150 um
apart and points 300 um apart, so that every logic cell is within 240 um of a cluster
(150 um over the open rows). The function, the ports, the registers and every cell of
release 1.3 stay as they were. The plan of the spares is in :doc:`floorplan` (Spare
cells), and ``views/<level>/spares.txt`` lists every spare cell with its cluster and
place, and each spare flop with its clock net and insertion delay at both corners.

.. image:: ../runs/vaa_eco2_spares.png
   :alt: vaa_eco2 without its routing, the 53 spare clusters in red boxes with their numbers and the first clock buffer of each in blue

Each cluster holds two scan flops with reset (``sg13g2_sdfrbpq_1``), four inverters,
four NAND2, four NOR2, two AOI21, two OAI21, two 2-input multiplexers, two XOR2, two
``sg13g2_buf_4``, two hold delay cells (``sg13g2_dlygate4sd3_1``), an antenna diode, seven
tie-low and one tie-high cell, and two clock buffers. Every input is tied within its
cluster (the flops' reset pins high, all else low) and every output is open. The flops
are clocked: the first clock buffer joins a net of the free-running tree beside that
net's driver, and the second drives the cluster's two flops. The cluster nearest the APB
logic (``c18``) is on ``pclk``, all others on ``clk_core``. The spare flops are on no scan
chain, and the chains keep their count and lengths.

A metal-only fix uses them where they stand. Every name begins with ``spare_``, for
example ``spare_c07_nand2_1`` and its tie net ``spare_c07_tielo_1_out``.

.. list-table::
   :header-rows: 1

   * - kind
     - use in a metal-only fix
   * - gates, multiplexers, buffers
     - cut the inputs from the tie net on Metal1 or Metal2, join them and the output
       to the fix's nets
   * - flops
     - cut D (and RESET_B for a register with reset) from the ties and join them; the
       clock is in place. For scan, cut SCD and SCE too and stitch the flop into the
       chain of its region by metal, next to a flop of the same clock
   * - delay cells
     - pad hold where the fix shortens a path, for example at an SRAM input
   * - antenna diode
     - join it to a new long net near the gate it feeds, or hop the net to a higher
       layer there

The chip takes these views again, for both levels:

.. list-table::
   :header-rows: 1

   * - view
     - ``vaa_eco2`` (117.5 MHz)
     - ``vaa140_eco2`` (140 MHz)
   * - GDS, netlist, SPEF
     - ``make LEVEL=vaa_eco2 views``
     - ``make LEVEL=vaa140_eco2 views``
   * - Liberty, slow and fast; hand-off SDC, four
     - ``views/vaa_eco2/``
     - ``views/vaa140_eco2/``
   * - spare list
     - ``views/vaa_eco2/spares.txt``
     - ``views/vaa140_eco2/spares.txt``
   * - abstract and pin file
     - identical to ``vaa_eco1``'s
     - identical to ``vaa140_eco1``'s

The abstract, the pin file, the outline and the supply pins do not change, and ``make
check-drop-in`` holds both ECO 2 levels to ``vaa``'s. No TopMetal1 strap moved.

What moved, from the sign-off of each ECO 1 level in release 1.3 (run ``021``) to that of
its ECO 2 level (run ``023``, the same layouts as the release will carry):

.. list-table::
   :header-rows: 1

   * - figure
     - ``vaa_eco1``
     - ``vaa_eco2``
     - ``vaa140_eco1``
     - ``vaa140_eco2``
   * - worst setup slack, slow corner (ns)
     - +0.974
     - +0.993
     - +0.274
     - +0.290
   * - worst hold slack, fast corner (ns)
     - +0.120
     - +0.118
     - +0.074
     - +0.066
   * - ``clk_core`` insertion and skew at the slow corner, without spare flops and
       designed macros (ns, clock-tree check)
     - 1.660, 0.170
     - 1.687, 0.175
     - 1.770, 0.327
     - 1.779, 0.328
   * - spare flops' ``clk_core`` arrival at the slow corner (ns)
     -
     - 0.90 to 2.34
     -
     - 1.03 to 2.24
   * - power on the workload, slow corner (mW)
     - 15.87
     - 17.09
     - 19.14
     - 20.65
   * - of which clock tree (mW)
     - 3.57
     - 4.34
     - 4.24
     - 5.23
   * - static IR drop, slow corner (mV)
     - 0.59
     - 0.61
     - 1.44
     - 1.17

The spare flops' clock pins and their two clock buffers a cluster, with the long wire
between them, add 0.8 to 1.0 mW of clock power, and the flops' own clock pins 0.4 to
0.5 mW more of sequential power: 7.7% and 7.9% in all. Timing moved by no more than
20 ps either way, and hold at the fast corner fell by 8 ps on ``vaa140_eco2``. The
sign-off's own clock-skew figure counts the spare flops and reads 1.44 ns on
``vaa_eco2`` and 1.21 ns on ``vaa140_eco2`` (0.17 and 0.33 ns on the ECO 1 levels); its
clock checks passed.

ECO 3: APB access in a core reset
---------------------------------

ECO 3 mends the answer to an APB access that starts at edge 3 or 4 after an APB reset
while the core is still held in reset. In the levels before it such an access is handed
to the core and holds the APB bus until the core reset ends, so a system that releases
``rst_core_n`` through a register on the same bus would never release it. From ECO 3 on
it ends with PSLVERR at once, like any access that starts while the core is in reset,
and an access after an APB reset alone is carried out as before (:doc:`interface`,
Resets). The register map, the traffic rules, the port budgets and every other port
behave as in ECO 2.

The change is made in the metal layers alone, on the routed database of each ECO 2
level, as the levels ``vaa_eco3`` and ``vaa140_eco3``. The two flops of the core-ready
synchronizer take their reset from the nearest net of the core's reset tree in place of
the APB reset, the first flop's data is tied to the tie-high cell of spare cluster
``c10``, and a spare inverter of the same cluster turns their output back into the level
that the APB slave's two gates read. No cell is added, moved, removed or resized, the
base layers are those of ECO 2, and nine nets carry new wiring. The RTL change and the
new bench test are patches in ``eco/eco3_core_ready/``, applied after those of ECO 1.

.. list-table::
   :header-rows: 1

   * - spare cell
     - ``vaa_eco3``
     - ``vaa140_eco3``
   * - inverter, used
     - ``spare_c10_inv_3``
     - ``spare_c10_inv_2``
   * - tie-high, which still ties its cluster's reset pins and now the flop
     - ``spare_c10_tiehi_1``
     - ``spare_c10_tiehi_1``

The spare list of each ECO 3 level leaves the used inverter out. The chip takes these
views again, for both levels:

.. list-table::
   :header-rows: 1

   * - view
     - ``vaa_eco3`` (117.5 MHz)
     - ``vaa140_eco3`` (140 MHz)
   * - GDS, netlist, SPEF
     - ``make LEVEL=vaa_eco3 views``
     - ``make LEVEL=vaa140_eco3 views``
   * - Liberty, slow and fast; hand-off SDC, four; spare list
     - ``views/vaa_eco3/``
     - ``views/vaa140_eco3/``
   * - abstract and pin file
     - identical to ``vaa_eco2``'s
     - identical to ``vaa140_eco2``'s

In the ECO 3 levels the core's synchronized reset clears two ``pclk`` flops directly, so
``core_ready`` falls between ``pclk`` edges, and the APB slave's endpoints can sample the
fall apart. An access that starts in that window can be refused and still carried out.
ECO 4 mends this, and an ECO 3 level should be replaced by its ECO 4 level.

From the sign-off of each ECO 2 level (run ``023``) to that of its ECO 3 level (run
``026``), setup and hold slack, the clock insertion and skew, the power on the workload
and the static IR drop stayed as the table of ECO 2 gives them. The mean ``pclk`` arrival
at the port registers moved by 1 ps on ``vaa_eco3`` (Views of the ECO levels below). The
new reset path into the synchronizer has over 5.8 ns of recovery slack under that
maximum delay at the slow corner.

ECO 4: core-ready synchronizer
------------------------------

ECO 4 makes the core-ready synchronizer a plain two-flop synchronizer of the core's
synchronized reset, with no reset of its own. ``core_ready`` then changes only just after
a ``pclk`` edge, and every access that starts as the core reset takes hold ends exactly
once: refused with PSLVERR and nothing changed, or carried out and answered after the
core reset. The synchronizer shows the core's reset two ``pclk`` edges late, so an access
in those two edges is handed to the core and waits for the end of the core reset, as in
the levels before ECO 3. The behaviour that ECO 3 brought stays for a core reset that
asserted in time. An access at edge 3 after an APB reset released inside a core reset
ends with PSLVERR at once when ``rst_core_n`` fell at least two ``clk_core`` cycles before
edge 1, and one at edge 4 or 5 when the core's synchronized reset asserted before edge 2
or 3. An access after an APB reset alone is carried out (:doc:`interface`, Resets). A
system that drives ``rst_core_n`` from an APB register should leave the block alone for
two ``clk_core`` cycles and then two ``pclk`` cycles after asserting it, because an access
in that time waits for the end of the core reset. After a reset in test mode, ``pclk``
must give two edges before an APB access. Everything else behaves as in ECO 3.

The change is made in the metal layers alone, on the routed database of each ECO 3
level, as the levels ``vaa_eco4`` and ``vaa140_eco4``. The core's reset net and the
tie-high net of ECO 3 trade places: the first flop's data pin takes the core's reset, and
both reset pins take the tie-high cell ``spare_c10_tiehi_1``, which now ties the
cluster's own reset pins and these two. Three pins move and two nets carry new wiring. No
cell is added, moved, removed or resized, and no further spare cell is used. The RTL
change is a patch in ``eco/eco4_core_ready_sync/``, applied after those of ECO 1 and 3.

The chip takes these views again, for both levels:

.. list-table::
   :header-rows: 1

   * - view
     - ``vaa_eco4`` (117.5 MHz)
     - ``vaa140_eco4`` (140 MHz)
   * - GDS, netlist, SPEF
     - ``make LEVEL=vaa_eco4 views``
     - ``make LEVEL=vaa140_eco4 views``
   * - Liberty, slow and fast; hand-off SDC, four; spare list
     - ``views/vaa_eco4/``
     - ``views/vaa140_eco4/``
   * - abstract and pin file
     - identical to ``vaa_eco3``'s
     - identical to ``vaa140_eco3``'s

The core's synchronized reset reaches the first flop's data pin as a crossing from
``clk_core`` into ``pclk``, held by the same one-period maximum delay as the other
crossings. No reset crosses between the domains any more (``make check-reset-domain``).
The reset sweep (``make check-reset-sweep``, ``tests/reset_sweep/README.rst``) runs on
the APB side's netlist with slow-corner cell delays. It places the fall of the core's
reset against the first edge of an access in 6,401 steps of 10 ps over 64 ns, and against
the end of an APB reset, with an access at edge 3, 4 or 5, in 25,203 more. ECO 3's RTL
fails 19 trials of each, and ECO 4's passes all 31,604. On ECO 4 an access at edge 3 is
refused exactly when the core's synchronized reset fell at or before edge 1.

From the sign-off of each ECO 3 level (run ``026``) to that of its ECO 4 level (run
``028``), setup and hold slack, the clock insertion and skew, the power on the workload
and the static IR drop stayed as the table of ECO 2 gives them. The two reset pins that
ECO 3 timed for recovery are now tied, and the first flop's data pin is timed in their
place under the crossings' maximum delay.

Views of the ECO levels
-----------------------

The port budgets of the specification stand for every level. The hand-off SDC resolves
each of them from the mean clock arrival at the port registers of its clock, which the
wiring around the trees moves by a few picoseconds from level to level. Each SDC names
its reference register and the mean in its comments.

.. list-table:: Mean clock arrival at the port registers (ns, slow / fast corner)
   :header-rows: 1

   * - level
     - ``clk_core``
     - ``pclk``
   * - ``vaa``
     - 1.632 / 0.712
     - 0.834 / 0.342
   * - ``vaa_eco1``
     - 1.632 / 0.712
     - 0.840 / 0.344
   * - ``vaa_eco2``
     - 1.646 / 0.718
     - 0.848 / 0.347
   * - ``vaa_eco3``
     - 1.646 / 0.718
     - 0.849 / 0.347
   * - ``vaa_eco4``
     - 1.646 / 0.718
     - 0.849 / 0.347
   * - ``vaa140``
     - 1.647 / 0.710
     - 0.810 / 0.338
   * - ``vaa140_eco1``
     - 1.648 / 0.710
     - 0.810 / 0.338
   * - ``vaa140_eco2``
     - 1.658 / 0.713
     - 0.823 / 0.343
   * - ``vaa140_eco3``
     - 1.658 / 0.713
     - 0.823 / 0.343
   * - ``vaa140_eco4``
     - 1.658 / 0.713
     - 0.823 / 0.343

In ``views/vaa_eco1/vaa_func_slow.sdc`` every APB delay and those of ``scan_in[0]`` and
``scan_out[0]`` move by 5 ps against ``vaa``'s, with the ``pclk`` mean (0.834 to
0.840 ns), and the reference register changes from ``u_cdc.access_wdata[10]`` to
``u_cdc.access_addr[6]``. No ``pclk`` net was routed again. ECO 1 tapped the scan enable
of the ``pclk`` flops (``net11738``) for its new flop, and the new route of that net runs
beside the tree net ``clknet_2_0__f_pclk``. Its coupling to that net rose from 2.2 to
18.3 fF (73.4 to 83.5 fF in all), which delays every ``pclk`` leaf. At the fast corner the
move is 2 ps. In ``vaa140_eco1`` neither mean moved by more than 1 ps. In the ECO 2
levels every tree net keeps its wiring, and the branches to the spare clock buffers and
the new wires beside the trees move the means by 8 to 14 ps at the slow corner and 3 to
6 ps at the fast one, against the ECO 1 levels. ECO 3 routes no clock net, and the new
reset wires beside the ``pclk`` tree move its mean on ``vaa_eco3`` by 1 ps. ECO 4 leaves
both means as they were, and on ``vaa_eco4`` the reference register of the APB budgets
changes from ``u_apb.prdata[10]`` to ``u_apb.pslverr`` at the slow corner (and from
``prdata[13]`` to ``prdata[12]`` at the fast one), whose arrival is 1 ps later, so the APB
and ``scan_in[0]``/``scan_out[0]`` delays of the slow SDC move by 1 ps.

The abstracts of the ECO levels list the supply pins ``VDD`` and ``VSS`` first, and
``vaa``'s and ``vaa140``'s last, because the layout tool writes the pins in the order of
the database, and an ECO level's database is read back from its DEF. A text compare at the
chip then shows the supply pins' 338 lines moved between two abstracts that ``make
check-drop-in`` finds equal. The released views stay as they are, and ``vaa_eco2``'s and
``vaa140_eco2``'s abstracts are those of their ECO 1 levels byte for byte, and the ECO 3
levels' and ECO 4 levels' those of their ECO 2 levels. Compare
abstracts with the drop-in check, or pin by pin.

Known gaps
----------

.. list-table::
   :header-rows: 1

   * - gap
     - figure
   * - the fill exists only in the GDS, so the sign-off's timing does not
       see it
     - measured with the fill as grounded wiring (``make fill-timing``):
       +9.0% of wire capacitance, worst setup slack +0.979 to +0.910 ns
       (``vaa``) and +0.272 to +0.265 ns (``vaa140``)
   * - TopVia2 cuts and the chip's TopMetal2 are not in the sign-off's IR
     - about 0.1 mV in the cuts, estimated
   * - the sign-off's DRC leaves markers inside the kit's SRAMs uncounted
     - a flat run of the kit's well and metal rules found none
   * - ``vaa140``'s models at two inputs whose worst paths end at early
       banks, where the sign-off's timing table lists another start
     - up to 0.40 ns pessimistic at ``cw_valid`` and ``cw_addr[1]``,
       against the sign-off; within 15 ps of the flat block
   * - ``vaa140``'s late clock-to-output at ``scan_out[7]``
     - 0.251 ns pessimistic against the sign-off: 0.166 ns of common-path
       credit that the hand-off SDC cannot carry, 0.070 ns between the
       flow's timing and the sign-off's on that path, 0.010 ns of the model
       against the flat block (run 018)
