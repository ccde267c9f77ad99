Microarchitecture
=================

The block has two halves. The front end stores the cube, gathers the eight
words of each detection into the staging SRAM and hands them to the
snapshot pipeline in detection order. It also holds the registers and the
APB port. The snapshot pipeline rotates, multiplies and sends each
snapshot. Cycle numbers below count ``clk_core`` edges from the edge at
which a request is registered.

Front end
---------

The front end has no stall. The writer never waits, the gather reads the
banks when the writer leaves them free, and the staging SRAM decouples
both from the pipeline, which takes words when it has room.

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``vaa_cube_writer``
     - port register, bank decode, half tracking
   * - ``vaa_bank_port`` (x4)
     - 512x64 bank, its input registers and read register
   * - ``vaa_gather``
     - detection port, queue, read contexts, scheduler, slot state
   * - ``vaa_staging``
     - 64x64 staging SRAM, read issue, skid, feed to the pipeline
   * - ``vaa_apb_regs``
     - APB slave on ``pclk``
   * - ``vaa_cdc_handshake``
     - request and acknowledge between ``pclk`` and ``clk_core``
   * - ``vaa_core_regs``
     - registers, counters, coefficient access path
   * - ``vaa_counter``
     - 32-bit event counter used by ``vaa_core_regs``

Cube writer and banks
~~~~~~~~~~~~~~~~~~~~~

``cw_*`` is registered at the port at edge 0, and the bank is decoded into
a one-hot on the way in because the gather's scheduler starts from it. The
bank input registers
(enable, write, row, data) of bank ``pair[1:0]`` load at edge 1 and the
macro writes at edge 2. Because the port register already holds the word
in the cycle before edge 1, the gather knows which bank the writer takes at
edge 1 and schedules its own read elsewhere. Each bank's row register is
shared by both requests, and the stream write wins when both arrive. The
gather never asks for the writer's bank, so a read is never dropped.

The bank read register loads ``A_DOUT`` at every edge, with no logic in
front of it and no enable, because the macro's clock to output (6.45 ns
slow) leaves about 1.2 ns. The write data register of each bank sits behind
a clock gate enabled by that bank's write request.

The half tracking runs one edge after the port register, on the same edge
as the bank input registers.

.. list-table::
   :header-rows: 1

   * - word into half ``h``
     - count of ``h``
     - complete of ``h``
     - ``pass_start[h]``
   * - first word since reset, or previous word in the other half, or ``h``
       complete
     - 1
     - 0
     - pulse
   * - any other word
     - count + 1
     - 1 when the count reaches 1,024
     - 0

The count is 10 bits wide, so it reads 0 once the half is complete, which
nothing uses. The generation is not kept as a number. Every detection that
waits anywhere in the front end carries an overrun flag, and a
``pass_start`` pulse of its half sets that flag. This gives the same
answer as a generation counter that never wraps, however long a detection
waits while ``CTRL.RUN`` is 0.

Gather
~~~~~~

A detection is stamped at the first edge at which it is offered out of
reset. Its flag starts as "half not complete" and then collects every
``pass_start`` of its half while it waits at the port (one flop), in the
four-entry queue, and in a read context until its last read is scheduled.
The flag moves to the slot one edge later, before the slot's last word is
written. A half can only become incomplete through a new pass, so this
equals the check at each of the eight reads that the interface asks for.
``det_ready`` is registered and is low when the queue will be full after
the current edge. It is cleared by the synchronized reset and by
``rst_core_n`` directly.

A queued detection moves into a read context when one of the four contexts
and one of the eight staging slots are free. Contexts and slots are both
allocated in order, and a context is freed in order once all its reads are
scheduled. Each context holds the range, Doppler index, slot and an 8-bit
mask of words still to read.

In each cycle the scheduler takes the oldest context that has a wanted word
outside the writer's next bank and, within it, the lowest such word. Word
``w`` lives in bank ``w[1:0]``, so two of the eight words are blocked in a
cycle in which the writer writes. One word is read per cycle, which is
what the staging SRAM can take.

.. list-table::
   :header-rows: 1

   * - edge
     - step of one gathered word
   * - 0
     - scheduler choice registered into the bank input registers
   * - 1
     - bank macro read
   * - 2
     - bank read register
   * - 3
     - staging input registers (address ``{slot, word}``, data from the
       bank's read register), slot marked filled after its last word
   * - 4
     - staging macro write

The slot tag, Doppler index and overrun flag live in the gather and are
shown for the oldest slot in use (``release_ptr``). A slot is freed when
the pipeline takes its word 7.

Staging and feed
~~~~~~~~~~~~~~~~

The staging SRAM has one port. A gather write always wins it, because a
bank read cannot be held, and a pipeline read takes a cycle without a
gather write. At most eight gather writes arrive per detection, so reads
lose few cycles.

Only one pipeline read is outstanding at a time. The next read is issued
when the previous word is taken, in the cycle of the take at the earliest,
so the read register and the one-word skid can never overflow.

.. list-table::
   :header-rows: 1

   * - edge
     - step of one pipeline word
   * - 0
     - read issue registered into the staging input registers
   * - 1
     - staging macro read
   * - 2
     - read register, ``feed_valid`` high
   * - 3 or later
     - taken, or moved to the skid and shown from there until taken
   * - 3
     - next read issued at the earliest

A snapshot's word 0 is read only when its slot is filled, no word is
outstanding and ``CTRL.RUN`` is 1. Words 1 to 7 follow without those
checks, so clearing RUN never splits a snapshot. A snapshot is fed in
about 25 cycles when the pipeline takes every word at once, well inside its
128 cycles. The front end reports ``reading`` from the issue of word 0 to
the take of word 7, and ``STATUS.IDLE`` is ``!reading && !busy``.

Registers and clock crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register sits in ``clk_core``. The APB slave only starts an access
and returns the answer. It starts at a ``pclk`` edge with ``psel`` and
``penable`` high, ``pready`` low and the handshake idle. The address,
write flag and write data are loaded into held registers (behind a clock
gate) and the request level rises. ``pready``, ``pslverr`` and ``prdata``
are flops that are cleared by the synchronized reset and by ``presetn``
directly.

.. list-table::
   :header-rows: 1

   * - phase
     - side
     - action
   * - 1
     - ``pclk``
     - fields held, ``request`` rises
   * - 2
     - ``clk_core``
     - ``request`` seen through two flops, the access is decoded, a
       register access is answered in the same cycle
   * - 3
     - ``clk_core``
     - read data and error held (behind a clock gate), ``acknowledge``
       rises
   * - 4
     - ``pclk``
     - ``acknowledge`` seen through two flops, ``pready`` and the answer
       registered, ``request`` falls
   * - 5
     - ``clk_core``
     - ``request`` seen low, ``acknowledge`` falls
   * - 6
     - ``pclk``
     - ``acknowledge`` seen low, the handshake is idle

The counters step their upper 16 bits on a registered flag that says the
lower 16 bits are all ones, which keeps every carry chain to 16 bits and
never shows a value that the counter did not hold.

An access ends with ``pready`` at phase 4, and the slave starts the next
one only once phase 6 has left the handshake idle. A coefficient access is
passed to the pipeline as a one-cycle ``coef_req`` when RUN is 0 and IDLE
is 1, and phase 3 waits for its ``coef_ack``. The held fields stay stable
from ``coef_req`` to ``coef_ack``. Read data is forced to 0 for writes and
errors in the core, so the APB side copies it unchanged.

The crossing paths are the two levels and the core's synchronized reset,
which each pass ``vaa_sync``, and the held fields in both directions, which
are read only while their level is up.
The held fields change at least two cycles of the reading clock before
they are used, which is what the one-period ``set_max_delay`` on the
crossings relies on.

PHASE_SCALE reaches the pipeline through a copy that follows the register
only while IDLE is 1, because the pipeline needs the value static while a
snapshot is in flight. A write under traffic therefore takes effect once
the block drains.

Resets
~~~~~~

Each domain is reset through its own ``vaa_reset_sync``, so every flop
whose fan-out reaches an SRAM pin changes only on a clock edge.

.. list-table::
   :header-rows: 1

   * - flops
     - reset
   * - ``det_ready``
     - synchronized core reset and ``rst_core_n``
   * - ``pready``, ``pslverr``, ``prdata``
     - synchronized APB reset and ``presetn``
   * - ``request``, the ``acknowledge`` synchronizer
     - synchronized APB reset
   * - the core-ready synchronizer in ``pclk``
     - none
   * - ``acknowledge``, the ``request`` synchronizer, control of the core
       side
     - synchronized core reset
   * - held address, write data, read data and error
     - none
   * - writer, gather and staging control, registers, counters
     - synchronized core reset
   * - port data, bank and staging data, queue, context and slot payloads
     - none

A reset clears only the request and acknowledge levels, so an access that
the core has taken still lands as written. After a core reset the core sees
a request that is still up as a new access and carries it out, which the
interface allows for both reads and writes. After an APB reset the core may
still be in the middle of a coefficient access whose request has gone. It
finishes that access without raising the acknowledge, so that a request
raised after the reset is never answered with the old read data.

The core-ready synchronizer shows the core's reset state in ``pclk``. It is
a plain two-flop synchronizer of the core's synchronized reset with no reset
of its own, so ``core_ready`` changes only just after a ``pclk`` edge, and
the APB slave's response flops, its ``request`` flop and the clock gate of
the held fields all see the same value at each edge. At an edge it shows
the core's reset as sampled two edges before. An APB reset does not touch
it, so an access at any edge after an APB reset sees the core as it was
then, and one that starts while the core is seen in reset ends with PSLVERR
at once. An access in the two edges after the core's reset asserts is
handed to the core and ends after that reset, which the interface allows.
The flops hold the right value by the end of any APB reset, because
``pclk`` runs for at least three edges in it. With ``test_mode`` high they
sample ``rst_core_n`` directly, so after a reset in test mode they need two
``pclk`` edges.

Neither reset may clear this synchronizer. Cleared by the APB reset, it
would show a core in reset as ready after an APB reset. Cleared by the
core's reset, it would fall between ``pclk`` edges, and the slave's
endpoints could sample the fall apart, so that an access is refused and
still handed to the core. No other flop is cleared by the other domain's
reset (``make check-reset-domain``).

The ``acknowledge`` synchronizer does start from the APB reset's value, but
that value is the core's too by the time the APB side leaves reset. The
request falls as the APB reset is asserted, and the core drops the
acknowledge within four ``clk_core`` cycles of that (34 ns at 117.5 MHz),
while the APB side stays in reset for at least three ``pclk`` cycles
(60 ns).

Clock gates
~~~~~~~~~~~

Every gate is a ``vaa_clock_gate`` with ``scan_en`` as test enable.

.. list-table::
   :header-rows: 1

   * - register group
     - count
     - enable
   * - bank write data (64 bits)
     - 4
     - write request of that bank
   * - staging write data (64 bits)
     - 1
     - gather write
   * - staging skid (64 bits)
     - 1
     - word in the read register
   * - queue entry (16 bits)
     - 4
     - detection taken into that entry
   * - read context range, Doppler index and slot (11 bits)
     - 4
     - allocation of that context
   * - slot tag and Doppler index (14 bits)
     - 8
     - allocation of that slot
   * - APB held fields (43 bits, ``pclk``)
     - 1
     - access start
   * - held read data and error (33 bits)
     - 1
     - core reply

Snapshot pipeline
-----------------

The pipeline takes the eight words of a snapshot from the feed, rotates
them into one bank of the sample buffer and then broadcasts the 16 samples
to the lanes, once for each row group. While one bank is broadcast, the
next snapshot fills the other. Lane ``l`` computes rows ``l``, ``l+L``,
``l+2L`` and so on, one row every 16 cycles, so a snapshot takes
``16 * 16 / L`` cycles (128 at ``LANES`` = 2) and snapshots follow each
other without a gap when the feed keeps up. The output stage packs two rows
into a beat.

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``vaa_snapshot_pipe``
     - the units below, ``busy``
   * - ``vaa_rotator``
     - word register, phase, two ``vaa_phase_table`` lookups, dot products,
       rounding and saturation
   * - ``vaa_phase_table``
     - 256-entry quarter-wave ROM, generated by ``model/gen_phase_table.py``
   * - ``vaa_sample_buffer``
     - two banks of 16 samples, bank state, sequencer, broadcast register
   * - ``vaa_coef_store``
     - two 64x64 matrix SRAMs, port registers, read registers, skid,
       register-block access
   * - ``vaa_cal_lane`` (x L)
     - stall copy, operand, product, accumulator and result registers
   * - ``vaa_out_stage``
     - beat packing, two beat slots, port flops, the stall

Rotator
~~~~~~~

A word holds two samples of one transmit slot, so both share one phase.
We keep a single pair of dot products and pass the two samples through it
one after the other, which lets the rotator take a word every second cycle
at most. That is far more than a snapshot needs.

The phase register holds ``p = (tx * d * PHASE_SCALE) mod 1024``, computed
from the word register as ``tx * d`` (0, d, 2d or 3d) times PHASE_SCALE,
keeping 10 bits. Two copies of the table give ``T[k]`` and ``T[256-k]``
(the second is read at ``-k mod 256``), the quadrant ``p[9:8]`` swaps and
negates them, and the results are registered as a 17-bit cosine and sine.
The quarter-turn case needs no multiplexer: at ``k`` = 0 the cosine term is
set to 32768, which the table cannot hold but 17 bits can. The dot products
then give ``I * 32768 / 2^15 = I`` exactly, and the saturation turns
``-(-32768)`` into 32767, as the interface asks.

.. list-table::
   :header-rows: 1

   * - edge
     - step of one word (edge 0 is the take)
   * - 0
     - word register
   * - 1
     - phase register
   * - 2
     - cosine and sine registers, word into the multiplier register, and
       the next word may be taken
   * - 3
     - dot products ``I*c + Q*s`` and ``Q*c - I*s`` of sample ``2w``
       (33 bits each)
   * - 4
     - dot products of sample ``2w+1``, and sample ``2w`` rounded at
       2^-15, saturated and written into the buffer
   * - 5
     - sample ``2w+1`` written into the buffer

The multiplier register shifts its upper sample down after the first
cycle, so the multipliers always read bits 31:0 and no multiplexer sits in
front of them.

Sample buffer and sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has an owner flag and a filled flag. A bank is owned from the
take of a snapshot's word 0 until the last beat of that snapshot is pushed
into the output stage, and word 0 is taken only when the next bank is not
owned. The tag and overrun flag are registered per bank at the take of word
7. Because the bank stays owned until the last beat has them, the output
stage can read them from the bank. A bank is filled when the rotator
writes its sample 15.

The sequencer walks through items ``(g, j)``, column ``j`` fastest, for the
``16 / L`` row groups of the filled bank. Each item issues a read of both
matrix SRAMs and enters a three-stage control pipeline. The sample itself
is read from the bank into the broadcast register in the third stage, so
that it reaches the lanes at the same edge as its coefficient. After the
last item of a bank the sequencer moves to the other bank at once if it is
filled. ``busy`` is ``owned[0] | owned[1] | snap_tvalid``.

.. list-table::
   :header-rows: 1

   * - edge
     - step of item ``(g, j)`` (edge 0 is the issue)
   * - 0
     - SRAM port registers (enables, address ``{m, j}``)
   * - 1
     - SRAM read
   * - 2
     - read register at the macro, and the broadcast register loads
       ``x[j]``
   * - 3
     - lane operand registers (sample and coefficient)
   * - 4
     - lane product register, 33-bit real and imaginary parts
   * - 5
     - lane accumulator (37 bits), complete at ``j`` = 15
   * - 6
     - lane result register, rounded at 2^-14 and saturated
   * - 7
     - beat pushed into an output slot, ``snap_tvalid`` high

At four lanes the second beat of a row group follows at edge 8.

Matrix SRAMs
~~~~~~~~~~~~

SRAM ``s`` holds the rows with ``i mod 2 = s``, two rows to a word.

.. list-table::
   :header-rows: 1

   * - SRAM
     - address
     - bits 31:0
     - bits 63:32
   * - 0
     - ``{m[1:0], j[3:0]}``
     - ``C[4m][j]``
     - ``C[4m+2][j]``
   * - 1
     - ``{m[1:0], j[3:0]}``
     - ``C[4m+1][j]``
     - ``C[4m+3][j]``

Both SRAMs are read at the same address for every item, so each is read at
most once a cycle.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - row of lane ``l`` in group ``g``
     - address
     - SRAM
     - half
   * - 2
     - ``2g + l``
     - ``{g[2:1], j}``
     - ``l``
     - ``g[0]``, carried beside the read
   * - 4
     - ``4g + l``
     - ``{g, j}``
     - ``l[0]``
     - ``l[1]``, fixed

A register-block access to ``C[i][j]`` (``coef_index = 16i + j``) uses the
same port registers: SRAM ``i[0]``, address ``{i[3:2], j}``, half ``i[1]``.
A write sets the bit mask of that half only, and the 32-bit write data
drives both halves. The port registers load at edge 0 (the edge that sees
``coef_req``), the macro works at edge 1, the read register loads at edge 2
and ``coef_ack`` is high in the cycle after edge 2, with ``coef_rdata``
taken from the read register.

Stall and skid
~~~~~~~~~~~~~~

The stall is the registered ``refused = snap_tvalid & !snap_tready`` in the
output stage. Each lane keeps its own copy of that flop, so the stall never
crosses the array. A stalled edge holds every pipeline register group
through its clock gate: feed, rotator, buffer control, sequencer, control
stages, broadcast register, lane registers and beat packing. In trial
synthesis the central stall flop drives seven gates, most of them in front
of clock-gate enables, and each lane copy drives the enables of its lane.

The matrix SRAMs and their read registers cannot be held. The SRAM enable
comes from a flop that was loaded in the cycle before the stall was known,
so the read issued at the edge before a stall still happens, and so does
the read register load at the stalled edge. The sequencer issues nothing
at a stalled edge, so at most two reads land that the lanes do not take in
time. They wait in a two-entry skid in front of the lane operand registers,
and the lanes read from the skid until it drains. A single stalled edge
uses one entry, two stalled edges in a row use both, and a longer stall
adds nothing because no read is issued.

.. list-table::
   :header-rows: 1

   * - edge
     - stalled
     - read register
     - skid
     - lanes take
   * - 0
     - no
     - item 0
     - empty
     - item -1
   * - 1
     - yes
     - item 1
     - item 0
     - nothing
   * - 2
     - yes
     - item 2
     - items 0, 1
     - nothing
   * - 3
     - no
     - item 2
     - item 1
     - item 0
   * - 4
     - no
     - item 2
     - empty
     - item 1
   * - 5
     - no
     - item 3
     - empty
     - item 2

In the example, item 3 is issued at edge 3, the first free edge after the
stall, and the skid has drained when it arrives.

Output stage
~~~~~~~~~~~~

At two lanes a row group gives one beat ``{y[2g+1], y[2g]}``, at four
lanes two beats, rows ``4g`` and ``4g+1`` first. A beat counter sets
``snap_tlast`` on beat 7, and each beat carries the tag and overrun flag of
the bank it came from. A beat is pushed into slot ``write_slot`` on an edge
that is not stalled.

``snap_tready`` goes only into the port flops ``taken``, ``stall`` (the
registered refused) and ``snap_tvalid``. The read pointer is registered
one edge late: ``read_lag`` does not yet include the beat that ``taken``
reports, and the port shows slot ``read_lag ^ taken``. The count of beats
in the slots is kept the same way, and ``snap_tvalid`` is loaded with
"count after this edge is not zero", the only place where ``snap_tready``
meets logic. Two slots are enough, because a push only happens at an edge
whose previous edge refused nothing, and after such an edge no beat but the
one pushed at it can still be waiting. ``snap_done`` is ``taken`` and the
last flag of slot ``read_lag``, which is the slot just taken.

Example at four lanes, beats A and B pushed on consecutive edges, A refused
once:

.. list-table::
   :header-rows: 1

   * - edge
     - push
     - ``snap_tready`` at the edge
     - after the edge: ``taken``, ``stall``
     - after the edge: slots
     - after the edge: port shows
   * - 1
     - A into slot 0
     - (no beat shown)
     - 0, 0
     - A
     - A
   * - 2
     - B into slot 1
     - 0, A refused
     - 0, 1
     - A, B
     - A (``read_lag`` 0)
   * - 3
     - none, stalled
     - 1, A taken
     - 1, 0
     - B
     - B (``read_lag`` 0, corrected by ``taken``)
   * - 4
     - none
     - 1, B taken
     - 1, 0
     - empty
     - ``snap_tvalid`` low

At two lanes beats are 16 cycles apart, so a beat never arrives while
another is refused and only four lanes use the second slot.

Clock gates and resets
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register group
     - count
     - enable
   * - control flops of rotator, buffer, lanes and beat packing
     - 3 + L
     - not stalled
   * - rotator word, phase, operand and product registers
     - 4
     - not stalled and that stage loads
   * - sample buffer entries (32 bits)
     - 32
     - rotator write of that entry
   * - broadcast register
     - 1
     - not stalled and an item in stage 2
   * - lane operand, product, accumulator and result registers
     - 4 L
     - not stalled and that stage loads
   * - SRAM address, write data and mask
     - 2
     - issue or ``coef_req``, and write ``coef_req``
   * - SRAM read registers (both)
     - 1
     - a read in the previous cycle
   * - skid entries
     - 2
     - entry written
   * - output slots (74 bits)
     - 2
     - push into that slot

Control flops and the SRAM enables are cleared by the synchronized core
reset. ``snap_tvalid`` is also cleared directly by ``rst_core_n``. Data
registers (samples, coefficients, products, sums, results, slots) have no
reset, and no control decision reads them before they are written.
