Protocol models
===============

Two places in ``vaa`` can lose, repeat or reorder data through a one-cycle
slip: the gather, where bank reads, the write stream, staging slots and
pipeline reads all meet, and the output stage, where ``snap_tready`` only
reaches port flops and the stall acts a cycle late. We check both with
small cycle-by-cycle Murphi models in ``model/murphi/``. Each model runs
as one rule per clock cycle whose parameters are the inputs of that
cycle, so the checker tries every input sequence. The models are smaller
than the block but keep each kind of collision: the writer and the gather
in one bank, a gather write and a pipeline read on the staging port, and
a refused beat while the pipeline still advances.

``model/murphi/check.sh`` generates each verifier with Rumur, compiles it
and runs it on two threads with a limit of five minutes. It prints one
line per model and fails on any property violation, unhit cover, deadlock,
time-out, missing model or missing tool. ``make model`` calls it. It
is not part of CI.

.. list-table:: Results (Rumur 2025.02.02, two threads)
   :header-rows: 1

   * - model
     - states
     - time
     - result
   * - ``gather.m``
     - 217,608
     - about 80 s
     - pass
   * - ``out_stage.m``
     - 8,896
     - under 1 s
     - pass

Most of the gather's time goes into the liveness check. A property that
Rumur calls liveness means that from every reachable state some
continuation reaches a state where the property holds. Rumur's stuttering
deadlock check is also on in both runs.

Gather model
------------

A detection is accepted when ``det_valid`` is high and ``det_ready`` (a
flop) is high, and goes into the detection queue. It leaves the queue
when an in-flight entry and the next staging slot are both free. Slots
are used as a ring in acceptance order, so the pipeline releases them by
following a read pointer. Each cycle the gather issues at most one bank
read, for the oldest in-flight detection that has a word outside the
bank the writer uses in that cycle. The writer's bank is known because
the stream is registered at the port. A read reaches the staging port
three cycles after arbitration and is written there unconditionally. The
pipeline reads the words of the head slot in order, only in a cycle with
no gather write and no stall. The slot is freed with the read of its last
word.

The writer's bank (any bank, or idle), ``det_valid`` and the stall are
free in every cycle. A word is represented by the detection's sequence
number and the word index, so a stale, lost or misplaced word shows up
as a wrong value.

.. list-table:: Gather checks
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - a gather write must go to a filling slot owned by the detection
       that issued the read, into a word not yet written since the slot
       was allocated. A freed slot's words are undefined, so a pipeline
       read of a word that never landed is an error.
   * - data
     - every word the pipeline reads equals the word its detection asked
       for
   * - order
     - the pipeline reads detections in acceptance order
   * - queue
     - a detection accepted while the queue is full is an error
   * - progress
     - while a detection is in the block, the gather never spends more
       than two cycles (``READ_LATENCY - 1``) without a read, write,
       release or dequeue, not counting cycles where the stall holds a
       full head slot or every word still to read lies in the writer's
       bank. A bound of one cycle fails.
   * - release
     - liveness: the block can always drain every accepted detection
   * - fill order
     - invariant: with oldest-first reads, slots fill in acceptance order
   * - coverage
     - covers for a read steered away from the writer's bank and for a
       pipeline read deferred by a gather write

.. list-table:: Gather size
   :header-rows: 1

   * - parameter
     - model
     - block
   * - banks
     - 2
     - 4
   * - words a detection (two a bank in both)
     - 4
     - 8
   * - staging slots
     - 4
     - 8
   * - detections in flight
     - 2
     - 4
   * - detection queue
     - 1
     - set by the RTL
   * - cycles from bank arbitration to staging write
     - 3
     - set by the RTL

With three detections in flight the model takes about four minutes,
which is too close to the limit for a routine check.

The model leaves out the overrun stamp and generation check, the
contents of ``det_data`` and of the cube, ``CTRL.RUN`` gating the first
staging read, resets, and the staging read register and skid (which the
output-stage model covers).

Output-stage model
------------------

The model follows a word from the staging read to the port. The issue
loads the address flop, the macro is accessed in the next cycle, and the
read register at the macro loads the word one cycle later. That register
loads only when the macro returns a word and is never held by the stall.
When the next word arrives while the held pipeline cannot take the
current one, the current word moves into a one-entry skid. A staging read
is issued only while at most one word sits between the address flop and
the skid (two credits), and not while the stall is high. Two holdable
registers stand for the rotator, sample buffer and lanes.

At the port, two flops capture ``refused = snap_tvalid & !snap_tready``
and ``taken = snap_tvalid & snap_tready``. The stall is the registered
``refused`` and holds every pipeline register, and the issue, in the next
cycle. The output stage keeps two beats. The presented beat is the
second one when the registered ``taken`` is high and the first one
otherwise, and a taken beat leaves the buffer in the cycle after its
transfer. ``snap_tvalid`` is a flop loaded with "a held beat that was not
taken at this edge".

``snap_tready`` is free in every cycle. A second start state restricts
the receiver to one that raises ``snap_tready`` only while ``snap_tvalid``
is high.

.. list-table:: Output-stage checks
   :header-rows: 1

   * - property
     - how it is checked
   * - exactly once, in order
     - each transfer carries the next word in issue order
   * - hold rule
     - a refused beat is presented again, unchanged, in the next cycle
   * - no loss
     - a read word that meets a full skid, or a beat that meets a full
       output stage, is an error
   * - ``snap_tvalid``
     - invariant: high exactly when a held beat is not yet taken
   * - progress
     - at most seven cycles (``STAGES + 5``) pass without a transfer while
       a word is offered or inside, not counting cycles in which the
       receiver refuses a beat. So the block progresses whenever the
       receiver eventually raises ``snap_tready``. The bound is tight.
   * - drain
     - liveness: every offered word can always leave as a beat, for both
       receivers
   * - coverage
     - covers for a beat arriving while the presented one is refused, a
       word parked in the skid and a transfer to the receiver that waits
       for ``snap_tvalid``

Words are numbered modulo 8, which is more than the six words the model
can hold at once. The model leaves out the beat contents (``snap_tdata``,
``snap_tlast`` and ``snap_tuser`` travel as one word number), the 8 words
to 8 beats regrouping and its 128-cycle timing, resets, ``STATUS.IDLE``,
and the matrix SRAMs, whose read registers have the same problem as the
staging read.

Design decisions
----------------

The models had to fix these points, which the interface specification
does not state. The RTL should follow them, or the models must change
with it.

Gather:

#. Staging slots are a ring in acceptance order. A detection leaves the
   queue only when the next slot in the ring is free, and release follows
   the ring.
#. An in-flight entry is freed when its last bank read is issued, and its
   slot stays filling until the last word lands.
#. Each cycle the oldest in-flight detection with a word outside the
   writer's bank gets the read, lowest word first. This makes gathers
   complete in acceptance order. Two other orders (entry index, and
   youngest first) were also checked without the fill-order invariant,
   and every other property held with both.
#. Slot and entry free flags are registered. A slot freed by the last
   pipeline read can be allocated in the next cycle. In the model the
   first gather write into the reused slot then comes five cycles after
   that read at the earliest.
#. ``det_ready`` for the next cycle is "the queue will have room after
   this edge".
#. The gather depends on the writer leaving a bank. If the stream writes
   one bank in every cycle, a detection whose remaining words lie in that
   bank waits until the stream moves on. The interface specification
   should state that the gather's rate assumes a stream that does not
   stay in one bank (``pair[1:0]`` constant) for long, as a stream in
   address order never does.

Output stage:

#. After reset ``snap_tvalid``, ``taken`` and ``refused`` are 0.
#. ``snap_tready`` feeds three port flops: ``taken``, ``refused`` and
   ``snap_tvalid``. ``snap_tdata``, ``snap_tlast`` and ``snap_tuser`` come
   from a two-input multiplexer of the held beats, selected by the
   registered ``taken``, so they are not straight from flops.
#. A beat leaves the output stage one cycle after its transfer. The
   model shows that two entries are still enough. A third beat can only
   arrive when the stall is low, and the stall is low only if the
   previous beat was not refused.
#. With a one-entry skid, the staging read needs a credit limit of two
   words between the address flop and the first held register. Without
   the limit the skid needs two entries, which was also checked. With the
   limit, the issue does not need the stall at all (checked), so the front
   end can issue on credits alone and see the pipeline only through
   ``feed_take``.
#. The read register at the macro loads only when the macro returns a
   word and keeps it otherwise. The credit count above relies on this.

Counterexamples as testbench cases
----------------------------------

The correct models produce no counterexample. The changes below each
make a model fail. They were run on copies of the models and are not in
the committed files. Each row gives the testbench case that covers the
same trace in the block.

.. list-table::
   :header-rows: 1

   * - change
     - model result
     - testbench case
   * - stall taken from the registered ``snap_tready`` alone
     - ``out_stage``: no beat is ever presented and the watchdog fails.
       With the watchdog removed, the receiver that waits for
       ``snap_tvalid`` makes the deadlock check fail, and with that check
       also off, the liveness property.
     - After reset, a receiver that raises ``snap_tready`` only after
       ``snap_tvalid``. Write a half, send one detection for it with
       ``CTRL.RUN`` = 1 and expect all eight beats.
   * - presented beat chosen without the registered ``taken``
     - ``out_stage``: a refused beat changes in the next cycle
     - Two beats in consecutive cycles with ``snap_tready`` high for the
       first and low for the second. The second must stay presented and
       unchanged, and the first must not appear twice.
   * - three credits with a one-entry skid, or no credit limit
     - ``out_stage``: skid overflow, a read word lost. Three words are
       issued back to back as the receiver starts refusing a beat for
       three cycles.
     - Detections queued back to back so that staging reads are under
       way when ``snap_tready`` goes low for three or more cycles with a
       beat presented. Every beat must match the model.
   * - pipeline read wins the staging port over a gather write
     - ``gather``: a word is read that never landed. Three detections a
       few cycles apart, pipeline not stalled.
     - With ``CTRL.RUN`` = 1, ``snap_tready`` high and the pipeline idle,
       offer four or more detections in consecutive cycles, so that the
       staging reads of the first snapshot overlap the gather writes of
       the next. Every snapshot must match bit for bit.
   * - gather ignores the writer's bank
     - ``gather``: a released word is not the one asked for. One
       detection, with the writer in the bank of the word being read.
     - Detections for a complete half while the stream writes the other
       half at one word a cycle in address order, which visits every
       bank every fourth cycle. Every snapshot must match, with no
       overrun.
