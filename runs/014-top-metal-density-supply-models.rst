TopMetal2 to the chip, density at the block's level, supply per corner, timing models
=====================================================================================

Run 014 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
``4bec9be``, with an empty build folder, and ``make density`` on the filled GDS of the
same commit. The layout is that of release 1.0. The changes are in the fill, the
abstract, the configuration of the sign-off, the views and the project's checks. The
excerpt of the sign-off is ``signoff-whole-4.txt`` and the density report
``density-014.txt``. Every one of the project's own checks that ``make signoff`` runs
after the sign-off passed, the new ones included.

::

    PASS  power        4 of 4 items passed, 352 s
    PASS  ir           2 of 2 items passed, 512 s
    PASS  lvs          11 of 11 items passed, 730 s
    PASS  drc          3 of 3 items passed, 2814 s
    PASS  faults       11 of 11 items passed, 70 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vaa: 31 passed; not applicable: frozen, levels, record

TopMetal2
---------

Release 1.0 filled TopMetal2 outside eleven corridors of 30 um around the bands of
supply pins and closed it in the abstract between them, to meet the kit's global
TopMetal2 minimum on the block's own area. The specification gives TopMetal2 to the
chip, and the chip would have lost its top layer over 2.5 mm2. ``flow/fill.py`` now
fills Activ, Metal1 to Metal5 and TopMetal1 only, and ``flow/abstract.tcl`` writes the
abstract as the router gives it, which has nothing on TopMetal2 or TopVia2. Every other
layer of the filled GDS is unchanged, shape for shape.

.. list-table::
   :header-rows: 1

   * - TopMetal2
     - release 1.0
     - run 014
   * - fill in the GDS
     - 9,411 shapes, 820,450 um2, 32.9%
     - none
   * - obstructions in the abstract
     - 12 rectangles between the corridors
     - none
   * - supply pins on TopMetal1
     - 174 VDD, 150 VSS
     - 174 VDD, 150 VSS

``make check-top-metal`` reads the filled GDS (every cell, the kit's SRAMs too, with
the layer numbers of the kit's layer map), the routed DEF and the abstract, as
committed and as built, and prints ``TOP METAL PASS: nothing on TopMetal2 or TopVia2 in
4 inputs``. It fails on the GDS of release 1.0 (9,411 shapes), on its abstract (12
obstructions), and in its self-test on a GDS with one TopMetal2 shape and on a LEF
with one TopMetal2 obstruction. The ``[[fault]]`` entry ``top_metal_fill_shape`` makes
the fill script draw one TopMetal2 rectangle, and the check then says ``1 TopMetal2
shape in cell vaa_top``. It needs the GDS, so it runs only at a release.

The read-back of the views in an empty top now routes one chip net on TopMetal2
straight across the block, halfway between the first VDD and VSS bands:

::

    crossing: one net on TopMetal2 at y = 109.52 um above the block's origin, from x = -59.02 to 2289.38 um, 0 vias, 0 router violations

With a LEF that has a TopMetal2 obstruction across that track, global routing finds no
route (GRT-0229) and the check fails. The detailed router does not run with TopMetal2
as its only layer, so TopMetal1, which the abstract closes over the block, is given to
it as well, and the check requires the finished wire to lie on TopMetal2 alone.

Density
-------

With no TopMetal2 on the block, TM2.c (25% global) can only be met by the chip. The
density rules are global rules of the chip, so the block's DRC now runs without them
(``[decks]`` in ``signoff/vaa.toml`` no longer sets ``density``), and it took 2,814 s
against 4,044 s in run 012. ``make density`` runs the kit's deck alone on the filled
block in 9.5 minutes on four threads:

::

    density run build/density/final_filled_vaa_top_density.log: 37 rules over 2230.08 x 1118.88 um, 1 marker
    layer       global  limits (%)   window (um) windows  lowest highest  limits (%)  rules
    Activ       37.45%  35 to 55     800 x 800        10  36.64%  37.91%  25 to 65    AFil.g PASS, AFil.g1 PASS, AFil.g2 PASS, AFil.g3 PASS
    GatPoly     24.29%  at least 15  -                 -       -       -  -           GFil.g PASS
    Metal1      36.26%  35 to 60     800 x 800        10  34.96%  36.73%  25 to 75    M1.j PASS, M1.k PASS, M1Fil.h PASS, M1Fil.k PASS, Slt.i_M1 PASS
    Metal2      36.42%  35 to 60     800 x 800        10  29.60%  39.82%  25 to 75    M2.j PASS, M2.k PASS, M2Fil.h PASS, M2Fil.k PASS, Slt.i_M2 PASS
    Metal3      36.79%  35 to 60     800 x 800        10  29.44%  37.57%  25 to 75    M3.j PASS, M3.k PASS, M3Fil.h PASS, M3Fil.k PASS, Slt.i_M3 PASS
    Metal4      44.21%  35 to 60     800 x 800        10  35.44%  46.06%  25 to 75    M4.j PASS, M4.k PASS, M4Fil.h PASS, M4Fil.k PASS, Slt.i_M4 PASS
    Metal5      39.45%  35 to 60     800 x 800        10  27.98%  47.52%  25 to 75    M5.j PASS, M5.k PASS, M5Fil.h PASS, M5Fil.k PASS, Slt.i_M5 PASS
    TopMetal1   32.14%  25 to 70     -                 -       -       -  -           TM1.c PASS, TM1.d PASS, Slt.i_TM1 PASS
    TopMetal2    0.00%  25 to 70     -                 -       -       -  -           TM2.c FAIL at 0%, as expected, TM2.d PASS, Slt.i_TM2 PASS
    LBE          0.00%  at most 20   -                 -       -       -  -           LBE.i PASS
    DENSITY PASS: 36 of 37 rules pass, and TM2.c fails at 0% because TopMetal2 belongs to the top level

The window figures come from ``checks/density_report.py`` on the kit's grid of 800 um
windows, and its global figures agree with the kit's log within 0.01 points. Its
self-test plants one M2Fil.h marker in the kit's report and sees the report fail.

Supply at each corner
---------------------

The sign-off's power and IR checks ran at the typical corner. They now run at
``slow_1p08V_125C`` (``[power] corner``), where the specification's targets stand.
``make supply-corners`` runs the same two checks at the typical and fast corners with
``-D power_corner``, and ``make check-supply`` adds up the current leaving each pin
area and holds each rail to the block's 1% share.

::

    corner            net   power mW  rail mA  pins mA  drop mV  drop %  of 1%  strap mA  at y um  pin mA
    slow_1p08V_125C   VDD      15.85    14.68    14.67    0.585  0.0542  0.054      3.34    858.0   0.192
    slow_1p08V_125C   VSS      15.85    14.68    14.67    0.466  0.0431  0.043      3.46    158.0   0.203
    typ_1p20V_25C     VDD      19.05    15.88    15.85    0.630  0.0525  0.052      3.63    858.0   0.215
    typ_1p20V_25C     VSS      19.05    15.88    15.85    0.513  0.0428  0.043      3.75    158.0   0.226
    fast_1p32V_m40C   VDD      23.51    17.81    17.71    0.678  0.0514  0.051      4.06    858.0   0.238
    fast_1p32V_m40C   VSS      23.51    17.81    17.71    0.566  0.0429  0.043      4.16    158.0   0.251
    highest current: 17.81 mA at fast_1p32V_m40C; the grid check reads fast_1p32V_m40C
    SUPPLY PASS: every rail within the block's 1.0% share at every corner given

The fast corner draws the most current (17.8 mA, against 14.7 mA at slow), because
its higher supply raises the switching power and leakage stays small even at 125 C.
The grid-current check now reads the fast run, and its worst segment is a Metal1 rail
at 9.5% of its limit (8.8% at typical before). The pin currents add up to the rail
current that the power implies within 0.6%. The self-test is a small committed case
whose VDD drops 1.5%. The script later gained a column for the block's own TopMetal1
straps, and run again on this run's outputs it gives 0.78 mA on the worst of them
(VDD at x = 736.6 um, fast corner), which the floorplan's strap estimate uses.

Timing models
-------------

The Liberty views of release 1.0 had three faults. The setup and hold arcs carried
the 5% derates and the clock-to-output arcs did not, the reset arcs read 1.68 ns (slow)
and 0.72 ns (fast) optimistic against the flat block, and one hand-off SDC per mode
held setup only at slow and hold only at fast.

The timing-model writer derates the setup, hold, pulse-width and period arcs, but not
the clock-to-output arcs or the clock tree paths. ``flow/model_derates.py`` now scales
those tables by 0.95 (early) and 1.05 (late). The flow's extraction still put a few
input setup arcs up to 39 ps ahead of the sign-off's own port timing, so the same
script adds a guard band of 0.05 ns to every setup and hold arc. The reset pins get no
arc at all, through a false path from both resets, because both are sampled by
synchronizers inside the block and have no timing relation to a clock outside. Each
corner's Liberty is written from that corner's hand-off SDC, and there are now four
SDCs, one per mode and corner.

.. list-table::
   :header-rows: 1

   * - arcs against the sign-off, slow corner
     - release 1.0
     - run 014
   * - setup at the inputs
     - up to 39 ps optimistic
     - +0.011 to +0.070 ns
   * - hold at the inputs
     - up to 11 ps optimistic
     - +0.039 to +0.094 ns
   * - clock to output, late
     - underated, +0.226 ns at most
     - +0.093 to +0.226 ns
   * - clock to output, early
     - underated
     - +0.060 to +0.158 ns
   * - resets
     - 1.68 ns optimistic against the flat block
     - no arc

Positive figures are pessimistic. ``make check-views`` now fails on any arc that is
optimistic against the sign-off or more than 0.25 ns pessimistic, on any arc more than
15 ps from the flat block once the guard band is taken off, and on any reset arc. Its
self-tests use a model without the clock-to-output derates (0.0715 ns optimistic) and
one with a setup arc copied onto ``rst_core_n``. Each SDC read back gives the
project's input slacks within 1 ps at its corner.

Not run or not judged
---------------------

* The ``top_metal_fill_shape`` fault needs the GDS and runs only at a release.
* The density windows come from our own script, checked against the kit's global
  figures only.
* The guard band covers the difference between the flow's extraction and the
  sign-off's. The flow's extraction was not changed, since that would rerun the
  layout stages.
