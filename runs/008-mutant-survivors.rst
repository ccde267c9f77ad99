Mutant survivors
================

The sign-off's mutant check passed its bars from the first bench run on,
but left four survivors in the default draw (26 of 30 were needed, 28 were
caught, and 18 of 20 in control logic). Each survivor got a new test or an
argument that no input sequence can show it. We then ran draws 2 to 6
(``--seed``) and did the same for theirs. The bench stayed at ten runs,
about 7 s together in Verilator.

New test sections: reads held back by the writer in every read context, a
new pass of a half starting while all four contexts have reads pending, all
eight staging slots filled with RUN at 0, core resets through the test-mode
bypass swept across a snapshot's life and one while a word waits in the
staging skid, RUN cleared while the array works, samples one or two codes
inside full scale through an identity matrix, accesses to other slaves on
the APB bus, and WORD_COUNT driven past 65,535 into its upper half.

.. list-table::
   :header-rows: 1

   * - draw
     - all, before
     - all, after
     - control, before
     - control, after
   * - 1 (default)
     - 28/30
     - 29/30
     - 18/20
     - 19/20
   * - 2
     - 26
     - 28
     - 19
     - 19
   * - 3
     - 25
     - 27
     - 16
     - 19
   * - 4
     - 27
     - 29
     - 19
     - 19
   * - 5
     - 27
     - 29
     - 20
     - 20
   * - 6
     - 26
     - 29
     - 16
     - 17

The "before" figures of draws 2 to 6 come from each draw's own mutant
builds rerun with the earlier testbench, not from sign-off runs.

Survivors left
--------------

These cannot change any output, by the argument given. They are listed,
not hidden.

* Draw 1, ``u_regs.phase_scale`` never reset. The pipeline's copy reloads
  from the register on every idle edge, and the register, ``reading`` and
  ``busy`` clear with the same reset, so the first edge after any reset
  loads the reset value. Nothing reads the copy before that, because its
  only reader needs ``word_valid``, which the reset also clears.
* Draw 1, the staging SRAM's ``enable_q`` stuck on. It only adds reads of
  the staging SRAM. ``read_q`` is used only with ``read_valid``, and the
  skid loads only then. Extra reads would show only with ``scan_en`` high,
  which the equivalence and mutant checks hold at 0.
* Draw 6, the staging SRAM's ``~write`` stuck at 1. It only adds write-
  through data on the read port, which nothing uses.
* Draw 2, the writer's ``started`` stuck at 1. The first word after reset
  still gives a count of 1. The pass-start pulse that it drops is seen only
  by detections stamped after the reset while their half is incomplete, and
  those are flagged as overrun anyway.
* Draw 3, bit 0 of read context 2's slot stuck. Contexts and slots are
  allocated together from cleared pointers, so context ``k`` always holds
  slot ``k`` or ``k + 4``, and that bit is always 0.
* Draw 3, the output stage's ``advance`` stuck in the push. With four lanes,
  pairs of beats arrive at least 16 cycles apart and the output stage
  empties within about four cycles of a pair, so a stall never meets the
  affected state.
* Draw 6, two mutants of the APB crossing's ``abandoned`` guard. With these
  clocks and an APB reset of at least three edges, a new request cannot
  reach the core before the old coefficient reply, which takes about five
  core cycles. A probe showed that ``abandoned`` is never set in the
  ``apb_reset`` run. This rests on the clock ratio and was not proved.

These are allowed either way by the specification or not visible at the
ports:

* Draw 2 and draw 3, one extra cycle of the acknowledge level during a
  reset. An access cut by a reset may then finish with its old reply, or
  start one ``pclk`` edge later. The specification allows both.
* Draw 6, IDLE reading 1 for about three cycles after a snapshot's first
  staging read. No port shows when that read happens, so a check would
  have to assume the RTL's internal latency.

Long counters: five mutants in the counters' upper bits (draws 2 to 5) need
65,536 detections, snapshots or overruns, or about four million words,
which no short run reaches. WORD_COUNT's carry into its upper half is
checked.
