Interface specification
=======================

The virtual-array assembler (``vaa``, top module ``vaa_top``) stores the
Doppler cube of a 4 x 4 TDM-MIMO radar, gathers a 16-channel snapshot for
every CFAR detection, removes the motion phase of each transmit slot,
multiplies the snapshot by a 16 x 16 complex coupling matrix and sends the
result as eight 64-bit beats on an AXI4-Stream port. This document gives
what is seen at the ports and in the registers. It is the reference for the
testbench and the Python model. Everything not stated here is free for the
implementation.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - core clock, 117.5 MHz (8.51 ns). Every port except APB and scan is
       sampled and driven on its rising edge.
   * - ``rst_core_n``
     - in
     - core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - APB clock, 50 MHz (20 ns), asynchronous to ``clk_core``
   * - ``presetn``
     - in
     - APB reset, active low, asserted asynchronously

``clk_core`` must run while ``rst_core_n`` is low, and ``pclk`` while
``presetn`` is low, because each domain asserts its internal reset on its
own clock edges (at least three edges of low reset are needed).

End of reset. Call edge 1 the first rising edge of the domain's clock at
which its reset port is sampled high. The domain leaves reset at edge 3:
that is the first edge at which a port samples an input. A reset that
rises inside the synchronizer's setup window may be counted one edge late,
so a test releases the reset away from the clock edge.

Cube write stream
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``cw_valid``
     - in
     - a word is offered in this cycle. Never backpressured.
   * - ``cw_addr[10:0]``
     - in
     - ``{range[1:0], doppler[5:0], pair[2:0]}``
   * - ``cw_data[63:0]``
     - in
     - channels ``2*pair`` (bits 31:0) and ``2*pair+1`` (bits 63:32)

A sample is ``{Q[15:0], I[15:0]}`` in two's complement. Virtual channel
``v = 4*tx + rx``, so word ``pair`` belongs to transmit slot
``tx = pair / 2``. The stream may carry a word in every cycle. Every word
sampled with ``cw_valid`` high while the core is out of reset is written;
words offered during a core reset, including the cycles up to edge 3, are
dropped.

The half of a word is ``range[1]``. The writer tracks each half:

* A word starts a new pass of its half when the previous word went to the
  other half, when it is the first word since the core reset, or when its
  half is already complete. A new pass sets the half's word count to 1,
  clears its complete flag and advances its generation.
* Any other word increments the count. The half becomes complete when its
  count reaches 1,024.

So the count recovers at the next entry into a half, whatever went
before. Words written twice in one pass still count twice. After a core
reset both halves are incomplete. A word changes its half's count, flag
and generation within four cycles of being sampled.

Detection port
--------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``det_valid``
     - in
     - a detection is offered
   * - ``det_data[15:0]``
     - in
     - ``{tag[7:0], doppler[5:0], range[1:0]}``
   * - ``det_ready``
     - out
     - the block accepts the detection at this edge

A detection transfers at an edge where ``det_valid`` and ``det_ready`` are
both high (AXI-style valid and ready: once raised, ``det_valid`` and
``det_data`` hold until the transfer). ``det_ready`` comes from a flop and
may be low for any length of time. Doppler ``d`` is two's complement, -32
to 31. Detections are sent on the snapshot stream in the order accepted.
The block holds at most 16 accepted detections whose last beat has not
been taken, so ``det_ready`` stays low once that many are inside.

Stale data (overrun). A detection is stamped with its half's generation
and complete flag in the first cycle that it is offered (the cycle where
``det_valid`` rises, or the cycle after the previous transfer with
``det_valid`` still high). A detection offered before edge 3 of a core
reset is stamped at edge 3, when both halves are incomplete, so it is
flagged. Its snapshot is marked overrun when the half was incomplete at
that stamp, or when one of its eight words is read while the half is
incomplete or has another generation. An overrun snapshot is still sent,
with the data read. A detection that waits at the port while its half
is rewritten is therefore flagged.

A read that overlaps the first words of a new pass of its half may be
flagged or not, and may return either pass's data for rows not yet
rewritten. Tests avoid that window, which is the one in which the stream
goes against the capacity rule below.

Snapshot stream
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``snap_tvalid``
     - out
     - a beat is presented (from a flop)
   * - ``snap_tready``
     - in
     - the receiver takes the beat at this edge
   * - ``snap_tdata[63:0]``
     - out
     - result channels ``2*b`` (bits 31:0) and ``2*b+1`` (bits 63:32) of
       beat ``b``, each ``{Q[15:0], I[15:0]}``
   * - ``snap_tlast``
     - out
     - high on beat 7
   * - ``snap_tuser[7:0]``
     - out
     - the detection's tag, on every beat. From ECO 1, bit 7 carries the
       snapshot's overrun flag instead of tag bit 7 when the snapshot
       started with ``USER_CTRL.OVERRUN_FLAG`` at 1 (see below).

AXI4-Stream rules hold: once ``snap_tvalid`` is high the beat does not
change until it is taken. A receiver may hold ``snap_tready`` low for any
time and may wait for ``snap_tvalid`` before raising it. Each snapshot is
exactly eight beats, ``b`` = 0 to 7.

Throughput. With ``snap_tready`` high and detections waiting, one snapshot
leaves every ``16 * 16 / LANES`` cycles, 64 at the block's ``LANES`` of 4. Each
refused beat (``snap_tvalid`` high, ``snap_tready`` low) holds the pipeline
for one cycle, one cycle later, so backpressure costs about one cycle per
refused beat. A low ``snap_tready`` with no beat presented costs nothing.

Capacity. Up to 24 detections of one half are drained while the writer
fills the other half at the average rate (1,024 words in 4,096 cycles).
With ``snap_tready`` high, the shortest half that the block tolerates with
24 detections is 1,650 cycles at ``LANES`` = 4 (3,250 at ``LANES`` = 2),
plus one cycle for every refused beat. A stream that returns to a half
sooner can overrun detections of that half, which are then flagged.

Overrun flag on ``snap_tuser[7]`` (ECO 1)
-----------------------------------------

OVERRUN_COUNT and OVERRUN_TAG tell software that snapshots were overrun,
but the DSP reads them long after the beats have gone and they keep only
the last tag. A chip whose detector uses 7-bit tags can therefore ask the
block to send each snapshot's overrun flag on ``snap_tuser[7]``, so that the
DSP drops exactly the snapshots concerned. The setting is bit 0 of
USER_CTRL (0x00C), a register of its own, so a driver that writes CTRL as a
whole word leaves it alone.

.. list-table::
   :header-rows: 1

   * - setting the snapshot started with
     - ``snap_tuser[7]``
     - ``snap_tuser[6:0]``
   * - ``OVERRUN_FLAG`` = 0
     - tag bit 7 (as in release 1.2)
     - tag bits 6 to 0
   * - ``OVERRUN_FLAG`` = 1
     - the snapshot's overrun flag
     - tag bits 6 to 0

The overrun flag is the one that OVERRUN_COUNT counts for that snapshot
(see Stale data above). Its last read comes before beat 0, so the flag is
final on all eight beats. For example, tag 0x85 leaves as 0x05 when its
snapshot is clean and tag 0x05 leaves as 0x85 when it is overrun.
OVERRUN_COUNT, OVERRUN_TAG (all eight tag bits), ``snap_tdata``,
``snap_tlast`` and every other port and register behave as in release 1.2,
whatever the setting.

The setting follows the rule of PHASE_SCALE. The core copies
USER_CTRL.OVERRUN_FLAG in every cycle in which STATUS.IDLE is 1, and a
snapshot keeps the copy that was in force at its first staging read. So
the eight beats of a snapshot always agree, and a write takes effect from
the first snapshot that starts after the block was next idle. IDLE needs
every started snapshot to have had its last beat taken, which includes
beats that wait in the output stage while ``snap_tready`` is low. Software
that needs the change at a known snapshot writes USER_CTRL with RUN at 0
and waits for STATUS.IDLE, as it does for PHASE_SCALE.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - write while STATUS.IDLE is 1
     - applies to every snapshot that starts after it, including
       detections already gathered while RUN is 0
   * - write while snapshots are in flight or beats are refused
     - USER_CTRL reads the new value at once. Snapshots keep the old
       setting up to the next cycle with IDLE at 1, and the new one
       applies to snapshots that start after that cycle.
   * - write in the cycle of a first staging read from idle
     - that snapshot (and any that follow it without an idle gap) may
       take the old or the new setting, the same on all eight beats
   * - a stream with no idle gap (each snapshot starts before the last
       beat of the one before is taken)
     - every snapshot in it keeps the setting that was in force when the
       stream started
   * - CTRL write (any value)
     - no effect on USER_CTRL or on the setting
   * - core reset alone
     - USER_CTRL and the copy return to 0, so snapshots after the reset
       carry tag bit 7 until software sets the flag again
   * - APB reset alone
     - USER_CTRL and the copy are kept, and the traffic is not disturbed
   * - access in the first cycles after a reset
     - as for any register (see Resets). After a core reset USER_CTRL
       reads 0 once the core answers. After an APB reset alone the access
       at edge 3 of ``pclk`` reads the value kept.
   * - USER_CTRL write cut by a reset
     - a core reset leaves 0 or the value written (the write landed before
       the reset and was cleared, or lands after it). An APB reset leaves
       the old value or the value written, and the bridge repeats the
       write.

In release 1.2 the address 0x00C is unmapped, so an access to it ends
with PSLVERR. A driver can read 0x00C to tell the two releases apart.

Arithmetic
----------

The Python model in ``model/`` is the bit-exact reference. The rules are:

Rotation. For a detection with Doppler ``d`` and a word of transmit slot
``tx``, the phase is ``p = (tx * d * PHASE_SCALE) mod 1024`` in units of
``2*pi/1024``. Both samples of the word are multiplied by ``exp(-j*p)``::

    I' = round((I*c + Q*s) / 2**15)
    Q' = round((Q*c - I*s) / 2**15)

with ``c = cos(p)`` and ``s = sin(p)`` from the quarter-wave table
``T[k] = floor(32768 * sin(2*pi*k/1024) + 0.5)`` for ``k`` = 0 to 255.
With ``q = p[9:8]`` and ``k = p[7:0]``:

.. list-table::
   :header-rows: 1

   * - ``q``
     - ``s``
     - ``c``
   * - 0
     - ``T[k]``
     - ``T[256-k]``
   * - 1
     - ``T[256-k]``
     - ``-T[k]``
   * - 2
     - ``-T[k]``
     - ``-T[256-k]``
   * - 3
     - ``-T[256-k]``
     - ``T[k]``

When ``k`` = 0 the table has no code for 1.0, so the sample is rotated
exactly instead: ``(I, Q)``, ``(Q, -I)``, ``(-I, -Q)`` and ``(-Q, I)`` for
``q`` = 0 to 3, where a negation saturates (-(-32768) gives 32767).

Calibration. The result is ``y[i] = sum over j of C[i][j] * x[j]`` for
``i`` and ``j`` from 0 to 15, where ``x[j]`` is the rotated sample of
channel ``j`` and ``C`` is Q2.14. Each complex product is kept exactly (33
bits) and the sums in 37 bits, then scaled by ``2**-14``.

Rounding. Both results are rounded to nearest with ties to even, then
saturated to -32768 and 32767.

Coefficients and the matrix SRAMs
---------------------------------

A coefficient is ``{Q[15:0], I[15:0]}``, Q2.14. The matrix sits in two
64x64 SRAMs and is read and written only over APB. A coefficient access is
carried out only when ``CTRL.RUN`` is 0 and ``STATUS.IDLE`` is 1 at the
moment that the core takes it. Otherwise it ends with PSLVERR, a write has
no effect and a read returns 0. So no snapshot ever uses a mixed matrix, and
an APB access never meets a lane's read. The matrix and the cube are kept
through either reset. Their contents after power-up are undefined.

APB
---

APB3 (``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``,
``prdata[31:0]``, ``pready``, ``pslverr``) on ``pclk``. ``pready``,
``pslverr`` and ``prdata`` come from flops. A transfer starts at an edge
where ``psel`` and ``penable`` are high and no response is pending, so the
setup phase is not required. ``pready`` is high for one cycle at the end
and ``prdata`` is valid with it on reads (0 on writes and errors). Every
register lives in the core domain. An access ends at most 12 ``pclk``
cycles after its access phase begins, with the clocks as rated and no
reset near. Byte addresses, with ``paddr[1:0]`` ignored:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - bit 0 RUN: start snapshots. Clearing it lets the snapshot in flight
       finish and starts no new one; detections are still accepted and
       gathered.
   * - 0x004
     - STATUS
     - RO
     - 0x1
     - bit 0 IDLE: no snapshot is between its first staging read and its
       last beat being taken. Bit 1 and bit 2: half 0 and half 1 complete.
       Bit 3: the half of the last word written.
   * - 0x008
     - PHASE_SCALE
     - RW
     - 4
     - bits 9:0, the phase step per unit of Doppler and transmit slot.
       A new value applies from the first snapshot that starts after
       the block was next idle, so software changes it with RUN at 0.
   * - 0x00C
     - USER_CTRL (ECO 1)
     - RW
     - 0
     - bit 0 OVERRUN_FLAG: send the snapshot's overrun flag on
       ``snap_tuser[7]`` instead of tag bit 7. A new value applies as
       for PHASE_SCALE. Unmapped in release 1.2 (PSLVERR).
   * - 0x010
     - DET_COUNT
     - RO
     - 0
     - detections accepted (32 bits, wraps)
   * - 0x014
     - SNAP_COUNT
     - RO
     - 0
     - snapshots whose last beat was taken
   * - 0x018
     - OVERRUN_COUNT
     - RO
     - 0
     - overrun snapshots whose last beat was taken
   * - 0x01C
     - OVERRUN_TAG
     - RO
     - 0
     - bits 7:0, tag of the last such snapshot
   * - 0x020
     - WORD_COUNT
     - RO
     - 0
     - words written from the stream
   * - 0x400 to 0x7FC
     - COEF
     - RW
     - none
     - ``C[i][j]`` at ``0x400 + 4 * (16*i + j)``

Bits that no field names read as 0 and ignore writes. A snapshot uses the
matrix and ``PHASE_SCALE`` in force at its first staging read. A write to
a read-only register and an access to any other address end with PSLVERR
and change nothing. Each counter, OVERRUN_TAG and each STATUS bit changes
within four ``clk_core`` cycles of the port event that it reports. Register
values are kept through an APB reset. A core reset returns every register
above to its reset value.

Resets
------

Core reset alone (``rst_core_n`` low while ``presetn`` stays high):

* ``det_ready`` and ``snap_tvalid`` fall at once, without a clock edge.
* The writer, the gather, the pipeline, the output stage, CTRL,
  PHASE_SCALE, USER_CTRL (ECO 1) and the counters are cleared. A snapshot
  in flight is cut short without ``snap_tlast``, so the stream's receiver
  must be reset with ``rst_core_n``. Detections accepted but not sent are
  lost.
* The staging slots restart at slot 0.
* Stream words are dropped until edge 3. ``det_ready`` rises after
  edge 3 at the earliest.
* An APB access that starts while the core is in reset, as seen through
  the synchronizer in the ``pclk`` domain, ends with PSLVERR, at every edge
  after an APB reset too. The synchronizer shows the core's synchronized
  reset (asserted at the second ``clk_core`` edge after ``rst_core_n``
  falls) two ``pclk`` edges late: an access is refused when that reset was
  already asserted at the second ``pclk`` edge before its access phase. An
  access that was already handed to the core, including one whose access
  phase comes at one of those two edges, finishes once the core leaves
  reset or, if the core had answered it, at once. A write then lands
  exactly as written and a read returns a value that the register held
  during the access. Either way each access ends exactly once with its own
  answer. For example, after an APB reset released inside a core reset an
  access at edge 3 is refused when the core's synchronized reset asserted
  before edge 1, that is when ``rst_core_n`` fell at least two ``clk_core``
  cycles before edge 1, and one at edge 4 or 5 when it asserted before
  edge 2 or 3. In the levels before ECO 3 an access whose access phase
  falls on edge 3 or 4 after an APB reset, with the core still in reset,
  is handed to the core and ends only after the core reset. In the ECO 3
  levels the synchronizer shows the core's reset at once, and an access
  whose access phase is sampled in a window of about 0.2 ns shortly after
  the core's synchronized reset falls can end with PSLVERR and still be
  carried out, or make the core repeat the access before it, whose reply
  then ends the next access. ECO 4 removes this.

APB reset alone (``presetn`` low while ``rst_core_n`` stays high):

* ``pready``, ``pslverr`` and ``prdata`` fall to 0 at once. The bridge
  must restart any transfer that was open.
* A write that the core had already taken lands as written. The
  configuration registers (USER_CTRL included), the matrix and the core's
  traffic are not disturbed.
* Transfers are answered again from edge 3 of ``pclk``, including one
  whose access phase falls on that edge.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``scan_en``
     - in
     - shift enable; also the test enable of every clock gate
   * - ``test_mode``
     - in
     - bypasses the reset synchronizers and holds every SRAM disabled
   * - ``scan_in[7:0]``
     - in
     - chain inputs
   * - ``scan_out[7:0]``
     - out
     - chain outputs, 0 in the RTL

Both are 0 in functional use. Chain 0 holds the ``pclk`` domain and chains 1
to 7 hold ``clk_core``. With ``test_mode`` high the reset ports reach the
flops directly, so a reset acts at once and leaves the same state as an
ordinary reset, and the SRAMs neither write nor read: stream words are
still counted but not stored, and a coefficient write is lost. From ECO 4
on, the core-ready synchronizer has no reset and takes the core's reset
state only at ``pclk`` edges, so after a reset in test mode ``pclk`` must
give two edges before an APB access.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - stream write and gather read on one bank
     - the write always wins; the gather reads another bank in that cycle,
       and waits for as long as the stream writes the only bank that it
       still needs (a stream in address order changes bank every word)
   * - gather write and pipeline read on the staging SRAM
     - the gather write wins; the pipeline read takes the next free cycle
   * - APB coefficient access and a lane read
     - cannot meet: the access needs RUN = 0 and IDLE = 1
   * - coefficient write while a snapshot is in flight or RUN = 1
     - PSLVERR, matrix unchanged
   * - detection for an incomplete half, or one whose half reopens before
       its last read
     - overrun, counted and tagged when its last beat is taken
   * - detection for a half that completed and is idle
     - not overrun
   * - core reset and each port
     - see Resets; the order of a reset and a transfer at the same edge is
       free
   * - APB reset and an access in flight
     - the access is abandoned at the APB side; a write that the core took
       lands
