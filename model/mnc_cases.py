#!/usr/bin/env python3
# ============================================================================
# mnc_cases.py
# Testbench case generator for Cuitzeo-MNC
# ============================================================================

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mnc_model import (BLOCK_WORDS, GRAY, Core, ParamSet, Ring, clamp, default_set,  # noqa: E402
                       pack_samples, pack_soft, redemap, slice_level, soft_terms, solve,
                       tap_indices, trunc_div)

GENERATOR = "model/mnc_cases.py"

RING_TO_CORE = 12        # core cycles per ring cycle, rounded up from 10 ns / 0.846 ns
BOUND_CYCLES = 87        # first valid cycle at least 69 ns after a reset ends
LATENCY = 454            # valid cycles from the input register to the output register

# Stimulus records
STIM_END = 0
STIM_IDLE = 1
STIM_JUNK = 2
STIM_WORDS = 3
STIM_LAST = 15

# Ring operations
RING_END = 0
RING_FRAME = 1
RING_POLL = 2
RING_RESET = 3
RING_IDLE = 4

FRAME_IGNORED = 0x01
FRAME_IMMEDIATE = 0x02
FRAME_CUT = 0x04

RESET_CORE = 0x01
RESET_RING = 0x02

# Core operations
CORE_END = 0
CORE_STALL = 1
CORE_SYNC = 2
CORE_BOUND = 3
CORE_INFO = 4
CORE_MEASURE = 5
CORE_TEST_MODE = 6
CORE_BURST = 7

INFO_WORKLOAD = 0x01
INFO_STALL_RUN = 0x02

NO_DEADLINE = (0xFF, 0xFFFFF)
END_MARK = 0x454E44
DEFAULT_THRESHOLDS = (-1024, 0, 1024)

STATUS_CONFIGURED = 0x20
STATUS_BUSY = 0x40
STATUS_READY = 0x10


# ----------------------------------------------------------------------------
# Sample blocks
# ----------------------------------------------------------------------------


def noisy_block(rng, centres, sigmas, levels=(0, 1, 2, 3)):
    words = []
    for word in range(BLOCK_WORDS):
        samples = []
        for _ in range(12):
            level = rng.choice(levels)
            samples.append(clamp(round(rng.gauss(centres[level], sigmas[level])), -128, 127))
        words.append((samples, 1, 1 if word == 0 else 0))
    return words


def moving_centres(step, phase=0.0, swing=0):
    swing = swing if step % 2 else -swing
    return (-96 + round(7 * math.sin(step / 2.3 + phase)) + swing,
            -32 + round(6 * math.sin(step / 1.7 + 1 + phase)) - swing,
            32 + round(6 * math.cos(step / 2.9 + phase)) + swing,
            96 + round(8 * math.cos(step / 3.7 + 2 + phase)) - swing)


def moving_sigmas(step, phase=0.0):
    return (6 + 2 * math.sin(step / 2.0 + phase),
            15 + 3 * math.cos(step / 3.1 + phase),
            5 + 2 * math.sin(step / 2.6 + 1 + phase),
            14 + 3 * math.cos(step / 1.9 + phase))


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------


class Case:
    def __init__(self, name, seed, taps):
        self.name = name
        self.rng = random.Random(seed)
        self.taps = taps
        self.ring = Ring()
        self.segment = 0
        self.core = Core(taps)
        self.stim = []
        self.records = []
        self.segment_records = []
        self.block_info = {}
        self.payload = []
        self.payload_index = {}
        self.ring_ops = []
        self.ring_op_count = 0
        self.core_ops = []
        self.expected = []
        self.ring_free = 0
        self.model_events = {}
        self.info_flags = 0
        self.total_cycles = 0
        self.checks = []
        self.pool = None

    # ------------------------------------------------------------------ stimulus

    @property
    def index(self):
        return len(self.stim)

    def add_record(self, kind, count, address=0):
        if self.records and kind in (STIM_IDLE, STIM_JUNK) and self.records[-1][0] == kind \
                and self.records[-1][1] + count < 512:
            self.records[-1] = (kind, self.records[-1][1] + count, 0)
        else:
            self.records.append((kind, count, address))

    def idle(self, count):
        while count > 0:
            chunk = min(count, 511)
            self.add_record(STIM_IDLE, chunk)
            self.stim.extend([(0, 0, 0)] * chunk)
            count -= chunk

    def junk(self, count):
        while count > 0:
            chunk = min(count, 511)
            self.add_record(STIM_JUNK, chunk)
            self.stim.extend([(0, 1, 0)] * chunk)
            count -= chunk

    def words(self, words, noiseless=False):
        key = tuple((tuple(samples), valid, start) for samples, valid, start in words)
        if key in self.payload_index:
            address = self.payload_index[key]
        else:
            address = len(self.payload)
            self.payload_index[key] = address
            for samples, valid, start in words:
                self.payload.append(start << 97 | valid << 96 | pack_samples(samples))
        start_index = self.index
        self.add_record(STIM_WORDS, len(words), address)
        for samples, valid, start in words:
            self.stim.append((pack_samples(samples), valid, start))
        self.block_info[start_index] = (address, len(words), noiseless)
        return start_index

    def block(self, words, noiseless=False):
        return self.words(words, noiseless)

    # ------------------------------------------------------------------ model stepping

    def at(self, index, action):
        self.model_events.setdefault(index, []).append(action)
        if index < self.core.t:
            raise AssertionError("model event in the past")

    def advance_to(self, index):
        assert index <= len(self.stim), (index, len(self.stim))
        while self.core.t < index:
            for action in self.model_events.pop(self.core.t, []):
                action()
            data, valid, start = self.stim[self.core.t]
            self.core.step(data, valid, start)
        for action in self.model_events.pop(self.core.t, []):
            action()

    def core_status(self):
        value = 0
        value |= 0x01 if self.core.sticky["framing"] else 0
        value |= 0x02 if self.core.sticky["gap"] else 0
        value |= 0x04 if self.core.sticky["empty"] else 0
        value |= STATUS_CONFIGURED if self.core.configured else 0
        return value

    # ------------------------------------------------------------------ ring frames

    def frame_bytes(self, hop, command, address, data, length=None):
        sent = [hop, command, address] + list(data)
        if length is not None:
            sent = sent[:length] + [self.rng.randrange(256) for _ in range(max(0, length - len(sent)))]
        done = hop >> 7 & 1
        target = not done and (hop & 0x7F) == 0
        expected = list(sent)
        if not done:
            expected[0] = 0x80 if target else hop - 1
        return sent, expected, target

    def place(self, index, segment):
        index = self.index if index is None else index
        segment = self.segment if segment is None else segment
        return index, segment

    def ring_op(self, kind, args, deadline, extra, entries, index, segment, duration):
        self.ring_ops.append(kind << 60 | segment << 52 | index << 32 | args)
        self.ring_ops.append(deadline[0] << 52 | deadline[1] << 32 | extra)
        self.ring_ops.extend(entries)
        self.ring_op_count += 1
        if segment == self.segment:
            self.ring_free = max(self.ring_free, index) + duration
        else:
            self.ring_free = max(self.ring_free, 0) + duration

    def deadline(self, index, offset):
        if offset is None:
            return NO_DEADLINE
        return (self.segment, index + offset)

    def write(self, address, values, hop=0x00, length=None, gap=2, flags=0, deadline=None,
              apply=True, cut_at=0, index=None, segment=None, command=None):
        index, segment = self.place(index, segment)
        count = len(values)
        command = 0x80 | count if command is None else command
        sent, expected, target = self.frame_bytes(hop, command, address, values, length)
        entries = [0xFF << 16 | out << 8 | sent_byte for sent_byte, out in zip(sent, expected)]
        self.ring_op(RING_FRAME, flags << 24 | len(sent) << 16 | gap << 8 | cut_at,
                     self.deadline(index, deadline), 0, entries, index, segment,
                     (len(sent) + gap + 1) * RING_TO_CORE)
        committed = target and len(sent) == 3 + count and command == 0x80 | count \
            and not flags & (FRAME_IGNORED | FRAME_CUT)
        if committed and apply:
            if segment == self.segment:
                self.advance_to(index)
            events = self.ring.write(address, values)
            self.apply_events(events)
            return events
        return None

    def apply_events(self, events):
        if events["transfer"]:
            self.core.transfer(self.ring.config(), events["restart"], events["reload"],
                               tuple(events["clear"]))
        if events["snapshot"]:
            self.core.request_snapshot()

    def read(self, address, count, mask=None, hop=0x00, gap=2, flags=0, deadline=None,
             expect=None, status=None, index=None, segment=None):
        index, segment = self.place(index, segment)
        if segment == self.segment:
            self.advance_to(index)
        filler = [self.rng.randrange(256) for _ in range(count)]
        sent, expected, target = self.frame_bytes(hop, count, address, filler)
        if target and not flags & (FRAME_IGNORED | FRAME_CUT):
            core_status = self.core_status() if status is None else status
            for position in range(count):
                expected[3 + position] = self.ring.read(address + position, core_status)
        if expect is not None:
            assert expected[3:] == list(expect), (expected[3:], expect)
        entries = []
        for position, (sent_byte, out) in enumerate(zip(sent, expected)):
            byte_mask = 0xFF
            if mask is not None and position >= 3:
                byte_mask = mask[position - 3]
            entries.append(byte_mask << 16 | out << 8 | sent_byte)
        self.ring_op(RING_FRAME, flags << 24 | len(sent) << 16 | gap << 8,
                     self.deadline(index, deadline), 0, entries, index, segment,
                     (len(sent) + gap + 1) * RING_TO_CORE)
        return expected[3:]

    def poll(self, mask, value, tries=24, deadline=None, estimate=4, index=None):
        index, segment = self.place(index, None)
        self.ring_op(RING_POLL, tries << 16 | mask << 8 | value, self.deadline(index, deadline),
                     2, [], index, segment, estimate * 7 * RING_TO_CORE)

    def status(self, mask=0xFF, index=None):
        return self.read(0x01, 1, mask=[mask], index=index)

    # ------------------------------------------------------------------ core operations

    def core_op(self, kind, args=0, index=None):
        index = self.index if index is None else index
        self.core_ops.append(kind << 60 | self.segment << 52 | index << 32 | args)

    def stall(self, mode, probability=0, short=0, long=0, index=None):
        self.core_op(CORE_STALL, mode << 24 | probability << 16 | short << 8 | long, index)

    def sync(self):
        self.core_op(CORE_SYNC, self.ring_op_count)

    # ------------------------------------------------------------------ pauses

    def pause(self, actions, settle=0, tail=16):
        """Idle input while ring operations run; the bench checks the ring is idle at the end."""
        self.advance_to(self.index)
        assert self.core.block is None
        self.idle(settle)
        self.ring_free = max(self.ring_free, self.index)
        actions()
        end = self.ring_free + 3 * RING_TO_CORE
        self.idle(max(tail, end - self.index))
        self.sync()

    def configure(self, window=None, scale=None, thresholds=None):
        if window is not None:
            self.write(0x02, [window])
        if scale is not None:
            self.write(0x03, [scale])
        if thresholds is not None:
            self.write(0x04, thresholds_bytes(thresholds))
        self.poll(STATUS_BUSY | STATUS_CONFIGURED, STATUS_CONFIGURED)

    def check_status(self):
        self.poll(STATUS_BUSY, 0)
        self.status()

    def drain(self):
        self.idle(470)

    # ------------------------------------------------------------------ resets

    def power_on(self):
        """Segment 0 starts when both power-on resets end."""
        self.stim.append((0, 1, 1))
        self.add_record(STIM_WORDS, 1, self.lone_start_address())
        self.idle(3)
        self.at(2, lambda: self.core.load_after_reset(self.ring.config()))

    def new_segment(self):
        self.advance_to(self.index)
        self.run_checks()
        self.finish_segment()
        self.segment += 1
        self.core = Core(self.taps)
        self.stim = []
        self.records = []
        self.model_events = {}
        self.block_info = {}
        self.ring_free = 0

    def finish_segment(self):
        self.total_cycles += len(self.stim)
        for block in self.core.output_blocks():
            for first, (address, length, noiseless) in self.block_info.items():
                if first <= block.start < first + length:
                    address += block.start - first
                    break
            else:
                raise AssertionError("block outside the recorded words")
            self.expected.append((self.segment, block, address, noiseless))
        self.segment_records.append(self.records)

    def ring_idle(self, cycles, index=None):
        index, segment = self.place(index, None)
        self.ring_op(RING_IDLE, cycles, NO_DEADLINE, 0, [], index, segment, cycles * RING_TO_CORE)

    def reset(self, kind, delay=0, mode=0, ring_extra_ns=0, window=220, index=None, phase=0,
              ring_lag_ns=0.0):
        """A reset that the ring host asserts a number of ring cycles after its previous frame.

        With a lag, the ring reset starts that long after the core reset ends (0.1 ns steps).
        """
        index, segment = self.place(index, None)
        lag = round(10 * ring_lag_ns)
        assert 0 <= lag < 1 << 16 and (lag == 0 or kind == RESET_CORE | RESET_RING)
        lag_cycles = (lag // 100 + 5) * RING_TO_CORE if lag else 0
        self.ring_op(RING_RESET, kind << 24 | mode << 16 | delay << 8 | phase,
                     (segment, index + window), lag << 16 | ring_extra_ns, [], index, segment,
                     (delay + 6) * RING_TO_CORE + ring_extra_ns // 10 * RING_TO_CORE + lag_cycles)
        return (segment, index)

    def after_reset(self, kind, loaded_at=2):
        """Open the segment that follows a reset; word 0 is a lone block start."""
        if kind & RESET_RING:
            self.ring.reset()
        if kind & RESET_CORE:
            self.new_segment()
            self.stim.append((0, 1, 1))
            self.add_record(STIM_WORDS, 1, self.lone_start_address())
            self.idle(loaded_at)
            self.at(loaded_at, lambda: self.core.load_after_reset(self.ring.config()))

    def lone_start_address(self):
        key = ("lone start",)
        if key not in self.payload_index:
            self.payload_index[key] = len(self.payload)
            samples = [self.rng.randrange(-128, 128) for _ in range(12)]
            self.payload.append(1 << 97 | 1 << 96 | pack_samples(samples))
        return self.payload_index[key]

    # ------------------------------------------------------------------ snapshot

    def snapshot_command(self, index=None, deadline=None):
        index, _ = self.place(index, None)
        self.advance_to(index)
        launch = max(index, self.ring_free)
        for block in self.core.blocks:
            assert not launch - 8 <= block.start + 448 <= launch + 130, "command races a capture"
        return self.write(0x00, [0x01], index=index, deadline=deadline)

    def snapshot_read(self, index=None, deadline=None):
        return self.read(0x10, 60, index=index, deadline=deadline)

    def take_capture(self):
        """Step the model to the next capture and copy it into the ring's snapshot registers."""
        target = len(self.core.captures) + 1
        while len(self.core.captures) < target:
            assert self.core.t < len(self.stim), "no capture within the stimulus"
            self.advance_to(self.core.t + 1)
        number, data = self.core.captures[-1]
        self.ring.snapshot = list(data)
        self.ring.snapshot_ready = True
        return number, data

    # ------------------------------------------------------------------ output

    def later(self, check):
        """Run a model check once the segment has been stepped to its end."""
        self.checks.append(check)

    def run_checks(self):
        for check in self.checks:
            check()
        self.checks = []

    def finish(self, directory):
        self.drain()
        self.advance_to(self.index)
        self.run_checks()
        self.core_op(CORE_END, END_MARK)
        self.finish_segment()
        self.ring_ops.append(RING_END << 60 | END_MARK)
        self.ring_ops.append(0)
        os.makedirs(directory, exist_ok=True)
        header = "// Generated by %s (case %s); do not edit\n" % (GENERATOR, self.name)

        def dump(name, width, values):
            with open(os.path.join(directory, name), "w") as handle:
                handle.write(header)
                for value in values:
                    handle.write("%0*x\n" % (width, value))

        stimulus = []
        for records in self.segment_records:
            for kind, count, address in records:
                stimulus.append(kind << 28 | count << 19 | address)
            stimulus.append(STIM_END << 28)
        stimulus.append(STIM_LAST << 28)
        blocks = []
        words = []
        for segment, block, address, noiseless in self.expected:
            blocks.append((1 if noiseless else 0) << 56 | segment << 48 | block.start << 24 | address)
            words.extend(block.output)
        blocks.append(0xFF << 56)
        info = (CORE_INFO << 60) | self.info_flags << 24 | min(self.total_cycles, 0xFFFFFF)
        dump("payload.hex", 25, self.payload)
        dump("stimulus.hex", 8, stimulus)
        dump("blocks.hex", 16, blocks)
        dump("words.hex", 30, words)
        dump("ring_ops.hex", 16, self.ring_ops)
        core_ops = sorted(self.core_ops, key=lambda op: (op >> 52 & 0xFF, op >> 32 & 0xFFFFF))
        assert len(self.payload) <= 16384 and len(blocks) <= 256 and len(words) <= 40960
        assert len(stimulus) <= 4096 and len(self.ring_ops) <= 16384 and len(core_ops) < 1024
        assert self.segment < 64
        dump("core_ops.hex", 16, [info] + core_ops)
        return {"blocks": len(blocks) - 1, "cycles": self.total_cycles,
                "payload": len(self.payload), "ring_ops": self.ring_op_count,
                "segments": self.segment + 1}


# ----------------------------------------------------------------------------
# Scenario pieces
# ----------------------------------------------------------------------------


def traffic(case, count, step=0, phase=0.0, pool=None, gaps=None, swing=None):
    """Blocks from the case's pool in random order, or moving levels when a swing is given."""
    if pool is None and swing is None:
        if case.pool is None:
            case.pool = [noisy_block(case.rng, moving_centres(number, 0.7), moving_sigmas(number, 0.3))
                         for number in range(8)]
        pool = case.pool
    starts = []
    for number in range(count):
        if pool is not None:
            words = case.rng.choice(pool)
        else:
            words = noisy_block(case.rng, moving_centres(step + number, phase, swing),
                                moving_sigmas(step + number, phase))
        starts.append(case.block(words))
        if gaps is not None:
            case.idle(gaps())
    return starts


def start(case, **config):
    case.power_on()
    case.pause(lambda: (case.configure(**config), case.status()))


def ring_free_at(case, index):
    assert case.ring_free <= index, ("ring busy", case.ring_free, index)


def model_block(case, start_index):
    case.advance_to(case.index)
    for block in case.core.blocks:
        if block.start == start_index:
            return block
    raise AssertionError("no block at %d" % start_index)


def check_boundaries(case, starts):
    """Every boundary of back-to-back blocks must show the set change in words 254, 255, 0, 1."""
    case.advance_to(case.index)
    blocks = [model_block(case, index) for index in starts]
    for before, after in zip(blocks, blocks[1:]):
        if after.start != before.start + BLOCK_WORDS or after.output is None:
            continue
        assert before.redemap_set.key() != after.redemap_set.key()
        for block, other, positions in ((before, after, (254, 255)), (after, before, (0, 1))):
            changed = 0
            for word in positions:
                samples = block.words[word][0]
                crossed = pack_soft([redemap(sample, other.redemap_set) for sample in samples])
                changed += crossed != block.output[word]
            assert changed, ("boundary not sensitive", block.number, positions)


def gray_check(block):
    """Sign of every soft bit equals the Gray bit of the transmitted level."""
    for (samples, _, _), word in zip(block.words, block.output):
        for index, sample in enumerate(samples):
            level = (sample >= -64) + (sample >= 0) + (sample >= 64)
            gray = GRAY[level]
            for shift, bit in ((5, gray >> 1), (0, gray & 1)):
                soft = word >> (10 * index + shift) & 0x1F
                soft = soft - 32 if soft & 0x10 else soft
                assert soft != 0 and (soft > 0) == bool(bit), (block.number, index, sample, soft)


def mid_block_reset(case, kind, delay, variant, phase=0):
    """A block in flight, a write whose transfer the reset meets, and the reset itself."""
    first = traffic(case, 2)[1]
    case.idle(120)
    launch = first + 6
    ring_free_at(case, launch)
    if kind == RESET_RING:
        # The same scale again, so the core ends the same whichever edge the reset meets.
        case.write(0x03, [case.ring.scale], index=launch, apply=False)
    elif variant == 0:
        case.write(0x04, [0x40, 0x0C, 0x10, 0x00, 0xC0, 0x03], index=launch, apply=False)
        case.ring.write(0x04, [0x40, 0x0C, 0x10, 0x00, 0xC0, 0x03])
    elif variant == 1:
        case.write(0x02, [12], index=launch, apply=False)
        case.ring.write(0x02, [12])
    elif variant == 2:
        case.write(0x03, [22], index=launch, apply=False)
        case.ring.write(0x03, [22])
    else:
        case.write(0x02, [10, 18], index=launch, apply=False)
        case.ring.write(0x02, [10, 18])
    return case.reset(kind, delay=delay, index=launch, window=320, phase=phase)


def first_frame_write(case, anchor, address, values, ignored=False):
    segment, index = anchor
    flags = FRAME_IMMEDIATE | (FRAME_IGNORED if ignored else 0)
    case.write(address, values, index=index, segment=segment, flags=flags, apply=not ignored)


def first_frame_read(case, anchor, address, count, mask=None, ignored=False):
    segment, index = anchor
    flags = FRAME_IMMEDIATE | (FRAME_IGNORED if ignored else 0)
    status = case.core_status() & ~STATUS_CONFIGURED
    case.read(address, count, index=index, segment=segment, flags=flags, mask=mask, status=status)


def thresholds_bytes(thresholds):
    values = []
    for threshold in thresholds:
        values += [threshold & 0xFF, threshold >> 8 & 0x0F]
    return values


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------


def case_workload(case):
    case.info_flags = INFO_WORKLOAD
    case.stall(0)
    start(case, window=8, scale=24)
    starts = traffic(case, 32, swing=10)
    case.core_op(CORE_MEASURE, starts[-1] + BLOCK_WORDS, index=starts[0])

    # snapshot at full rate: the first read returns the copy held before the command
    command = starts[10] + 460
    case.snapshot_command(index=command, deadline=120)
    case.snapshot_read(index=command)
    case.poll(STATUS_READY, STATUS_READY, tries=80, index=command)
    number, _ = case.take_capture()
    assert number == 11
    case.snapshot_read(index=starts[11] + 470)

    # two commands before the capture give one capture
    command = starts[20] + 460
    ring_free_at(case, command)
    case.snapshot_command(index=command, deadline=120)
    case.snapshot_command(index=command, deadline=160)
    case.snapshot_read(index=command)
    case.poll(STATUS_READY, STATUS_READY, tries=80, index=command)
    number, _ = case.take_capture()
    assert number == 21
    case.snapshot_read(index=starts[21] + 470)
    case.later(lambda: check_boundaries(case, starts))
    case.drain()
    case.check_status()


def case_stalls(case):
    case.info_flags = INFO_STALL_RUN
    start(case, window=64, scale=48)
    case.stall(1, probability=5, short=8, long=64)
    pool = [noisy_block(case.rng, moving_centres(step, 0.4), moving_sigmas(step, 0.9))
            for step in range(20)]
    gaps = lambda: case.rng.choice([0] * 4 + [1, 7, 30, 200, 400, 600])  # noqa: E731
    starts = traffic(case, 60, pool=pool, gaps=gaps)
    case.core_op(CORE_BURST, 64, index=starts[3] + 17)
    command = starts[40] + 460
    ring_free_at(case, command)
    case.snapshot_command(index=command, deadline=120)
    case.poll(STATUS_READY, STATUS_READY, tries=120, index=command)
    number, _ = case.take_capture()
    case.snapshot_read(index=starts[42] + 10)
    while case.index < 36000:
        traffic(case, 1, pool=pool, gaps=gaps)
    case.drain()
    case.check_status()


def case_core_reset(case):
    start(case, window=8, scale=20)
    case.stall(1, probability=3, short=8, long=64)
    traffic(case, 2)

    # reset in each ring cycle of a transfer, early and late in the cycle, with
    # accesses in the first cycle after it
    for point in range(14):
        delay = point // 2
        anchor = mid_block_reset(case, RESET_CORE, delay, point % 4, phase=1 + point % 2)
        case.after_reset(RESET_CORE)
        if point % 3 == 0:
            first_frame_read(case, anchor, 0x02, 8)
        else:
            first_frame_write(case, anchor, 0x02, [8 + point])
        case.pause(lambda: (case.poll(STATUS_BUSY | STATUS_CONFIGURED, STATUS_CONFIGURED),
                            case.status()))
        traffic(case, 1)

    # reset inside a 64-cycle stall in mid-traffic
    traffic(case, 1)
    first = traffic(case, 1)[0]
    case.idle(200)
    ring_free_at(case, first + 100)
    anchor = case.reset(RESET_CORE, mode=1, index=first + 100, window=60)
    case.after_reset(RESET_CORE)
    first_frame_read(case, anchor, 0x01, 2, mask=[0x9F, 0xFF])
    case.pause(lambda: (case.poll(STATUS_BUSY | STATUS_CONFIGURED, STATUS_CONFIGURED),
                        case.status()))
    traffic(case, 2, step=11)

    # a block started right after the configured bound
    first = traffic(case, 1)[0]
    case.idle(60)
    case.stall(0, index=first + 2)
    ring_free_at(case, first + 6)
    anchor = case.reset(RESET_CORE, delay=0, index=first + 6, window=60)
    case.after_reset(RESET_CORE)
    first_frame_read(case, anchor, 0x01, 1, mask=[0x9F])
    case.idle(BOUND_CYCLES - case.index)
    case.core_op(CORE_BOUND)
    traffic(case, 3, step=13)
    case.stall(1, probability=3, short=8, long=64)
    case.pause(lambda: case.check_status())

    # a degenerate first block after reset keeps the default set
    traffic(case, 1)
    first = traffic(case, 1)[0]
    case.idle(60)
    ring_free_at(case, first + 6)
    anchor = case.reset(RESET_CORE, delay=3, index=first + 6, window=80)
    case.after_reset(RESET_CORE)
    first_frame_write(case, anchor, 0x03, [24])
    case.pause(lambda: (case.poll(STATUS_BUSY | STATUS_CONFIGURED, STATUS_CONFIGURED),
                        case.status()))
    empty = case.block(noisy_block(case.rng, moving_centres(9), (5, 5, 5, 5), levels=(1, 2, 3)))
    traffic(case, 2, step=15)
    block = model_block(case, empty)
    assert block.solution is None and block.reload
    assert block.redemap_set.key() == default_set(block.config).key()
    case.pause(lambda: (case.status(), case.write(0x01, [0x04]), case.check_status()), settle=200)
    traffic(case, 1, step=16)

    # each reset in mid-block with test_mode high, so that the reset pins act directly
    case.core_op(CORE_TEST_MODE, 1)
    traffic(case, 1)
    for kind in (RESET_CORE, RESET_RING, RESET_CORE | RESET_RING):
        mid_block_reset(case, kind, 2, 0, phase=1)
        case.after_reset(kind)
        case.pause(lambda: (case.poll(STATUS_BUSY | STATUS_CONFIGURED, STATUS_CONFIGURED),
                            case.status(), case.configure(window=8, scale=20)))
        traffic(case, 2)
    case.pause(lambda: case.check_status())
    case.core_op(CORE_TEST_MODE, 0)
    traffic(case, 1, step=18)
    case.drain()
    case.check_status()


def case_ring_reset(case):
    start(case, window=8, scale=20)
    case.stall(1, probability=3, short=8, long=64)
    traffic(case, 2)

    # snapshot held before the resets, so that the reset is seen to clear it
    command = case.index + 8
    traffic(case, 2, step=3)
    case.snapshot_command(index=command, deadline=120)
    case.poll(STATUS_READY, STATUS_READY, tries=120, index=command)
    case.take_capture()
    case.snapshot_read(index=case.core.t + 20)
    traffic(case, 2, step=5)

    for point in range(14):
        delay = point // 2
        anchor = mid_block_reset(case, RESET_RING, delay, 0, phase=1 + point % 2)
        case.after_reset(RESET_RING)
        first_frame_write(case, anchor, 0x02, [9], ignored=True)
        case.read(0x02, 8, index=anchor[1])
        case.read(0x01, 1, index=anchor[1])
        if delay == 0:
            case.snapshot_read(index=anchor[1])
        if point % 2 == 0:
            case.pause(lambda: case.configure(window=8, scale=20))
        else:
            case.pause(lambda: case.configure(scale=20))
        traffic(case, 1)

    # a ring reset and a write inside one long stall, at both handshake parities
    for value in (10, 11):
        def in_stall():
            stall_start = case.index
            case.core_op(CORE_BURST, 420, index=stall_start)
            case.reset(RESET_RING, delay=0, index=stall_start, ring_extra_ns=60, window=2)
            case.ring.reset()
            case.ring_idle(6, index=stall_start)
            case.write(0x02, [value], index=stall_start, deadline=2)
            case.poll(STATUS_BUSY, 0, index=stall_start)
        case.pause(in_stall)
        traffic(case, 3)
    case.pause(lambda: case.configure(window=8, scale=20))
    traffic(case, 1)

    # reset in mid-frame, then a frame right after the cut one
    first = traffic(case, 1)[0]
    case.idle(100)
    ring_free_at(case, first + 6)
    values = [9, 30] + thresholds_bytes((-500, 10, 700)) + [0x55] * 8
    case.write(0x02, values, index=first + 6, flags=FRAME_CUT, cut_at=5, gap=1)
    case.ring.reset()
    case.read(0x02, 8, index=first + 6)
    case.read(0x01, 1, index=first + 6)
    traffic(case, 1, step=4)

    # a ring frame in the first ring cycle after the reset ends is not acted on
    first = traffic(case, 1)[0]
    case.idle(100)
    ring_free_at(case, first + 6)
    anchor = case.reset(RESET_RING, delay=2, index=first + 6, window=120)
    case.after_reset(RESET_RING)
    first_frame_write(case, anchor, 0x02, [11], ignored=True)
    case.read(0x02, 2, index=anchor[1])
    case.pause(lambda: (case.configure(window=8, scale=20), case.status()))
    traffic(case, 3, step=8)

    # a core flag set before a ring reset is kept by the next transfer
    words = noisy_block(case.rng, moving_centres(6), moving_sigmas(6))
    for word in (60, 61):
        words[word] = (words[word][0], 0, 0)
    case.block(words)

    def gap_kept():
        case.reset(RESET_RING, delay=0, window=400)
        case.ring.reset()
        case.ring_idle(6)
        case.configure(window=8, scale=20)
        case.status()
        case.write(0x01, [0x02])
        case.check_status()

    case.pause(gap_kept, settle=20)
    traffic(case, 2, step=10)
    case.drain()
    case.check_status()


def case_both_resets(case):
    start(case, window=8, scale=24)
    case.stall(1, probability=3, short=8, long=64)
    traffic(case, 2)

    for point in range(14):
        delay = point // 2
        anchor = mid_block_reset(case, RESET_CORE | RESET_RING, delay, point % 4, phase=1 + point % 2)
        case.after_reset(RESET_CORE | RESET_RING)
        first_frame_write(case, anchor, 0x02, [13], ignored=True)
        case.pause(lambda: (case.poll(STATUS_BUSY | STATUS_CONFIGURED, STATUS_CONFIGURED),
                            case.status(), case.configure(window=8, scale=24)))
        traffic(case, 1)

    # the ring reset ends 300 ns after the core reset
    first = traffic(case, 1)[0]
    case.idle(60)
    case.stall(0, index=first + 2)
    ring_free_at(case, first + 6)
    anchor = case.reset(RESET_CORE | RESET_RING, delay=1, index=first + 6, ring_extra_ns=300,
                        window=60)
    case.after_reset(RESET_CORE | RESET_RING)
    first_frame_write(case, anchor, 0x02, [14], ignored=True)
    bound = math.ceil((300 + 72) / 0.846)
    case.idle(bound - case.index)
    case.core_op(CORE_BOUND)
    traffic(case, 3, step=12)

    # a ring reset that starts while the core loads its configuration after a core
    # reset, so that the ring drops the ask or the transfer that answers it
    for lag in (2.0, 4.5, 7.0, 9.5, 12.0, 20.0, 35.0):
        first = traffic(case, 1)[0]
        case.idle(60)
        case.stall(0, index=first + 2)
        ring_free_at(case, first + 6)
        case.reset(RESET_CORE | RESET_RING, delay=1, index=first + 6, ring_lag_ns=lag, window=60)
        case.after_reset(RESET_CORE | RESET_RING)
        bound = math.ceil((lag + 40 + 72) / 0.846)
        case.idle(bound - case.index)
        case.core_op(CORE_BOUND)
        traffic(case, 3, step=16)

    case.stall(1, probability=3, short=8, long=64)
    case.pause(lambda: (case.check_status(), case.read(0x02, 8)))
    traffic(case, 1, step=14)
    case.drain()
    case.check_status()


NOISELESS_A = (-96, -32, 32, 96)
NOISELESS_B = (-100, -40, 20, 90)


def noiseless_block(case, centres):
    return noisy_block(case.rng, centres, (0, 0, 0, 0))


def case_levels(case):
    start(case, window=8)
    case.stall(1, probability=3, short=8, long=64)
    traffic(case, 2)

    # noiseless levels, checked against the Gray bits in the bench as well
    case.pause(lambda: case.configure(thresholds=DEFAULT_THRESHOLDS))
    noiseless = [case.block(noiseless_block(case, NOISELESS_A), noiseless=True) for _ in range(3)]
    noiseless += [case.block(noiseless_block(case, NOISELESS_B), noiseless=True) for _ in range(3)]
    for index in noiseless:
        case.later(lambda index=index: gray_check(model_block(case, index)))

    # a clipped level
    case.pause(lambda: case.configure(window=8))
    clipped = traffic_with(case, 3, lambda step: noisy_block(
        case.rng, (-90, -30, 30, 150), (6, 7, 6, 4)))
    block = model_block(case, clipped[-1])
    assert block.stats[3].variance == 0 and block.stats[3].sigma == 1

    # the largest scale saturates slopes and clamps offsets
    case.pause(lambda: case.configure(scale=255))
    saturated = traffic_with(case, 2, lambda step: noisy_block(
        case.rng, (-90, -30, 30, 150), (2, 15, 6, 4)))
    block = model_block(case, saturated[-1])
    assert 255 in block.solution.slopes and 15 in block.solution.offsets
    case.pause(lambda: case.configure(scale=16))

    # a level whose mean is just above a Q8.4 step, beside a narrow level
    case.pause(lambda: case.configure(thresholds=DEFAULT_THRESHOLDS))
    words = noisy_block(case.rng, (-90, -30, 30, 90), (3, 3, 2, 2))
    for samples, _, _ in words:
        for index, sample in enumerate(samples):
            if sample >= 64:
                samples[index] = clamp(round(case.rng.gauss(90.0586, 2.0)), 64, 127)
    fine = case.block(words)
    block = model_block(case, fine)
    assert abs(block.solution.thresholds[2] - 960) < 16, block.solution.thresholds

    # a level with one sample
    case.pause(lambda: case.configure(thresholds=DEFAULT_THRESHOLDS))
    words = noisy_block(case.rng, (-90, -30, 30, 90), (6, 7, 6, 5), levels=(1, 2, 3))
    words[100][0][4] = -100
    single = case.block(words)
    block = model_block(case, single)
    assert block.stats[0].count == 1 and block.stats[0].sigma == 1 and block.solution is not None
    traffic(case, 1, step=2)

    # a stuck solution and the threshold write that unlocks it
    case.pause(lambda: (case.configure(thresholds=DEFAULT_THRESHOLDS), case.snapshot_command()),
               settle=200)
    stuck = traffic_with(case, 3, lambda step: noisy_block(
        case.rng, (-48, -16, 16, 48), (3, 3, 3, 3)))
    number, data = case.take_capture()
    assert data[0:3] == [0, 0, 0] and data[3:10] == [0] * 7, data
    for index in stuck:
        assert model_block(case, index).solution is None
    case.pause(lambda: (case.poll(STATUS_READY, STATUS_READY), case.snapshot_read(),
                        case.status(), case.write(0x01, [0x04]), case.check_status(),
                        case.configure(thresholds=(-512, 0, 512))), settle=200)
    unlocked = traffic_with(case, 3, lambda step: noisy_block(
        case.rng, (-48, -16, 16, 48), (3, 3, 3, 3)))
    assert model_block(case, unlocked[-1]).solution is not None
    case.pause(lambda: (case.write(0x01, [0x04]), case.check_status()), settle=200)

    # a scale write keeps the window and the converged set
    traffic(case, 2, step=20)
    case.pause(lambda: case.configure(scale=28))
    scaled = traffic(case, 3, step=22)
    for index in scaled:
        block = model_block(case, index)
        assert not block.restart and not block.reload and block.config.scale == 28

    # a solution written on the edge before or on the first edge of the next block
    for gap in (192, 191):
        first = case.block(noisy_block(case.rng, (-110, -50, 10, 70), (6, 6, 6, 6)))
        case.idle(gap)
        second = case.block(noisy_block(case.rng, (-80, -20, 40, 100), (6, 6, 6, 6)))
        case.idle(30)
        block = model_block(case, second)
        earlier = model_block(case, first)
        uses_first = block.slice_thresholds == earlier.solution.thresholds
        assert uses_first == (gap == 192)

    # a reload on the edge of a solver write
    first = case.block(noisy_block(case.rng, (-96, -32, 32, 96), (6, 6, 6, 6)))
    ring_free_at(case, first + 8)
    case.write(0x04, thresholds_bytes((-900, 20, 1000)), index=first + 8)
    case.poll(STATUS_BUSY, 0, index=first + 8, deadline=420)
    case.idle(189)
    second = case.block(noisy_block(case.rng, (-96, -32, 32, 96), (6, 6, 6, 6)))
    traffic(case, 2, step=30)
    block = model_block(case, first)
    reloaded = model_block(case, second)
    assert reloaded.reload and reloaded.start + 2 == block.start + 447
    assert block.redemap_set.thresholds == (-900, 20, 1000)

    # a reload two blocks on, while the earlier block is still in the lanes
    case.pause(lambda: case.configure(thresholds=FAR_THRESHOLDS))
    pair = traffic(case, 2)
    ring_free_at(case, pair[1] + 4)
    case.write(0x04, thresholds_bytes(FAR_THRESHOLDS)[:1], index=pair[1] + 4)
    case.poll(STATUS_BUSY, 0, index=pair[1] + 4, deadline=240)
    straddling = straddling_block(case, FAR_THRESHOLDS, case.ring.scale)
    later = [case.block(straddling)] + traffic(case, 2)
    case.idle(220)

    # the re-slice count of a block sliced far from its own thresholds
    command = later[1] + 460
    case.snapshot_command(index=command, deadline=120)
    case.poll(STATUS_READY, STATUS_READY, tries=80, index=command)
    number, data = case.take_capture()
    block = model_block(case, pair[0])
    reloaded = model_block(case, later[0])
    assert reloaded.reload and reloaded.start == block.start + 2 * BLOCK_WORDS
    lanes_exposed(block, default_set(reloaded.config), 70)
    assert number == model_block(case, later[2]).number
    count = data[58] | data[59] << 8
    assert count == reloaded.reslice_count and count >= 2048, count
    case.snapshot_read(index=later[2] + 470)

    # a level 2 wider than 64, whose sigma reaches bit 10 of its Q8.4 field
    case.pause(lambda: case.configure(scale=64, thresholds=WIDE_THRESHOLDS))
    wide = case.block(noisy_block(case.rng, (-127, -123, -118, 37, 84), (0.6, 1, 1, 1, 25),
                                  levels=(0, 1, 2, 3, 4)))
    block = model_block(case, wide)
    assert block.reload and block.solution is not None
    assert 1024 <= block.stats[2].sigma < 2048, block.stats[2].sigma
    offset_exposed(block, block.stats[2].sigma - 1024)
    case.drain()
    case.check_status()


FAR_THRESHOLDS = (-1424, -400, 624)
WIDE_THRESHOLDS = (-2000, -1920, 640)


def offset_exposed(block, sigma):
    """The block gives other soft bits when threshold 3's offset takes another level 2 sigma."""
    upper = block.stats[3].sigma
    offset = clamp(trunc_div(block.config.scale * (sigma - upper), 8 * (sigma + upper)), -16, 15)
    solution = block.solution
    assert offset != solution.offsets[4], (offset, solution.offsets)
    other = ParamSet(solution.thresholds, solution.slopes, solution.offsets[:4] + (offset, offset))
    changed = sum(redemap(sample, other) != redemap(sample, solution)
                  for samples, _, _ in block.words for sample in samples)
    assert changed >= 256, changed


def straddling_block(case, initial, scale):
    """Untapped symbols lie between the initial thresholds and those the block solves to."""
    words = noisy_block(case.rng, moving_centres(3), moving_sigmas(3))
    taps = tap_indices(case.taps)
    sums = [[0, 0, 0] for _ in range(4)]
    for samples, _, _ in words:
        for index in taps:
            level = slice_level(samples[index], initial)
            sums[level][0] += samples[index]
            sums[level][1] += samples[index] ** 2
            sums[level][2] += 1
    _, solution = solve(sums, scale)
    between = [sample for sample in range(-128, 128)
               if slice_level(sample, initial) != slice_level(sample, solution.thresholds)]
    assert between
    for samples, _, _ in words:
        for index in range(12):
            if index not in taps:
                samples[index] = case.rng.choice(between)
    return words


def lanes_exposed(block, other, first_word):
    """Every lane gives other soft bits late in the block when it uses the other set."""
    for lane in range(12):
        changed = 0
        for word in range(first_word, BLOCK_WORDS):
            sample = block.words[word][0][lane]
            changed += redemap(sample, other) != redemap(sample, block.redemap_set)
        assert changed, ("lane not sensitive", block.number, lane)


def traffic_with(case, count, maker):
    return [case.block(maker(step)) for step in range(count)]


def case_window(case):
    start(case, window=8)
    case.stall(1, probability=3, short=8, long=64)
    traffic(case, 10)

    case.pause(lambda: case.configure(window=64))
    traffic(case, 4, step=10)
    case.pause(lambda: case.configure(window=8))
    traffic(case, 3, step=14)

    def rejected():
        for value in (0, 7, 65, 255):
            case.write(0x02, [value])
        case.read(0x02, 1, expect=[8])
        case.status()
        case.write(0x01, [0x08])
        case.check_status()

    case.pause(rejected)
    kept = traffic(case, 3, step=17)
    for index in kept:
        assert not model_block(case, index).restart

    def twice():
        case.write(0x02, [16])
        case.write(0x02, [12])
        case.poll(STATUS_BUSY, 0)
        case.read(0x02, 1, expect=[12])

    case.pause(twice)
    restarted = traffic(case, 3, step=20)
    assert model_block(case, restarted[0]).restart
    assert [model_block(case, index).restart for index in restarted[1:]] == [False, False]

    case.pause(lambda: case.configure(window=9, thresholds=(-1000, -16, 1040)))
    reloaded = traffic(case, 10, step=23)
    assert model_block(case, reloaded[0]).reload

    case.pause(lambda: (case.write(0x02, [64, 18]), case.check_status()))
    traffic(case, 3, step=35)
    case.drain()
    case.check_status()


def case_framing(case):
    start(case, window=8)
    case.stall(1, probability=3, short=8, long=64)
    traffic(case, 2)

    # block start inside a block
    words = noisy_block(case.rng, moving_centres(2), moving_sigmas(2))
    words[100] = (words[100][0], 1, 1)
    case.block(words)
    case.pause(lambda: (case.check_status(), case.write(0x01, [0x01]), case.check_status()),
               settle=200)

    # eq_valid low inside a block: stored as presented
    words = noisy_block(case.rng, moving_centres(3), moving_sigmas(3))
    for word in (40, 41, 42, 255):
        words[word] = (words[word][0], 0, 0)
    case.block(words)
    case.pause(lambda: (case.check_status(), case.write(0x01, [0x02]), case.check_status()),
               settle=200)

    # between blocks: idle, dropped words and a block start without eq_valid
    case.junk(40)
    lone = [([case.rng.randrange(-128, 128) for _ in range(12)], 0, 1)]
    case.words(lone)
    case.idle(3)
    words = noisy_block(case.rng, moving_centres(4), moving_sigmas(4))
    words = [(words[0][0], 0, 1)] + words
    case.words(words)
    case.junk(20)
    traffic(case, 2, step=6)
    case.pause(lambda: case.check_status(), settle=200)

    # ring frames: targets, hop counts, lengths and addresses
    def frames():
        case.read(0x00, 12)
        case.write(0x02, [9], hop=0x01)
        case.write(0x02, [9], hop=0x80)
        case.read(0x02, 2, hop=0x85)
        case.write(0x02, [10, 24], length=4)
        case.write(0x02, [10], length=5)
        case.write(0x02, [10], command=0x82, length=4)
        case.write(0x10, [0x5A, 0x5A])
        case.write(0x0A, [0x33])
        case.read(0x0A, 6)
        case.read(0x48, 8)
        case.write(0x00, [0x00])
        case.poll(STATUS_BUSY, 0)
        case.read(0x00, 12)
        case.write(0x05, [0xAC])
        case.read(0x04, 6)
        case.write(0x04, thresholds_bytes(DEFAULT_THRESHOLDS))
        case.check_status()
        case.read(0x00, 12)

    case.pause(frames)
    traffic(case, 3, step=9)
    case.drain()
    case.check_status()


# An LSB term that is negated because 16x >= T2 is of the negated kinds
SATURATION_KINDS = ("msb -16", "msb below", "msb -15", "lsb -16", "lsb below", "lsb -15",
                    "negated -16", "negated below", "negated -15")
BURSTS = ((3, 64), (40, 1), (77, 17), (115, 3), (148, 64), (186, 40), (223, 2), (250, 64))
SPREAD_CENTRES = (-88, -24, 24, 88)
SPREAD_SIGMAS = (22, 10, 4, 14)
SPREAD_THRESHOLDS = (-896, 0, 896)


def term_kinds(sample, params):
    msb, lsb = soft_terms(sample, params)
    lsb_name = "negated" if 16 * sample >= params.thresholds[1] else "lsb"
    kinds = []
    for name, term in (("msb", msb), (lsb_name, lsb)):
        if term < -16:
            kinds.append(name + " below")
        elif term in (-16, -15):
            kinds.append("%s %d" % (name, term))
    return kinds


def kind_samples(params, allowed):
    samples = {kind: [] for kind in SATURATION_KINDS}
    for sample in allowed:
        for kind in term_kinds(sample, params):
            samples[kind].append(sample)
    missing = [kind for kind, values in samples.items() if not values]
    assert not missing, ("no sample reaches", missing, params)
    return samples


def aimed_kind(slot, lane, word):
    return SATURATION_KINDS[(slot + lane + word) % len(SATURATION_KINDS)]


def block_sums(words, thresholds, taps):
    sums = [[0, 0, 0] for _ in range(4)]
    for samples, _, _ in words:
        for index in taps:
            level = slice_level(samples[index], thresholds)
            sums[level][0] += samples[index]
            sums[level][1] += samples[index] ** 2
            sums[level][2] += 1
    return sums


def saturating_block(case, params, thresholds, empty_level, slot):
    """Every sample aims its lane's terms at a saturation kind, and no tap decides empty_level.

    The empty level keeps the block from writing a solution, so it is re-demapped with the
    set that the last reload loaded.
    """
    taps = tap_indices(case.taps)
    anywhere = kind_samples(params, range(-128, 128))
    tapped = kind_samples(params, [sample for sample in range(-128, 128)
                                   if slice_level(sample, thresholds) != empty_level])
    words = []
    for word in range(BLOCK_WORDS):
        samples = []
        for lane in range(12):
            choices = tapped if lane in taps else anywhere
            samples.append(case.rng.choice(choices[aimed_kind(slot, lane, word)]))
        words.append((samples, 1, 1 if word == 0 else 0))
    return words


def solved_saturating_block(case, thresholds, scale, slot):
    """Noisy levels of unequal width, whose own solution has offsets, and aimed untapped lanes.

    The block follows a reload, so its window is itself and it is sliced with thresholds. The
    tapped lanes keep their noise, so the aimed samples leave the solution as it is.
    """
    taps = tap_indices(case.taps)
    words = noisy_block(case.rng, SPREAD_CENTRES, SPREAD_SIGMAS)
    _, solution = solve(block_sums(words, thresholds, taps), scale)
    samples = kind_samples(solution, range(-128, 128))
    for word, (values, _, _) in enumerate(words):
        for lane in range(12):
            if lane not in taps:
                values[lane] = case.rng.choice(samples[aimed_kind(slot, lane, word)])
    return words, solution


def case_saturation(case):
    case.stall(0)
    start(case, window=8, scale=16)
    directed = []
    bursts = []
    random_stalls = []

    def stall_output(index):
        for word, length in BURSTS:
            bursts.append(index + LATENCY + word)
            case.core_op(CORE_BURST, length, index=index + LATENCY + word)

    # default set of the reload after power-on, kept by blocks whose taps leave level 2 empty
    params = default_set(case.ring.config())
    for slot in range(4):
        index = case.block(saturating_block(case, params, params.thresholds, 2, slot))
        directed.append((index, params, "default"))
        if slot >= 2:
            stall_output(index)

    # a default set whose terms are rounded products, under random stalls
    case.pause(lambda: case.configure(scale=12, thresholds=(-1000, 40, 1064)))
    params = default_set(case.ring.config())
    begin = max(bursts) + 1
    case.stall(1, probability=64, short=8, long=64, index=begin)
    for slot in range(4, 6):
        index = case.block(saturating_block(case, params, params.thresholds, 2, slot))
        directed.append((index, params, "default"))
    end = index + BLOCK_WORDS + LATENCY + 8
    case.stall(0, index=end)
    random_stalls.append((begin, end))

    # solved sets, so that offsets join the MSB and negated LSB terms
    for slot in range(6, 8):
        case.pause(lambda: case.configure(scale=32, thresholds=SPREAD_THRESHOLDS))
        words, params = solved_saturating_block(case, SPREAD_THRESHOLDS, case.ring.scale, slot)
        assert params.offsets[2] and params.offsets[4], params
        index = case.block(words)
        directed.append((index, params, "solved"))
        if slot == 7:
            stall_output(index)

    def covered():
        seen = set()
        for index, params, group in directed:
            block = model_block(case, index)
            assert block.redemap_set.key() == params.key(), (block.number, block.redemap_set)
            for word, (samples, _, _) in enumerate(block.words):
                # A burst holds the word from its subtract stage to the output register.
                # Random stalls count from its read address on.
                output = index + word + LATENCY
                held = any(output - 4 <= burst <= output for burst in bursts)
                stalled = any(first <= output and output - 7 <= last for first, last in random_stalls)
                context = "held" if held else "random" if stalled else "free"
                for lane, sample in enumerate(samples):
                    for kind in term_kinds(sample, params):
                        seen.add((group, lane, kind, context))
        untapped = [lane for lane in range(12) if lane not in tap_indices(case.taps)]
        for kind in SATURATION_KINDS:
            for lane in range(12):
                for context in ("free", "held", "random"):
                    assert ("default", lane, kind, context) in seen, (lane, kind, context)
            for lane in untapped:
                for context in ("free", "held"):
                    assert ("solved", lane, kind, context) in seen, (lane, kind, context)

    case.later(covered)
    case.drain()
    case.check_status()


CASES = {
    "workload": case_workload,
    "stalls": case_stalls,
    "core_reset": case_core_reset,
    "ring_reset": case_ring_reset,
    "both_resets": case_both_resets,
    "levels": case_levels,
    "window": case_window,
    "framing": case_framing,
    "saturation": case_saturation,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--taps", type=int, default=3)
    parser.add_argument("--seed", type=int, default=2031)
    parser.add_argument("cases", nargs="*")
    options = parser.parse_args()
    for number, (name, build) in enumerate(CASES.items()):
        if options.cases and name not in options.cases:
            continue
        case = Case(name, options.seed + number, options.taps)
        build(case)
        summary = case.finish(os.path.join(options.out, name))
        print("%-12s %s" % (name, " ".join("%s=%d" % item for item in summary.items())))


if __name__ == "__main__":
    main()
