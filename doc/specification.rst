Virtual-array assembler specification
=====================================

The virtual-array assembler (``vaa``) sits between the Doppler FFT and
CFAR subsystem and the angle-estimation DSP of a 77 GHz radar SoC. The radar
is 4 transmit by 4 receive, so every range-Doppler cell has 16 virtual
channels. The block stores the Doppler cube as it streams in, gathers one
16-channel snapshot for each CFAR detection, removes the motion phase of
each transmit slot, multiplies the snapshot by a 16 x 16 complex coupling
matrix and sends the result to the DSP as eight AXI4-Stream beats.

It is one flat hard macro on IHP SG13G2 with seven SRAMs, clocked at
117.5 MHz, with an APB control port on its own 50 MHz clock. The ports and
registers are specified in :doc:`interface`, the floorplan and power grid
in :doc:`floorplan`, and the units' internals in :doc:`microarchitecture`.
The same block is also built as a 140 MHz grade, ``vaa140``, whose figures
that follow from the period are in :doc:`grade_vaa140`. Everything else in
this specification holds for both.

Data flow
---------

A cube word carries two complex samples of one transmit slot. Its address
``cw_addr = {range[1:0], doppler[5:0], pair[2:0]}`` selects the bank
``pair[1:0]`` and the row ``{range[1:0], doppler[5:0], pair[2]}``, so a
snapshot is eight words, two in each of the four banks. The half is
``range[1]``. Each bank holds 256 rows of each half, so the writer and the
gather meet in every bank, and the write stream has priority there.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``vaa_cube_writer``
     - registers the stream at the port, decodes bank and row, tracks each
       half's count, complete flag and generation
   * - ``vaa_bank_port`` (x4)
     - one 512x64 bank each, write-first arbitration, read data registered
       at the macro
   * - ``vaa_gather``
     - detection port, queue, four detections in flight, eight staging
       slots, reads scheduled around the writer, in-order release, overrun
   * - ``vaa_staging``
     - 64x64 staging SRAM (slot ``s`` word ``w`` at ``{s, w}``), gather
       writes first, pipeline reads on valid flags, skid
   * - ``vaa_rotator``
     - phase accumulator, quarter-wave table, complex multiply, rounding
   * - ``vaa_sample_buffer``
     - the 16 rotated samples of a snapshot, broadcast one a cycle
   * - ``vaa_cal_lane`` (x ``LANES``)
     - multiply-accumulate of one matrix row at a time
   * - ``vaa_coef_store``
     - the Q2.14 matrix in two 64x64 SRAMs
   * - ``vaa_out_stage``
     - beat packing, port flops for ``snap_tready``, the stall, two-beat
       hold
   * - ``vaa_apb_regs``, ``vaa_cdc_handshake``, ``vaa_core_regs``
     - APB slave on ``pclk``, handshake into ``clk_core``, registers and
       counters

Throughput
----------

A snapshot is ``y[i] = sum over j of C[i][j] * x[j]``, 256 complex
products. Lane ``l`` computes rows ``l``, ``l + L``, ... one row in 16
cycles while the sample buffer broadcasts ``x[0]`` to ``x[15]``. A
snapshot therefore takes ``16 * 16 / L`` cycles, 128 at ``LANES`` = 2 and
64 at ``LANES`` = 4. At L = 2 the two lanes finish rows ``2k`` and
``2k + 1`` together, which is beat ``k``. At L = 4 the lanes finish rows
``4m`` to ``4m + 3`` together, which are beats ``2m`` and ``2m + 1``.

The coefficient SRAM ``s`` holds the rows with ``i mod 2 = s``, two
coefficients a word, rows ``4m + s`` and ``4m + 2 + s`` of column ``j`` at
address ``{m, j}``. At L = 2 and L = 4 each SRAM is read at most once a
cycle, and L = 4 is the limit of the two SRAMs. L = 3 does not divide the
16 rows and L = 1 takes 256 cycles a snapshot, so ``LANES`` is 2 or 4.

The gather needs eight bank reads a detection, one a cycle at most because
the staging SRAM takes one write a cycle, so about 8 to 16 cycles. That is
far below the 64-cycle snapshot time at L = 4, and the gather never limits
the rate. The staging slots form a ring in acceptance order and are
released to the pipeline in that order. Of the detections in flight, the
oldest gets the read in every cycle, outside the writer's bank, so gathers
also finish in acceptance order.

Capacity
--------

The writer averages one word in four cycles, so a half of 1,024 words takes
4,096 cycles. Detections of a half arrive once it is complete and must be
drained while the writer fills the other half. With 24 detections the array
is busy 24 x 64 = 1,536 cycles at L = 4 (3,072 at L = 2), which leaves
about 2,500 cycles a half for pipeline latency and for cycles held by the
stall. The shortest half that the block tolerates with 24 detections is
therefore 1,650 cycles at ``LANES`` = 4 (3,250 at ``LANES`` = 2), plus one
cycle for every refused beat. A stream that writes a half in one
1,024-cycle burst and returns at once flags only the detections of that
half whose words are not all read when it returns (one of 24 offered as the
burst starts, at four lanes).

Arithmetic
----------

Products and sums are kept at full precision: 33-bit complex products and
37-bit sums in the array. The rotator's and the array's results are rounded
to nearest with ties to even and saturated to 16 bits. The exact rules are
in :doc:`interface`, and ``model/vaa_model.py`` is the bit-exact reference.

The phase of transmit slot ``tx`` for Doppler ``d`` is
``tx * d * PHASE_SCALE`` in units of ``2*pi/1024``. With the default
``PHASE_SCALE`` of 4 this is ``2*pi*tx*d/256``. A multiple of a quarter turn
bypasses the multiplier as an exact rotation, because 1.0 has no Q1.15
code. That covers every sample of transmit slot 0 and every zero-Doppler
detection.

Stall and output
----------------

``snap_tready`` feeds only port flops. They capture
``refused = snap_tvalid & !snap_tready`` and
``taken = snap_tvalid & snap_tready``. The stall is the registered refused
and holds the whole pipeline, from the staging read to the output stage,
one cycle after the refused beat. A low ``snap_tready`` with no beat
presented stalls nothing, so a receiver that waits for ``snap_tvalid``
cannot deadlock the block. Because the pipeline advances once more before
the stall acts, the output stage holds two beats and picks the presented
one from the registered taken.

The stall drives the enables of the pipeline's clock gates, which keeps its
fan-out to tens of gates. The gather and the writer are decoupled by the
staging SRAM and never see it. SRAM read data is registered at each macro
and that register is never held. A later stage that the stall holds has its
own one-entry skid. There is no multicycle or false path on the stall, the
broadcast sample or the bank arbitration.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``clk_core``
     - 8.51 ns (117.5 MHz)
     - 0.255 ns (3%)
     - 0.05 ns
   * - ``pclk``
     - 20 ns (50 MHz)
     - 0.6 ns (3%)
     - 0.05 ns
   * - both, ``shift`` mode
     - 40 ns (25 MHz)
     - 1.2 ns
     - 0.05 ns

The clocks are asynchronous. Every crossing is a four-phase level request
and acknowledge with two-flop synchronizers, and the data it guards is held
while the request is up. Each crossing is bounded by ``set_max_delay`` with
no clock-group exception, so a crossing path that grows in layout still
shows up in timing.

Each reset is asserted at the port asynchronously and reaches the domain
through a synchronizer that asserts and releases on the domain's clock.
Only ``det_ready``, ``snap_tvalid`` and the APB response flops are also
cleared by the port itself, so no port accepts a transfer once its reset is
low, and no flop that drives an SRAM pin changes between clock edges. The
clock must therefore run during reset. The domain leaves reset at the third
edge after the port rises, and that edge is the end of reset at the ports.

We define a clock's insertion delay as the largest network latency from
its port to any sink (register clock pins and SRAM clock pins) at the slow
corner, and its skew as the spread of those latencies. The routed tree of
``clk_core`` must keep insertion within 2.55 ns (30% of the period), so that
the chip's tree can balance the block against its neighbours, and skew
within 0.43 ns (5% of the period). For ``pclk`` the bars are 6 ns and 1 ns.
``checks/clock_tree_check.tcl`` measures both on the routed layout.

In ``shift`` mode both clocks run at 40 ns with ``scan_en`` and
``test_mode`` high. The scan ports have 10 ns input and output delays, a
quarter of the shift period. Scan is full scan in eight chains: chain 0
holds the ``pclk`` domain and chains 1 to 7 hold ``clk_core``, balanced
within 10%. ``test_mode`` bypasses the reset synchronizers and holds every
SRAM disabled. The clock gates' test enable is ``scan_en``.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - input delay
     - output delay
     - clock
   * - cube write stream
     - ``cw_*``
     - 3.4 ns
     -
     - ``clk_core``
   * - detection port
     - ``det_valid``, ``det_data`` / ``det_ready``
     - 3.8 ns
     - 3.8 ns
     - ``clk_core``
   * - snapshot stream
     - ``snap_tready`` / other ``snap_*``
     - 3.8 ns
     - 3.4 ns
     - ``clk_core``
   * - APB
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata`` /
       ``prdata``, ``pready``, ``pslverr``
     - 10 ns
     - 10 ns
     - ``pclk``

The hand-off sheet gives no output delay for ``det_ready``, so the
detection port's 3.8 ns is used. Budgets count from the mean clock arrival
at the port registers and apply in ``func``. Minimum delays are 0 ns. The
APB budgets leave 20 - 10 - 10 - 0.6 ns for a path from port to port, which
is negative, so the APB slave registers everything.

The tightest register-to-register path through a macro is the bank read.
The 512x64 macro's clock to output is 6.45 ns at the slow corner and
6.77 ns with the 5% derate. With 0.26 ns of uncertainty and 0.31 ns of
scan-flop setup, 1.17 ns is left for the wire from ``A_DOUT`` to its
register and for any lateness of the macro's clock, which is why the read
registers sit at the pins. The 64x64 macro's clock to output is 5.29 ns,
which leaves about 2.4 ns.

SRAM input hold is larger at the slow corner than at the fast one (up to
1.05 ns on ``A_DIN`` and 0.92 ns on ``A_ADDR`` at slow, about 0.4 ns at
fast). A flop beside its macro misses that by about 0.6 ns before repair,
so each locally driven SRAM input needs about two delay cells.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - use
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - 784.48 x 191.34
     - cube banks
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - 784.48 x 64.36
     - staging
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 2
     - 784.48 x 64.36
     - coupling matrix

The macro area is 751,877 um2. The BIST ports are tied off and ``A_DLY`` is
tied to 1. The banks and staging write whole words, and the matrix SRAMs use
the bit mask to write one 32-bit coefficient.

Size
----

The plan counted about 29,500 to 31,000 cells at L = 2 before repair
buffers and took ``LANES`` as 2 or 4, whichever synthesizes nearer 31,000.
The first synthesis gave 24,427 cells at L = 2 and 35,460 at L = 4, so
``LANES`` is 4 and the planned size is corrected to about 35,500 cells
before scan and repair. The lanes came out smaller than planned (about
5,240 cells each against 7,200) and the rotator larger (about 6,800 against
5,000). The counts by unit are in ``runs/001-place-four-lanes.rst``. With
four lanes a snapshot takes 64 cycles, so the capacity figures below hold
with a wide margin.

Verification
------------

The Python model is bit-exact for the writer, gather order, rotator, array,
rounding and output beats. The self-checking testbench is written from this
specification and :doc:`interface` by an engineer who did not write the
RTL. Its runs are listed in :doc:`design_review` against the faults they
cover. The workload run prints two figures that the sign-off goals bound.
``snapshot_interval_cycles`` is the largest gap between the first beats of
consecutive snapshots in a batch of detections, leaving out each batch's
first gap, with ``snap_tready`` high (at most 128). ``drained_per_half`` is
the lowest count, over the halves, of detections of a half whose last beat
left before the writer's first word back in that half (at least 24). Two small Murphi models cover the gather's ordering with its slots
and the bank arbitration, and the output stage cycle by cycle
(:doc:`protocol_models`).

The block is built with ``LANES`` = 4, and the sign-off's bench runs that build
alone, since it sets no parameter. The same bench and cases also run on the RTL with
``LANES`` = 2 (``make check-lanes2``), so that the code that only two lanes build is
simulated too. What the cases expect at the ports doesn't depend on the lane count.

The block is one flat level with no hardened partition inside it, so the
sign-off's timing of the routed layout is already flat and there is no
hierarchy to time across. The project's own checks cover what the sign-off
command does not: the floorplan and scan targets, the reset fan-in of
every SRAM pin, a scan shift through every chain, a four-state reset
simulation, clock-tree insertion and skew, and grid current density. From
ECO 4 on they also trace every flop's reset to its own clock domain, and
sweep the core reset against APB accesses in a timing simulation of the
APB side.
