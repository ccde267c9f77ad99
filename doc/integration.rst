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
   * - constraints, functional and scan shift
     - ``vaa_func.sdc``, ``vaa_shift.sdc``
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

``make check-views`` times an empty top that holds the block as its model and
compares every port's arcs with the flat block under the same constraints and
parasitics. The check fails above 15 ps. Against the sign-off's own port
timing the arcs are not judged, but they are printed, and the table gives them
for run 012.

.. list-table::
   :header-rows: 1

   * - arcs at the ports
     - model against flat, slow
     - model against flat, fast
     - model against sign-off, slow
     - model against sign-off, fast
   * - setup at the inputs
     - 4 ps
     - 2 ps
     - 39 ps
     - 15 ps
   * - hold at the inputs
     - 3 ps
     - 1 ps
     - 44 ps
     - 16 ps
   * - clock to output
     - 9 ps
     - 3 ps
     - 226 ps
     - 94 ps

The setup and hold arcs carry the 5% derates, and the clock-to-output arcs do
not, which is most of their difference from the sign-off's figures, so the
top must apply its usual cell derates to the macro. The resets are left out of
the comparison: their bound of 4 ns ignores the clock latency from which every
arc counts, and their arcs read 1.68 ns (slow) and 0.72 ns (fast) optimistic
against the flat block.

The hand-off SDC of each mode is one file with every port delay resolved to a
number, and a comment gives the mean clock arrival at the port registers that
it came from. The ``-max`` delays are resolved at the slow corner and the
``-min`` delays at the fast one, where each check binds. Read back on the
routed block, they give the project's worst setup slack at the slow corner and
its worst hold slack at the fast one, within 1 ps per input port and up to
0.18 ns pessimistic on outputs, which lose the common-path credit between the
port register and the reference register. At the other corner one number
cannot follow the 1.03 ns that the tree's latency moves between the corners,
so hold at the slow corner and setup at the fast one must be judged with the
project's own constraints (``constraints/``), which name the reference
registers.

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
     - low for at least three edges of the domain's clock; asserted
       asynchronously, released through the domain's synchronizer

* The domain leaves reset at the third rising edge after its reset port
  rises. The first stream word accepted is the one sampled at that edge.
* A core reset cuts a snapshot short without ``snap_tlast``, so the DSP's
  stream sink must be reset with ``rst_core_n``.
* A core reset keeps the contents of the seven SRAMs, so the coupling
  matrix survives it, but the configuration registers return to their reset
  values and software must set ``PHASE_SCALE`` and ``CTRL.RUN`` again.
* The clock tree of ``clk_core`` has a mean arrival of 1.62 ns at the port
  registers at the slow corner and 0.71 ns at the fast one, with 0.081 ns of
  skew between port registers (run 012). The chip must balance its own
  registers that talk to the block against these arrivals.

Traffic
-------

* The write stream is never backpressured. Its average rate must hold over
  every half: a half with 24 detections must last at least about 1,600
  cycles plus one cycle for each beat that the DSP refuses. Detections of a
  half that is rewritten before they are drained are sent and flagged as
  overrun (``OVERRUN_COUNT``, ``OVERRUN_TAG``).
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
TopMetal1 over the whole block. TopMetal2 carries the block's fill and is
obstructed except in the eleven corridors of the supply straps (see Power), and
TopVia2 is free.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. Its supply
pins are TopMetal1 areas of 2.2 x 10 um, 174 for VDD and 150 for VSS, which
lie under TopMetal2 straps that the chip must run east to west across the
whole block. The chip joins each pin area with TopVia2 cuts (five fit in one
column, one carries the current) and reaches the block's grid nowhere else.
The block's only TopMetal2 shapes are fill, which keeps out of a corridor
10 um beyond each band of pin areas (30 um in all), so a strap up to 20 um
wide fits with the kit's 5 um spacing. No other chip wire may cross the block
on TopMetal2.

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

.. list-table::
   :header-rows: 1

   * - corner
     - supply
     - power on the workload
     - current per rail
   * - typical, 25 C
     - 1.20 V
     - 19.05 mW
     - 15.9 mA
   * - slow, 125 C
     - 1.08 V
     - 15.64 mW
     - 14.5 mA

The typical figures are from the sign-off's power check on the workload
(``test=workload``, seed 1, ``clk_core`` at 8.51 ns) in run 012. The slow ones
come from the same check with the slow corner, run once on the layout before
the decap cells went in (run 011). On that layout one TopMetal2 strap took at
most 3.8 mA from the block at the typical corner (VSS at y = 158 um), and one
crossing at most 0.23 mA.

The drops of the chip and the block add within the 3% static budget of each
rail. The block takes 1% (12 mV at typical), which leaves 2% (24 mV) for the
chip from its supply to the pin areas. Fed with ideal supplies at these pin
areas, the block drops 0.630 mV on VDD and 0.513 mV on VSS at the typical
corner (0.053% and 0.043%, run 012), and 0.584 mV and 0.633 mV at the slow
corner (run 011). The TopVia2 cuts add about 0.1 mV. A 10 um TopMetal2 strap has 3.2 ohm across the
block, so 3.8 mA drawn along it drops 1.5 mV when it is fed from both sides
and 6.1 mV when fed from one. That drop counts in the chip's share.

Scan
----

The block has full scan in eight chains, stitched by location after the
first placement. Chain 0 holds the ``pclk`` domain and chains 1 to 7 hold
``clk_core``. Every chain shifts at 25 MHz, and the shift mode's constraints
(``views/vaa_shift.sdc``) time the scan ports with 10 ns budgets against
each clock.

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

Known gaps
----------

.. list-table::
   :header-rows: 1

   * - gap
     - figure
   * - the hand-off SDC holds at the corner where each check binds only
     - hold at the slow corner reads false misses, setup at the fast corner
       about 1 ns pessimistic
   * - reset arcs of the timing models
     - 1.68 ns (slow) and 0.72 ns (fast) optimistic against the flat block
   * - TopVia2 cuts and the chip's TopMetal2 are not in the sign-off's IR
     - about 0.1 mV in the cuts, estimated
   * - the sign-off's DRC leaves markers inside the kit's SRAMs uncounted
     - a flat run of the kit's well and metal rules found none
