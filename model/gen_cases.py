#!/usr/bin/env python3
"""Writes the testbench programs and expected snapshots into tests/cases/."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vaa_model as vm  # noqa: E402

MAGIC = 0x5641414341534531
PROGRAM_BASE = 0x0010
PROGRAM_END = 0x0800
ENTRY_BASE = 0x0800
ENTRY_WORDS = 9
ENTRY_END = 0x1800
COEF_BASE_WORD = 0x1800
COEF_END = 0x2000

# opcodes, shared with tb/vaa_tb.sv
OP_END = 0x00
OP_APB = 0x01
OP_APB_JOIN = 0x02
OP_LOAD_MATRIX = 0x03
OP_PASS = 0x04
OP_WAIT_PASS = 0x05
OP_DET = 0x06
OP_DRAIN = 0x07
OP_CYCLES = 0x08
OP_READY = 0x09
OP_CHECK = 0x0A
OP_CORE_RESET = 0x0B
OP_APB_RESET = 0x0C
OP_FILL = 0x0D
OP_RELEASE = 0x0E
OP_BATCH = 0x0F
OP_FIGURES = 0x10
OP_WAIT_TVALID = 0x11
OP_WAIT_WORDS = 0x12
OP_TEST_RESET = 0x13
OP_TEST_MODE = 0x14

# APB flags
APB_WRITE = 0x01
APB_ERROR = 0x02
APB_BACKGROUND = 0x04
APB_OTHER = 0x08
APB_EITHER = 0x10

# writer profiles
AVERAGE = 0
BURST = 1

# receiver modes
READY_LOW = 0
READY_HIGH = 1
READY_RANDOM = 2
READY_AFTER_VALID = 3
READY_WINDOWS = 4

# core reset triggers
AT_ONCE = 0
AFTER_PASS = 1
AFTER_BEATS = 2
MID_READ = 3
MID_WRITE = 4

# Style 5 is known only to this generator and the testbench. Its samples sit
# one or two codes inside full scale.
STYLE_NEAR_LIMIT = 5
NEAR_LIMIT = [0x7FFE, 0x8001, 0x8001, 0x7FFE, 0x7F01, 0x80FF, 0x7FFD, 0x8003]

UNKNOWN = 0xFFFFFFFF
RANDOM_GAP = 0xFFFF
NO_ENTRY = 0xFFFF


def coef_address(row, column):
    return vm.COEF_BASE + 4 * (16 * row + column)


def stimulus_word(seed, index, style):
    if style != STYLE_NEAR_LIMIT:
        return vm.stimulus_word(seed, index, style)
    z = vm.mix64((((seed & vm.MASK32) << 16) | (index & vm.MASK16)) + vm.GOLDEN)
    word = 0
    for lane in range(4):
        word |= NEAR_LIMIT[(z >> (16 * lane)) & 7] << (16 * lane)
    return word


class Pass:
    def __init__(self, number, half, count, seed, style, multiplier, offset, period, rotation,
                 profile, first, stored):
        self.number = number
        self.half = half
        self.count = count
        self.seed = seed
        self.style = style
        self.multiplier = multiplier
        self.offset = offset
        self.period = period
        self.rotation = rotation
        self.profile = profile
        self.first = first
        self.stored = stored
        self.applied = 0

    def word(self, position):
        index = self.first + position
        addr = vm.pass_address(self.half, index, self.multiplier, self.offset, self.period,
                               self.rotation)
        return addr, stimulus_word(self.seed, index, self.style)

    def encode(self):
        word0 = (OP_PASS << 56) | (self.profile << 48) | (self.count << 32) | (self.seed & vm.MASK32)
        word1 = (self.style | (self.half << 4) | (self.multiplier << 16) | (self.offset << 32)
                 | (self.period << 48) | (self.rotation << 60))
        word2 = self.first
        return [word0, word1, word2]


class Entry:
    def __init__(self, number, det_data, stamp, words, phase_scale):
        self.number = number
        self.det_data = det_data
        self.stamp = stamp
        self.words = words
        self.phase_scale = phase_scale
        self.beats = None
        self.counted = False
        self.relies_on_capacity = False
        self.reopened = False


class Case:
    """A bench program and the model state that it leads to."""

    def __init__(self, name, seed):
        self.name = name
        self.model = vm.VaaModel()
        self.random = random.Random(seed)
        self.program = []
        self.entries = []
        self.matrices = []
        self.passes = []
        self.pending = []
        self.dynamic = False
        self.tag = 0

    # program words

    def emit(self, *words):
        self.program.extend(words)

    def next_tag(self):
        self.tag = (self.tag + 1) & 0xFF
        return self.tag

    # APB

    def apb_write(self, addr, data, idle=True, background=False, either=False, lands=True):
        """lands: False for a write that the block takes but must not keep (test mode)."""
        if lands:
            error = self.model.apb_write(addr, data, idle)
        else:
            error = False
        flags = APB_WRITE | (APB_ERROR if error else 0)
        flags |= (APB_BACKGROUND if background else 0) | (APB_EITHER if either else 0)
        self.emit((OP_APB << 56) | (flags << 48) | ((addr & 0xFFF) << 32) | (data & vm.MASK32), 0)
        return error

    def apb_other(self, addr, data=0, write=True):
        """An access to another slave of the bus: penable rises with psel low."""
        flags = APB_OTHER | (APB_WRITE if write else 0)
        self.emit((OP_APB << 56) | (flags << 48) | ((addr & 0xFFF) << 32) | (data & vm.MASK32), 0)

    def apb_read(self, addr, expected=None, mask=vm.MASK32, idle=True, error=None):
        value, model_error = self.model.apb_read(addr, idle)
        if error is None:
            error = model_error
        if expected is None:
            expected = value
        flags = APB_ERROR if error else 0
        self.emit((OP_APB << 56) | (flags << 48) | ((addr & 0xFFF) << 32),
                  ((mask & vm.MASK32) << 32) | (expected & mask))

    def apb_join(self):
        self.emit(OP_APB_JOIN << 56)

    def load_matrix(self, matrix):
        assert self.model.ctrl & 1 == 0
        base = 256 * len(self.matrices)
        assert COEF_BASE_WORD + base + 256 <= COEF_END
        self.matrices.append(matrix)
        self.model.set_matrix(matrix)
        self.emit((OP_LOAD_MATRIX << 56) | base)

    def set_run(self, run):
        self.apb_write(vm.CTRL, 1 if run else 0)

    def set_phase_scale(self, value):
        assert not self.pending, "phase scale changed with detections in the block"
        self.apb_write(vm.PHASE_SCALE, value)

    # write stream

    def queue_pass(self, half, count=1024, seed=1, style=vm.STYLE_FULL, multiplier=1, offset=0,
                   period=1024, rotation=0, profile=AVERAGE, first=0, stored=True):
        """stored: False for words sent in test mode, which count but leave the cube as it was."""
        assert multiplier & 1 and 0 < period <= 1024 and 0 < count < 65536
        item = Pass(len(self.passes), half, count, seed, style, multiplier, offset, period,
                    rotation, profile, first, stored)
        self.passes.append(item)
        for entry in self.pending:
            if entry.stamp.half != half or entry.relies_on_capacity:
                continue
            if not entry.reopened:
                raise AssertionError("%s: pass %d rewrites the half of a pending detection"
                                     % (self.name, item.number))
            assert self.content_stable(set(vm.det_addresses(entry.det_data)))
            entry.stamp.overrun = True
        self.emit(*item.encode())
        return item.number

    def _apply(self, item, upto):
        while item.applied < upto:
            addr, data = item.word(item.applied)
            kept = self.model.cube.get(addr)
            self.model.write_word(addr, data)
            if not item.stored:
                if kept is None:
                    del self.model.cube[addr]
                else:
                    self.model.cube[addr] = kept
            item.applied += 1

    def _apply_until(self, number, words=None):
        for item in self.passes[:number]:
            self._apply(item, item.count)
        target = self.passes[number]
        self._apply(target, target.count if words is None else words)

    def wait_pass(self, number, extra=16):
        self._apply_until(number)
        self.emit((OP_WAIT_PASS << 56) | (extra << 32) | number)

    def wait_words(self, number, words):
        self._apply_until(number, words)
        self.emit((OP_WAIT_WORDS << 56) | (words << 32) | number)

    def unapplied(self):
        return [item for item in self.passes if item.applied < item.count]

    def content_stable(self, addresses):
        """True when no queued word changes these addresses."""
        for item in self.unapplied():
            for position in range(item.applied, item.count):
                addr, data = item.word(position)
                if addr in addresses and self.model.cube.get(addr) != data:
                    return False
        return True

    # detections

    def det(self, doppler, range_bin, tag=None, gap=0, capacity=False, racing=False,
            reopened=False):
        """Queue a detection; its words are fixed now.

        reopened: its half starts a new pass of the same words before its last read.
        """
        if tag is None:
            tag = self.next_tag()
        det_data = vm.det_word(tag, doppler, range_bin)
        addresses = vm.det_addresses(det_data)
        half = range_bin >> 1
        busy = [item for item in self.unapplied() if item.half == half]
        if busy and not capacity:
            assert racing and self.content_stable(set(addresses)), \
                "%s: detection 0x%04x meets a pass of its half" % (self.name, det_data)
        entry = self._entry(det_data, self.model.stamp(det_data), self.model.words_of(det_data))
        entry.relies_on_capacity = capacity
        entry.reopened = reopened
        self.emit((OP_DET << 56) | (gap << 16) | entry.number)
        return entry

    def _entry(self, det_data, stamp, words):
        entry = Entry(len(self.entries), det_data, stamp, words, self.model.phase_scale)
        self.entries.append(entry)
        self.pending.append(entry)
        return entry

    def batch(self, number, half, return_pass):
        self.emit((OP_BATCH << 56) | (return_pass << 16) | (half << 8) | number)

    def drain(self, timeout=40000):
        self.emit((OP_DRAIN << 56) | timeout)
        self._finish_pending()

    def _finish_pending(self):
        for entry in self.pending:
            if entry.beats is None:
                entry.beats = vm.snapshot(entry.words, entry.det_data, self.model.matrix,
                                          entry.phase_scale, self.model.stats)
            if not entry.counted:
                self.model.finish_snapshot(entry.stamp)
                entry.counted = True
        self.pending = []

    def lose_pending(self):
        """Detections in the block at a core reset are never sent in full."""
        for entry in self.pending:
            if entry.beats is None:
                entry.beats = vm.snapshot(entry.words, entry.det_data, self.model.matrix,
                                          entry.phase_scale, self.model.stats)
        self.pending = []

    # other program steps

    def cycles(self, count):
        self.emit((OP_CYCLES << 56) | count)

    def ready(self, mode, density=128):
        self.emit((OP_READY << 56) | (density << 8) | mode)

    def wait_tvalid(self):
        self.emit(OP_WAIT_TVALID << 56)

    def check(self):
        """Counters and STATUS with the writer idle and the block drained."""
        assert not self.unapplied() and not self.pending
        model = self.model
        if self.dynamic:
            counts = UNKNOWN, UNKNOWN
        else:
            counts = model.det_count, model.snap_count
        word1 = (counts[0] << 32) | counts[1]
        word2 = (model.overrun_count << 32) | model.overrun_tag
        word3 = (model.word_count << 32) | model.status()
        self.emit(OP_CHECK << 56, word1, word2, word3)

    def figures(self):
        self.emit(OP_FIGURES << 56)

    def core_reset(self, trigger, parameter=0, hold=4, access=None, junk=None, edge_det=None,
                   edge_pass=None, restore=None, edge_read=(vm.PHASE_SCALE, 4), delay_ps=0,
                   refused_read=False):
        """access: (addr, data, ok values, error value) of the APB access met by the reset.

        refused_read: a STATUS read starts halfway through the reset and must end with PSLVERR.
        """
        assert not (refused_read and access is not None)
        if trigger == AFTER_PASS:
            assert self.passes[parameter].applied == 0 and not self.unapplied()[1:]
            self._apply_until(parameter)
        for item in self.unapplied():
            assert self.content_stable({item.word(p)[0] for p in range(item.count)}), \
                "%s: a pass cut by the reset must not change the cube" % self.name
            item.applied = item.count
        self.lose_pending()
        self.model.core_reset()
        self.dynamic = False

        word1 = word2 = word3 = 0
        if access is not None:
            addr, data, allowed, error_value = access
            word1 = ((addr & 0xFFF) << 32) | (data & vm.MASK32)
            word2 = (allowed[0] << 32) | allowed[-1]
            word3 = error_value
        if restore is not None:
            word3 |= restore << 32
        word4 = (1 if restore is not None else 0) | (8 if refused_read else 0)
        if junk is not None:
            word4 |= 2 | (junk << 16)
        edge_entry = NO_ENTRY
        edge_number = 0
        if edge_pass is not None:
            edge_number = len(self.passes)
            word4 |= 4
        word0 = ((OP_CORE_RESET << 56) | (trigger << 48) | ((parameter & 0xFFFF) << 32)
                 | (delay_ps << 16) | hold)
        program = [word0, word1, word2, word3]

        # the edge-3 pass runs in the writer from edge 3 on
        extra = []
        if edge_pass is not None:
            number = self.queue_pass_silent(**edge_pass)
            assert number == edge_number
            extra = self.passes[number].encode()
        if edge_det is not None:
            doppler, range_bin, tag = edge_det
            det_data = vm.det_word(tag, doppler, range_bin)
            half = range_bin >> 1
            assert all(item.half != half for item in self.unapplied()), "edge detection races"
            entry = self._entry(det_data, self.model.stamp(det_data), self.model.words_of(det_data))
            edge_entry = entry.number
        word4 |= edge_entry << 32
        value, error = self.model.apb_read(edge_read[0])
        assert not error and value == edge_read[1]
        program += [word4, ((edge_read[0] & 0xFFF) << 32) | edge_read[1]]
        self.emit(*program)
        if extra:
            self.emit(*extra)
        if restore is not None and access is not None:
            self.model.apb_write(access[0], restore)

    def test_mode(self, level):
        """test_mode changes between two edges once APB is idle."""
        self.emit((OP_TEST_MODE << 56) | int(level))

    def test_reset(self, edges):
        """Core reset through the test-mode bypass, edges after the last detection was taken."""
        assert edges >= 2 and not self.unapplied()
        self.lose_pending()
        self.model.core_reset()
        self.dynamic = False
        self.emit((OP_TEST_RESET << 56) | edges)

    def queue_pass_silent(self, **arguments):
        """A pass that the reset step itself starts at edge 3."""
        program_length = len(self.program)
        number = self.queue_pass(**arguments)
        del self.program[program_length:]
        return number

    def apb_reset(self, trigger, parameter=2, hold=4, access=None, allowed=None, edge_read=None,
                  delay_ps=0):
        """trigger 0 idle, 1 mid-read, 2 mid-write of access = (addr, data)."""
        word1 = word2 = 0
        if access is not None:
            addr, data = access
            word1 = ((addr & 0xFFF) << 32) | (data & vm.MASK32)
            if allowed is not None:
                word2 = (allowed[0] << 32) | allowed[-1]
        addr, expected = edge_read
        value, error = self.model.apb_read(addr)
        assert value == expected
        word3 = (int(error) << 63) | ((addr & 0xFFF) << 32) | expected
        self.emit((OP_APB_RESET << 56) | (trigger << 48) | ((parameter & 0xFFFF) << 32)
                  | (delay_ps << 16) | hold, word1, word2, word3)
        if trigger == 2:
            self.model.apb_write(access[0], access[1])

    def fill(self, fillers, victim, quiet=64):
        """Fill the block with the output held, then leave the victim waiting."""
        first = None
        for doppler, range_bin in fillers:
            tag = self.next_tag()
            det_data = vm.det_word(tag, doppler, range_bin)
            stamp = vm.Stamp(det_data, range_bin >> 1, self.model.halves[range_bin >> 1].generation,
                             self.model.halves[range_bin >> 1].complete)
            entry = Entry(len(self.entries), det_data, stamp, self.model.words_of(det_data),
                          self.model.phase_scale)
            self.entries.append(entry)
            if first is None:
                first = entry.number
        doppler, range_bin, tag = victim
        det_data = vm.det_word(tag, doppler, range_bin)
        half = range_bin >> 1
        stamp = vm.Stamp(det_data, half, self.model.halves[half].generation,
                         self.model.halves[half].complete)
        entry = Entry(len(self.entries), det_data, stamp, None, self.model.phase_scale)
        self.entries.append(entry)
        self.victim = entry
        self.fillers = (first, len(fillers))
        self.dynamic = True
        self.emit((OP_FILL << 56) | (quiet << 48) | (entry.number << 32) | (len(fillers) << 16)
                  | first)
        return entry

    def release_victim(self):
        """The victim's half has been rewritten: its words are read from the new pass."""
        entry = self.victim
        assert not [item for item in self.unapplied() if item.half == entry.stamp.half]
        entry.words = self.model.words_of(entry.det_data)
        self.model.read_check(entry.stamp)
        first, count = self.fillers
        for number in range(first, first + count):
            filler = self.entries[number]
            filler.beats = vm.snapshot(filler.words, filler.det_data, self.model.matrix,
                                       filler.phase_scale, self.model.stats)
        self.pending.append(entry)
        self.emit(OP_RELEASE << 56)

    # output

    def write(self, directory):
        for entry in self.entries:
            if entry.beats is None:
                entry.beats = vm.snapshot(entry.words, entry.det_data, self.model.matrix,
                                          entry.phase_scale, self.model.stats)
        program = self.program + [OP_END << 56]
        assert PROGRAM_BASE + len(program) <= PROGRAM_END, "program too long"
        assert ENTRY_BASE + ENTRY_WORDS * len(self.entries) <= ENTRY_END, "too many entries"
        lines = ["// generated by model/gen_cases.py, do not edit",
                 "// case %s: %d program words, %d snapshots" % (self.name, len(program),
                                                                len(self.entries)),
                 "@0000", "%016x" % MAGIC,
                 "%016x" % ((len(self.entries) << 32) | len(program)),
                 "@%04x" % PROGRAM_BASE]
        lines += ["%016x" % word for word in program]
        if self.entries:
            lines.append("@%04x" % ENTRY_BASE)
        for entry in self.entries:
            flags = 1 << 16 if entry.stamp.overrun else 0
            lines.append("%016x" % (flags | entry.det_data))
            lines += ["%016x" % data for data, _, _ in entry.beats]
        if self.matrices:
            lines.append("@%04x" % COEF_BASE_WORD)
        for matrix in self.matrices:
            for row in matrix:
                lines += ["%016x" % (value & vm.MASK32) for value in row]
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return path


# matrices

def coefficient(i, q):
    return vm.pack_sample(i, q)


def moderate_matrix(rng):
    """Near identity with small coupling, as a calibrated array has."""
    matrix = []
    for row in range(16):
        values = []
        for column in range(16):
            if row == column:
                values.append(coefficient(16384 + rng.randint(-3000, 3000), rng.randint(-3000, 3000)))
            else:
                values.append(coefficient(rng.randint(-1500, 1500), rng.randint(-1500, 1500)))
        matrix.append(values)
    return matrix


def random_matrix(rng):
    return [[coefficient(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
             for _ in range(16)] for _ in range(16)]


def edge_matrix():
    """Every channel at full weight, plus a quarter of its neighbour for rounding ties."""
    matrix = []
    for row in range(16):
        values = [0] * 16
        values[row] = coefficient(16384, 0)
        neighbour = (row + 1) % 16
        values[neighbour] = coefficient(4096, 0) if row % 2 == 0 else coefficient(0, -4096)
        if row % 4 == 3:
            values[(row + 6) % 16] = coefficient(8192, 8192)
        matrix.append(values)
    return matrix


def identity_matrix():
    return [[coefficient(16384, 0) if row == column else 0 for column in range(16)]
            for row in range(16)]


def table_sweep():
    """(PHASE_SCALE, dopplers) groups whose slots 1 to 3 reach every quarter-wave entry."""
    def entries(scale, doppler):
        found = set()
        for tx in (1, 2, 3):
            k = (tx * doppler * scale) & 0xFF
            if k:
                found.add(min(k, 256 - k))
        return found

    candidates = list(range(1, 64, 2)) + [4, 6, 10]
    covered = set()
    groups = []
    while len(covered) < 128:
        def gain(scale):
            total = set()
            for doppler in range(-32, 32):
                total |= entries(scale, doppler)
            return total - covered
        scale = max(candidates, key=lambda value: len(gain(value)))
        wanted = gain(scale)
        assert wanted, "table sweep stuck"
        dopplers = []
        got = set()
        while got != wanted:
            doppler = max(range(-32, 32), key=lambda d: len(entries(scale, d) & (wanted - got)))
            dopplers.append(doppler)
            got |= entries(scale, doppler) & wanted
        covered |= wanted
        groups.append((scale, dopplers))
    return groups


# cases

ORDERS = [dict(multiplier=1, offset=0, rotation=0), dict(multiplier=77, offset=5, rotation=0),
          dict(multiplier=1, offset=0, rotation=2), dict(multiplier=513, offset=300, rotation=7),
          dict(multiplier=3, offset=17, rotation=5)]


def random_doppler(rng):
    return rng.randint(-32, 31)


def case_registers():
    case = Case("registers", 101)
    rng = case.random
    for addr in sorted(vm.REGISTER_RESET):
        case.apb_read(addr)
    for addr in (0x00C, 0x024, 0x028, 0x0FC, 0x100, 0x3FC, 0x800, 0xFFC, 0xA00):
        case.apb_read(addr)
        case.apb_write(addr, 0xFFFFFFFF)
    for addr in vm.READ_ONLY:
        case.apb_write(addr, 0xFFFFFFFF)
    case.apb_write(vm.CTRL, 0xFFFFFFFE)
    case.apb_read(vm.CTRL)
    case.apb_write(vm.PHASE_SCALE, 0xFFFFFFFF)
    case.apb_read(vm.PHASE_SCALE)
    case.apb_write(vm.PHASE_SCALE, 0xABCDE155)
    case.apb_read(vm.PHASE_SCALE)
    case.apb_write(0x00B, 0x2AA)
    case.apb_read(0x00A)
    case.apb_read(0x009)
    for addr in sorted(vm.REGISTER_RESET):
        case.apb_read(addr)

    # penable on the shared bus for another slave's accesses
    case.apb_other(vm.CTRL, 1)
    case.apb_other(vm.PHASE_SCALE, 0x155)
    case.apb_other(coef_address(0, 0), 0x12345678)
    case.apb_other(vm.STATUS, write=False)
    case.apb_read(vm.CTRL)
    case.apb_read(vm.PHASE_SCALE)

    # writer state seen in STATUS and WORD_COUNT while the matrix loads
    first = case.queue_pass(0, profile=BURST, seed=11, **ORDERS[1])
    case.load_matrix(moderate_matrix(rng))
    case.wait_pass(first)
    case.check()
    number = case.queue_pass(1, count=100, profile=BURST, seed=12)
    case.wait_pass(number)
    case.check()
    number = case.queue_pass(1, count=924, profile=BURST, seed=12, first=100)
    case.wait_pass(number)
    case.check()
    number = case.queue_pass(0, count=10, profile=BURST, seed=13)
    case.wait_pass(number)
    case.check()
    number = case.queue_pass(1, count=5, profile=BURST, seed=14)
    case.wait_pass(number)
    case.check()
    number = case.queue_pass(1, count=1019, profile=BURST, seed=14, first=5)
    case.wait_pass(number)
    case.check()
    number = case.queue_pass(0, profile=BURST, seed=15, **ORDERS[2])
    case.wait_pass(number)
    case.check()

    # counters: accepted while RUN is 0, sent once it is set
    for _ in range(3):
        case.det(random_doppler(rng), rng.randint(0, 3))
    case.cycles(300)
    case.apb_read(vm.DET_COUNT, 3)
    case.apb_read(vm.SNAP_COUNT, 0)
    case.apb_read(vm.STATUS)
    case.set_run(True)
    case.ready(READY_HIGH)
    case.drain()
    case.check()
    number = case.queue_pass(1, count=50, profile=BURST, seed=16)
    case.wait_pass(number)
    case.det(5, 3, tag=0xA5)
    case.det(-7, 0, tag=0x3C)
    case.drain()
    case.check()
    case.apb_read(vm.OVERRUN_TAG, 0xA5)

    # WORD_COUNT carries into its upper half, with the writer at one word a
    # cycle and the gather reading the other half around it
    count = 0x10040 - case.model.word_count
    number = case.queue_pass(1, count=count, profile=BURST, seed=18)
    case.ready(READY_RANDOM, 160)
    for _ in range(24):
        case.det(random_doppler(rng), rng.randint(0, 1), gap=RANDOM_GAP)
    case.wait_pass(number)
    case.drain()
    case.check()
    return case


def case_workload():
    case = Case("workload", 202)
    rng = case.random
    order = [ORDERS[0], ORDERS[1], ORDERS[3], ORDERS[4], ORDERS[0], ORDERS[2]]
    passes = []
    for number in range(6):
        passes.append(case.queue_pass(number & 1, seed=300 + number, style=vm.STYLE_SMALL,
                                      profile=AVERAGE, **order[number]))
    case.load_matrix(moderate_matrix(rng))
    case.set_run(True)
    case.ready(READY_HIGH)
    for batch in range(3):
        done = passes[batch + 1]
        half = (batch + 1) & 1
        case.wait_pass(done, extra=16)
        case.batch(batch, half, passes[batch + 3])
        for _ in range(24):
            case.det(random_doppler(rng), 2 * half + rng.randint(0, 1), capacity=True)
    case.batch(0xFF, 0, 0)
    case.wait_pass(passes[-1])
    case.drain()
    case.check()
    case.figures()
    return case


def case_backpressure(name, seed, phases):
    case = Case(name, seed)
    rng = case.random
    case.queue_pass(0, profile=BURST, seed=seed * 10 + 1, **ORDERS[0])
    second = case.queue_pass(1, profile=BURST, seed=seed * 10 + 2, **ORDERS[3])
    case.load_matrix(moderate_matrix(rng))
    case.wait_pass(second)
    case.apb_write(vm.PHASE_SCALE, rng.randint(1, 1023))
    case.set_run(True)

    half = 0
    for step, (mode, density, profile, count) in enumerate(phases):
        case.ready(mode, density)
        number = case.queue_pass(half, profile=profile, seed=seed * 10 + 3 + step,
                                 style=rng.choice([vm.STYLE_FULL, vm.STYLE_SMALL]),
                                 **ORDERS[(step + seed) % len(ORDERS)])
        other = 2 * (1 - half)
        for _ in range(count):
            case.det(random_doppler(rng), other + rng.randint(0, 1), gap=RANDOM_GAP)
        case.wait_pass(number)
        case.drain()
        half = 1 - half
    case.check()
    return case


# receiver mode, density out of 256, writer profile, detections
AVERAGE_PHASES = [(READY_RANDOM, 128, AVERAGE, 12), (READY_AFTER_VALID, 80, AVERAGE, 12),
                  (READY_RANDOM, 220, BURST, 10), (READY_WINDOWS, 128, AVERAGE, 8),
                  (READY_AFTER_VALID, 200, AVERAGE, 10), (READY_RANDOM, 26, BURST, 5)]
BURST_PHASES = [(READY_RANDOM, 64, BURST, 8), (READY_AFTER_VALID, 128, BURST, 10),
                (READY_WINDOWS, 128, BURST, 8), (READY_RANDOM, 240, BURST, 12),
                (READY_AFTER_VALID, 30, BURST, 4), (READY_RANDOM, 180, BURST, 10)]


def case_core_reset():
    case = Case("core_reset", 303)
    rng = case.random
    first = case.queue_pass(0, profile=BURST, seed=31, **ORDERS[1])
    second = case.queue_pass(1, profile=BURST, seed=32, **ORDERS[2])
    case.load_matrix(moderate_matrix(rng))
    case.wait_pass(second)
    case.set_phase_scale(5)
    case.set_run(True)
    case.ready(READY_RANDOM, 150)

    # mid-snapshot and mid-burst, junk on the rows of the edge detection
    case.queue_pass(1, profile=BURST, seed=32, **ORDERS[2])
    for _ in range(6):
        case.det(random_doppler(rng), rng.randint(0, 1), gap=2)
    edge = (9, 1, 0xE1)
    case.core_reset(AFTER_BEATS, 8 * 3 + 4, hold=5, junk=vm.det_word(0, 9, 1), edge_det=edge,
                    edge_pass=dict(half=1, seed=33, profile=BURST, **ORDERS[3]))
    case.apb_read(vm.PHASE_SCALE)
    case.apb_read(vm.CTRL)
    case.set_run(True)
    case.wait_pass(len(case.passes) - 1)
    for _ in range(3):
        case.det(random_doppler(rng), 2 + rng.randint(0, 1))
    for _ in range(2):
        case.det(random_doppler(rng), rng.randint(0, 1))
    case.drain()
    case.check()
    number = case.queue_pass(0, profile=BURST, seed=31, **ORDERS[1])
    case.wait_pass(number)
    for _ in range(2):
        case.det(random_doppler(rng), rng.randint(0, 1))
    case.drain()
    case.check()

    # mid APB read, with the writer bursting into a half
    case.set_phase_scale(6)
    case.queue_pass(0, profile=BURST, seed=31, **ORDERS[1])
    case.cycles(100)
    case.core_reset(MID_READ, 3, hold=4, access=(vm.PHASE_SCALE, 0, (6, 4), 0),
                    edge_det=(-3, 0, 0xE2),
                    edge_pass=dict(half=1, count=300, seed=34, profile=BURST, **ORDERS[4]))
    case.set_run(True)
    case.wait_pass(len(case.passes) - 1)
    case.det(rng.randint(-32, 31), 3, tag=0xE3)
    case.drain()
    case.check()

    # mid coefficient write: it lands or is refused, never half done
    case.set_run(False)
    case.queue_pass(0, profile=BURST, seed=31, **ORDERS[1])
    case.cycles(60)
    old = case.model.matrix[3][5]
    new = coefficient(-12345, 23456)
    case.core_reset(MID_WRITE, 2, hold=6, access=(coef_address(3, 5), new, (new,), old),
                    edge_det=(17, 1, 0xE4), restore=old,
                    edge_pass=dict(half=1, seed=35, profile=BURST, **ORDERS[0]))
    case.apb_read(coef_address(3, 5))
    case.set_run(True)
    case.wait_pass(len(case.passes) - 1)
    case.drain()
    case.check()

    # mid PHASE_SCALE write
    case.set_phase_scale(7)
    case.core_reset(MID_WRITE, 3, hold=4, access=(vm.PHASE_SCALE, 9, (9, 4), 4), restore=4,
                    edge_read=(vm.CTRL, 0))
    case.apb_read(vm.PHASE_SCALE)

    # a word sampled just before the reset is written, the ones after are dropped
    cut = 333
    number = case.queue_pass(0, count=cut, profile=BURST, seed=36, **ORDERS[3])
    last_addr, _ = case.passes[number].word(cut - 1)
    range_bin, doppler_code, _ = vm.address_fields(last_addr)
    doppler = vm.to_signed(doppler_code, 6)
    case.core_reset(AFTER_PASS, number, hold=4, junk=vm.det_word(0, doppler, range_bin),
                    edge_det=(doppler, range_bin, 0xE5),
                    edge_pass=dict(half=1, seed=37, profile=BURST, **ORDERS[1]))
    case.set_run(True)
    case.wait_pass(len(case.passes) - 1)
    case.det(doppler, range_bin, tag=0xE6)
    case.det(random_doppler(rng), 3, tag=0xE7)
    case.drain()
    case.check()

    # resets swept across an access from its request to the returning acknowledge
    for step in range(10):
        delay = 5000 * step
        if step % 2 == 0:
            value = 100 + step
            case.set_phase_scale(value)
            case.core_reset(MID_READ, 1, hold=3, access=(vm.PHASE_SCALE, 0, (value, 4), 0),
                            delay_ps=delay)
        else:
            row, column = step, 15 - step
            old = case.model.matrix[row][column]
            new = rng.getrandbits(32)
            case.core_reset(MID_WRITE, 1, hold=3, delay_ps=delay, restore=old,
                            access=(coef_address(row, column), new, (new,), old))
            case.apb_read(coef_address(row, column))
    case.check()

    # test-mode resets swept across the life of a snapshot, then one clean
    # snapshot that must use the PHASE_SCALE of 4 again
    case.set_phase_scale(9)
    for edges in list(range(2, 64)) + list(range(64, 190, 3)):
        case.set_run(True)
        case.det(random_doppler(rng), rng.randint(0, 3))
        case.test_reset(edges)
    case.set_run(True)
    case.det(random_doppler(rng), rng.randint(0, 3), tag=0xE8)
    case.drain()
    case.check()

    # a test-mode reset while a word waits in the staging skid for a free sample bank
    case.set_run(True)
    for _ in range(3):
        case.det(random_doppler(rng), rng.randint(0, 3))
    case.test_reset(80)
    case.apb_read(vm.STATUS)
    case.set_run(True)
    case.det(random_doppler(rng), rng.randint(0, 3), tag=0xE9)
    case.drain()
    case.check()

    # an access that starts well inside a core reset is refused at once
    case.core_reset(AT_ONCE, hold=48, refused_read=True)
    case.check()
    return case


def case_apb_reset():
    case = Case("apb_reset", 404)
    rng = case.random
    first = case.queue_pass(0, profile=BURST, seed=41, **ORDERS[0])
    second = case.queue_pass(1, profile=BURST, seed=42, **ORDERS[1])
    case.load_matrix(moderate_matrix(rng))
    case.wait_pass(second)
    case.set_phase_scale(6)
    case.set_run(True)
    case.ready(READY_RANDOM, 180)

    number = case.queue_pass(0, profile=AVERAGE, seed=43, **ORDERS[2])
    for _ in range(10):
        case.det(random_doppler(rng), 2 + rng.randint(0, 1), gap=RANDOM_GAP)
    case.cycles(200)
    case.apb_reset(1, 2, hold=4, access=(vm.PHASE_SCALE, 0), allowed=(6,),
                   edge_read=(vm.CTRL, 1))
    case.cycles(150)
    case.apb_reset(2, 3, hold=5, access=(vm.CTRL, 0), allowed=(0, 1),
                   edge_read=(vm.PHASE_SCALE, 6))
    case.cycles(300)
    case.set_run(True)
    case.wait_pass(number)
    case.drain()
    case.check()

    number = case.queue_pass(1, profile=AVERAGE, seed=44, **ORDERS[3])
    case.cycles(200)
    case.apb_reset(2, 2, hold=4, access=(vm.PHASE_SCALE, 11), allowed=(6, 11),
                   edge_read=(vm.CTRL, 1))
    for _ in range(8):
        case.det(random_doppler(rng), rng.randint(0, 1), gap=RANDOM_GAP)
    case.cycles(400)
    case.apb_reset(0, 0, hold=3, edge_read=(vm.PHASE_SCALE, 11))
    case.cycles(100)
    case.apb_reset(3, 0, hold=3, access=(vm.PHASE_SCALE, 0), edge_read=(vm.PHASE_SCALE, 11))
    case.apb_reset(3, 0, hold=4, access=(0x00C, 0), edge_read=(0x00C, 0))
    case.wait_pass(number)
    case.drain()
    case.check()

    case.set_run(False)
    case.cycles(50)
    for _ in range(12):
        row, column = rng.randint(0, 15), rng.randint(0, 15)
        case.apb_read(coef_address(row, column))
    case.apb_read(coef_address(0, 0))
    case.apb_read(coef_address(15, 15))

    # coefficient accesses cut by an APB reset
    old = case.model.matrix[6][9]
    new = 0x13572468
    case.apb_reset(2, 2, hold=4, access=(coef_address(6, 9), new), allowed=(old, new),
                   edge_read=(vm.CTRL, 0))
    case.apb_reset(1, 3, hold=5, access=(coef_address(2, 7), 0),
                   allowed=(case.model.matrix[2][7],), edge_read=(coef_address(6, 9), new))
    case.apb_reset(2, 1, hold=3, access=(coef_address(11, 4), 0x80017FFE),
                   allowed=(case.model.matrix[11][4], 0x80017FFE),
                   edge_read=(coef_address(2, 7), case.model.matrix[2][7]))
    case.apb_read(coef_address(11, 4))

    # resets swept across the few core cycles between a coefficient access and its reply
    for step in range(20):
        row, column = step % 16, (5 * step) % 16
        other = (row + 1) % 16, (column + 3) % 16
        delay = 2500 * step
        if step % 2:
            case.apb_reset(1, 1, hold=3, access=(coef_address(row, column), 0),
                           allowed=(case.model.matrix[row][column],), delay_ps=delay,
                           edge_read=(coef_address(*other), case.model.matrix[other[0]][other[1]]))
        else:
            value = rng.getrandbits(32)
            case.apb_reset(2, 1, hold=3, access=(coef_address(row, column), value),
                           allowed=(case.model.matrix[row][column], value), delay_ps=delay,
                           edge_read=(coef_address(*other), case.model.matrix[other[0]][other[1]]))
    case.apb_reset(1, 0, hold=3, access=(vm.PHASE_SCALE, 0), allowed=(11,), delay_ps=7500,
                   edge_read=(vm.CTRL, 0))
    case.apb_reset(2, 0, hold=3, access=(vm.PHASE_SCALE, 5), allowed=(11, 5), delay_ps=12500,
                   edge_read=(vm.WORD_COUNT, case.model.word_count))
    case.check()
    return case


def case_coef():
    case = Case("coef", 505)
    rng = case.random
    case.queue_pass(0, profile=BURST, seed=51, **ORDERS[4])
    second = case.queue_pass(1, profile=BURST, seed=52, **ORDERS[0])
    first_matrix = random_matrix(rng)
    case.load_matrix(first_matrix)
    case.wait_pass(second)
    places = [(0, 0), (15, 15), (0, 15), (15, 0)] + [(rng.randint(0, 15), rng.randint(0, 15))
                                                     for _ in range(36)]
    for row, column in places:
        case.apb_read(coef_address(row, column))

    # RUN = 1 and idle: refused
    case.set_run(True)
    case.ready(READY_HIGH)
    case.apb_write(coef_address(0, 0), 0x12345678)
    case.apb_read(coef_address(2, 3))
    case.apb_write(coef_address(1, 1), 0x7FFF8000, background=True)
    case.det(3, 1, tag=0xC1)
    case.apb_join()
    case.drain()

    # a snapshot in flight after RUN is cleared
    case.ready(READY_LOW)
    case.det(-5, 2, tag=0xC2)
    case.wait_tvalid()
    case.set_run(False)
    case.apb_read(vm.STATUS, idle=False)
    case.apb_write(coef_address(4, 4), 0x00010001, idle=False)
    case.apb_read(coef_address(4, 4), idle=False)
    case.apb_read(vm.CTRL)
    case.ready(READY_RANDOM, 100)
    case.drain()
    case.apb_read(vm.STATUS)
    case.apb_read(coef_address(4, 4))
    case.apb_read(coef_address(1, 1))
    case.apb_read(coef_address(0, 0))

    # gathered while RUN = 0, sent with the new matrix
    for _ in range(4):
        case.det(random_doppler(rng), rng.randint(0, 3))
    case.cycles(200)
    case.apb_read(vm.DET_COUNT)
    extremes = [0x80008000, 0x7FFF7FFF, 0x80007FFF, 0x00008000, 0x7FFF0000, 0xFFFFFFFF]
    changed = []
    for index in range(40):
        row, column = rng.randint(0, 15), rng.randint(0, 15)
        value = extremes[index] if index < len(extremes) else rng.getrandbits(32)
        case.apb_write(coef_address(row, column), value)
        changed.append((row, column))
    for row, column in changed[:10]:
        case.apb_read(coef_address(row, column))
    case.set_run(True)
    case.drain()
    case.check()

    # RUN cleared while the array works on a snapshot and no beat is presented yet
    case.ready(READY_HIGH)
    case.det(random_doppler(rng), rng.randint(0, 3), tag=0xC6)
    case.cycles(40)
    case.set_run(False)
    case.apb_write(coef_address(7, 7), 0x11112222, idle=False)
    case.apb_read(vm.STATUS, idle=False)
    case.drain()
    case.apb_read(vm.STATUS)

    # test_mode holds every SRAM disabled, so a coefficient write and stream words are lost
    case.test_mode(True)
    case.apb_write(coef_address(2, 9), 0x0BADF00D, either=True, lands=False)
    case.apb_write(coef_address(5, 9), 0x0BADF00D, either=True, lands=False)
    number = case.queue_pass(1, count=8, profile=BURST, seed=53, stored=False)
    case.wait_pass(number, extra=16)
    case.test_mode(False)
    number = case.queue_pass(1, count=1016, first=8, profile=BURST, seed=53)
    case.wait_pass(number)
    case.apb_read(coef_address(2, 9))
    case.apb_read(coef_address(5, 9))
    case.set_run(True)
    case.det(0, 2, tag=0xC7)
    case.det(11, 3, tag=0xC8)
    case.drain()
    case.check()
    return case


def case_overrun():
    case = Case("overrun", 606)
    rng = case.random
    base = case.queue_pass(0, profile=BURST, seed=61, **ORDERS[1])
    second = case.queue_pass(1, profile=BURST, seed=62, **ORDERS[2])
    case.load_matrix(moderate_matrix(rng))
    case.wait_pass(second)
    case.set_run(True)
    case.ready(READY_HIGH)

    # complete and idle halves
    case.det(4, 1, tag=0x10)
    case.det(-9, 2, tag=0x11)
    case.drain()
    case.check()

    # half 0 reopened with the same words: half 1 idle, half 0 late
    reopen = case.queue_pass(0, profile=AVERAGE, seed=61, **ORDERS[1])
    case.wait_words(reopen, 40)
    case.det(12, 3, tag=0x12)
    case.wait_words(reopen, 200)
    case.det(-20, 0, tag=0x13, racing=True)
    case.det(7, 1, tag=0x14, racing=True)
    case.wait_pass(reopen)
    case.drain()
    case.check()

    # a detection waiting at the port while its half is rewritten
    case.ready(READY_LOW)
    fillers = [(random_doppler(rng), rng.randint(0, 1)) for _ in range(40)]
    case.fill(fillers, (21, 3, 0x77))
    rewrite = case.queue_pass(1, profile=BURST, seed=63, **ORDERS[3])
    case.wait_pass(rewrite, extra=32)
    case.release_victim()
    case.ready(READY_HIGH)
    case.drain()
    case.check()

    # core reset in mid-half, then the count recovers on the next entry
    cut = 333
    number = case.queue_pass(0, count=cut, profile=BURST, seed=64, **ORDERS[3])
    last_addr, _ = case.passes[number].word(cut - 1)
    range_bin, doppler_code, _ = vm.address_fields(last_addr)
    doppler = vm.to_signed(doppler_code, 6)
    case.core_reset(AFTER_PASS, number, hold=4,
                    edge_pass=dict(half=0, count=1024 - cut, first=cut, seed=64, profile=BURST,
                                   **ORDERS[3]))
    case.wait_pass(len(case.passes) - 1)
    case.set_run(True)
    case.det(doppler, range_bin, tag=0x80)
    case.drain()
    case.check()
    number = case.queue_pass(1, profile=AVERAGE, seed=65, **ORDERS[4])
    case.wait_pass(number)
    number = case.queue_pass(0, profile=BURST, seed=64, **ORDERS[3])
    case.wait_pass(number)
    case.det(doppler, range_bin, tag=0x81)
    case.det(-1, 2, tag=0x82)
    case.drain()
    case.check()

    # reads held back by the writer in bank 0, the oldest detection once in each read context
    bank_first = ORDERS[2]
    case.queue_pass(0, profile=BURST, seed=66, **bank_first)
    number = case.queue_pass(1, profile=BURST, seed=67, **bank_first)
    case.wait_pass(number)
    for doppler, range_bin, tag in ((21, 0, 0x8C), (-17, 1, 0x8D), (3, 0, 0x8E), (-25, 1, 0x8F)):
        hammer = case.queue_pass(1, count=48, profile=BURST, seed=67, **bank_first)
        case.wait_words(hammer, 8)
        case.det(doppler, range_bin, tag=tag)
        case.wait_pass(hammer)
        case.drain()

    # The same while the half starts a new pass, in all four read contexts at
    # once. The pass is queued behind the hammer so that no idle cycle lets a
    # read through first.
    hammer = case.queue_pass(1, count=96, profile=BURST, seed=67, **bank_first)
    case.wait_words(hammer, 8)
    for doppler, range_bin, tag in ((13, 1, 0x90), (-6, 0, 0x92), (29, 1, 0x93), (-30, 0, 0x94)):
        case.det(doppler, range_bin, tag=tag, reopened=True)
    number = case.queue_pass(0, profile=BURST, seed=66, **bank_first)
    case.wait_pass(number)
    case.drain()
    number = case.queue_pass(1, profile=BURST, seed=67, **bank_first)
    case.wait_pass(number)
    case.det(-13, 0, tag=0x91)
    case.drain()
    case.check()

    # flagged and clean snapshots back to back, each flag staying with its own snapshot
    number = case.queue_pass(1, count=100, profile=BURST, seed=68)
    case.wait_pass(number)
    for index in range(8):
        case.det(random_doppler(rng), 2 * (index & 1) + rng.randint(0, 1), tag=0xA0 + index)
    case.drain()
    case.check()

    # Every staging slot filled while RUN is 0, clean in slots 0 to 3 and flagged
    # in slots 4 to 7, so that no slot's flag can come from the slot four places
    # away. The ring of eight slots restarts at slot 0 after a core reset.
    while case.model.det_count % 8:
        case.det(random_doppler(rng), rng.randint(0, 1))
    case.drain()
    case.set_run(False)
    for index in range(8):
        case.det(random_doppler(rng), 2 * int(index >= 4) + rng.randint(0, 1), tag=0xB0 + index)
    case.cycles(300)
    case.set_run(True)
    case.drain()
    case.check()
    return case


def case_phases():
    case = Case("phases", 707)
    rng = case.random
    case.queue_pass(0, profile=BURST, seed=71, style=vm.STYLE_EXTREME, **ORDERS[0])
    second = case.queue_pass(1, profile=BURST, seed=72, style=vm.STYLE_TIES, **ORDERS[1])
    case.load_matrix(edge_matrix())
    case.wait_pass(second)
    case.set_run(True)
    case.ready(READY_HIGH)

    # quarter turns, mostly on -32768 samples, and 45 degrees at full scale
    for scale in (4, 256, 512, 768, 0):
        case.set_phase_scale(scale)
        for doppler in (1, -1, 0, -32, 31, 2, 3):
            if scale in (4, 0) and doppler in (2, 3):
                continue
            case.det(doppler, rng.randint(0, 3))
        case.drain()
    case.set_phase_scale(128)
    case.det(1, 0)
    case.det(-1, 1)
    case.drain()

    # every quarter-wave entry, on samples that show one LSB
    number = case.queue_pass(0, profile=BURST, seed=73, style=vm.STYLE_LARGE, **ORDERS[3])
    case.wait_pass(number)
    for scale, dopplers in table_sweep():
        case.set_phase_scale(scale)
        for doppler in dopplers:
            case.det(doppler, rng.randint(0, 1))
        case.drain()

    # other phases on the tie patterns
    for scale in (0x3A7, 1023):
        case.set_phase_scale(scale)
        for _ in range(3):
            case.det(random_doppler(rng), rng.randint(2, 3))
        case.drain()
    case.check()

    # results one or two codes inside full scale, through the rotator and the array
    case.set_run(False)
    case.load_matrix(identity_matrix())
    number = case.queue_pass(1, profile=BURST, seed=74, style=STYLE_NEAR_LIMIT, **ORDERS[2])
    case.wait_pass(number)
    case.set_run(True)
    for _ in range(3):
        case.det(0, rng.randint(2, 3))
    case.drain()
    case.set_phase_scale(256)
    for doppler in (1, -1, 2):
        case.det(doppler, rng.randint(2, 3))
    case.drain()
    case.check()
    return case


CASES = [case_registers, case_workload,
         lambda: case_backpressure("backpressure", 1, AVERAGE_PHASES),
         lambda: case_backpressure("backpressure_bursts", 2, BURST_PHASES),
         case_core_reset, case_apb_reset, case_coef, case_overrun, case_phases]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--stats", action="store_true", help="print rounding and saturation hits")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for build in CASES:
        case = build()
        path = case.write(args.out)
        overruns = sum(1 for entry in case.entries if entry.stamp.overrun)
        print("%-22s %5d words %4d snapshots %3d overrun  %s" % (
            case.name, len(case.program), len(case.entries), overruns, os.path.relpath(path)))
        if args.stats:
            print("    %s" % case.model.stats)


if __name__ == "__main__":
    main()
