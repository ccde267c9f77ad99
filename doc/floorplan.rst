Floorplan and power plan
========================

The block is one flat hard macro of 2,230 x 1,119 um with seven SRAMs. The SRAMs hang
from the north edge in two columns, and the logic fills the spine between the columns
and the open south half, where the pins are. This document derives the outline, the
macro and pin positions and the power grid that ``flow/floorplan.tcl`` and
``flow/pdn.tcl`` build.

Outline
-------

The outline comes from the synthesized netlist of the complete RTL, now with four
calibration lanes, and is then fixed: it never grows, and later growth of the logic
raises the utilization instead. We count utilization as standard-cell area plus macro
area over the core, with every flop already counted as its scan twin, and aim at 54%
with a core twice as wide as it is high.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells at synthesis (35,453 cells, 4,422 flops)
     - 515,161
   * - scan twins of the 4,422 flops (14.52 um2 each)
     - 64,186
   * - standard cells with scan
     - 579,347
   * - four 512x64 and three 64x64 SRAMs
     - 751,877
   * - cells and SRAMs
     - 1,331,224
   * - core at 54%
     - 2,465,230

A 2:1 core of that area is 2,220.5 x 1,110.2 um. On the site grid (0.48 um) and the row
height (3.78 um) that is 4,626 sites by 294 rows, 2,220.48 x 1,111.32 um, which puts the
utilization at 53.9%. The die adds one row at the bottom and top and ten sites at each
side, so the core starts at (4.80, 3.78) and the die is 2,230.08 x 1,118.88 um.

Synthesis buffers are removed at the floorplan (2,190 of them, 19,100 um2) and tie
cells are added next to the tied SRAM pins, so 598,800 um2 of cells enter the first
placement. After port buffers and repair the placed block stands at 56%.

Macros
------

The signal pins of these SRAMs all lie on one long edge, and the macros block Metal1 to
Metal4. A signal can cross a macro only from east to west on Metal5, so seen from north
to south every macro is a wall. Each macro is therefore turned so that its pin edge
faces open logic, and the gaps that lead north stay open.

The four banks sit in pairs, one pair in each column, facing each other across a 100 um
channel (bank0 and bank2 as drawn, with pins south; bank1 and bank3 mirrored, with pins
north). The read registers, the address and write-data drivers and the tie cells of both
banks of a pair sit in that channel, and its open end leads into the spine, where the
gather and the bank arbitration are. Under each pair a 64x64 macro lies back to back
with the lower bank, 2 um below it, and faces south: the staging SRAM in the west
column, next to the gather's write port and the rotator, and the first matrix SRAM in
the east column, above the lanes. The second matrix SRAM faces north towards the lanes.
It is lifted 121 um off the south edge, so that the output stage and the snapshot pins
keep a band below it.

The channel width follows from the traffic out of it. Each bank has about 140 signal
pins in use (64 data in, 64 data out, address and controls), so close to 300 nets leave
a channel at its east end, on Metal3 and Metal5. At 80 um the mouth of the west channel
overflowed in global routing by about 300 tracks, and at 100 um it has room, with about
a quarter more horizontal tracks.

.. list-table::
   :header-rows: 1

   * - macro
     - instance
     - lower left (um)
     - orientation
     - pins face
   * - bank 0
     - ``g_bank[0].u_bank``
     - 4.80, 923.76
     - R0
     - south, into the west channel
   * - bank 1
     - ``g_bank[1].u_bank``
     - 4.80, 632.42
     - MX
     - north, into the west channel
   * - staging
     - ``u_staging``
     - 4.80, 566.06
     - R0
     - south
   * - bank 2
     - ``g_bank[2].u_bank``
     - 1,440.80, 923.76
     - R0
     - south, into the east channel
   * - bank 3
     - ``g_bank[3].u_bank``
     - 1,440.80, 632.42
     - MX
     - north, into the east channel
   * - matrix 0
     - ``u_pipe.u_coef_store.g_sram[0]``
     - 1,440.80, 566.06
     - R0
     - south, towards the lanes
   * - matrix 1
     - ``u_pipe.u_coef_store.g_sram[1]``
     - 1,440.80, 124.74
     - MX
     - north, towards the lanes

The script finds each macro by its cell and by the unit that holds it, and refuses a
design with any other count. That leaves these regions for the logic:

* the spine between the columns, 651.5 um wide and the full core height, for the gather,
  the bank arbitration, the read multiplexer and the staging write port;
* the south-west, 562 um high under the west column, for the writer next to the
  ``cw_*`` pins and for the APB slave and the synchronizers next to the west pins;
* the south centre, for the staging read port, the rotator and the sample buffer;
* the lane band, 377 um high between the two matrix SRAMs, for the four lanes;
* the output band, 121 um high under the second matrix SRAM.

The two macros back to back keep a gap of 2 um. Abutted, the Metal2 shapes at their
edges stand 0.05 um apart across the seam, against the kit's spacing of 0.21 um (rule
M2.b), which gave 2,582 markers along the two seams of the first routed layout. The gap
is narrower than a row, so no cells stand in it.

Keep-outs are 3.78 um (one row) on the pin side of each macro, enough for the router to
reach the pins while the read registers stay right behind them, and 1.92 um on the side
that faces the spine. The other sides abut the core edge or the next macro, and the
rows under the macros are cut so that no rail runs over them.

Between each column and the die edge lies a margin of 4.8 um. Global routing took it for
a narrow channel past the macros, from the bank channels down to the staging pins and
from the lane band down to the output band, and overflowed there. The margin beside the
columns (from the staging SRAM up on the west side, from the second matrix SRAM up on
the east side) is therefore closed to Metal2 to Metal5 by routing obstructions, which
also keeps signal wires off the block's edge next to the macros.

Pins
----

``flow/vaa.pins`` is the pin file that goes to the top level. Each line places a run of
pins at one pitch, in the order written, and the floorplan stops if a port is missing
from it or named twice. The south edge carries the three streams on Metal2 in the
neighbours' port-list order, each bus with bit 0 at the west end. The west edge carries
scan, clocks, resets and APB on Metal3 below the west column, since the column itself
offers no logic to connect to. The north and east edges have no pins.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - from (um)
     - pitch (um)
     - ports
   * - south
     - Metal2
     - 300.00
     - 4.80
     - ``cw_valid``, ``cw_addr[10:0]``, ``cw_data[63:0]`` (under the writer)
   * - south
     - Metal2
     - 1,000.32
     - 4.80
     - ``det_valid``, ``det_ready``, ``det_data[15:0]`` (under the spine)
   * - south
     - Metal2
     - 1,600.32
     - 4.80
     - ``snap_tvalid``, ``snap_tready``, ``snap_tdata[63:0]``, ``snap_tlast``,
       ``snap_tuser[7:0]`` (under the output band)
   * - west
     - Metal3
     - 40.32
     - 4.62
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
   * - west
     - Metal3
     - 128.10
     - 4.62
     - ``rst_core_n``, ``clk_core``, ``pclk``, ``presetn``
   * - west
     - Metal3
     - 151.20
     - 4.62
     - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``,
       ``prdata[31:0]``, ``pready``, ``pslverr``

The pitches are whole numbers of tracks (ten on Metal2, eleven on Metal3), so every pin
lands on a track. The highest west pin is at 520.8 um, below the staging SRAM at
566.1 um.

Scan chains
-----------

Synthesis maps every flop to a reset flop with a scan twin, and the floorplan stage
swaps in the twins before the grid is built. After a first global placement the flops
are stitched into eight chains by location: chain 0 holds the 84 flops of the ``pclk``
domain, and the ``clk_core`` flops are cut by x into seven strips of equal count (619 or
620 flops each), each walked in bands 40 um high. No chain ends on the first stage of a
synchronizer. The chains then get their port buffers, and the timing-driven placement
follows.

Clock trees
-----------

Both clocks get their trees after placement. The cells' fanout limit of 8 holds on
clock nets too, so a leaf buffer drives eight sinks at most, and the skew bound of
150 ps keeps the port registers close to the mean arrival from which the port budgets
count. The SRAM clock pins and the clock gates are sinks of the same tree, so the
bank read registers are clocked with their macro. As built, the ``clk_core`` tree has
927 buffers over 4,345 sinks, with a latency of 1.75 to 1.90 ns, and the ``pclk`` tree
has 16 buffers over 84 sinks.

Once the trees stand, the constraints are read again so that the port budgets take
the tree's mean arrival, and timing is repaired at the slow and the fast corner
together. Hold is repaired with a margin of 0.1 ns, because the SRAMs' hold on address
and data is larger at the slow corner (up to 1.05 ns) than at the fast one, and a flop
next to its macro needs about two delay cells in front of each such pin. ``scan_en`` is
left free during these repairs, so the shift paths between neighbouring flops of a
chain get their hold repair too.

Routing
-------

Signals use Metal2 to Metal5. Global routing keeps 40% of Metal2 and 30% of Metal3 for
the cells' pin access and 15% of Metal4 and Metal5. Repair then runs once more on the
global routes at both corners, antenna diodes go in with a 30% margin on the ratios,
and the rows are filled with plain fill cells before detailed routing. Decap cells are
left out, because next to some cells they break the Metal1 rule M1.b.

Slews and long wires
--------------------

The first routed block had its worst path on the staging write data, which run about
1.4 mm from the east banks' read registers to the staging SRAM in the west column. A few
small drivers carried those wires, with transitions near 1 ns, and there the flow's
extraction and the sign-off's parted most. We now bound both the transition and the
unbuffered length, and repair at placement, after the tree and on the global routes
reads both bounds.

At the slow corner a buffer's output transition grows by about 6.2 ns per pF for each
unit of drive (``sg13g2_buf_1`` reaches 0.69 ns at 108 fF, ``sg13g2_buf_2`` at 216 fF).
A routed signal wire here has about 0.16 fF and 0.44 ohm per um. We hold signal
transitions to 0.6 ns, 7% of the ``clk_core`` period, which keeps every cell in the
lower part of its delay tables, where a 12% error in the wire capacitance moves a stage
by a few picoseconds only. At 0.6 ns a ``sg13g2_buf_1`` drives about 85 fF, which is
500 um of wire with a few loads, so no wire runs more than 500 um unbuffered and a
1.4 mm route gets at least two repeaters. The wire's own delay over 500 um (220 ohm,
80 fF) is under 10 ps, so both bounds come from the drivers.

Extraction and the wire model
-----------------------------

The routed layout is extracted in a session of its own, read afresh from its DEF, so
that every layer and cut has the technology LEF's resistance. The kit's wire model for
the estimates writes a tenth of the LEF's cut resistance into the database, and an
extraction in the same session inherited it. The sign-off's extraction uses the same
rule file and scales every capacitance by 1.12 at the slow corner and 0.88 at the fast
one, and ours does the same. The estimates at placement and global route use our own
wire model, fitted to that extraction on this block: 0.44 ohm/um on Metal2 to Metal5,
20 ohm a cut, and 0.155 to 0.165 fF/um, with the same corner scale. The kit's model
gave Metal5, which carries a third of the signal wire here, half that capacitance. On
run B the routed extraction agrees with the sign-off within 5 ps on the worst 200
endpoints at both corners, and the two estimates within 0.1 ns (``runs/`` record 010).

ECO stage
---------

``flow/eco.tcl`` takes the routed database with its extracted parasitics. When the
setup slack is under 0.25 ns, a hold slack under 0.05 ns or a transition over the
bound, it repairs timing to a setup margin of 0.25 ns and a hold margin of 0.1 ns,
legalizes, puts the fill and decap cells back, routes again only the nets whose pins or
cells changed, and writes the database for the final stage, which extracts it again and
reports. The 0.25 ns of setup margin covers the metal fill, which the extraction does
not see (Fill and density below). When nothing violates, the database passes through
unchanged.

Fill and density
----------------

The chip's fill cannot enter the block on the layers that the abstract blocks, so the
block fills those layers itself. After ``flow/stream.py`` has written ``final.gds``,
``flow/fill.py`` adds the fill and writes ``final_filled.gds``, which the sign-off checks
and the chip merges. The fill exists only in the GDS, so the database, the DEF and the
extracted parasitics stay as routed. The fill shapes lie in the top cell, on the kit's
fill datatype (22) of Activ, Metal1 to Metal5 and TopMetal1, on the 5 nm grid.
TopMetal2 and TopVia2 belong to the chip, and the block draws nothing on them.

KLayout's fill engine places the fill in tiles of 100 um. In each tile it tries the
largest box first and fills what is left with smaller ones. Metal fill boxes run from
5 x 5 um down to 1.2 x 5 um and stand 0.42 um apart. TopMetal1 fill runs from 10 x 10 um
down to 5 x 5 um, 3 um apart and 3 um from the straps. The kit allows metal fill 0.42 um
from drawn metal, but we keep it 1 um from Metal1 and Metal4 and 0.6 um from Metal2,
Metal3 and Metal5 to hold down the capacitance on signal wires. At 1 um, Metal2 and
Metal5 reach only 33.7% and 33.3% of global density, which is why those layers use
0.6 um. Fill keeps 2 um away from the SRAMs, whose own layout sets the density inside
them, and 1 um from the die edge (3 um on TopMetal1). Activ fill goes only where there is
no cell, 1.1 um from every cell outline and 1 um from the SRAMs. GatPoly needs no fill.

The rows alone held too little Activ: with plain fill cells in every gap and Activ fill
around them, Activ stood at 34.58% against the global minimum of 35% (AFil.g), and no
Activ fill may go over a cell. The route stage therefore puts a decap cell in place of
every 8-site fill cell that has fill on both sides, with a 1-site fill cell after it
(``flow/fill_cells.tcl``). A decap cell carries 6.4 um2 of Activ against 5.3 um2 in the
fill it replaces, and it decouples the supply. It never stands next to logic, where some
decap cells break the Metal1 spacing rule M1.b. About 45,000 decap cells go in.

The kit's density rules are global rules of the chip, so the block's sign-off runs its
DRC without them, and the chip's DRC runs them with the block merged. ``make density``
runs the kit's density rules alone on the filled block, and ``checks/density_report.py``
gives each layer's global density and its lowest and highest window on the kit's grid of
800 um windows (ten windows lie inside the die). Every rule passes except TopMetal2's
global minimum (TM2.c, 25%), which fails at 0% as it must, because only the chip's own
TopMetal2 and fill can meet it.

.. list-table::
   :header-rows: 1

   * - layer
     - global limit (%)
     - global, no fill (%)
     - global, filled (%)
     - window limit (%)
     - windows, filled (%)
   * - Activ
     - 35 to 55
     - 33.78
     - 37.45
     - 25 to 65
     - 36.64 to 37.91
   * - GatPoly
     - at least 15
     - 24.45
     - 24.29
     -
     -
   * - Metal1
     - 35 to 60
     - 27.31
     - 36.26
     - 25 to 75
     - 34.96 to 36.73
   * - Metal2
     - 35 to 60
     - 16.01
     - 36.42
     - 25 to 75
     - 29.60 to 39.82
   * - Metal3
     - 35 to 60
     - 18.91
     - 36.79
     - 25 to 75
     - 29.44 to 37.57
   * - Metal4
     - 35 to 60
     - 18.90
     - 44.21
     - 25 to 75
     - 35.44 to 46.06
   * - Metal5
     - 35 to 60
     - 11.74
     - 39.45
     - 25 to 75
     - 27.98 to 47.52
   * - TopMetal1
     - 25 to 70
     - 5.78
     - 32.14
     -
     -
   * - TopMetal2
     - 25 to 70
     - 0.00
     - 0.00, the chip's
     -
     -

The filled figures are from run ``014``, and the unfilled ones from the layout of run
``011``. The window figures come from our report script on the kit's window grid, and
its global figures agree with the kit's own within 0.01 points.

Sign-off times the routed database, so its timing never sees the capacitance that the
fill adds to signal wires. ``make fill-timing`` measures it. It adds the metal fill of the
filled GDS to a copy of the DEF as VSS wiring, extracts that copy with the flow's rule
file and corner scaling, and times the final database with and without it, and
``make check-fill-timing`` fails on any negative slack with the fill. The fill is taken as
grounded while the real fill floats, so the figures are an upper bound. It raises the
wire capacitance by 9.0% over the block, by 4.5% for the median net and by 24% or more
for one net in twenty. On this layout the worst setup slack at the slow corner falls by
0.069 ns, from +0.979 ns to +0.910 ns, and hold at the fast corner moves by 2 ps. The
ECO stage keeps a setup margin of 0.25 ns for the fill. These figures replace an earlier
estimate from the extraction rule file's pattern tables (+6%, 0.23 ns on the worst path
of run 009). The 140 MHz grade's figures are in its own document.

Power grid
----------

The standard cells draw from Metal1 rails along the rows, 0.44 um wide, which join
TopMetal1 straps through via stacks wherever they cross. The TopMetal1 straps run north
to south, 2.2 um wide, one VDD and one VSS strap every 75.6 um (59 straps). The block's
supply pins lie on them where the chip's TopMetal2 straps cross (see Supply pins below).
TopMetal2 is left to the top level. Metal5 carries no strap
over the standard cells, because it is the only layer that signals can use across a
macro.

The SRAMs' supply pins run north to south on Metal4 and are named ``VDD!``,
``VDDARRAY!`` and ``VSS!``, so each needs a connection rule of its own. ``VDD!`` covers
only the 38.8 um next to the signal pins and ``VDDARRAY!`` only the array side from
45.5 um on, which in the 64x64 macro is just its top 19 um. A coarse Metal5 mesh would
miss those bands, so every macro type and orientation gets its own grid of 4 um Metal5
straps placed inside the bands. Each strap joins the Metal4 pins below it and the
TopMetal1 straps above it. The table gives the strap centres from the pin edge; for a
mirrored macro they are measured from the same edge, which then lies to the north.

.. list-table::
   :header-rows: 1

   * - macro
     - VDD, periphery (um)
     - VDD, array (um)
     - VSS (um)
   * - 512x64 (191.34 um high)
     - 10, 32
     - 65, 125, 183
     - 21, 95, 155
   * - 64x64 (64.36 um high)
     - 10, 32
     - 55
     - 21, 42

Supply pins
-----------

The chip feeds the block from its own TopMetal2 straps, which run east to west across
the block and meet our TopMetal1 straps only where they cross. The block's supply pins
are therefore the TopMetal1 areas under those crossings, 2.2 x 10 um each, and the
straps between them stay plain wires. ``flow/pdn.tcl`` builds the straps with pdngen,
finds them in the database and replaces their full-length pins with one pin area for
each crossing with a TopMetal2 strap of the same net.

We take a third of the 3% static budget for the block, 12 mV at the typical 1.2 V and
10.8 mV at the slow 1.08 V, and leave two thirds to the chip. The drops of the two levels
add, and the chip's path through pads, package and a grid several millimetres across
carries the current of every block, so it needs the larger share.

On the workload the block draws 14.7 mA per rail at the slow corner, 15.9 mA at the
typical one and 17.8 mA at the fast one, where the higher supply raises the switching
power. Leakage is small even at 125 C (0.06 mW), so the fast corner's current sets the
sizes below. Over 29 VDD and 30 VSS straps that is 0.6 mA a strap on average and
0.78 mA on the worst one (fast corner, run ``014``).

A TopMetal1 strap has 0.021 ohm/sq over 2.2 um, or 9.5 mohm per um. With crossings of
one net every 200 um, the worst strap's load of 0.70 uA per um drops r j P^2 / 8 =
0.03 mV halfway between two crossings. Even if the strap's whole 0.78 mA were drawn at
the middle of one span, the drop would be r I P / 4 = 0.37 mV. The ends beyond the
outer crossings are at most 152 um long and drop 0.08 mV. The straps would carry a far
coarser grid, so the pitch is one that a chip grid uses anyway. At 200 um for each net,
with VDD and VSS 100 um apart, every strap has five or six crossings of its net, and
the loss of one costs little.

Each crossing takes a single column of TopVia2 cuts, because the 2.2 um strap less the
0.5 um enclosure on each side leaves room for one 0.9 um cut. A 10 um TopMetal2 strap
holds (10 - 1.0 + 1.06) / 1.96 = 5 cuts along it. The worst crossing delivers 0.25 mA
and the technology LEF allows 10 mA per TopVia2 cut, so one cut would do. Five give
redundancy and 0.44 ohm, which adds 0.1 mV. The width is well above the TopMetal2
minimum of 2.0 um (TM2.a). Because it is over 5 um, a parallel TopMetal2 line must keep
5 um away (TM2.bR), and a VDD and a VSS strap are 90 um apart. The strap centres lie on
the block's TopMetal2 tracks (offset 2 um, pitch 4 um).

.. list-table::
   :header-rows: 1

   * - net
     - TopMetal2 centres, y from the block's origin (um)
     - width (um)
     - pitch (um)
     - pin areas
   * - VDD
     - 58, 258, 458, 658, 858, 1,058
     - 10
     - 200
     - 174, six on each of 29 straps
   * - VSS
     - 158, 358, 558, 758, 958
     - 10
     - 200
     - 150, five on each of 30 straps

The estimate adds up to about 1.1 mV (0.6 mV in the rails and via stacks, 0.37 mV along
the straps and 0.1 mV in the cuts), under a tenth of the block's share. The sign-off's IR
check feeds the pin areas directly, so the cuts come on top of its figures.

The sign-off judges power and drop at the slow corner, where the specification's targets
stand. ``make supply-corners`` runs the same two checks at the typical and fast corners,
and ``make check-supply`` (``checks/supply_figures.py``) holds each rail at each corner
to the block's 1% share and adds up the current that leaves each pin area. The pin
currents of each rail add up to the current that the power implies, within 0.6%.

.. list-table::
   :header-rows: 1

   * - corner
     - power (mW)
     - current (mA)
     - VDD drop
     - VSS drop
     - worst chip strap (mA)
   * - slow, 1.08 V, 125 C
     - 15.85
     - 14.7
     - 0.585 mV (0.054%)
     - 0.466 mV (0.043%)
     - 3.46 (VSS, y = 158 um)
   * - typical, 1.2 V, 25 C
     - 19.05
     - 15.9
     - 0.630 mV (0.053%)
     - 0.513 mV (0.043%)
     - 3.75 (VSS, y = 158 um)
   * - fast, 1.32 V, -40 C
     - 23.51
     - 17.8
     - 0.678 mV (0.051%)
     - 0.566 mV (0.043%)
     - 4.16 (VSS, y = 158 um)

The figures are from run ``014``. The grid-current check reads the fast run, where the
current is highest, and there the worst grid segment is a Metal1 rail at 9.5% of its DC
limit and no TopMetal1 segment carries more than 0.4% of its limit.

IR drop and current
-------------------

The specification allows a static drop of 3% per rail, 36 mV at the typical 1.2 V, and
the top level's grid takes its share of that before our TopMetal1 pins. A vectorless
estimate of the first placed block (two lanes) at the slow corner gave 76 mW before the
clock tree (10 mW of it in the SRAMs), so we plan for about 100 mW, or 85 mA. Since the
pins lie on every TopMetal1 strap, our own drop lies mostly in the rails and via stacks. A rail
carries at most about 0.3 uA per um and has 0.31 ohm per um, so over the 75.6 um between
two straps of its net it drops less than 0.1 mV, and the via stack that feeds it about
0.2 mV. The block's own drop is therefore well under 1 mV, about 0.1%, which leaves
nearly all of the budget to the top level. The same figures keep every segment far below
the LEF's DC current limits (1 mA per um on Metal1, 2 on Metal5, 15 on TopMetal1).
Sign-off measures the drop on the routed layout with the workload's activity, and these
estimates do not replace it. On the routed block with four lanes it measured 0.054% at
the slow corner (0.585 mV), fed at the supply pins (Supply pins above, run ``014``).

Spare cells (ECO 2)
-------------------

Release 1.4 adds clusters of spare cells to the routed databases of ``vaa_eco1`` and
``vaa140_eco1``, so that a fault found after the chip's tape-out can be mended in the
metal layers alone. The spares change no function and move no cell of release 1.3.
``eco/eco2_spare_cells/edit.tcl`` inserts them on the database that ``make`` rebuilds, the
same script for both grades.

Grid and reach
~~~~~~~~~~~~~~

Clusters stand on a staggered grid. Its rows lie 150 um apart, from 75 um above the
core's south edge, and its points 300 um apart along a row, from 75 um in from the west
edge, with every second row offset by 150 um. Each point is then the middle of a diamond
of 150 um (Manhattan) around it, and the diamonds tile the core. Seven rows of eight and
seven points give 53 clusters, against the 38 that the standard-cell area alone would
need, because the macros leave many points without rows of their own.

A point that falls on a macro, its keep-out or the mouth of a bank channel moves to the
nearest place that is clear and where its cells fit within their span. A mouth is the
channel's height from 50 um inside the channel to 50 um out into the spine, where about
300 bank nets leave. A point in open rows also moves when its span has no room. The
moves are searched in rings of 5 um. On both grades 14 points lie on a macro, a keep-out
or a mouth, and 25 more move for room, by up to 85 um on ``vaa_eco2`` and 95 um on
``vaa140_eco2``.

Every logic cell is within 150 um of a cluster over the open rows. Along the south edge,
where the next row of the grid would fall outside the core, and around the macros, where
points moved, that grows to the plan's reach of 240 um (Manhattan, from a cell's centre
to the middle of the cluster's outline). The spare check measured 222 um on ``vaa_eco2``
and 237 um on ``vaa140_eco2``.

Spare set
~~~~~~~~~

Each cluster holds the cells below. The count stands as planned and is not cut to fit.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - area each (um2)
     - tied inputs
   * - scan flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 2
     - 63.50
     - D, SCD, SCE low, RESET_B high
   * - inverter
     - ``sg13g2_inv_2``
     - 4
     - 7.26
     - 1 each
   * - NAND2
     - ``sg13g2_nand2_1``
     - 4
     - 7.26
     - 2 each
   * - NOR2
     - ``sg13g2_nor2_1``
     - 4
     - 7.26
     - 2 each
   * - AOI21
     - ``sg13g2_a21oi_1``
     - 2
     - 9.07
     - 3 each
   * - OAI21
     - ``sg13g2_o21ai_1``
     - 2
     - 9.07
     - 3 each
   * - 2-input multiplexer
     - ``sg13g2_mux2_1``
     - 2
     - 18.14
     - 3 each
   * - XOR2
     - ``sg13g2_xor2_1``
     - 2
     - 14.52
     - 2 each
   * - buffer
     - ``sg13g2_buf_4``
     - 2
     - 14.52
     - 1 each
   * - delay cell
     - ``sg13g2_dlygate4sd3_1``
     - 2
     - 16.33
     - 1 each
   * - antenna diode
     - ``sg13g2_antennanp``
     - 1
     - 5.44
     - 1
   * - tie low
     - ``sg13g2_tielo``
     - 7
     - 7.26
     -
   * - tie high
     - ``sg13g2_tiehi``
     - 1
     - 7.26
     -
   * - clock buffer
     - ``sg13g2_buf_4``
     - 2
     - 14.52
     - the first joins the clock tree

The delay cells are those that the flow's hold repair uses, so a fix at an SRAM input
can pad hold (up to about 1 ns there) and keep the cluster's gates for the fix itself.
The 55 tied inputs of a cluster are 53 tied low and the two reset pins tied high. At the
cells' fanout limit of 8 that takes seven tie-low cells and one tie-high cell. A cluster
of 37 cells covers 469.9 um2, and the 53 clusters (1,961 cells) 24,906 um2: 3.7% of the
682,338 um2 of logic cells in ``vaa_eco1`` and 3.5% of the 702,035 um2 in
``vaa140_eco1``. Its cells stand within 40 um of each other, apart from the first clock
buffer (Clocks below).

The spares raise the core's utilization by one point: from 58.4% to 59.4% on
``vaa_eco2`` and from 59.3% to 60.3% on ``vaa140_eco2``, past the 60% at which the
outline would be reviewed. That bound is set for placement, where the tree, hold cells
and repair still add cells and Metal5 alone crosses the SRAMs. The spares come after the
route, on fill and decap sites, and their tie nets stay within the clusters, so the
floorplan check gives them apart and holds the rest to 60%.

Names begin with ``spare_``: ``spare_c07_nand2_1`` is the first NAND2 of cluster 7,
``spare_c07_tielo_3_out`` the net of its third tie-low cell, and
``spare_c07_clock_2_out`` the clock of its two flops. Clusters are numbered from the
south-west corner, row by row.

Placement
~~~~~~~~~

Every site that the logic leaves is fill or decap, and most fill here is a single site
between two decap cells, so most spares need the room of a decap cell. A cell takes the
sites of plain fill first: each decap cell that it would cover or abut costs as much as
100 um of distance, so a place on fill anywhere in the span wins. A spare never abuts a
decap cell, since that breaks the kit's Metal1 spacing (M1.b): a decap cell that would
touch it goes too. Sites under the Metal1 or Metal2 of a clock net or of a port's net,
with a micron to spare, are not used, because a pin there would have the router take that
net up again: a clock net routed again moves the arrivals below it, and a port's net
changes the antenna figures of the abstract. No cell of release 1.3 moves.

After the route the freed sites take plain fill. A decap cell is made again only where an
8-site fill cell has fill on both sides, as in the route stage, so it never abuts a
spare. On both grades none of the freed gaps was that long (runs record 023).

Clocks
~~~~~~

A spare flop takes its clock from the free-running tree of its domain, so that a
metal-only fix that uses it needs no change to the clock tree, and so that the
sign-off's timing does not count it as an unclocked register. Most flops of the block sit
below clock gates, and the tree's leaves that drive flops alone are few, far apart and
nearly all full (67 of 106 with eight sinks on ``vaa_eco1``). Each cluster therefore gets
a leaf of its own, through two clock buffers. The first joins the net of the tree above
the leaves whose driver is nearest the cluster, is a buffer of strength 4 or more, and
stays within the fanout limit of 8 with it. That net must reach the clock port through
clock buffers alone, below the tree's top three levels, and feed no early SRAM branch,
SRAM or flop. A gated leaf would clock the flop only with its gate's enable, and in
``vaa140`` the bank reads keep only about 20 ps over their designed offset, which a few
femtofarads on that branch would take. The second clock buffer stands in the cluster and
drives its two flops and nothing else.

The first clock buffer stands next to the driver of the net that it joins, on free sites
away from clock wiring. That net keeps its wiring and gains only a short branch from its
driver, so no arrival of the tree moves by more than a few picoseconds. The branch takes
an access point of its own on the driver's output pin, which is why the driver must be a
buffer of strength 4 or more: a ``sg13g2_buf_2`` had no free one left. The long wire runs
between the two clock buffers, up to about 550 um, over the 400 um bound of ``vaa140`` on
unbuffered wire. Its transition stops at the second buffer's input, since with one buffer
the longest leaves reached 278 ps at the flops' clock pins, against the sign-off's 150 ps.
The cluster nearest the APB logic (``c18``) takes ``pclk`` in the same way.

The spare flops arrive from 0.9 to 2.3 ns at the slow corner, against 1.45 to 1.78 ns for
the functional flops, because the nets that they join stand at different heights of the
tree and their clock buffers and long wire come on top. No path reaches them, so the
clock-tree check leaves them out of the insertion and the skew, and the spare list gives
each flop's clock net and its insertion delay at both corners, so that a fix that uses one
can be timed before its route.

Reset and scan
~~~~~~~~~~~~~~

A spare flop's data, scan input and scan enable are tied low and its reset pin high, so
its output is 0 from the first clock edge. The spare flops stay out of the scan chains,
whose count and lengths do not change. A fix that uses one stitches it into the chain of
its region by metal, next to a flop of the same clock.

Routing
~~~~~~~

The tie nets and the spare clock nets are routed with every other net's wiring held, by
the ECO route of ECO 1. Nets whose Metal1 or Metal2 lay over a new pin are routed with
them, with Metal2 over each first clock buffer's input kept free. The branches of the tree
nets then follow in a round of their own with everything else held. The router keeps
another net's spacing between a branch and its own net's wiring, so the two meet only in
the driver's pin, and the splice orders the branch's wires so that each starts on metal
already drawn, which keeps the extraction's tree whole. No TopMetal1 strap or supply pin
changes. Fill, decap in runs of fill, the GDS and the hand-off views are made again.

Use in a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~

A fix changes only metal and vias, so each spare is used where it stands:

* a gate or buffer: cut its inputs from the tie net on Metal1 or Metal2 and join them and
  its output to the fix's nets;
* a flop: cut D (and RESET_B, if the register resets) from its ties and join them; its
  clock is already there. To keep scan coverage, cut SCD and SCE from the ties and
  stitch it into a chain by metal, next to a flop of the same clock;
* the delay cells: pad hold where the fix shortens a path, for example in front of an
  SRAM input;
* an antenna violation on a new long wire: hop to a higher layer near the gate, or cut
  the diode from its tie and join it to the net.

ECO 3 is such a fix. It takes an inverter of cluster ``c10`` and ties a flop's data to
that cluster's tie-high cell, which keeps tying the cluster's reset pins
(:doc:`integration`, ECO 3). ECO 4 moves that tie from the flop's data to the reset pins
of both flops of the same synchronizer and uses no further spare cell.
