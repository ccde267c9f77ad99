Integration notes
=================

The ``vaa`` macro is placed once per chip, between the Doppler FFT and CFAR
subsystem and the angle-estimation DSP. These notes list what the chip
level must provide and what it can rely on.

Clocks and resets
-----------------

* ``clk_core`` (117.5 MHz) and ``pclk`` (50 MHz) are asynchronous. Both
  must run while their reset is low, for at least three edges, because each
  domain asserts its internal reset on its own clock.
* The domain leaves reset at the third rising edge after its reset port
  rises. The first stream word accepted is the one sampled at that edge.
* A core reset cuts a snapshot short without ``snap_tlast``, so the DSP's
  stream sink must be reset with ``rst_core_n``.
* A core reset keeps the contents of the seven SRAMs, so the coupling
  matrix survives it, but the configuration registers return to their reset
  values and software must set ``PHASE_SCALE`` and ``CTRL.RUN`` again.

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

Pins
----

Signal pins lie on the south edge (``cw_*``, then ``det_*``, then
``snap_*``, west to east, each bus with bit 0 at the west end, on Metal2)
and on the west edge (clocks, resets, APB and scan, on Metal3). The order
matches the neighbours' port lists because the DSP subsystem's pins are
already placed. ``flow/vaa.pins`` is the pin file, and the floorplan reads
it. North and east have no pins.

Power
-----

The block's supply pins are its TopMetal1 straps. TopMetal2 is left to the
chip level, which joins the straps from above. The block's own static drop
is held within 3% of the supply per rail with the straps fed as pins. The
drops of the two levels add, so the chip grid must leave its own share of
the chip's budget on top of the block's.

Views
-----

``make views`` builds the hand-off views from the signed-off layout: GDS,
abstract LEF, Liberty at the slow and fast corners, the netlist, SPEF, the
SDC of each mode and the pin file.
