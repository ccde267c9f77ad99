diff --git a/model/gen_cases.py b/model/gen_cases.py
index ceb7033..0135914 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Writes the testbench programs and expected snapshots into tests/cases/."""
+"""Writes the testbench programs and expected snapshots into eco/eco1_overrun_flag/cases/."""
 
 import argparse
 import os
@@ -59,6 +59,16 @@ READY_HIGH = 1
 READY_RANDOM = 2
 READY_AFTER_VALID = 3
 READY_WINDOWS = 4
+READY_BEATS = 5
+
+# Snapshot header flags, above the detection word. With HEADER_EITHER,
+# HEADER_FLAG gives the value that was being written.
+HEADER_OVERRUN = 1 << 16
+HEADER_FLAG = 1 << 17
+HEADER_EITHER = 1 << 18
+
+# OVERRUN_FLAG setting of a snapshot that may take the old or the new value
+EITHER = 2
 
 # core reset triggers
 AT_ONCE = 0
@@ -133,6 +143,13 @@ class Entry:
         self.counted = False
         self.relies_on_capacity = False
         self.reopened = False
+        self.overrun_flag = None
+        self.written_flag = None
+
+    def expected_beats(self, matrix, stats):
+        setting = self.overrun_flag if self.overrun_flag in (0, 1) else 0
+        return vm.snapshot(self.words, self.det_data, matrix, self.phase_scale, stats,
+                           self.stamp.overrun, setting)
 
 
 class Case:
@@ -149,6 +166,7 @@ class Case:
         self.pending = []
         self.dynamic = False
         self.tag = 0
+        self.flag_waiting = False
 
     # program words
 
@@ -164,7 +182,7 @@ class Case:
     def apb_write(self, addr, data, idle=True, background=False, either=False, lands=True):
         """lands: False for a write that the block takes but must not keep (test mode)."""
         if lands:
-            error = self.model.apb_write(addr, data, idle)
+            error = self.model_write(addr, data, idle)
         else:
             error = False
         flags = APB_WRITE | (APB_ERROR if error else 0)
@@ -172,6 +190,47 @@ class Case:
         self.emit((OP_APB << 56) | (flags << 48) | ((addr & 0xFFF) << 32) | (data & vm.MASK32), 0)
         return error
 
+    def model_write(self, addr, data, idle=True):
+        """A write as the core takes it, with idle the value of STATUS.IDLE at that moment."""
+        run = self.model.ctrl & 1
+        if addr & 0xFFC == vm.USER_CTRL:
+            if idle:
+                assert all(entry.overrun_flag is None for entry in self.pending), \
+                    "%s: USER_CTRL written as idle with snapshots started" % self.name
+            else:
+                self.flag_waiting = True
+        error = self.model.apb_write(addr, data, idle)
+        if not run and self.model.ctrl & 1:
+            self.start_waiting()
+        return error
+
+    def start_waiting(self):
+        """RUN has risen: detections gathered while it was 0 start with the setting in force."""
+        for entry in self.pending:
+            if entry.overrun_flag is None:
+                assert not self.flag_waiting, \
+                    "%s: snapshots start before the block is known to be idle" % self.name
+                entry.overrun_flag = self.model.overrun_flag_copy
+
+    def set_overrun_flag(self, value, busy=False, edge=False, background=False):
+        """busy: snapshots are in flight, and those up to the next drain keep the old value.
+
+        edge: the write may meet the first staging read of the pending snapshots, which
+        may then take either value.
+        """
+        self.apb_write(vm.USER_CTRL, value, idle=not (busy or edge), background=background)
+        if edge:
+            for entry in self.pending:
+                entry.overrun_flag = EITHER
+                entry.written_flag = value
+
+    def settle(self):
+        """The block is idle with RUN at 0; STATUS shows it before the setting is copied."""
+        assert not self.model.ctrl & 1
+        self.apb_read(vm.STATUS)
+        self.model.idle()
+        self.flag_waiting = False
+
     def apb_other(self, addr, data=0, write=True):
         """An access to another slave of the bus: penable rises with psel low."""
         flags = APB_OTHER | (APB_WRITE if write else 0)
@@ -287,9 +346,16 @@ class Case:
         return entry
 
     def _entry(self, det_data, stamp, words):
+        entry = self._new_entry(det_data, stamp, words)
+        self.pending.append(entry)
+        return entry
+
+    def _new_entry(self, det_data, stamp, words):
+        """With RUN at 1 a snapshot joins the block's traffic and takes the setting in force."""
         entry = Entry(len(self.entries), det_data, stamp, words, self.model.phase_scale)
+        if self.model.ctrl & 1:
+            entry.overrun_flag = self.model.overrun_flag_copy
         self.entries.append(entry)
-        self.pending.append(entry)
         return entry
 
     def batch(self, number, half, return_pass):
@@ -298,12 +364,13 @@ class Case:
     def drain(self, timeout=40000):
         self.emit((OP_DRAIN << 56) | timeout)
         self._finish_pending()
+        self.model.idle()
+        self.flag_waiting = False
 
     def _finish_pending(self):
         for entry in self.pending:
             if entry.beats is None:
-                entry.beats = vm.snapshot(entry.words, entry.det_data, self.model.matrix,
-                                          entry.phase_scale, self.model.stats)
+                entry.beats = entry.expected_beats(self.model.matrix, self.model.stats)
             if not entry.counted:
                 self.model.finish_snapshot(entry.stamp)
                 entry.counted = True
@@ -313,8 +380,7 @@ class Case:
         """Detections in the block at a core reset are never sent in full."""
         for entry in self.pending:
             if entry.beats is None:
-                entry.beats = vm.snapshot(entry.words, entry.det_data, self.model.matrix,
-                                          entry.phase_scale, self.model.stats)
+                entry.beats = entry.expected_beats(self.model.matrix, self.model.stats)
         self.pending = []
 
     # other program steps
@@ -362,6 +428,7 @@ class Case:
         self.lose_pending()
         self.model.core_reset()
         self.dynamic = False
+        self.flag_waiting = False
 
         word1 = word2 = word3 = 0
         if access is not None:
@@ -404,7 +471,7 @@ class Case:
         if extra:
             self.emit(*extra)
         if restore is not None and access is not None:
-            self.model.apb_write(access[0], restore)
+            self.model_write(access[0], restore)
 
     def test_mode(self, level):
         """test_mode changes between two edges once APB is idle."""
@@ -416,6 +483,7 @@ class Case:
         self.lose_pending()
         self.model.core_reset()
         self.dynamic = False
+        self.flag_waiting = False
         self.emit((OP_TEST_RESET << 56) | edges)
 
     def queue_pass_silent(self, **arguments):
@@ -426,8 +494,11 @@ class Case:
         return number
 
     def apb_reset(self, trigger, parameter=2, hold=4, access=None, allowed=None, edge_read=None,
-                  delay_ps=0):
-        """trigger 0 idle, 1 mid-read, 2 mid-write of access = (addr, data)."""
+                  delay_ps=0, idle=True):
+        """trigger 0 idle, 1 mid-read, 2 mid-write of access = (addr, data).
+
+        idle: STATUS.IDLE as the write, or the bridge's repeat of it, reaches the core.
+        """
         word1 = word2 = 0
         if access is not None:
             addr, data = access
@@ -441,7 +512,7 @@ class Case:
         self.emit((OP_APB_RESET << 56) | (trigger << 48) | ((parameter & 0xFFFF) << 32)
                   | (delay_ps << 16) | hold, word1, word2, word3)
         if trigger == 2:
-            self.model.apb_write(access[0], access[1])
+            self.model_write(access[0], access[1], idle)
 
     def fill(self, fillers, victim, quiet=64):
         """Fill the block with the output held, then leave the victim waiting."""
@@ -451,9 +522,7 @@ class Case:
             det_data = vm.det_word(tag, doppler, range_bin)
             stamp = vm.Stamp(det_data, range_bin >> 1, self.model.halves[range_bin >> 1].generation,
                              self.model.halves[range_bin >> 1].complete)
-            entry = Entry(len(self.entries), det_data, stamp, self.model.words_of(det_data),
-                          self.model.phase_scale)
-            self.entries.append(entry)
+            entry = self._new_entry(det_data, stamp, self.model.words_of(det_data))
             if first is None:
                 first = entry.number
         doppler, range_bin, tag = victim
@@ -461,8 +530,7 @@ class Case:
         half = range_bin >> 1
         stamp = vm.Stamp(det_data, half, self.model.halves[half].generation,
                          self.model.halves[half].complete)
-        entry = Entry(len(self.entries), det_data, stamp, None, self.model.phase_scale)
-        self.entries.append(entry)
+        entry = self._new_entry(det_data, stamp, None)
         self.victim = entry
         self.fillers = (first, len(fillers))
         self.dynamic = True
@@ -479,8 +547,7 @@ class Case:
         first, count = self.fillers
         for number in range(first, first + count):
             filler = self.entries[number]
-            filler.beats = vm.snapshot(filler.words, filler.det_data, self.model.matrix,
-                                       filler.phase_scale, self.model.stats)
+            filler.beats = filler.expected_beats(self.model.matrix, self.model.stats)
         self.pending.append(entry)
         self.emit(OP_RELEASE << 56)
 
@@ -489,8 +556,7 @@ class Case:
     def write(self, directory):
         for entry in self.entries:
             if entry.beats is None:
-                entry.beats = vm.snapshot(entry.words, entry.det_data, self.model.matrix,
-                                          entry.phase_scale, self.model.stats)
+                entry.beats = entry.expected_beats(self.model.matrix, self.model.stats)
         program = self.program + [OP_END << 56]
         assert PROGRAM_BASE + len(program) <= PROGRAM_END, "program too long"
         assert ENTRY_BASE + ENTRY_WORDS * len(self.entries) <= ENTRY_END, "too many entries"
@@ -504,7 +570,11 @@ class Case:
         if self.entries:
             lines.append("@%04x" % ENTRY_BASE)
         for entry in self.entries:
-            flags = 1 << 16 if entry.stamp.overrun else 0
+            flags = HEADER_OVERRUN if entry.stamp.overrun else 0
+            if entry.overrun_flag == 1:
+                flags |= HEADER_FLAG
+            elif entry.overrun_flag == EITHER:
+                flags |= HEADER_EITHER | (HEADER_FLAG if entry.written_flag else 0)
             lines.append("%016x" % (flags | entry.det_data))
             lines += ["%016x" % data for data, _, _ in entry.beats]
         if self.matrices:
@@ -611,7 +681,10 @@ def case_registers():
     rng = case.random
     for addr in sorted(vm.REGISTER_RESET):
         case.apb_read(addr)
-    for addr in (0x00C, 0x024, 0x028, 0x0FC, 0x100, 0x3FC, 0x800, 0xFFC, 0xA00):
+
+    # Unmapped addresses. 0x00C was the one hole inside the map until USER_CTRL
+    # took it, so 0x02C takes its place in this list.
+    for addr in (0x02C, 0x024, 0x028, 0x0FC, 0x100, 0x3FC, 0x800, 0xFFC, 0xA00):
         case.apb_read(addr)
         case.apb_write(addr, 0xFFFFFFFF)
     for addr in vm.READ_ONLY:
@@ -625,6 +698,21 @@ def case_registers():
     case.apb_write(0x00B, 0x2AA)
     case.apb_read(0x00A)
     case.apb_read(0x009)
+
+    # USER_CTRL keeps bit 0 only, and CTRL writes leave it
+    case.apb_write(vm.USER_CTRL, 0xFFFFFFFF)
+    case.apb_read(vm.USER_CTRL)
+    case.apb_write(vm.CTRL, 0)
+    case.apb_read(0x00F)
+    case.apb_write(vm.USER_CTRL, 0xFFFFFFFE)
+    case.apb_read(vm.USER_CTRL)
+    case.apb_write(0x00E, 0x1)
+    case.apb_read(vm.USER_CTRL)
+    case.apb_read(vm.CTRL)
+    case.apb_write(vm.PHASE_SCALE, 0x2AA)
+    case.apb_write(vm.USER_CTRL, 0x80000000)
+    case.apb_read(vm.USER_CTRL)
+    case.apb_read(vm.PHASE_SCALE)
     for addr in sorted(vm.REGISTER_RESET):
         case.apb_read(addr)
 
@@ -718,29 +806,50 @@ def case_workload():
     return case
 
 
-def case_backpressure(name, seed, phases):
+def case_backpressure(name, seed, groups, flag=False):
+    """groups: lists of phases, with a check after each list.
+
+    flag: OVERRUN_FLAG set, random tags, and two overrun detections in every phase.
+    """
     case = Case(name, seed)
     rng = case.random
-    case.queue_pass(0, profile=BURST, seed=seed * 10 + 1, **ORDERS[0])
-    second = case.queue_pass(1, profile=BURST, seed=seed * 10 + 2, **ORDERS[3])
+    contents = [dict(seed=seed * 10 + 1, **ORDERS[0]), dict(seed=seed * 10 + 2, **ORDERS[3])]
+    case.queue_pass(0, profile=BURST, **contents[0])
+    second = case.queue_pass(1, profile=BURST, **contents[1])
     case.load_matrix(moderate_matrix(rng))
     case.wait_pass(second)
     case.apb_write(vm.PHASE_SCALE, rng.randint(1, 1023))
+    if flag:
+        case.set_overrun_flag(1)
     case.set_run(True)
 
     half = 0
-    for step, (mode, density, profile, count) in enumerate(phases):
-        case.ready(mode, density)
-        number = case.queue_pass(half, profile=profile, seed=seed * 10 + 3 + step,
-                                 style=rng.choice([vm.STYLE_FULL, vm.STYLE_SMALL]),
-                                 **ORDERS[(step + seed) % len(ORDERS)])
-        other = 2 * (1 - half)
-        for _ in range(count):
-            case.det(random_doppler(rng), other + rng.randint(0, 1), gap=RANDOM_GAP)
-        case.wait_pass(number)
-        case.drain()
-        half = 1 - half
-    case.check()
+    step = 0
+    for phases in groups:
+        for mode, density, profile, count in phases:
+            case.ready(mode, density)
+            other = 2 * (1 - half)
+            if flag:
+                # The half is written again with its own words, so detections
+                # stamped in it meanwhile are overrun and still read known data.
+                number = case.queue_pass(half, profile=profile, **contents[half])
+                case.wait_words(number, 64)
+                for high in (0, 1):
+                    tag = (high << 7) | (case.next_tag() & 0x7F)
+                    case.det(random_doppler(rng), 2 * half + rng.randint(0, 1), tag=tag,
+                             gap=RANDOM_GAP, racing=True)
+            else:
+                number = case.queue_pass(half, profile=profile, seed=seed * 10 + 3 + step,
+                                         style=rng.choice([vm.STYLE_FULL, vm.STYLE_SMALL]),
+                                         **ORDERS[(step + seed) % len(ORDERS)])
+            for _ in range(count):
+                tag = rng.getrandbits(8) if flag else None
+                case.det(random_doppler(rng), other + rng.randint(0, 1), tag=tag, gap=RANDOM_GAP)
+            case.wait_pass(number)
+            case.drain()
+            half = 1 - half
+            step += 1
+        case.check()
     return case
 
 
@@ -920,7 +1029,8 @@ def case_apb_reset():
     case.apb_reset(0, 0, hold=3, edge_read=(vm.PHASE_SCALE, 11))
     case.cycles(100)
     case.apb_reset(3, 0, hold=3, access=(vm.PHASE_SCALE, 0), edge_read=(vm.PHASE_SCALE, 11))
-    case.apb_reset(3, 0, hold=4, access=(0x00C, 0), edge_read=(0x00C, 0))
+    # an error response to clear, from an unmapped address (0x00C is USER_CTRL now)
+    case.apb_reset(3, 0, hold=4, access=(0x02C, 0), edge_read=(0x02C, 0))
     case.wait_pass(number)
     case.drain()
     case.check()
@@ -1053,13 +1163,16 @@ def case_coef():
     return case
 
 
-def case_overrun():
-    case = Case("overrun", 606)
+def case_overrun(name="overrun", flag=False):
+    """flag: the same traffic with OVERRUN_FLAG set, again after the core reset."""
+    case = Case(name, 606)
     rng = case.random
     base = case.queue_pass(0, profile=BURST, seed=61, **ORDERS[1])
     second = case.queue_pass(1, profile=BURST, seed=62, **ORDERS[2])
     case.load_matrix(moderate_matrix(rng))
     case.wait_pass(second)
+    if flag:
+        case.set_overrun_flag(1)
     case.set_run(True)
     case.ready(READY_HIGH)
 
@@ -1101,6 +1214,9 @@ def case_overrun():
                     edge_pass=dict(half=0, count=1024 - cut, first=cut, seed=64, profile=BURST,
                                    **ORDERS[3]))
     case.wait_pass(len(case.passes) - 1)
+    if flag:
+        case.apb_read(vm.USER_CTRL)
+        case.set_overrun_flag(1)
     case.set_run(True)
     case.det(doppler, range_bin, tag=0x80)
     case.drain()
@@ -1223,16 +1339,284 @@ def case_phases():
     return case
 
 
+# OVERRUN_FLAG
+
+# (overrun, tag bit 7) in turn. Only the first two tell the settings apart.
+FLAG_PATTERN = [(False, 1), (True, 0), (False, 0), (True, 1)]
+
+
+def flag_setup(case, seed):
+    """Both halves written, then half 1 opened again for 64 of its own words.
+
+    Detections in half 0 are clean from then on and those in half 1 are
+    overrun, with known data in both.
+    """
+    case.queue_pass(0, profile=BURST, seed=seed + 1, **ORDERS[1])
+    second = case.queue_pass(1, profile=BURST, seed=seed + 2, **ORDERS[2])
+    case.load_matrix(moderate_matrix(case.random))
+    case.wait_pass(second)
+    number = case.queue_pass(1, count=64, profile=BURST, seed=seed + 2, **ORDERS[2])
+    case.wait_pass(number)
+
+
+def flag_detections(case, count, start=0, gap=0, racing=False):
+    """racing: half 1 is being written again with its own words."""
+    rng = case.random
+    for index in range(start, start + count):
+        overrun, high = FLAG_PATTERN[index % len(FLAG_PATTERN)]
+        tag = (high << 7) | (case.next_tag() & 0x7F)
+        case.det(random_doppler(rng), 2 * int(overrun) + rng.randint(0, 1), tag=tag, gap=gap,
+                 racing=racing and overrun)
+
+
+def flag_writes(case):
+    flag_setup(case, 80)
+    case.apb_read(vm.USER_CTRL)
+    case.set_run(True)
+    case.ready(READY_HIGH)
+
+    # flag at 0, then set while idle
+    flag_detections(case, 8)
+    case.drain()
+    case.check()
+    case.set_overrun_flag(1)
+    case.apb_read(vm.USER_CTRL)
+    flag_detections(case, 8)
+    case.drain()
+    case.check()
+
+    # cleared with snapshots in flight: the stream keeps the old setting up to the next idle
+    flag_detections(case, 6)
+    case.wait_tvalid()
+    case.set_overrun_flag(0, busy=True)
+    case.apb_read(vm.STATUS, idle=False)
+    case.apb_read(vm.USER_CTRL)
+    case.drain()
+    flag_detections(case, 4)
+    case.drain()
+    case.check()
+
+    # Set while beats are refused, with the block full and four detections
+    # still at the port. Those four are taken as the stream drains, so they
+    # start before the block is idle again and keep the old setting too.
+    case.ready(READY_LOW)
+    flag_detections(case, 20)
+    case.wait_tvalid()
+    case.cycles(400)
+    case.set_overrun_flag(1, busy=True)
+    case.apb_read(vm.STATUS, idle=False)
+    case.apb_read(vm.USER_CTRL)
+    case.cycles(200)
+    case.ready(READY_RANDOM, 100)
+    case.drain()
+    case.ready(READY_HIGH)
+    flag_detections(case, 4)
+    case.drain()
+    case.check()
+
+    # only beats 6 and 7 left in the output slots, the pipeline empty
+    for value in (0, 1):
+        case.ready(READY_LOW)
+        flag_detections(case, 1, start=1 - value)
+        case.wait_tvalid()
+        case.ready(READY_BEATS, 6)
+        case.cycles(150)
+        case.apb_read(vm.STATUS, idle=False)
+        case.set_overrun_flag(value, busy=True)
+        case.cycles(100)
+        case.ready(READY_HIGH)
+        case.drain()
+        flag_detections(case, 2)
+        case.drain()
+    case.check()
+
+    # A write swept across the first staging read of a snapshot that starts
+    # from idle. Each one may take either value but must keep it on all eight
+    # beats, and the snapshot after it must have the new one.
+    for step in range(24):
+        flag_detections(case, 1, start=step % 2)
+        case.cycles(step)
+        case.set_overrun_flag(1 - case.model.user_ctrl, edge=True, background=True)
+        case.apb_join()
+        case.drain()
+        flag_detections(case, 1, start=step % 2)
+        case.drain()
+    case.check()
+
+    # RUN cleared under a snapshot, the flag changed, detections gathered while RUN is 0
+    for value in (0, 1):
+        case.ready(READY_LOW)
+        flag_detections(case, 1, start=value)
+        case.wait_tvalid()
+        case.set_run(False)
+        case.set_overrun_flag(value, busy=True)
+        flag_detections(case, 4)
+        case.ready(READY_HIGH)
+        case.cycles(300)
+        case.settle()
+        case.set_run(True)
+        case.drain()
+        case.check()
+
+
+def ctrl_words(case):
+    """A driver of release 1.2 writes CTRL as a whole word, and OVERRUN_FLAG stays in force."""
+    flag_setup(case, 90)
+    case.set_overrun_flag(1)
+    case.apb_write(vm.CTRL, 3)
+    case.ready(READY_HIGH)
+    flag_detections(case, 8)
+    case.drain()
+    case.check()
+
+    # stopped for new coefficients and restarted
+    case.apb_write(vm.CTRL, 0)
+    case.apb_read(vm.USER_CTRL)
+    case.load_matrix(moderate_matrix(case.random))
+    case.apb_write(vm.CTRL, 1)
+    case.apb_read(vm.USER_CTRL)
+    flag_detections(case, 8)
+    case.drain()
+    case.check()
+
+    # whole words under traffic
+    case.ready(READY_RANDOM, 120)
+    flag_detections(case, 8)
+    case.wait_tvalid()
+    case.apb_write(vm.CTRL, 0xFFFFFFFF)
+    case.apb_write(vm.CTRL, 1)
+    case.drain()
+    case.apb_write(vm.CTRL, 2)
+    flag_detections(case, 6)
+    case.cycles(300)
+    case.apb_read(vm.SNAP_COUNT)
+    case.apb_write(vm.CTRL, 0x101)
+    case.drain()
+    case.apb_read(vm.USER_CTRL)
+    case.check()
+
+
+def flag_resets(case):
+    flag_setup(case, 110)
+    refill = dict(half=0, profile=BURST, seed=111, **ORDERS[1])
+    case.set_overrun_flag(1)
+    case.set_run(True)
+    case.ready(READY_RANDOM, 150)
+
+    # Core reset in mid-snapshot. Both halves are incomplete after it, so the
+    # edge detection is overrun and, with USER_CTRL back at 0, sends tag bit 7.
+    flag_detections(case, 6)
+    case.core_reset(AFTER_BEATS, 8 * 2 + 3, hold=5, edge_det=(9, 1, 0x05),
+                    edge_read=(vm.USER_CTRL, 0))
+    case.apb_read(vm.USER_CTRL)
+    case.set_run(True)
+    case.drain()
+    number = case.queue_pass(**refill)
+    case.wait_pass(number)
+    flag_detections(case, 6)
+    case.drain()
+    case.check()
+    case.set_overrun_flag(1)
+    flag_detections(case, 6)
+    case.drain()
+    case.check()
+
+    # core reset across a USER_CTRL read and write, refilled at edge 3
+    case.set_run(False)
+    case.core_reset(MID_READ, 2, hold=4, access=(vm.USER_CTRL, 0, (1, 0), 0),
+                    edge_read=(vm.USER_CTRL, 0))
+    case.set_overrun_flag(1)
+    case.core_reset(MID_WRITE, 2, hold=4, access=(vm.USER_CTRL, 1, (1, 0), 0), restore=1,
+                    edge_read=(vm.CTRL, 0), edge_pass=refill)
+    case.wait_pass(len(case.passes) - 1)
+    case.set_run(True)
+    flag_detections(case, 4)
+    case.drain()
+    case.check()
+    for step in range(6):
+        case.set_run(False)
+        case.core_reset(MID_WRITE, 1, hold=3, delay_ps=7000 * step, restore=step & 1,
+                        access=(vm.USER_CTRL, 1, (1, 0), 0))
+        case.apb_read(vm.USER_CTRL)
+    case.check()
+
+    # core reset through the test-mode bypass with the flag set
+    number = case.queue_pass(**refill)
+    case.wait_pass(number)
+    case.set_overrun_flag(1)
+    case.set_run(True)
+    flag_detections(case, 2)
+    case.test_reset(60)
+    case.apb_read(vm.USER_CTRL)
+    case.set_run(True)
+    flag_detections(case, 2, start=1)
+    case.drain()
+    case.check()
+
+    # APB resets alone under traffic: half 1 rewritten with its own words, the flag kept
+    number = case.queue_pass(**refill)
+    case.wait_pass(number)
+    case.set_overrun_flag(1)
+    case.ready(READY_RANDOM, 150)
+    traffic = case.queue_pass(1, count=1000, profile=AVERAGE, seed=112, **ORDERS[2])
+    case.wait_words(traffic, 64)
+    flag_detections(case, 10, gap=RANDOM_GAP, racing=True)
+    case.cycles(150)
+    case.apb_reset(0, 0, hold=3, edge_read=(vm.USER_CTRL, 1))
+    case.cycles(150)
+    case.apb_reset(1, 2, hold=4, access=(vm.USER_CTRL, 0), allowed=(1,),
+                   edge_read=(vm.USER_CTRL, 1))
+    case.cycles(150)
+    case.apb_reset(3, 0, hold=3, access=(vm.USER_CTRL, 0), edge_read=(vm.CTRL, 1))
+    case.wait_pass(traffic)
+    case.drain()
+    case.check()
+
+    # an APB reset across a USER_CTRL write while beats are refused
+    case.ready(READY_LOW)
+    flag_detections(case, 4)
+    case.wait_tvalid()
+    case.apb_reset(2, 2, hold=4, access=(vm.USER_CTRL, 0), allowed=(1, 0),
+                   edge_read=(vm.CTRL, 1), idle=False)
+    case.ready(READY_HIGH)
+    case.drain()
+    flag_detections(case, 4)
+    case.drain()
+    case.apb_reset(2, 3, hold=5, access=(vm.USER_CTRL, 1), allowed=(0, 1),
+                   edge_read=(vm.PHASE_SCALE, 4))
+    flag_detections(case, 4)
+    case.drain()
+    case.check()
+
+
+def case_overrun_flag():
+    case = case_overrun("overrun_flag", flag=True)
+    case.set_run(False)
+    ctrl_words(case)
+    return case
+
+
+def case_flag_changes():
+    case = Case("flag_changes", 808)
+    flag_writes(case)
+    case.set_run(False)
+    flag_resets(case)
+    return case
+
+
 CASES = [case_registers, case_workload,
-         lambda: case_backpressure("backpressure", 1, AVERAGE_PHASES),
-         lambda: case_backpressure("backpressure_bursts", 2, BURST_PHASES),
-         case_core_reset, case_apb_reset, case_coef, case_overrun, case_phases]
+         lambda: case_backpressure("backpressure", 1, [AVERAGE_PHASES]),
+         lambda: case_backpressure("backpressure_bursts", 2, [BURST_PHASES]),
+         case_core_reset, case_apb_reset, case_coef, case_overrun, case_phases,
+         case_overrun_flag, case_flag_changes,
+         lambda: case_backpressure("backpressure_flag", 3, [AVERAGE_PHASES, BURST_PHASES],
+                                   flag=True)]
 
 
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
-                                                      "..", "tests", "cases"))
+                                                      "..", "eco", "eco1_overrun_flag", "cases"))
     parser.add_argument("--stats", action="store_true", help="print rounding and saturation hits")
     args = parser.parse_args()
     os.makedirs(args.out, exist_ok=True)
@@ -1240,7 +1624,7 @@ def main():
         case = build()
         path = case.write(args.out)
         overruns = sum(1 for entry in case.entries if entry.stamp.overrun)
-        print("%-22s %5d words %4d snapshots %3d overrun  %s" % (
+        print("%-24s %5d words %4d snapshots %3d overrun  %s" % (
             case.name, len(case.program), len(case.entries), overruns, os.path.relpath(path)))
         if args.stats:
             print("    %s" % case.model.stats)
diff --git a/model/test_vaa_model.py b/model/test_vaa_model.py
index fa69b9f..9e0b3b4 100644
--- a/model/test_vaa_model.py
+++ b/model/test_vaa_model.py
@@ -125,6 +125,20 @@ class Arithmetic(unittest.TestCase):
         self.assertEqual(user, 0xAB)
         self.assertTrue(beats[7][1])
 
+    def test_beats_with_overrun_flag(self):
+        results = [(k, k) for k in range(16)]
+        for tag in (0x05, 0x85, 0x7F, 0xFF):
+            for overrun in (False, True):
+                plain = vm.output_beats(results, tag, overrun, 0)
+                flagged = vm.output_beats(results, tag, overrun, 1)
+                self.assertEqual({user for _, _, user in plain}, {tag})
+                expected = (tag & 0x7F) | (0x80 if overrun else 0)
+                self.assertEqual({user for _, _, user in flagged}, {expected})
+                self.assertEqual([data for data, _, _ in plain], [data for data, _, _ in flagged])
+        self.assertEqual(vm.snap_user(0x85, False, 1), 0x05)
+        self.assertEqual(vm.snap_user(0x05, True, 1), 0x85)
+        self.assertEqual(vm.snap_user(0x05, True, 0), 0x05)
+
     def test_snapshot_channel_order(self):
         words = [sample_word((2 * pair, 0), (2 * pair + 1, 0)) for pair in range(8)]
         identity = [[vm.pack_sample(16384, 0) if r == c else 0 for c in range(16)]
@@ -244,7 +258,7 @@ class Registers(unittest.TestCase):
         model = vm.VaaModel()
         for addr, value in vm.REGISTER_RESET.items():
             self.assertEqual(model.apb_read(addr), (value, False))
-        for addr in (0x00C, 0x024, 0x3FC, 0x800, 0xFFC):
+        for addr in (0x02C, 0x024, 0x3FC, 0x800, 0xFFC):
             self.assertEqual(model.apb_read(addr), (0, True))
             self.assertTrue(model.apb_write(addr, 1))
         for addr in vm.READ_ONLY:
@@ -269,6 +283,51 @@ class Registers(unittest.TestCase):
         self.assertEqual(model.ctrl, 0)
         self.assertEqual(model.matrix[15][15], 0x12345678)
 
+    def test_user_ctrl_register(self):
+        model = vm.VaaModel()
+        self.assertEqual(model.apb_read(vm.USER_CTRL), (0, False))
+        self.assertFalse(model.apb_write(vm.USER_CTRL, 0xFFFFFFFF))
+        self.assertEqual(model.apb_read(vm.USER_CTRL), (1, False))
+        self.assertEqual(model.apb_read(0x00F), (1, False))
+        self.assertFalse(model.apb_write(vm.USER_CTRL, 0xFFFFFFFE))
+        self.assertEqual(model.apb_read(vm.USER_CTRL), (0, False))
+
+        # a whole-word CTRL write leaves the flag alone
+        model.apb_write(vm.USER_CTRL, 1)
+        for value in (3, 0, 1, 0xFFFFFFFE):
+            model.apb_write(vm.CTRL, value)
+            self.assertEqual(model.apb_read(vm.USER_CTRL), (1, False))
+        self.assertEqual(model.ctrl, 0)
+        model.core_reset()
+        self.assertEqual(model.apb_read(vm.USER_CTRL), (0, False))
+        self.assertEqual(model.overrun_flag_copy, 0)
+
+    def test_flag_copied_while_idle(self):
+        model = vm.VaaModel()
+        model.set_matrix([[vm.pack_sample(16384, 0) if r == c else 0 for c in range(16)]
+                          for r in range(16)])
+        for index in range(1024):
+            model.write_word(index, index)
+        det_data = vm.det_word(0x85, 3, 1)
+        self.assertEqual(model.expected_beats(det_data, True)[0][2], 0x85)
+
+        # written with snapshots in flight: the copy waits for the next idle
+        model.apb_write(vm.USER_CTRL, 1, idle=False)
+        self.assertEqual(model.apb_read(vm.USER_CTRL), (1, False))
+        self.assertEqual(model.overrun_flag_copy, 0)
+        self.assertEqual({user for _, _, user in model.expected_beats(det_data, False)}, {0x85})
+        model.idle()
+        self.assertEqual({user for _, _, user in model.expected_beats(det_data, False)}, {0x05})
+        self.assertEqual({user for _, _, user in model.expected_beats(det_data, True)}, {0x85})
+
+        # written while idle: at once
+        model.apb_write(vm.USER_CTRL, 0)
+        self.assertEqual(model.overrun_flag_copy, 0)
+        model.apb_write(vm.USER_CTRL, 1, idle=False)
+        model.core_reset()
+        model.idle()
+        self.assertEqual((model.user_ctrl, model.overrun_flag_copy), (0, 0))
+
 
 if __name__ == "__main__":
     unittest.main()
diff --git a/model/vaa_model.py b/model/vaa_model.py
index f2d2de1..9fb8981 100644
--- a/model/vaa_model.py
+++ b/model/vaa_model.py
@@ -14,6 +14,7 @@ BEATS = 8
 CTRL = 0x000
 STATUS = 0x004
 PHASE_SCALE = 0x008
+USER_CTRL = 0x00C
 DET_COUNT = 0x010
 SNAP_COUNT = 0x014
 OVERRUN_COUNT = 0x018
@@ -26,6 +27,7 @@ REGISTER_RESET = {
     CTRL: 0,
     STATUS: 0x1,
     PHASE_SCALE: 4,
+    USER_CTRL: 0,
     DET_COUNT: 0,
     SNAP_COUNT: 0,
     OVERRUN_COUNT: 0,
@@ -33,7 +35,7 @@ REGISTER_RESET = {
     WORD_COUNT: 0,
 }
 
-WRITABLE = {CTRL: 0x1, PHASE_SCALE: 0x3FF}
+WRITABLE = {CTRL: 0x1, PHASE_SCALE: 0x3FF, USER_CTRL: 0x1}
 READ_ONLY = (STATUS, DET_COUNT, SNAP_COUNT, OVERRUN_COUNT, OVERRUN_TAG, WORD_COUNT)
 
 
@@ -219,20 +221,28 @@ def calibrate(samples, matrix, stats=None):
     return result
 
 
-def output_beats(results, tag):
+def snap_user(tag, overrun=False, overrun_flag=0):
+    """snap_tuser of every beat: bit 7 is the overrun flag when OVERRUN_FLAG was set."""
+    if overrun_flag & 1:
+        return (tag & 0x7F) | (0x80 if overrun else 0)
+    return tag & 0xFF
+
+
+def output_beats(results, tag, overrun=False, overrun_flag=0):
     """(tdata, tlast, tuser) of the eight beats of a snapshot."""
+    user = snap_user(tag, overrun, overrun_flag)
     beats = []
     for beat in range(BEATS):
         low = pack_sample(*results[2 * beat])
         high = pack_sample(*results[2 * beat + 1])
-        beats.append(((high << 32) | low, beat == BEATS - 1, tag & 0xFF))
+        beats.append(((high << 32) | low, beat == BEATS - 1, user))
     return beats
 
 
-def snapshot(words, det_data, matrix, phase_scale, stats=None):
+def snapshot(words, det_data, matrix, phase_scale, stats=None, overrun=False, overrun_flag=0):
     tag, doppler, _ = det_fields(det_data)
     samples = rotated_samples(words, doppler, phase_scale, stats)
-    return output_beats(calibrate(samples, matrix, stats), tag)
+    return output_beats(calibrate(samples, matrix, stats), tag, overrun, overrun_flag)
 
 
 # writer half tracking
@@ -270,6 +280,8 @@ class VaaModel:
         self.last_half = 0
         self.ctrl = 0
         self.phase_scale = 4
+        self.user_ctrl = 0
+        self.overrun_flag_copy = 0
         self.det_count = 0
         self.snap_count = 0
         self.overrun_count = 0
@@ -318,11 +330,17 @@ class VaaModel:
             words.append(self.cube[addr])
         return words
 
-    def expected_beats(self, det_data):
+    def expected_beats(self, det_data, overrun=False):
+        """Beats of a snapshot that starts now, with the settings in force."""
         for row in self.matrix:
             if None in row:
                 raise ValueError("coefficient used before it was written")
-        return snapshot(self.words_of(det_data), det_data, self.matrix, self.phase_scale, self.stats)
+        return snapshot(self.words_of(det_data), det_data, self.matrix, self.phase_scale,
+                        self.stats, overrun, self.overrun_flag_copy)
+
+    def idle(self):
+        """The block is idle: the snapshot settings take the register values."""
+        self.overrun_flag_copy = self.user_ctrl
 
     def finish_snapshot(self, stamp):
         """Counters as the last beat is taken."""
@@ -359,6 +377,7 @@ class VaaModel:
             CTRL: self.ctrl,
             STATUS: self.status(idle),
             PHASE_SCALE: self.phase_scale,
+            USER_CTRL: self.user_ctrl,
             DET_COUNT: self.det_count,
             SNAP_COUNT: self.snap_count,
             OVERRUN_COUNT: self.overrun_count,
@@ -385,6 +404,12 @@ class VaaModel:
         if addr == PHASE_SCALE:
             self.phase_scale = data & WRITABLE[PHASE_SCALE]
             return False
+        if addr == USER_CTRL:
+            # a write under traffic reaches the snapshots once the block is next idle
+            self.user_ctrl = data & WRITABLE[USER_CTRL]
+            if idle:
+                self.idle()
+            return False
         return True
 
     def set_matrix(self, matrix):
