#!/usr/bin/env python3
"""Filefish-TRG bench cases"""

import argparse
import os
import random
import sys

import ftrg_model as m

INF = 1 << 60

# Timing bounds that the bench and the block are held to (clk cycles, samples)
PIPE = 32              # samples from capture to the peak finders, upper bound
EVENT_SLACK = 16       # cycles from that strobe to the ring or queue write
APB_LIMIT = 64         # the bench fails an APB access that takes longer
APB_MAX = APB_LIMIT + 8
APB_MIN = 4
QUIET = 24             # strobe-free cycles on each side of a configuration write
SEARCH_MIN = 256
SEARCH_MAX = 512 + 32
START_SLACK = 24
OUT_SLACK = 16
RESET_SETTLE = 40      # strobe-free cycles after a core reset ends
CLK_PS = 7140
TOGGLE_BOUND = 1400    # S2 region end to its record while eb_ready toggles
RENUMBER_DEPTH = 12    # samples from the peak finders back to the capture register

# Command tags: thread in bits 15:12, operation in bits 11:0
SMP, RDY, CTL, EXP, SEG = 1, 2, 3, 4, 5
(S_MODE, S_SEED, S_BASE, S_JUNK, S_NOISE, S_SEG, S_TRAIN, S_PAUSE, S_UNTIL, S_END,
 S_PHASE) = range(1, 12)
R_LEVEL, R_TOGGLE, R_RANDOM, R_UNTIL, R_SEED, R_END = range(1, 7)
(C_UNTIL, C_WRITE, C_READ, C_EITHER, C_AFTER, C_RESET, C_WRITE_RESET, C_PHASE, C_FIGURES,
 C_RECORDS, C_SEARCH, C_HELD, C_FIRST, C_WATCHDOG, C_ASSERT, C_END, C_RELEASE,
 C_COUNTS, C_TEST_MODE, C_RESET_RECORD, C_WRITE_WINDOW, C_CHOICE_WAIT,
 C_CHOICE_READ) = range(1, 24)
# Expected-record words: a record, a choice header, one outcome of the choice, and
# a register value of that outcome
E_RECORD, E_CHOICE, E_OUTCOME, E_VALUE = range(4)
TEXT_MORE = 0xFFF

CORE, APB, BOTH = 1, 2, 3


class GenerationError(Exception):
    pass


class Xorshift:
    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF or 1

    def next(self):
        s = self.state
        s ^= (s << 13) & 0xFFFFFFFF
        s ^= s >> 17
        s ^= (s << 5) & 0xFFFFFFFF
        self.state = s
        return s


def word(thread, op, a=0, b=0, c=0, d=0):
    return ((thread << 12 | op) << 128 | (a & 0xFFFFFFFF) << 96 | (b & 0xFFFFFFFF) << 64
            | (c & 0xFFFFFFFF) << 32 | (d & 0xFFFFFFFF))


def text_words(thread, op, text):
    """A line of text, 16 characters a word; later words carry TEXT_MORE."""
    data = text.encode("ascii")
    words = []
    for offset in range(0, max(len(data), 1), 16):
        chunk = data[offset:offset + 16].ljust(16, b"\0")
        tag = thread << 12 | (op if offset == 0 else TEXT_MORE)
        words.append(tag << 128 | int.from_bytes(chunk, "big"))
    return words


class SampleThread:
    """Mirror of the bench's sample thread: strobe pattern and stream values."""

    def __init__(self):
        self.commands = []
        self.cycle = 0
        self.mode = 0
        self.threshold = 0
        self.data_rng = Xorshift(1)
        self.strobe_rng = Xorshift(1)
        self.base = [0] * m.STREAMS
        self.junk = 0
        self.noise = 0
        self.cycles = []
        self.raw = []

    def set_mode(self, mode, threshold=0):
        self.commands.append(word(SMP, S_MODE, mode, threshold))
        self.mode = mode
        self.threshold = threshold

    def phase(self, text):
        self.commands.extend(text_words(SMP, S_PHASE, text))

    def seed(self, data, strobe):
        self.commands.append(word(SMP, S_SEED, data, strobe))
        self.data_rng = Xorshift(data)
        self.strobe_rng = Xorshift(strobe)

    def set_base(self, stream, value):
        self.commands.append(word(SMP, S_BASE, stream, value))
        self.base[stream] = value

    def set_junk(self, mask):
        self.commands.append(word(SMP, S_JUNK, mask))
        self.junk = mask

    def set_noise(self, noise):
        self.commands.append(word(SMP, S_NOISE, noise))
        self.noise = noise

    def _strobe(self):
        if self.mode == 0:
            return True
        if self.mode == 1:
            return self.cycle % 7 < 5
        return (self.strobe_rng.next() & 255) < self.threshold

    def _values(self, amplitude):
        share = amplitude >> 5
        extra = amplitude - (share << 5)
        values = []
        for stream in range(m.STREAMS):
            if (self.junk >> stream) & 1:
                values.append(self.data_rng.next() & 0xFFFF)
                continue
            value = self.base[stream] + share + (1 if stream < extra else 0)
            if self.noise:
                value += self.data_rng.next() % (2 * self.noise + 1) - self.noise
            values.append(m.clamp(value, 0, 0xFFFF))
        return values

    def _emit(self, count, amplitude):
        while count:
            strobe = self._strobe()
            if strobe:
                self.cycles.append(self.cycle)
                self.raw.append(self._values(amplitude))
                count -= 1
            self.cycle += 1

    def segment(self, count, amplitude):
        if count <= 0:
            return
        self.commands.append(word(SMP, S_SEG, count, amplitude))
        self._emit(count, amplitude)

    def train(self, count, on_count, on_amplitude, off_count, off_amplitude=0):
        if count <= 0:
            return
        self.commands.append(word(SMP, S_TRAIN, count, on_count << 16 | off_count,
                                  on_amplitude, off_amplitude))
        for _ in range(count):
            self._emit(on_count, on_amplitude)
            self._emit(off_count, off_amplitude)

    def pause(self, cycles):
        if cycles <= 0:
            return
        self.commands.append(word(SMP, S_PAUSE, cycles))
        self.cycle += cycles

    def until(self, cycle):
        self.commands.append(word(SMP, S_UNTIL, cycle))
        self.cycle = max(self.cycle, cycle)


class ReadyThread:
    """Mirror of the bench's eb_ready thread."""

    def __init__(self):
        self.commands = []
        self.values = []
        self.rng = Xorshift(1)

    @property
    def cycle(self):
        return len(self.values)

    def level(self, value, cycles):
        if cycles <= 0:
            return
        self.commands.append(word(RDY, R_LEVEL, value, cycles))
        self.values.extend([value] * cycles)

    def until(self, cycle, value):
        self.commands.append(word(RDY, R_UNTIL, cycle, value))
        if cycle > self.cycle:
            self.values.extend([value] * (cycle - self.cycle))

    def toggle(self, cycles):
        if cycles <= 0:
            return
        self.commands.append(word(RDY, R_TOGGLE, cycles))
        current = self.values[-1] if self.values else 1
        for _ in range(cycles):
            current ^= 1
            self.values.append(current)

    def seed(self, value):
        self.commands.append(word(RDY, R_SEED, value))
        self.rng = Xorshift(value)

    def random(self, cycles, threshold):
        if cycles <= 0:
            return
        self.commands.append(word(RDY, R_RANDOM, cycles, threshold))
        for _ in range(cycles):
            self.values.append(1 if (self.rng.next() & 255) < threshold else 0)

    def at(self, cycle):
        return self.values[cycle] if 0 <= cycle < len(self.values) else 1


class Op:
    __slots__ = ("kind", "address", "data", "start_lo", "start_hi", "end_hi", "expect",
                 "mask", "error", "which", "offset_ps", "length_ps", "extra",
                 "index", "segment", "through", "bound", "hold", "acting")

    def __init__(self, kind, **fields):
        self.kind = kind
        self.address = 0
        self.data = 0
        self.expect = None
        self.mask = 0xFFFFFFFF
        self.error = 0
        self.which = 0
        self.offset_ps = 0
        self.length_ps = 0
        self.extra = 0
        self.segment = None
        self.through = False
        self.bound = None
        self.hold = None
        for key, value in fields.items():
            setattr(self, key, value)


class Case:
    """One bench run: the three stimulus threads and the expected outcome."""

    def __init__(self, name):
        self.name = name
        self.smp = SampleThread()
        self.ready = ReadyThread()
        self.ops = []
        self.checks = []
        # The bench reads ID before its first command
        self.t_lo = 0
        self.t_hi = APB_MAX

    # Control thread

    def _op(self, kind, duration=APB_MAX, **fields):
        op = Op(kind, start_lo=self.t_lo, start_hi=self.t_hi, end_hi=self.t_hi + duration,
                **fields)
        op.index = len(self.ops)
        self.ops.append(op)
        self.t_lo += APB_MIN
        self.t_hi += duration
        return op

    def at(self, cycle):
        if self.t_hi > cycle:
            raise GenerationError("%s: control schedule overrun at cycle %d (latest %d)"
                                  % (self.name, cycle, self.t_hi))
        self.ops.append(Op("until", start_lo=cycle, start_hi=cycle, end_hi=cycle, data=cycle))
        self.t_lo = max(self.t_lo, cycle)
        self.t_hi = max(self.t_hi, cycle)

    def phase(self, text):
        """Printed by the sample thread when the stream reaches this point."""
        self.smp.phase(text)

    def note(self, text):
        """Printed by the control thread when it reaches this point."""
        self.ops.append(Op("phase", data=text, start_lo=self.t_lo, start_hi=self.t_hi,
                           end_hi=self.t_hi))

    def write(self, address, data, error=0):
        return self._op("write", address=address, data=data, error=error)

    def read(self, address, expect=None, mask=0xFFFFFFFF, error=0):
        return self._op("read", address=address, expect=expect, mask=mask, error=error)

    def read_either(self, address, first, second, mask=0xFFFFFFFF):
        return self._op("either", address=address, data=first, expect=second, mask=mask)

    def read_after(self, address, if_error, if_done, mask=0xFFFFFFFF):
        return self._op("after", address=address, data=if_error, expect=if_done, mask=mask)

    def reset(self, which, length_ps, offset_ps=0, through=False):
        duration = (offset_ps + length_ps) // CLK_PS + 4
        return self._op("reset", duration=duration, which=which, length_ps=length_ps,
                        offset_ps=offset_ps, through=through)

    def write_reset(self, address, data, which, offset_ps, length_ps, refused=False):
        """A write and a reset started on one clk edge. With `refused`, the bench
        requires pslverr, because the reset reaches the core before the request can."""
        duration = APB_MAX + (offset_ps + length_ps) // CLK_PS + 8
        return self._op("write_reset", duration=duration, address=address, data=data,
                        which=which, offset_ps=offset_ps, length_ps=length_ps,
                        extra=8 if refused else 0)

    def first_access(self, which, length_ps, address, data):
        duration = length_ps // CLK_PS + APB_MAX + 8
        return self._op("first", duration=duration, which=which, length_ps=length_ps,
                        address=address, data=data)

    def held_access(self, length_ps, address, data):
        duration = length_ps // CLK_PS + APB_MAX + 16
        return self._op("held", duration=duration, which=APB, length_ps=length_ps,
                        address=address, data=data)

    def reset_on_record(self, which, offset_ps, length_ps, deadline):
        """Wait for a cycle with eb_valid high, then assert the reset `offset_ps` after
        that cycle's clk edge. Any record may be the one; all must have left by
        `deadline` at the latest."""
        duration = max(deadline - self.t_hi, 0) + (offset_ps + length_ps) // CLK_PS + 8
        return self._op("reset_record", duration=duration, which=which, offset_ps=offset_ps,
                        length_ps=length_ps, extra=deadline)

    def assert_reset(self, which):
        return self._op("assert", duration=2, which=which)

    def release_reset(self, which):
        return self._op("release", duration=8, which=which)

    def wait_records(self, deadline):
        op = self._op("records", duration=0, extra=deadline)
        self.t_hi = max(self.t_hi, deadline)
        return op

    def wait_record_within(self, bound, latest):
        """Wait for the records so far. The last must leave within `bound` cycles of the
        end of its S2 region, which the analysis finds; `latest` is the latest that
        deadline can be, for the control schedule."""
        op = self._op("records", duration=0, extra=latest, bound=bound)
        self.t_hi = max(self.t_hi, latest)
        return op

    def figures(self):
        return self._op("figures", duration=4 * APB_MAX)

    def write_window(self, address, data):
        """A TIMESTAMP or CTRL write made while strobes run. The generator gives an
        outcome for each sample at which the write can act, and the bench keeps those
        that fit the access and what comes out."""
        return self._op("write_window", address=address, data=data)

    def choice_wait(self, deadline):
        """Wait to `deadline`, by which every outcome has sent all its records."""
        op = self._op("choice_wait", duration=0, extra=deadline)
        self.t_lo = max(self.t_lo, deadline)
        self.t_hi = max(self.t_hi, deadline)
        return op

    def choice_read(self, address):
        return self._op("choice_read", address=address)

    def search_check(self, exact):
        return self._op("search", data=1 if exact else 0)

    def set_test_mode(self, level):
        return self._op("test_mode", duration=4, data=level)

    def counts_check(self):
        """SAMPLES against TIMESTAMP and the strobes driven since the core reset ended."""
        return self._op("counts", duration=2 * APB_MAX)

    # Composite steps

    def configure(self, writes, text=None):
        """Pause the strobes, write, and resume after a quiet margin."""
        start = max(self.smp.cycle + QUIET, self.t_hi)
        self.smp.until(start)
        self.at(start)
        if text:
            self.note(text)
        for address, data in writes:
            self.write(address, data)
        self.smp.until(self.t_hi + QUIET)

    def control_at_stream(self, gap=QUIET):
        """Synchronise the control thread with the sample thread, strobes paused."""
        start = max(self.smp.cycle + gap, self.t_hi)
        self.smp.until(start)
        self.at(start)
        return start

    def resume_after_control(self, gap=QUIET):
        self.smp.until(self.t_hi + gap)


def settle(case, writes, text=None, before=300, after=PIPE + 32):
    """Quiet samples at pedestal around writes that reach the filter or peak finders."""
    noise = case.smp.noise
    if noise:
        case.smp.set_noise(0)
    case.smp.segment(before, 0)
    case.configure(writes, text)
    case.smp.segment(after, 0)
    if noise:
        case.smp.set_noise(noise)


# Analysis


class Segment:
    def __init__(self, index):
        self.index = index
        self.samples = []        # (cycle, raw)
        self.ops = []
        self.start = 0
        self.end = INF
        self.records = []
        self.min_records = 0


class Counter:
    def __init__(self):
        self.windows = []

    def add(self, low, high):
        self.windows.append((low, high))

    def value(self, low, high, name):
        certain = sum(1 for _, hi in self.windows if hi < low)
        possible = sum(1 for lo, _ in self.windows if lo <= high)
        if certain != possible:
            raise GenerationError("%s is not settled in cycles %d to %d (%d or %d)"
                                  % (name, low, high, certain, possible))
        return certain


def progress_end(ready, start, cycles):
    """Cycle by which `cycles` enabled cycles have passed from `start`. A cycle with
    eb_ready high in both of the two cycles before counts as one, and with eb_ready
    high in only one of them as half, so the count is within half a cycle of the
    enabled cycles whichever of the two the ready_q copies follow."""
    if start >= INF:
        return INF
    count = 0
    cycle = start
    limit = start + 4 * len(ready.values) + 100000
    while count < 2 * cycles:
        count += ready.at(cycle - 1) + ready.at(cycle - 2)
        cycle += 1
        if cycle > limit:
            return INF
    return cycle


def search_may_start(ready, cycle):
    while not (ready.at(cycle - 1) or ready.at(cycle - 2) or ready.at(cycle - 3)):
        cycle += 1
        if cycle > len(ready.values) + 10:
            return cycle
    return cycle


def front_end(segment, changes, delay):
    """Run the sample path once, with pipeline-stage changes `delay` samples early."""
    path = m.SamplePath()
    schedule = {}
    for change in changes:
        index = change["sample"]
        if change["staged"]:
            index = max(index - delay, 0)
        schedule.setdefault(index, []).append(dict(change, shift=change["sample"] - index))
    out = {"s1": [], "s2": [], "toggles": [], "ts": [], "x": []}
    total = len(segment.samples)
    for index in range(total + 1):
        for change in schedule.get(index, []):
            if change["kind"] == "register":
                path.set_register(change["address"], change["value"])
            elif change["kind"] == "timestamp":
                # Samples still in the pipeline are numbered back from the value
                path.renumber(change["value"] - change["shift"])
            elif change["kind"] == "discard":
                path.discard_regions()
        if index == total:
            break
        raw = segment.samples[index][1]
        x, ts, s1, s2, offered = path.step(raw, index)
        out["ts"].append(ts)
        out["x"].append(x)
        if path.toggled:
            out["toggles"].append(index)
        if s1 is not None:
            out["s1"].append(s1)
        if s2 is not None:
            out["s2"].append((s2, offered))
    out["next_ts"] = path.ts
    return out


def compare_front_ends(name, first, second):
    def keys(result):
        return ([r.key() for r in result["s1"]], [(r.key(), o) for r, o in result["s2"]],
                result["toggles"])
    a, b = keys(first), keys(second)
    if a != b:
        for label, left, right in zip(("S1", "S2", "toggle"), a, b):
            if left != right:
                for index, (p, q) in enumerate(zip(left, right)):
                    if p != q:
                        raise GenerationError(
                            "%s: %s regions depend on where a configuration write lands "
                            "(item %d: %s against %s)" % (name, label, index, p, q))
                raise GenerationError("%s: %s region count depends on where a configuration "
                                      "write lands (%d against %d)"
                                      % (name, label, len(left), len(right)))


def analyse(case):
    """Split the run at core resets and predict every record and counter."""
    samples = list(zip(case.smp.cycles, case.smp.raw))
    bounds = []
    pending = None
    for op in case.ops:
        if not op.which & CORE:
            continue
        if op.kind == "reset":
            bounds.append((op.start_lo + op.offset_ps // CLK_PS - 1,
                           op.start_hi + (op.offset_ps + op.length_ps) // CLK_PS + 2, op))
        elif op.kind == "write_reset":
            bounds.append((op.start_lo + op.offset_ps // CLK_PS - 1,
                           op.start_hi + 8 + (op.offset_ps + op.length_ps) // CLK_PS + 2, op))
        elif op.kind == "first":
            bounds.append((op.start_lo, op.start_hi + op.length_ps // CLK_PS + 8, op))
        elif op.kind == "assert":
            pending = op
        elif op.kind == "reset_record":
            bounds.append((op.start_lo - 1,
                           op.extra + (op.offset_ps + op.length_ps) // CLK_PS + 8, op))
        elif op.kind == "release":
            bounds.append((pending.start_lo, op.start_hi + 2, op))
            pending = None
    segments = [Segment(0)]
    for assert_lo, release_hi, op in bounds:
        segments[-1].end = assert_lo
        segment = Segment(len(segments))
        segment.start = release_hi + RESET_SETTLE
        segment.reset_op = op
        segments.append(segment)
    for cycle, raw in samples:
        placed = False
        for segment in segments:
            if segment.start <= cycle < segment.end:
                segment.samples.append((cycle, raw))
                placed = True
                break
        if not placed:
            inside = any(lo <= cycle <= hi - 12 for lo, hi, _ in bounds)
            through = any(op.through and lo <= cycle for lo, _, op in bounds)
            if not (inside or through):
                raise GenerationError("%s: strobe at cycle %d too close to a core reset edge"
                                      % (case.name, cycle))
    # Strobes through a release leave the numbering open, so nothing may follow them
    for segment in segments[1:]:
        if segment.reset_op.through:
            segment.samples = []
            if segment.index != len(segments) - 1:
                raise GenerationError("%s: a core reset follows one with strobes through "
                                      "its release" % case.name)
    for op in case.ops:
        for segment in segments:
            if segment.start - RESET_SETTLE <= op.start_lo < segment.end or (
                    segment.index == 0 and op.start_lo < segment.end):
                op.segment = segment
                segment.ops.append(op)
                break
    for segment in segments:
        analyse_segment(case, segment)
    return segments


def analyse_segment(case, segment):
    name = "%s segment %d" % (case.name, segment.index)
    cycles = [cycle for cycle, _ in segment.samples]
    ready = case.ready
    registers = m.Registers()
    changes = []
    timestamp_writes = []
    window_writes = []
    applies = [(-INF, -INF, m.LaneLimits())]
    unknown = set()

    def boundary(op):
        low = op.start_lo - QUIET
        high = op.end_hi + QUIET
        count = 0
        for cycle in cycles:
            if cycle < op.start_lo:
                count += 1
            if low < cycle < high:
                raise GenerationError("%s: strobe at cycle %d inside the write window of "
                                      "0x%03x (%d to %d)" % (name, cycle, op.address,
                                                               op.start_lo, op.end_hi))
        return count

    for op in segment.ops:
        if op.kind == "write_window":
            # Sample k is the first that the peak finders take with the new value
            if segment.index != 0:
                raise GenerationError("%s: a write among strobes after a core reset" % name)
            value = registers.write(op.address, op.data)
            sample = op.acting
            if op.address not in (m.TIMESTAMP, m.CTRL) or sample < 1:
                raise GenerationError("%s: a write among strobes that the generator cannot "
                                      "place" % name)
            if op.address == m.CTRL:
                changes.append({"kind": "register", "sample": sample, "address": m.CTRL,
                                "value": value, "staged": False})
                continue
            changes.append({"kind": "timestamp", "sample": sample,
                            "value": value - RENUMBER_DEPTH, "staged": False})
            changes.append({"kind": "discard", "sample": sample, "staged": False})
            window_writes.append((op.start_lo, op.end_hi, sample))
            continue
        if op.kind not in ("write", "write_reset", "first", "held"):
            continue
        if op.kind == "write" and op.error == 1:
            continue
        address = op.address & 0xFFC
        if op.kind in ("write_reset", "first") or op.error == 2:
            if op.kind == "write_reset" and op.which & CORE:
                continue
            unknown.add(address)
            if address in m.INPUT_STAGE or address in m.FILTER_STAGE or address in (
                    m.TIMESTAMP, m.APPLY):
                raise GenerationError("%s: a write of uncertain outcome to 0x%03x would "
                                      "change the traffic" % (name, address))
            continue
        unknown.discard(address)
        if address == m.APPLY:
            if unknown & set(m.SHADOW_REGISTERS):
                raise GenerationError("%s: APPLY with an unknown shadow register" % name)
            registers.write(address, op.data)
            applies.append((op.start_lo, op.end_hi, registers.active))
            continue
        value = registers.write(address, op.data)
        if value is None:
            continue
        if address in m.INPUT_STAGE or address in m.FILTER_STAGE:
            changes.append({"kind": "register", "sample": boundary(op), "address": address,
                            "value": value, "staged": address in m.FILTER_STAGE})
        elif address == m.TIMESTAMP:
            sample = boundary(op)
            changes.append({"kind": "timestamp", "sample": sample, "value": value,
                            "staged": True})
            changes.append({"kind": "discard", "sample": sample, "staged": True})
            timestamp_writes.append((op.start_lo, op.end_hi, sample))

    early = front_end(segment, changes, 0)
    late = front_end(segment, changes, PIPE)
    try:
        compare_front_ends(name, early, late)
    except GenerationError:
        for change in changes:
            if change["staged"]:
                print("    staged change at sample %d: %s" % (change["sample"], change))
        raise
    result = early

    if segment.end < INF:
        cutoff = len(cycles) - PIPE - 1
        result["s1"] = [region for region in result["s1"] if region.end < cutoff]
        result["s2"] = [(region, offered) for region, offered in result["s2"]
                        if region.end < cutoff]
        result["toggles"] = [sample for sample in result["toggles"] if sample < cutoff]

    def window(sample):
        low = cycles[sample]
        if sample + PIPE < len(cycles):
            return low, cycles[sample + PIPE] + EVENT_SLACK
        raise GenerationError("%s: the stream stops within %d samples of the region that "
                              "ends at sample %d" % (name, PIPE, sample))

    # Ring events in sample order
    events = []
    for region in result["s1"]:
        low, high = window(region.end)
        events.append((region.end, 1, low, high, region))
    for sample in result["toggles"]:
        low, high = window(sample)
        events.append((sample, 0, low, high, None))
    for low, high, sample in timestamp_writes:
        events.append((sample - 0.5, 2, low, high, None))
    # A write among strobes takes its place in sample order: regions that end
    # before sample k are written before it
    for low, high, sample in window_writes:
        events.append((sample - 0.5, 3, low, high, None))
    events.sort(key=lambda item: (item[0], item[1]))
    for first, second in zip(events, events[1:]):
        if (first[1] != second[1] and second[0] - first[0] < 4
                and not {2, 3} & {first[1], second[1]}):
            raise GenerationError("%s: an S1 ends within 4 samples of a bit-23 toggle "
                                  "(sample %d)" % (name, first[0]))
        if first[3] >= second[2] and (first[1] == 2) != (second[1] == 2):
            raise GenerationError("%s: a ring event overlaps a timestamp write" % name)
    ring = m.RingHistory()
    states = [ring.state()]
    s1_counter = Counter()
    toggles_taken = []
    for sample, kind, low, high, region in events:
        if kind == 1:
            ring.write(region, sum(1 for toggle in toggles_taken if toggle > region.first))
            s1_counter.add(low, high)
        elif kind == 0:
            ring.toggle()
            toggles_taken.append(sample)
        else:
            ring.fill = 0
            ring.since_toggle = 0
            toggles_taken = []
        states.append(ring.state())
    entries = ring.entries

    def done_before(cycle):
        count = 0
        for item in events:
            if item[3] < cycle:
                count += 1
            else:
                break
        return count

    def done_by(cycle):
        count = 0
        for index, item in enumerate(events):
            if item[2] <= cycle:
                count = index + 1
        return count

    toggle_windows = [(sample, low, high) for sample, kind, low, high, _ in events if kind == 0]

    # Queue and searches
    s2_counter = Counter()
    drop_counter = Counter()
    record_counter = Counter()
    accepted = []
    drops = []
    records = []
    previous = None
    for region, offered in result["s2"]:
        if not offered:
            continue
        arrive_lo, arrive_hi = window(region.end)
        s2_counter.add(arrive_lo, arrive_hi)
        occupancy_high = len(accepted) - sum(1 for item in accepted
                                             if item["start_hi"] < arrive_lo)
        occupancy_low = len(accepted) - sum(1 for item in accepted
                                            if item["start_lo"] <= arrive_hi)
        if occupancy_low >= m.QUEUE_SIZE:
            drops.append((arrive_lo, arrive_hi))
            drop_counter.add(arrive_lo, arrive_hi)
            continue
        if occupancy_high >= m.QUEUE_SIZE:
            raise GenerationError("%s: the S2 at ts 0x%06x may or may not find the queue "
                                  "full" % (name, region.ts))
        item = {"s2": region, "arrive_lo": arrive_lo, "arrive_hi": arrive_hi}
        earliest = arrive_lo
        latest = arrive_hi
        if previous is not None:
            earliest = max(earliest, previous["start_lo"] + SEARCH_MIN)
            latest = max(latest, previous["end_hi"])
        item["start_lo"] = search_may_start(ready, earliest)
        item["start_hi"] = progress_end(ready, latest, START_SLACK)
        item["end_lo"] = item["start_lo"] + SEARCH_MIN
        item["end_hi"] = progress_end(ready, item["start_hi"], SEARCH_MAX)
        item["assemble_hi"] = progress_end(ready, item["end_hi"], OUT_SLACK)
        item["send_hi"] = progress_end(ready, item["assemble_hi"], 4)
        accepted.append(item)
        previous = item

    for position, item in enumerate(accepted):
        s2 = item["s2"]
        start_lo, start_hi, end_hi = item["start_lo"], item["start_hi"], item["end_hi"]
        if end_hi >= INF:
            raise GenerationError("%s: the search of the S2 at ts 0x%06x never ends "
                                  "(eb_ready held)" % (name, s2.ts))
        if segment.end < INF and start_lo > segment.end:
            del accepted[position:]
            break
        # Lane limits in force
        limits = None
        for low, high, active in applies:
            if high < start_lo:
                limits = active
            elif low > start_hi:
                break
            elif active != limits:
                raise GenerationError("%s: APPLY may land before or after the search of "
                                      "ts 0x%06x starts" % (name, s2.ts))
        # Stale
        stale = False
        for low, high, _ in timestamp_writes:
            if high < item["arrive_lo"] or low > end_hi:
                continue
            if low > item["arrive_hi"] and high < item["end_lo"]:
                stale = True
                continue
            raise GenerationError("%s: a timestamp write may land before or after the "
                                  "S2 at ts 0x%06x is queued or searched" % (name, s2.ts))
        for low, high, sample in window_writes:
            if s2.end >= sample or low > end_hi:
                continue
            if high < item["end_lo"]:
                stale = True
                continue
            raise GenerationError("%s: a timestamp write may land before or after the "
                                  "search of the S2 at ts 0x%06x ends" % (name, s2.ts))
        # Count the toggles from the S2's first sample, which sample order fixes exactly.
        # Toggles taken during the search count too, because the second of them also
        # ages the S2 past 2^23.
        taken = []
        for sample, low, high in toggle_windows:
            if sample <= s2.first or low > end_hi:
                continue
            if high < item["end_lo"]:
                taken.append(sample)
                continue
            raise GenerationError("%s: a bit-23 toggle may land before or after the search "
                                  "of the S2 at ts 0x%06x ends" % (name, s2.ts))
        if len(taken) == 1:
            raise GenerationError("%s: the S2 at ts 0x%06x has one bit-23 toggle after its "
                                  "first sample, and the bench cases place no S2 across a "
                                  "toggle" % (name, s2.ts))
        stale = stale or m.stale_by_toggles(s2.first, taken)
        last = sum(1 for cycle in cycles if cycle <= end_hi)
        if last and not stale:
            age = (result["ts"][last - 1] - s2.ts) & m.TS_MASK
            if age >= (1 << 23) - 2 * PIPE:
                raise GenerationError("%s: the S2 at ts 0x%06x may age past 2^23" % (name, s2.ts))
        # Ring at the search start, earliest and latest
        ended_before = sum(1 for event in events if event[0] < s2.end - 4)
        for _, _, sample in window_writes:
            if s2.end >= sample:
                ended_before = max(ended_before, sum(1 for event in events if event[0] < sample))
        first_state = max(done_before(start_lo), ended_before)
        last_state = done_by(start_hi)
        end_state = done_by(end_hi)
        last_state = max(last_state, first_state)
        end_state = max(end_state, last_state)
        fills = set(states[index][1] == m.RING_SIZE
                    for index in range(first_state, last_state + 1))
        if len(fills) != 1:
            raise GenerationError("%s: ring_full of the S2 at ts 0x%06x depends on the "
                                  "search start" % (name, s2.ts))
        ring_full = fills.pop()
        valid_early = m.search_ring(entries, states[first_state], states[first_state][0],
                                    limits, s2)
        valid_late = m.search_ring(entries, states[last_state], states[end_state][0],
                                   limits, s2)
        for index in range(first_state, end_state):
            event = events[index]
            if not stale and event[1] == 1 and limits.matches(s2, event[4]):
                raise GenerationError("%s: the S1 at ts 0x%06x, written near the search of "
                                      "the S2 at ts 0x%06x, matches it"
                                      % (name, event[4].ts, s2.ts))
        if not stale and valid_early != valid_late:
            raise GenerationError("%s: the S2 at ts 0x%06x finds %d or %d S1s depending on "
                                  "the search timing" % (name, s2.ts, len(valid_early),
                                                         len(valid_late)))
        if stale:
            valid = []
            if ring_full:
                raise GenerationError("%s: stale S2 at ts 0x%06x with a full ring" % (name, s2.ts))
        else:
            valid = valid_early
        best = m.select_best(entries, valid)
        # Pile-up veto against the previous dequeued S2
        pileup = False
        writes = timestamp_writes + window_writes if limits.pileup_window else []
        if position > 0:
            earlier = accepted[position - 1]
            cleared = False
            for low, high, _ in writes:
                if high < earlier["start_lo"] or low > start_hi:
                    continue
                if low > earlier["start_hi"] and high < start_lo:
                    cleared = True
                    continue
                raise GenerationError("%s: a timestamp write may land before or after "
                                      "the dequeue of ts 0x%06x" % (name, s2.ts))
            if not cleared and limits.pileup_window:
                pileup = ((s2.ts - earlier["s2"].ts) & m.TS_MASK) < limits.pileup_window
        else:
            for low, high, _ in writes:
                if not (high < start_lo or low > start_hi):
                    raise GenerationError("%s: a timestamp write may land at the first "
                                          "dequeue" % name)
        item["s1_inside"] = sum(1 for event in events if event[1] == 1
                                and event[2] > start_hi and event[3] < item["end_lo"])
        item["ring_state"] = states[first_state]
        item["flags"] = {"stale": stale, "pileup": pileup, "ring_full": ring_full,
                         "overflow": False}
        item["valid"] = valid
        item["best"] = best
        item["limits"] = limits

    # Overflow flags
    for low, high in drops:
        target = None
        for position, item in enumerate(accepted):
            if item["end_lo"] > high:
                target = position
                break
        if target is not None and target > 0 and accepted[target - 1]["assemble_hi"] >= low:
            raise GenerationError("%s: a drop may be flagged on either of two records" % name)
        if target is not None:
            accepted[target]["flags"]["overflow"] = True

    for item in accepted:
        record = m.pack_record(item["s2"], item["valid"], item["best"], item["limits"],
                               item["flags"])
        item["record"] = record
        records.append(record)
        record_counter.add(item["end_lo"], item["send_hi"])
        if segment.end < INF and item["send_hi"] < segment.end - 4:
            segment.min_records += 1
    segment.records = records
    segment.accepted = accepted
    segment.result = result
    segment.counters = {m.S1_COUNT: s1_counter, m.S2_COUNT: s2_counter,
                        m.S2_DROPPED: drop_counter, m.RECORDS: record_counter}
    segment.registers = registers
    segment.unknown = unknown
    segment.states = states
    segment.events = events
    resolve_reads(case, segment, cycles, result, registers)


def resolve_reads(case, segment, cycles, result, registers):
    name = "%s segment %d" % (case.name, segment.index)
    replay = m.Registers()
    drained = 0
    for op in segment.ops:
        address = op.address & 0xFFC
        if op.kind in ("write", "held", "write_window") and op.error != 1:
            replay.write(address, op.data)
        if op.kind in ("records", "choice_wait"):
            waited = [item for item in segment.accepted if item["arrive_lo"] < op.start_lo]
            if any(item["arrive_hi"] >= op.start_lo for item in waited):
                raise GenerationError("%s: an S2 may arrive before or after a wait for "
                                      "records" % name)
            op.data = len(waited)
            if op.bound is not None:
                deadline = cycles[waited[-1]["s2"].end] + op.bound
                if deadline > op.extra:
                    raise GenerationError("%s: the record deadline %d is past the schedule's "
                                          "%d" % (name, deadline, op.extra))
                op.extra = deadline
            late = [item["send_hi"] for item in waited if item["send_hi"] > op.extra - 100]
            if late:
                for item in segment.accepted:
                    print("    ts %06x arrive %d-%d start %d-%d end %d-%d send %d" % (
                        item["s2"].ts, item["arrive_lo"], item["arrive_hi"], item["start_lo"],
                        item["start_hi"], item["end_lo"], item["end_hi"], item["send_hi"]))
                raise GenerationError("%s: records may arrive up to cycle %d, after the "
                                      "wait's deadline %d" % (name, max(late), op.extra))
            drained = len(waited)
            continue
        if op.kind == "read" and op.hold is not None:
            held_search(name, segment, op)
        if op.kind not in ("read", "choice_read") or op.expect is not None:
            continue
        low, high = op.start_lo, op.end_hi
        if address in m.WRITE_MASKS and address != m.TIMESTAMP:
            op.expect = replay.read(address)
        elif address == m.RECORDS:
            windows = segment.counters[m.RECORDS].windows
            certain = max(drained, sum(1 for _, hi in windows if hi < low))
            possible = sum(1 for lo, _ in windows if lo <= high)
            if certain != possible:
                raise GenerationError("%s: RECORDS read while records are sent" % name)
            op.expect = certain
        elif address in segment.counters:
            op.expect = segment.counters[address].value(low, high, "0x%03x" % address)
        elif address == m.SAMPLES:
            certain = sum(1 for cycle in cycles if cycle < low - 8)
            possible = sum(1 for cycle in cycles if cycle <= high)
            if certain != possible:
                raise GenerationError("%s: SAMPLES read while strobes run" % name)
            op.expect = certain
        elif address == m.TIMESTAMP:
            certain = sum(1 for cycle in cycles if cycle < low - 8)
            possible = sum(1 for cycle in cycles if cycle <= high)
            if certain != possible:
                raise GenerationError("%s: TIMESTAMP read while strobes run" % name)
            op.expect = 0 if certain == 0 else (result["ts"][certain - 1] + 1) & m.TS_MASK
            for write in segment.ops:
                if (write.kind == "write" and write.address & 0xFFC == m.TIMESTAMP
                        and write.index < op.index and write.error != 1
                        and sum(1 for cycle in cycles if cycle < write.start_lo) == certain):
                    op.expect = write.data & m.TS_MASK
        elif address == m.STATUS:
            certain = sum(1 for item in segment.events if item[3] < low)
            possible = sum(1 for item in segment.events if item[2] <= high)
            fills = set(state[1] for state in segment.states[certain:possible + 1])
            if len(fills) != 1:
                raise GenerationError("%s: STATUS read in cycles %d to %d while the ring "
                                      "changes (%d or %d events)" % (name, low, high, certain,
                                                                     possible))
            fill = segment.states[certain][1]
            level_high = sum(1 for item in segment.accepted[drained:]
                             if item["arrive_lo"] <= high and not item["start_hi"] < low)
            level_low = sum(1 for item in segment.accepted[drained:]
                            if item["arrive_hi"] < low and item["start_lo"] > high)
            if level_high != level_low:
                raise GenerationError("%s: STATUS read in cycles %d to %d while the queue "
                                      "changes (%d or %d)" % (name, low, high, level_low,
                                                              level_high))
            op.expect = fill | level_low << 16
        else:
            op.expect = 0


def held_search(name, segment, op):
    """A read of a saturated SEARCH_CYCLES needs a search that has taken its first read
    before the hold starts, cannot have ended by then, and has ended before the read."""
    low, high = op.hold
    if high - low < 65600:
        raise GenerationError("%s: a hold of %d cycles cannot saturate SEARCH_CYCLES"
                              % (name, high - low))
    for item in segment.accepted:
        if (item["start_hi"] + 40 < low and low + 40 < item["end_lo"]
                and item["end_hi"] < op.start_lo):
            return
    raise GenerationError("%s: no search surely runs through the hold at cycles %d to %d"
                          % (name, low, high))


def analyse_choices(case, windows):
    """Analyse a case with a write among strobes once for each sample k on which the
    write's access allows it to act. Records common to every outcome are expected as
    usual, and the rest of each outcome goes to the bench as one choice, with the
    first captured samples after the write that fit k."""
    if len(windows) != 1:
        raise GenerationError("%s: more than one write among strobes" % case.name)
    window = windows[0]
    for op in case.ops[window.index + 1:]:
        if op.kind in ("read", "either", "after", "records", "search", "counts", "figures",
                       "write_window") or op.which:
            raise GenerationError("%s: only choice reads and waits may follow a write among "
                                  "strobes" % case.name)
    cycles = case.smp.cycles
    first = sum(1 for cycle in cycles if cycle < window.start_lo - 2)
    last = min(sum(1 for cycle in cycles if cycle <= window.end_hi + 2), len(cycles) - 1)
    # A timestamp write acts on the sample RENUMBER_DEPTH before the first captured
    # after it, and a CTRL write on any of the RENUMBER_DEPTH before that one
    spread = 0 if window.address == m.TIMESTAMP else RENUMBER_DEPTH - 1
    outcomes = []
    for acting in range(first - RENUMBER_DEPTH, last - RENUMBER_DEPTH + spread + 1):
        captured = acting + RENUMBER_DEPTH - spread
        window.acting = acting
        for op in case.ops:
            if op.kind == "choice_read":
                op.expect = None
        segments = analyse(case)
        for check in case.checks:
            check(segments)
        if window.segment is not segments[-1]:
            raise GenerationError("%s: a write among strobes before a core reset" % case.name)
        reads = [(op.address, op.expect) for op in case.ops if op.kind == "choice_read"]
        outcomes.append((captured, segments, reads))
    lists = [segments[-1].records for _, segments, _ in outcomes]
    fixed = 0
    while all(len(records) > fixed for records in lists) and len(
            set(records[fixed] for records in lists)) == 1:
        fixed += 1
    choice = {"fixed": fixed, "spread": spread,
              "first": first - RENUMBER_DEPTH, "last": last - RENUMBER_DEPTH + spread,
              "outcomes": [(captured, segments[-1].records[fixed:], reads)
                           for captured, segments, reads in outcomes]}
    return outcomes[len(outcomes) // 2][1], choice


# Output


def encode(case, segments, choice=None):
    words = []
    for command in case.smp.commands:
        words.append(command)
    words.append(word(SMP, S_END))
    for command in case.ready.commands:
        words.append(command)
    words.append(word(RDY, R_END))
    for op in case.ops:
        words.extend(encode_op(op))
    words.append(word(CTL, C_END))
    for segment in segments:
        records = segment.records
        if choice and segment is segments[-1]:
            records = records[:choice["fixed"]]
        words.append(word(SEG, 0, segment.index, segment.min_records, len(records)))
        for record in records:
            words.append(word(EXP, E_RECORD) | record)
    if choice:
        words.append(word(EXP, E_CHOICE, len(choice["outcomes"])))
        for captured, records, reads in choice["outcomes"]:
            words.append(word(EXP, E_OUTCOME, captured, len(records), len(reads),
                              choice["spread"]))
            for record in records:
                words.append(word(EXP, E_RECORD) | record)
            for address, value in reads:
                words.append(word(EXP, E_VALUE, address, value, 0xFFFFFFFF))
    words.append(word(SEG, 1))
    return words


def encode_op(op):
    if op.kind == "until":
        return [word(CTL, C_UNTIL, op.data)]
    if op.kind == "phase":
        return text_words(CTL, C_PHASE, op.data)
    if op.kind == "write":
        return [word(CTL, C_WRITE, op.address, op.data, op.error)]
    if op.kind == "read":
        return [word(CTL, C_READ, op.address, op.expect, op.mask, op.error)]
    if op.kind == "either":
        return [word(CTL, C_EITHER, op.address, op.data, op.expect, op.mask)]
    if op.kind == "after":
        return [word(CTL, C_AFTER, op.address, op.data, op.expect, op.mask)]
    if op.kind == "reset":
        return [word(CTL, C_RESET, op.which, op.offset_ps, op.length_ps)]
    if op.kind == "write_reset":
        return [word(CTL, C_WRITE_RESET, op.address, op.data,
                     op.which | op.extra | op.offset_ps << 4, op.length_ps)]
    if op.kind == "first":
        return [word(CTL, C_FIRST, op.address, op.data, op.which, op.length_ps)]
    if op.kind == "held":
        return [word(CTL, C_HELD, op.address, op.data, op.which, op.length_ps)]
    if op.kind == "records":
        return [word(CTL, C_RECORDS, op.data, op.extra)]
    if op.kind == "figures":
        return [word(CTL, C_FIGURES)]
    if op.kind == "search":
        return [word(CTL, C_SEARCH, op.data)]
    if op.kind == "counts":
        return [word(CTL, C_COUNTS)]
    if op.kind == "test_mode":
        return [word(CTL, C_TEST_MODE, op.data)]
    if op.kind == "reset_record":
        return [word(CTL, C_RESET_RECORD, op.which, op.offset_ps, op.length_ps, op.extra)]
    if op.kind == "watchdog":
        return [word(CTL, C_WATCHDOG, op.data)]
    if op.kind == "assert":
        return [word(CTL, C_ASSERT, op.which)]
    if op.kind == "release":
        return [word(CTL, C_RELEASE, op.which)]
    if op.kind == "write_window":
        return [word(CTL, C_WRITE_WINDOW, op.address, op.data)]
    if op.kind == "choice_wait":
        return [word(CTL, C_CHOICE_WAIT, op.extra)]
    if op.kind == "choice_read":
        return [word(CTL, C_CHOICE_READ, op.address)]
    raise GenerationError("unknown operation " + op.kind)


def write_case(case, segments, directory=None, choice=None):
    directory = directory or os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    words = encode(case, segments, choice)
    path = os.path.join(directory, case.name + ".hex")
    with open(path, "w") as handle:
        handle.write("// Generated by model/make_cases.py; do not edit.\n")
        for item in words:
            handle.write("%036x\n" % item)
    return path, len(words)


# Scenarios

PHYSICS = {
    "narrow": 4, "wide": 64, "ratio": 64, "s1_threshold": 2000, "s2_threshold": 8000,
    "s2_area_min": 5000, "drift": (20, 20000), "width": (1, 64), "area": (1000, 0xFFFFFF),
    "area_ratio": (1, 255), "mult_max": 8, "pileup": 0,
}


def filter_writes(settings):
    return [
        (m.NARROW_WIDTH, settings["narrow"] - 1),
        (m.WIDE_WIDTH, settings["wide"] - 1),
        (m.RATIO, settings["ratio"]),
        (m.S1_THRESHOLD, settings["s1_threshold"] & 0x3FFFFFF),
        (m.S2_THRESHOLD, settings["s2_threshold"] & 0x3FFFFFFF),
        (m.S2_AREA_MIN, settings["s2_area_min"]),
    ]


def lane_writes(settings):
    return [
        (m.DRIFT_MIN, settings["drift"][0]),
        (m.DRIFT_MAX, settings["drift"][1]),
        (m.S1_WIDTH, settings["width"][0] | settings["width"][1] << 16),
        (m.S1_AREA_MIN, settings["area"][0]),
        (m.S1_AREA_MAX, settings["area"][1]),
        (m.AREA_RATIO, settings["area_ratio"][0] | settings["area_ratio"][1] << 8),
        (m.MULT_MAX, settings["mult_max"]),
        (m.PILEUP_WINDOW, settings["pileup"]),
        (m.APPLY, 1),
    ]


def setup(case, settings, pedestals=None, mask=0, junk=None, noise=0, run=True, text=None):
    """Pedestals, mask, filter and lane settings, then run_enable."""
    writes = []
    if pedestals is not None:
        for stream, value in enumerate(pedestals):
            writes.append((m.PEDESTAL + 4 * stream, value))
            case.smp.set_base(stream, value)
        writes.append((m.CHANNEL_MASK, mask))
        case.smp.set_junk(mask if junk is None else junk)
    case.smp.set_noise(noise)
    writes += filter_writes(settings) + lane_writes(settings)
    if run:
        writes.append((m.CTRL, 1))
    case.configure(writes, text)


def start(case, title, mode=0, threshold=0, seed=7):
    case.smp.set_mode(mode, threshold)
    case.smp.seed(seed * 7919 + 1, seed * 104729 + 3)
    case.smp.pause(40)
    case.at(APB_MAX + 8)
    case.phase(title)


def s1_pulse(case, amplitude, width=2):
    case.smp.segment(width, amplitude)


def s2_pulse(case, amplitude, width, rise=4):
    for step in range(1, rise + 1):
        case.smp.segment(1, amplitude * step // (rise + 1))
    case.smp.segment(width, amplitude)
    for step in range(rise, 0, -1):
        case.smp.segment(1, amplitude * step // (rise + 1))


def quiet(case, samples):
    case.smp.segment(samples, 0)


def final_checks(case, exact_search=True, deadline_margin=30000, text="final status",
                 waited=False):
    if not waited:
        start_cycle = case.control_at_stream(QUIET)
        case.wait_records(start_cycle + deadline_margin)
    case.note(text)
    for address in (m.S1_COUNT, m.S2_COUNT, m.S2_DROPPED, m.RECORDS, m.SAMPLES, m.STATUS,
                    m.TIMESTAMP):
        case.read(address)
    case.search_check(exact_search)


def finish(case):
    last = max(case.smp.cycle, case.t_hi, case.ready.cycle)
    case.ops.insert(0, Op("watchdog", data=last + 5000, start_lo=0, start_hi=0, end_hi=0))
    for index, op in enumerate(case.ops):
        op.index = index


def random_pedestals(rng):
    return [rng.randint(200, 3000) for _ in range(m.STREAMS)]


def run_baseline():
    case = Case("baseline")
    rng = random.Random(12)
    start(case, "baseline: R5 and R14")
    settings = dict(PHYSICS, narrow=1, ratio=64, width=(3, 3), drift=(20, 2000), pileup=1000)
    setup(case, settings, pedestals=random_pedestals(rng), text="configure")
    case.phase("10000 samples at pedestal, then a pair")
    quiet(case, 10000)
    s1_pulse(case, 6000, 3)
    quiet(case, 900)
    s2_pulse(case, 400, 200)
    quiet(case, 800)
    case.phase("large S1 alone")
    s1_pulse(case, 12000, 3)
    quiet(case, 2600)
    case.phase("S1 then S2 at short drift")
    s1_pulse(case, 12000, 3)
    quiet(case, 120)
    s2_pulse(case, 400, 200)
    quiet(case, 400)
    final_checks(case)
    enable_in_s1(case)
    return case


def enable_in_s1(case, lead=150):
    """run_enable set while a strobe comes in every cycle, 150 samples into a run of
    400 S1-like samples at 6,000. The S1 region starts on the sample k on which the
    write acts and ends on a tail at 200, whose first 15 samples are S2-like. The S2's
    record gives the S1's timestamp and area as drift e - k and s1_area 6,000 (e - k),
    with e the first sample of the tail."""
    settings = {
        "narrow": 1, "wide": 16, "ratio": 8, "s1_threshold": 2000, "s2_threshold": 5000,
        "s2_area_min": 1000, "drift": (0, 0x7FFFFF), "width": (0, 1023), "area": (0, 0xFFFFFF),
        "area_ratio": (0, 255), "mult_max": 0x7FF, "pileup": 0,
    }
    case.control_at_stream()
    settle(case, [(m.CTRL, 0)] + filter_writes(settings) + lane_writes(settings),
           "run_enable off, open lane limits")
    case.phase("400 S1-like samples, run_enable set among them")
    begin = case.smp.cycle
    case.smp.segment(400, 6000)
    case.smp.segment(40, 200)
    case.at(begin + lead)
    case.write_window(m.CTRL, 1)
    quiet(case, 300)
    deadline = case.control_at_stream(QUIET) + 3 * (SEARCH_MAX + 40)
    case.choice_wait(deadline)
    case.note("counts after run_enable")
    for address in (m.CTRL, m.S1_COUNT, m.S2_COUNT, m.RECORDS, m.SAMPLES, m.STATUS,
                    m.TIMESTAMP):
        case.choice_read(address)


def physics_traffic(case, rng, samples, pair_share=0.5, s2_gap=(300, 900), s1_rate=0.5,
                    s2_amplitude=(150, 600), s2_width=(40, 220), after_s2=0.0):
    """S1s, S2s and pairs with drift of a few thousand samples, like detector data."""
    produced = 0
    while produced < samples:
        before = len(case.smp.cycles)
        kind = rng.random()
        if kind < s1_rate:
            s1_pulse(case, rng.randint(1500, 7000), rng.randint(1, 4))
            quiet(case, rng.randint(30, 250))
        else:
            if rng.random() < pair_share:
                s1_pulse(case, rng.randint(2000, 8000), rng.randint(2, 3))
                quiet(case, rng.randint(100, 1200))
            s2_pulse(case, rng.randint(*s2_amplitude), rng.randint(*s2_width))
            gap = rng.randint(*s2_gap)
            if after_s2 and rng.random() < after_s2 and gap > 200:
                # An S1 while the search of this S2 runs
                delay = rng.randint(100, 160)
                quiet(case, delay)
                s1_pulse(case, rng.randint(2000, 7000), 2)
                gap -= delay + 2
            quiet(case, gap)
        produced += len(case.smp.cycles) - before


def run_workload():
    case = Case("workload")
    rng = random.Random(1)
    start(case, "workload: sustained traffic at 100 MS/s", mode=1)
    mask = 1 << 5 | 1 << 17 | 1 << 30
    settings = dict(PHYSICS, drift=(50, 12000), mult_max=6, pileup=400)
    setup(case, settings, pedestals=random_pedestals(rng), mask=mask, noise=6,
          text="configure, masked streams 5, 17 and 30")
    case.phase("traffic, five strobes in seven cycles")
    physics_traffic(case, rng, 30000, s2_gap=(250, 700), s1_rate=0.55, after_s2=0.8)
    quiet(case, 300)
    case.control_at_stream(QUIET)
    case.wait_records(case.t_hi + 20000)
    case.figures()
    final_checks(case, waited=True)
    return case


def register_sweep(case):
    """Reset values, then each register written with all ones, a pattern and zero."""
    case.note("reset values")
    case.read(m.ID, 0x46540100, mask=0xFFFFFF00)
    for address in sorted(m.WRITE_MASKS) + list(m.READ_ONLY[1:]) + [m.APPLY]:
        case.read(address)
    case.note("write and read back")
    for address in sorted(m.WRITE_MASKS):
        if m.PEDESTAL < address <= m.PEDESTAL + 4 * 30 and address not in (m.PEDESTAL + 60,):
            continue
        for data in (0xFFFFFFFF, 0x5A5A5A5A, 0x00000000):
            case.write(address, data)
            case.read(address)
    case.note("distinct values, then every register read back")
    for position, address in enumerate(sorted(m.WRITE_MASKS)):
        if address != m.TIMESTAMP:
            case.write(address, 0x9E3779B9 * (position + 3) & 0xFFFFFFFF)
    for _ in range(2):
        for address in sorted(m.WRITE_MASKS):
            if address != m.TIMESTAMP:
                case.read(address)
    for address in sorted(m.WRITE_MASKS):
        case.write(address, 0)
    case.note("every pedestal")
    for stream in range(m.STREAMS):
        case.write(m.PEDESTAL + 4 * stream, 0x1111 * (stream % 15 + 1) + stream)
    for stream in range(m.STREAMS):
        case.read(m.PEDESTAL + 4 * stream)
    case.note("read-only, APPLY, unmapped")
    for address in m.READ_ONLY:
        case.write(address, 0xFFFFFFFF)
    case.read(m.ID, 0x46540100, mask=0xFFFFFF00)
    for address in m.READ_ONLY[1:]:
        case.read(address)
    case.write(m.APPLY, 0xFFFFFFFF)
    case.read(m.APPLY)
    for address in (0x02C, 0x030, 0x03C, 0x064, 0x07C, 0x098, 0x0FC, 0x180, 0x200, 0xFFC):
        case.write(address, 0xFFFFFFFF)
        case.read(address)
    case.write(0x103, 0xABCD)
    case.read(m.PEDESTAL, 0xABCD)


def run_apb():
    case = Case("apb")
    rng = random.Random(2)
    start(case, "apb: registers and configuration changes", mode=1)
    register_sweep(case)
    case.smp.until(case.t_hi + QUIET)
    settings = dict(PHYSICS, drift=(50, 5000), mult_max=3)
    pedestals = random_pedestals(rng)
    setup(case, settings, pedestals=pedestals, noise=4, text="configure")
    case.phase("traffic")
    physics_traffic(case, rng, 6000, pair_share=0.8)

    # Pedestal and mask writes between strobes, in the middle of an S2
    s2_pulse(case, 500, 120, rise=2)
    case.smp.segment(40, 500)
    case.configure([(m.PEDESTAL + 12, pedestals[3] + 60)],
                   "pedestal write inside an S2")
    case.smp.segment(40, 500)
    case.smp.set_base(9, pedestals[9] + 30)
    case.smp.segment(30, 500)
    case.configure([(m.CHANNEL_MASK, 1 << 9)], "mask write inside an S2")
    case.smp.segment(30, 500)
    quiet(case, 700)

    # Write every shadow with a value that alone would change the next record
    rejecting = [(m.DRIFT_MIN, 0xFFFFFF), (m.DRIFT_MAX, 30), (m.S1_WIDTH, 1000 | 1000 << 16),
                 (m.S1_AREA_MIN, 0xFFFFFF), (m.S1_AREA_MAX, 1), (m.AREA_RATIO, 255),
                 (m.MULT_MAX, 0), (m.PILEUP_WINDOW, 0xFFFFFF)]
    case.configure(rejecting, "lane limits without APPLY")
    case.read(m.DRIFT_MAX)
    case.read(m.S1_WIDTH)
    s1_pulse(case, 5000, 2)
    quiet(case, 300)
    s2_pulse(case, 400, 100)
    quiet(case, 700)
    case.configure(lane_writes(settings)[:-1], "shadows back to the active set")

    # Hold the builder while the search of this pair runs, then apply new limits
    s1_pulse(case, 6000, 2)
    quiet(case, 300)
    s2_pulse(case, 400, 100)
    quiet(case, 110)
    hold = case.smp.cycle + 50
    case.ready.until(hold, 1)
    case.ready.level(0, 8 * APB_MAX + 40)
    case.smp.until(hold)
    case.at(hold + 4)
    case.note("APPLY during a search")
    for address, data in ((m.DRIFT_MIN, 1000), (m.DRIFT_MAX, 5000), (m.S1_AREA_MIN, 20000),
                          (m.MULT_MAX, 0), (m.PILEUP_WINDOW, 3000)):
        case.write(address, data)
    case.write(m.APPLY, 0)
    case.resume_after_control(60)
    s1_pulse(case, 6000, 2)
    s1_pulse(case, 0, 20)
    s1_pulse(case, 12000, 2)
    quiet(case, 300)
    s2_pulse(case, 400, 100)
    quiet(case, 600)
    s2_pulse(case, 400, 100)
    quiet(case, 700)

    settle(case, [(m.CTRL, 0)], "run_enable 0")
    physics_traffic(case, rng, 3000, pair_share=0.9)
    quiet(case, 300)
    case.control_at_stream()
    case.note("nothing sent while disabled")
    case.read(m.S1_COUNT)
    case.read(m.S2_COUNT)
    case.read(m.RECORDS)
    case.resume_after_control()
    settle(case, [(m.NARROW_WIDTH, 5), (m.WIDE_WIDTH, 99), (m.CTRL, 1)],
                   "widths between strobes, run_enable 1")
    physics_traffic(case, rng, 4000, pair_share=0.8)
    quiet(case, 400)
    final_checks(case, exact_search=False)
    return case


def run_core_reset():
    case = Case("core_reset")
    rng = random.Random(3)
    start(case, "core_reset: rst_n alone", mode=1)
    settings = dict(PHYSICS, drift=(50, 5000))
    pedestals = random_pedestals(rng)
    setup(case, settings, pedestals=pedestals, noise=4, text="configure")
    case.phase("traffic")
    physics_traffic(case, rng, 5000, pair_share=0.9, s2_gap=(150, 300))

    # Assert in the middle of a search, keep strobing through the reset, access during it
    s1_pulse(case, 6000, 2)
    quiet(case, 300)
    s2_pulse(case, 400, 100)
    quiet(case, 110)
    assert_at = case.smp.cycle + 60
    case.at(assert_at)
    case.note("core reset in mid-traffic")
    case.assert_reset(CORE)
    physics_traffic(case, rng, 400, pair_share=0.9, s2_gap=(50, 100))
    case.at(assert_at + 60)
    case.write(m.CTRL, 1, error=1)
    case.read(m.CTRL, 0, error=1)
    case.read(m.ID, 0, error=1)
    release_at = max(case.t_hi, case.smp.cycle + 20)
    case.smp.until(release_at + RESET_SETTLE + 20)
    case.at(release_at)
    case.release_reset(CORE)
    case.at(release_at + RESET_SETTLE)
    case.note("configuration cleared")
    for address in (m.CTRL, m.NARROW_WIDTH, m.WIDE_WIDTH, m.S1_THRESHOLD, m.CHANNEL_MASK,
                    m.PEDESTAL + 20, m.DRIFT_MAX, m.S1_COUNT, m.S2_COUNT, m.SAMPLES,
                    m.TIMESTAMP, m.STATUS, m.RECORDS, m.SEARCH_CYCLES):
        case.read(address)
    case.smp.until(case.t_hi + QUIET)

    setup(case, settings, pedestals=pedestals, noise=4, text="configure again")
    physics_traffic(case, rng, 4000, pair_share=0.9, s2_gap=(150, 300))
    quiet(case, 200)
    case.control_at_stream(4)
    case.note("reset with an access in the first cycle after it")
    case.first_access(CORE, 400000, m.PILEUP_WINDOW, 0x001234)
    case.read_after(m.PILEUP_WINDOW, 0, 0x001234)
    case.at(case.t_hi + RESET_SETTLE)
    case.smp.until(case.t_hi + QUIET)

    resets_on_records(case, settings, pedestals)
    first_samples_after_reset(case)
    setup(case, settings, pedestals=pedestals, noise=4, text="configure a third time")
    physics_traffic(case, rng, 4000, pair_share=0.9)
    quiet(case, 300)
    final_checks(case)
    reset_through_strobes(case)
    return case


def resets_on_records(case, settings, pedestals):
    """rst_n asserted at several points of a cycle in which a record is on the port.
    The record of that cycle must still arrive whole, and no later one may."""
    for offset_ps in (500, 3000, 4000, 6500):
        setup(case, settings, pedestals=pedestals, noise=4,
              text="core reset %.1f ns into a record's cycle" % (offset_ps / 1000))
        s1_pulse(case, 6000, 2)
        quiet(case, 300)
        s2_pulse(case, 400, 100)
        quiet(case, 150)
        case.at(case.smp.cycle)
        deadline = case.smp.cycle + 3000
        case.reset_on_record(CORE, offset_ps, 100000, deadline)
        case.smp.until(case.t_hi + RESET_SETTLE + 10)


def first_samples_after_reset(case):
    """The first strobes after a core reset, at a negative s1_threshold and a ratio of
    zero, where a sum of zero is S1-like. The pipeline stages that the reset cleared
    must not reach the S1 finder as samples, so the first S1 starts on sample 0 with
    timestamp 0 and is 10 samples wide, and the S2 on sample 10 pairs with it at a
    drift of 10. The S2 ends one sample after the S1, so eb_ready is held low until
    the S1 has surely been written, to keep the search from starting earlier."""
    settings = {
        "narrow": 1, "wide": 2, "ratio": 0, "s1_threshold": -1, "s2_threshold": -(1 << 29),
        "s2_area_min": 0, "drift": (0, 0x7FFFFF), "width": (0, 1023), "area": (0, 0xFFFFFF),
        "area_ratio": (0, 255), "mult_max": 0x7FF, "pileup": 0,
    }
    case.smp.set_mode(0)
    setup(case, settings, pedestals=[2000] * m.STREAMS,
          text="first samples after a core reset, s1_threshold -1")
    case.phase("S1 on samples 0 to 9, S2 on sample 10, builder held")
    hold = case.smp.cycle
    case.ready.until(hold, 1)
    case.ready.level(0, 150)
    quiet(case, 10)
    case.smp.segment(1, -50000)
    settle(case, [(m.CTRL, 0)], "run_enable 0", before=60)

    # Clear the S1-like flags in the pipeline before run_enable returns, because the
    # thresholds act where the filter takes a sample and run_enable where the peak
    # finder does, so the samples between would start a region
    settle(case, [(m.S1_THRESHOLD, 0), (m.S2_THRESHOLD, 0)], "thresholds at zero", before=0)
    case.smp.set_mode(1)


def reset_through_strobes(case):
    """A core reset released while a strobe comes in every cycle, then the counts."""
    begin = case.control_at_stream(QUIET)
    case.note("core reset with a strobe in every cycle through its release")
    case.smp.set_mode(0)
    case.smp.until(begin + 4)
    case.smp.segment(60, 0)
    case.reset(CORE, 100000, through=True)
    case.at(case.smp.cycle + QUIET)
    case.counts_check()


def run_apb_reset():
    case = Case("apb_reset")
    rng = random.Random(4)
    start(case, "apb_reset: presetn alone", mode=1)
    settings = dict(PHYSICS, drift=(50, 5000), pileup=200)
    pedestals = random_pedestals(rng)
    setup(case, settings, pedestals=pedestals, noise=4, text="configure")
    case.phase("traffic")
    physics_traffic(case, rng, 3000, pair_share=0.9)

    # Leave the toggles apart from their reset value with a timestamp write as the
    # last access, so that the APB reset clears a request that the core has already
    # performed. A core that took it as new would renumber the stream again.
    apb_reset_after_timestamp(case)
    case.control_at_stream()
    case.note("timestamp write as the last access before the APB reset")
    case.write(m.TIMESTAMP, 0x400000)
    case.resume_after_control()

    mark = case.smp.cycle
    physics_traffic(case, rng, 4000, pair_share=0.9)
    case.at(mark)
    case.note("APB reset in mid-traffic")
    case.reset(APB, 300000, 1700)
    case.first_access(APB, 150000, m.PILEUP_WINDOW, 0x000ABC)
    case.read_after(m.PILEUP_WINDOW, 0x000ABC, 0x000ABC)
    case.held_access(200000, m.S1_AREA_MAX, 0x00FEDC)
    case.read(m.S1_AREA_MAX)
    case.read(m.NARROW_WIDTH)
    case.read(m.PEDESTAL + 4 * 7)
    physics_traffic(case, rng, 3000, pair_share=0.9)
    quiet(case, 300)
    final_checks(case)

    # Take both resets from their ports in test mode, with scan_en low, then reset
    # both domains as required after test mode
    case.control_at_stream()
    case.note("test mode, resets taken from the ports")
    case.set_test_mode(1)
    case.read(m.ID, 0x46540100, mask=0xFFFFFF00)
    case.write(m.PILEUP_WINDOW, 0x000321)
    case.read(m.PILEUP_WINDOW)
    case.set_test_mode(0)
    case.reset(BOTH, 100000)
    return case


def apb_reset_after_timestamp(case):
    """presetn alone after a TIMESTAMP write that leaves both toggles at 1, at a pclk
    offset that moves by one period and 2.1 ns from step to step, while strobes run. A
    core that took the cleared request for a new one would perform the write again, and
    TIMESTAMP would fall back by the strobes since the write. Each step leaves the
    toggles at 0."""
    quiet(case, 1500)
    case.control_at_stream()
    if bridge_parity(case):
        case.read(m.CTRL)
    for step in range(12):
        value = 0x200000 + 0x10101 * step
        case.configure([(m.TIMESTAMP, value)], "APB reset %d pclk periods after a timestamp "
                       "write" % step)
        quiet(case, 20)
        begin = case.smp.cycle
        quiet(case, 60)
        case.at(begin)
        case.reset(APB, 100000, step * 27100)
        case.control_at_stream()
        case.read(m.TIMESTAMP)
        case.read(m.CTRL)


def bridge_parity(case):
    """Parity of the accesses through the bridge so far, the bench's first ID read
    included. Only a run without resets so far has a known parity."""
    reads = {"write": 1, "read": 1, "either": 1, "after": 1, "search": 1, "counts": 2,
             "figures": 3}
    count = 1
    for op in case.ops:
        if op.kind in ("reset", "write_reset", "first", "held", "assert", "release"):
            raise GenerationError("%s: bridge parity after a reset is not known" % case.name)
        count += reads.get(op.kind, 0)
    return count % 2


def run_reset_sweep():
    case = Case("reset_sweep")
    rng = random.Random(5)
    start(case, "reset_sweep: minimum-length resets", mode=2, threshold=190)
    pedestals = random_pedestals(rng)
    settings = dict(PHYSICS, narrow=rng.randint(2, 8), wide=rng.randint(40, 200),
                    ratio=rng.randint(40, 90), drift=(50, rng.randint(2000, 9000)),
                    mult_max=rng.randint(2, 10), pileup=rng.randint(0, 500))
    case.ready.seed(0x5EED)
    case.ready.random(60000, 200)
    setup(case, settings, pedestals=pedestals, noise=5, text="configure")
    case.phase("random traffic")
    physics_traffic(case, rng, 2500, pair_share=0.9, s2_gap=(80, 200))
    case.control_at_stream(4)
    case.note("core reset, 100 ns")
    case.reset(CORE, 100000, rng.randint(0, 7000))
    case.smp.until(case.t_hi + RESET_SETTLE + 10)
    setup(case, settings, pedestals=pedestals, noise=5, text="configure again")
    physics_traffic(case, rng, 1500, pair_share=0.9, s2_gap=(80, 200))
    mark = case.smp.cycle
    physics_traffic(case, rng, 1500, pair_share=0.9, s2_gap=(80, 200))
    case.at(mark)
    case.note("APB reset, 100 ns")
    case.reset(APB, 100000, rng.randint(0, 7000))
    case.read(m.NARROW_WIDTH)
    physics_traffic(case, rng, 1000, pair_share=0.9, s2_gap=(80, 200))
    case.control_at_stream(4)
    case.note("both resets, 100 ns")
    case.reset(BOTH, 100000, rng.randint(0, 7000))
    case.smp.until(case.t_hi + RESET_SETTLE + 10)
    setup(case, settings, pedestals=pedestals, noise=5, text="configure again")
    physics_traffic(case, rng, 2500, pair_share=0.9, s2_gap=(80, 200))
    quiet(case, 300)
    case.control_at_stream(QUIET)
    case.wait_records(case.t_hi + 40000)
    case.read(m.RECORDS)
    case.read(m.S1_COUNT)

    case.note("APB reset in each cycle of a write")
    old, new = 0x00A5A5A5, 0x005A5A5A
    case.write(m.PILEUP_WINDOW, old)
    for step in range(48):
        offset = step * CLK_PS + 1100 + (step * 2311) % 3000
        case.write_reset(m.PILEUP_WINDOW, new, APB, offset, 100000)
        case.read_either(m.PILEUP_WINDOW, old, new)
        case.write(m.PILEUP_WINDOW, old)
    case.note("core reset in each cycle of a write")
    for step in range(48):
        offset = step * CLK_PS + 900 + (step * 1789) % 3000
        case.write_reset(m.CHANNEL_MASK, 0xA5A5A5A5, CORE, offset, 100000)
        case.at(case.t_hi + RESET_SETTLE)
        case.read(m.CHANNEL_MASK)
        case.read(m.CTRL)
    core_reset_pending_write(case)
    case.smp.until(case.t_hi + QUIET)
    setup(case, settings, pedestals=pedestals, noise=5, text="configure after the sweep")
    physics_traffic(case, rng, 1500, pair_share=0.9, s2_gap=(80, 200))
    quiet(case, 300)
    final_checks(case, exact_search=False)
    reset_at_search_start(case)
    return case


# The APB access takes the request toggle on the rising pclk edge after its second
# falling edge, at least 37.5 ns after the clk edge that starts the reset. The request
# then needs three clk edges to reach the core, at least 51.8 ns in all, while the
# core reset has cleared the core at most three clk edges, 21.4 ns, after rst_n falls.
# A reset up to 25 ns into the access therefore always reaches the core first.
REFUSED_OFFSET_PS = 25000


def core_reset_pending_write(case):
    """A core reset while a write is pending, with both toggles at 1 before the write,
    so that the cleared acknowledge matches the new request. The write cannot have been
    performed, so the access must end with pslverr. Each step starts from an APB reset
    and one read, which sets both toggles to 1."""
    case.note("core reset while a write with both toggles at 1 is pending")
    for step in range(12):
        offset = step * 2100 + (step * 977) % 700
        case.reset(APB, 100000)
        case.read(m.CTRL)
        case.write_reset(m.CHANNEL_MASK, 0x5A5A5A5A, CORE, offset, 100000,
                         refused=offset < REFUSED_OFFSET_PS)
        case.at(case.t_hi + RESET_SETTLE)
        case.read(m.CHANNEL_MASK)


def reset_at_search_start(case):
    """A core reset asserted in each cycle around the start of a search. SEARCH_CYCLES
    must read zero after each, since no search has run since that reset."""
    case.control_at_stream()
    case.note("core reset in each cycle around a search start")
    case.smp.set_mode(0)
    case.smp.set_noise(0)
    for stream in range(m.STREAMS):
        case.smp.set_base(stream, 0)
    for step in range(56):
        case.control_at_stream()
        case.write(m.WIDE_WIDTH, 7)
        case.write(m.RATIO, 64)
        case.write(m.CTRL, 1)
        case.resume_after_control()
        quiet(case, 40)
        case.smp.segment(30, 2000)
        assert_at = case.smp.cycle + 5 + step
        quiet(case, assert_at - case.smp.cycle)
        case.at(assert_at)
        case.reset(CORE, 100000)
        case.at(case.t_hi + RESET_SETTLE)
        case.read(m.SEARCH_CYCLES)


def run_backpressure():
    case = Case("backpressure")
    rng = random.Random(6)
    start(case, "backpressure: eb_ready holds", mode=1)
    settings = dict(PHYSICS, drift=(50, 6000), mult_max=5, pileup=300)
    setup(case, settings, pedestals=random_pedestals(rng), noise=4, text="configure")
    case.phase("traffic under holds")
    begin = case.smp.cycle
    physics_traffic(case, rng, 22000, pair_share=0.85, s2_gap=(500, 1100), s1_rate=0.6,
                    after_s2=0.5)
    quiet(case, 300)
    stop = case.smp.cycle
    case.ready.until(begin, 1)
    case.ready.seed(0xBAC4)
    while case.ready.cycle < stop:
        kind = rng.random()
        if kind < 0.35:
            case.ready.level(0, rng.choice([1, 1, 2, 3, rng.randint(4, 40), rng.randint(40, 300)]))
            case.ready.level(1, rng.randint(1, 400))
        elif kind < 0.6:
            case.ready.toggle(rng.randint(20, 300))
        elif kind < 0.85:
            case.ready.random(rng.randint(100, 600), rng.choice([64, 128, 200]))
        else:
            case.ready.level(1, rng.randint(100, 800))
    toggled_dequeue(case)
    quiet(case, 300)
    case.configure([(m.DRIFT_MIN, settings["drift"][0]), (m.APPLY, 0)], "drift window restored")
    toggled_search(case, rng, 0)
    toggled_search(case, rng, 1)
    writes_at_hold_ends(case, rng)
    ready_pulse_sweep(case)
    writes_during_hold(case)
    saturated_search(case)
    final_checks(case, exact_search=False, deadline_margin=60000)
    return case


def toggled_dequeue(case):
    """An S2 queued and dequeued while eb_ready toggles in every cycle. New lane limits
    are applied while the toggling goes on, after the latest start of the search, so
    the record must still pair the S2 with its S1 under the old limits."""
    quiet(case, 1500)
    case.phase("dequeue while eb_ready toggles")
    begin = case.smp.cycle
    s1_pulse(case, 6000, 2)
    quiet(case, 400)
    s2_pulse(case, 400, 100)
    quiet(case, 200)
    apply_at = case.smp.cycle + 60
    case.at(apply_at)
    case.note("APPLY while eb_ready toggles")
    case.write(m.DRIFT_MIN, 5000)
    case.write(m.APPLY, 0)
    toggle_end = case.t_hi + 40
    case.ready.until(begin, 1)
    case.ready.toggle(toggle_end - begin)
    case.ready.level(1, 10)
    case.smp.until(toggle_end)
    quiet(case, 1200)


def toggled_search(case, rng, parity):
    """A search that runs from its start to its record while eb_ready toggles in every
    cycle, with the toggling started on an even or an odd cycle. Half of the cycles are
    enabled, so the record must leave within TOGGLE_BOUND cycles of the end of the S2
    region, while the toggling goes on for longer. Eight S1s that match sit in all four
    banks, and two S1s are written during the search."""
    quiet(case, 600)
    case.phase("search while eb_ready toggles from an %s cycle" % ("even", "odd")[parity])
    for _ in range(8):
        s1_pulse(case, rng.randint(4000, 7000), 2)
        quiet(case, 40)
    quiet(case, 300)
    toggle_start = case.smp.cycle + (case.smp.cycle + parity) % 2
    case.ready.until(toggle_start, 1)
    s2_pulse(case, 400, 100)
    pulse_end = case.smp.cycle
    for _ in range(2):
        quiet(case, 250)
        s1_pulse(case, rng.randint(4000, 7000), 2)
    case.at(pulse_end + 250)
    case.note("record due within %d cycles of the S2 end" % TOGGLE_BOUND)
    case.wait_record_within(TOGGLE_BOUND, pulse_end + TOGGLE_BOUND + 200)
    toggle_end = pulse_end + 3000
    case.ready.toggle(toggle_end - toggle_start)
    case.ready.level(1, 10)
    case.smp.until(toggle_end)


def writes_at_hold_ends(case, rng):
    """Searches held for long stretches while an S1 is written every second sample. A
    release can meet a ring write, which then takes the port while the lane waits. The
    700 newest S1s before each S2 lie in its drift window and fill most of every bank,
    and runs of one to five of them fail the area limit, so a read lost or repeated at
    a release changes the multiplicity. The S1s written during a search replace only
    entries outside its drift window."""
    settings = {
        "narrow": 1, "wide": 8, "ratio": 33, "s1_threshold": 1800, "s2_threshold": 9000,
        "s2_area_min": 1000, "drift": (10, 1500), "width": (1, 4), "area": (1950, 0xFFFFFF),
        "area_ratio": (1, 255), "mult_max": 1023, "pileup": 0,
    }
    quiet(case, 600)
    settle(case, filter_writes(settings) + lane_writes(settings), "settings for S1 trains")
    case.smp.set_noise(0)
    for _ in range(3):
        quiet(case, 500)
        case.phase("700 S1s, an S2, then S1s through a held search")
        count = 0
        while count < 700:
            run = min(rng.randint(1, 5), 700 - count)
            case.smp.train(run, 1, rng.choice((1900, 2000)), 1, 0)
            count += run
        quiet(case, 12)
        s2_pulse(case, 1500, 30, rise=0)
        quiet(case, 12)
        case.ready.until(case.smp.cycle, 1)
        case.smp.train(200, 1, 2000, 1, 0)
        while case.ready.cycle < case.smp.cycle:
            case.ready.level(0, rng.randint(6, 60))
            case.ready.level(1, rng.randint(1, 3))
        case.ready.level(1, 10)
        quiet(case, 12)


# Cycles from the last sample of an S2 region to its dequeue and to the first and
# last bank reads of its search, with a strobe in every cycle and eb_ready high. The
# values come from a probe of the RTL. The sweep puts a one-cycle eb_ready low pulse
# on every cycle of a window around each, so the records stay the same whatever the
# true latencies are.
SWEEP_EVENTS = (("dequeue", 15), ("first read", 20), ("last read", 531))
SWEEP_WINDOW = range(-6, 7)


def ready_pulse_sweep(case):
    """A one-cycle eb_ready low pulse on each cycle of a window around the dequeue and
    the first and last bank reads of a search. The ring is full, and the match of an
    entry alternates between neighbouring rows of one bank, so a read that is lost or
    repeated changes the multiplicity. No S1 is written during the sweep."""
    settings = {
        "narrow": 1, "wide": 8, "ratio": 33, "s1_threshold": 1800, "s2_threshold": 9000,
        "s2_area_min": 1000, "drift": (10, 12000), "width": (1, 4), "area": (1950, 0xFFFFFF),
        "area_ratio": (1, 255), "mult_max": 1023, "pileup": 0,
    }
    quiet(case, 600)
    settle(case, filter_writes(settings) + lane_writes(settings), "settings for the pulse sweep")
    case.smp.set_mode(0)
    case.phase("1024 S1s, matching in alternate rows of each bank")
    for _ in range(128):
        case.smp.train(4, 1, 2000, 1, 0)
        case.smp.train(4, 1, 1900, 1, 0)
    quiet(case, 40)
    case.smp.until(case.smp.cycle + 1200)
    for name, delay in SWEEP_EVENTS:
        for offset in SWEEP_WINDOW:
            s2_pulse(case, 1500, 30, rise=0)
            case.phase("eb_ready low %+d cycles from the %s" % (offset, name))
            pulse = case.smp.cycle + delay + offset
            quiet(case, 40)
            case.ready.until(pulse, 1)
            case.ready.level(0, 1)
            case.smp.until(case.smp.cycle + 800)
    case.smp.set_mode(1)


def writes_during_hold(case):
    """eb_ready held low while S1s and S2s end, so that every ring and queue write lands
    in a held cycle; the searches run after the hold."""
    quiet(case, 300)
    case.phase("S1s and S2s ending while eb_ready is held")
    hold_start = case.smp.cycle
    for _ in range(3):
        case.smp.train(20, 1, 2000, 1, 0)
        quiet(case, 60)
        s2_pulse(case, 1500, 30, rise=0)
        quiet(case, 60)
    quiet(case, 40)
    case.ready.until(hold_start, 1)
    case.ready.level(0, case.smp.cycle - hold_start + 200)
    case.ready.level(1, 10)
    quiet(case, 1500)


def saturated_search(case):
    """A search held for 70,000 cycles with the strobe stopped, so that SEARCH_CYCLES
    must read its saturated value of 65,535, and still does after a shorter search."""
    quiet(case, 800)
    case.phase("search held for 70000 cycles")
    s2_pulse(case, 1500, 30, rise=0)
    quiet(case, 60)
    hold_start = case.smp.cycle + 90
    hold_end = hold_start + 70000
    case.ready.until(hold_start, 1)
    case.ready.level(0, hold_end - hold_start)
    case.ready.level(1, 10)
    case.smp.until(hold_end + 1200)
    case.at(hold_end + 1200)
    case.note("SEARCH_CYCLES saturated")
    op = case.read(m.SEARCH_CYCLES, 0xFFFF)
    op.hold = (hold_start, hold_end)
    case.resume_after_control()
    case.phase("a shorter search keeps the maximum")
    s2_pulse(case, 1500, 30, rise=0)
    quiet(case, 1200)
    case.control_at_stream()
    case.read(m.SEARCH_CYCLES, 0xFFFF)
    quiet(case, 100)


def run_overflow():
    case = Case("overflow")
    rng = random.Random(7)
    start(case, "overflow: queue full")
    settings = dict(PHYSICS, s1_threshold=1 << 24, s2_area_min=2000, pileup=150)
    case.ready.level(0, 100)
    setup(case, settings, pedestals=random_pedestals(rng), text="configure, builder held")
    case.phase("68 S2s with the builder held")
    for _ in range(68):
        s2_pulse(case, rng.randint(500, 900), rng.randint(25, 40), rise=2)
        quiet(case, rng.randint(70, 90))
    quiet(case, 100)
    case.control_at_stream()
    case.note("queue full")
    case.read(m.S2_COUNT)
    case.read(m.S2_DROPPED)
    case.read(m.STATUS)
    release = case.t_hi + 10
    case.ready.until(release, 0)
    case.ready.level(1, 10)
    case.smp.until(release + 16000)
    case.phase("S2s while the queue drains")
    for _ in range(24):
        s2_pulse(case, rng.randint(500, 900), rng.randint(25, 40), rise=2)
        quiet(case, rng.randint(40, 70))
    quiet(case, 100)
    case.control_at_stream()
    case.wait_records(release + 92 * 700)
    case.read(m.RECORDS)
    case.read(m.S2_DROPPED)
    case.read(m.STATUS)
    case.smp.until(case.t_hi + QUIET)
    case.phase("after the overflow")
    for _ in range(4):
        s2_pulse(case, rng.randint(300, 900), rng.randint(20, 40), rise=2)
        quiet(case, 400)
    final_checks(case)
    return case


def run_ring():
    case = Case("ring")
    start(case, "ring: wrap and R4")
    settings = {
        "narrow": 1, "wide": 8, "ratio": 33, "s1_threshold": 1800, "s2_threshold": 9000,
        "s2_area_min": 1000, "drift": (10, 4000), "width": (1, 4), "area": (100, 0xFFFFFF),
        "area_ratio": (1, 255), "mult_max": 1023, "pileup": 0,
    }
    setup(case, settings, pedestals=[1000 + 17 * i for i in range(32)], text="configure")
    case.phase("700 S1s, then 330 more")
    train_start = case.smp.cycle
    case.smp.train(700, 1, 2000, 1, 0)
    quiet(case, 12)
    s2_pulse(case, 1500, 30, rise=0)
    quiet(case, 900)
    case.smp.train(330, 1, 2000, 1, 0)
    written = 1030
    quiet(case, 12)
    s2_pulse(case, 1500, 30, rise=0)

    # Apply a set of limits that would each reject the oldest S1s while the search
    # runs, so that the record must keep the set taken at the start
    case.at(train_start + 100)
    case.note("shadows that change every lane limit")
    for address, value in ((m.DRIFT_MIN, 0xFFFFFF), (m.DRIFT_MAX, 30),
                           (m.S1_WIDTH, 1000 | 1000 << 16), (m.S1_AREA_MIN, 0xFFFFFF),
                           (m.S1_AREA_MAX, 1), (m.AREA_RATIO, 255), (m.MULT_MAX, 2047),
                           (m.PILEUP_WINDOW, 0xFFFFFF)):
        case.write(address, value)
    quiet(case, 100)
    case.at(case.smp.cycle)
    case.note("APPLY in the middle of the search")
    case.write(m.APPLY, 0)
    quiet(case, 800)
    case.configure(lane_writes(dict(settings, drift=(10, 1000))), "drift window 1000")
    case.phase("an S1 train through every search")
    for index in range(10):
        case.smp.train(360 + index % 2, 1, 2000, 1, 0)
        written += 360 + index % 2
        quiet(case, 12 + index % 2)
        s2_pulse(case, 1500, 30, rise=0)
        quiet(case, 12)
    case.smp.train(400, 1, 2000, 1, 0)
    written += 400
    quiet(case, 300)
    uneven_lane_drain(case, settings, written)
    final_checks(case)
    return case


def uneven_lane_drain(case, settings, written):
    """Clear the ring with a timestamp write and refill it with 1,022 S1s from a write
    pointer that is a multiple of four. The last turn of the search then reads the two
    oldest S1s from banks 0 and 1 and two rows beyond the fill count from banks 2 and
    3, so lane 1 drains two cycles before lane 0. The record must still count the match
    of lane 0's last read."""
    padding = -written % 4
    quiet(case, 600)
    if padding:
        case.smp.train(padding, 1, 2000, 1, 0)
        quiet(case, 300)
    limits = dict(settings, drift=(10, 4000))
    case.configure([(m.TIMESTAMP, 0x100000)] + lane_writes(limits),
                   "ring cleared by a timestamp write, drift window 4000")
    case.phase("1022 S1s, then an S2 that matches them all")
    case.smp.train(1022, 1, 2000, 1, 0)
    quiet(case, 12)
    s2_pulse(case, 1500, 30, rise=0)
    quiet(case, 900)

    # Check that the search sees the intended ring
    def check(segments):
        for item in segments[-1].accepted:
            written_before, fill = item["ring_state"]
            if fill != 1022:
                continue
            if written_before % 4 != 2 or len(item["valid"]) != 1022:
                raise GenerationError("%s: the search with 1022 S1s starts at write pointer "
                                      "%d with %d matches" % (case.name, written_before,
                                                              len(item["valid"])))
            return
        raise GenerationError("%s: no search sees a fill count of 1022" % case.name)

    case.checks.append(check)


def run_filter():
    case = Case("filter")
    rng = random.Random(9)
    start(case, "filter: widths at their limits")
    pedestals = random_pedestals(rng)
    base = {"drift": (20, 60000), "width": (1, 1023), "area": (500, 0xFFFFFF),
            "area_ratio": (0, 255), "mult_max": 2047, "pileup": 0, "s2_area_min": 3000}
    phases = [
        dict(base, narrow=1, wide=1, ratio=128, s1_threshold=3000, s2_threshold=1 << 28),
        dict(base, narrow=16, wide=256, ratio=40, s1_threshold=6000, s2_threshold=30000),
        dict(base, narrow=1, wide=2, ratio=200, s1_threshold=3000, s2_threshold=2500),
        dict(base, narrow=16, wide=255, ratio=40, s1_threshold=6000, s2_threshold=30000),
        dict(base, narrow=16, wide=1, ratio=128, s1_threshold=6000, s2_threshold=1 << 28),
        dict(base, narrow=1, wide=256, ratio=10, s1_threshold=3000, s2_threshold=30000),
    ]
    first = True
    for settings in phases:
        title = "N %d, M %d" % (settings["narrow"], settings["wide"])
        if first:
            setup(case, settings, pedestals=pedestals, text=title)
            first = False
        else:
            case.configure(filter_writes(settings) + lane_writes(settings), title)
        for _ in range(3):
            s1_pulse(case, rng.randint(4000, 9000), rng.randint(1, 3))
            quiet(case, rng.randint(300, 600))
            s2_pulse(case, rng.randint(300, 700), rng.randint(300, 500))
            quiet(case, rng.randint(300, 500))
        case.smp.set_noise(60)
        quiet(case, 300)
        case.smp.set_noise(0)
        quiet(case, PIPE + 8)
    settle(case, [(m.NARROW_WIDTH, 0)], "same width again")
    s1_pulse(case, 5000, 2)
    quiet(case, 400)
    s2_pulse(case, 500, 400)
    quiet(case, 400)

    # Pulses whose last S1-like sample has narrow exactly on the level, with the
    # product's fraction at 226/256 to 254/256, so that a carry lost or added in the
    # product moves the S1 width from 129 to 128
    exact = dict(base, narrow=1, wide=256, ratio=2, s1_threshold=50, s2_threshold=20000,
                 width=(129, 129), drift=(200, 6000))
    settle(case, filter_writes(exact) + lane_writes(exact), "S1s ending on the ratio level")
    for amplitude in (113, 118, 120, 123, 126, 127):
        case.smp.segment(129, amplitude)
        quiet(case, 300)
    s2_pulse(case, 400, 300, rise=0)
    quiet(case, 700)

    # Let noise decide where S2s begin and end, so every bit of the sums counts
    noisy = dict(base, narrow=5, wide=200, ratio=60, s1_threshold=1 << 24, s2_threshold=40000,
                 s2_area_min=20000)
    settle(case, filter_writes(noisy) + lane_writes(noisy), "S2 edges in noise")
    case.smp.set_noise(300)
    for _ in range(8):
        quiet(case, rng.randint(500, 700))
        s2_pulse(case, rng.randint(250, 450), rng.randint(250, 400), rise=8)
    quiet(case, 700)
    case.smp.set_noise(0)
    quiet(case, 300)
    final_checks(case)
    timestamp_write_in_traffic(case, lead=31)
    return case


def run_saturation():
    case = Case("saturation")
    start(case, "saturation: clamps and R9")
    settings = {
        "narrow": 1, "wide": 64, "ratio": 16, "s1_threshold": 3000, "s2_threshold": 100000,
        "s2_area_min": 200000, "drift": (10, 8000), "width": (1, 1023), "area": (0, 0xFFFFFF),
        "area_ratio": (0, 255), "mult_max": 2047, "pileup": 0,
    }
    setup(case, settings, pedestals=[2000 + 31 * i for i in range(32)], text="configure")
    case.phase("1026 S1s, two saturated")
    for index in range(1026):
        if index in (3, 1020):
            case.smp.segment(10, 2000000)
            quiet(case, 70)
        else:
            s1_pulse(case, 5000, 1)
            quiet(case, 4)
    quiet(case, 70)
    s2_pulse(case, 3000, 150, rise=0)
    quiet(case, 900)
    case.phase("long and saturated S2s")
    s2_pulse(case, 3000, 1100, rise=0)
    quiet(case, 800)
    s2_pulse(case, 20000, 1100, rise=0)
    quiet(case, 800)
    products(case, settings)
    boundaries(case, settings)
    limit_edges(case, settings)
    negative = dict(settings, ratio=0, s1_threshold=100000, s2_threshold=-(1 << 26),
                    s2_area_min=0, width=(1, 1023), drift=(10, 20000))
    settle(case, filter_writes(negative) + lane_writes(negative), "negative regions")
    case.smp.segment(1100, 150000)
    quiet(case, 300)
    case.smp.segment(20, -5000)
    quiet(case, 900)
    s1_pulse(case, 400000, 2)
    quiet(case, 200)
    case.smp.segment(3, -200)
    quiet(case, 900)
    final_checks(case)
    return case


def products(case, settings):
    """S1 areas whose products with the area ratios land just above each power of two."""
    quiet(case, 9000)
    case.phase("area-ratio products")
    areas = [65792, 65793, 65794]
    for bit in range(20, 32):
        areas.append(-(-(1 << bit) // 255))
    for area in areas:
        width = -(-area // 2000000)
        area = -(-area // width) * width
        for _ in range(4):
            case.smp.segment(width, area // width)
            quiet(case, 70)
    for low, high in ((0, 255), (255, 255), (37, 200)):
        limits = dict(settings, drift=(10, 8000), area_ratio=(low, high))
        case.configure(lane_writes(limits), "ratio_lo %d, ratio_hi %d" % (low, high))
        s2_pulse(case, 20000, 1100, rise=0)
        quiet(case, 900)


def s2_region_of(settings, amplitude, width):
    """The S2 region that a flat pulse gives on a quiet stream, numbered from the pulse."""
    path = m.SamplePath()
    for address, value in filter_writes(settings) + [(m.CTRL, 1)]:
        path.set_register(address, value)
    stream = [0] * 100 + [amplitude] * width + [0] * 400
    for index, x in enumerate(stream):
        _, _, _, s2, _ = path.step([x] + [0] * 31, index)
        if s2 is not None and s2.area > settings["s2_area_min"]:
            s2.ts -= 100
            return s2
    raise GenerationError("no S2 from a pulse of %d for %d samples" % (amplitude, width))


def s2_area_of(settings, amplitude, width):
    """Area of the S2 region that a flat pulse gives on a quiet stream."""
    return s2_region_of(settings, amplitude, width).area


def limit_edges(case, settings):
    """S1s on and one off each edge of the drift, width and area windows. Each limit
    has an S1 that it must reject one step outside and one that it must accept, so a
    limit bit stuck at either value changes the multiplicity."""
    amplitude, width = 9000, 100
    s2 = s2_region_of(settings, amplitude, width)
    if s2.area > 255 * 8000:
        raise GenerationError("S2 area %d too large for the area-ratio bound" % s2.area)
    open_limits = dict(settings, drift=(10, 2000), width=(1, 1023), area=(0, 0xFFFFFF),
                       area_ratio=(0, 255))
    quiet(case, 2100)

    # Area window, four copies of each S1 so that every bank holds one
    low, high = 0x9C5B, 0xE5D5
    limits = dict(open_limits, area=(low, high))
    case.configure(lane_writes(limits), "S1 area window 0x%06x to 0x%06x" % (low, high))
    for value in (low - 1, low, high, high + 1):
        for _ in range(4):
            case.smp.segment(1, value)
            quiet(case, 70)
    s2_pulse(case, amplitude, width, rise=0)
    quiet(case, 2100)

    # Width window
    limits = dict(open_limits, width=(3, 10))
    case.configure(lane_writes(limits), "S1 width window 3 to 10")
    for value in (2, 3, 10, 11):
        for _ in range(4):
            case.smp.segment(value, 8000)
            quiet(case, 70)
    s2_pulse(case, amplitude, width, rise=0)
    quiet(case, 2100)

    # Drift window, odd minimum and even maximum so that one S1 on each side of each
    # edge covers bit 0 too. The sample count is the timestamp, since this run has no
    # timestamp write.
    low, high = 0x1AB, 0x2D6
    limits = dict(open_limits, drift=(low, high))
    case.configure(lane_writes(limits), "drift window %d to %d" % (low, high))
    s2_ts = len(case.smp.cycles) + high + 1
    for drift in (high + 1, high - 1, low + 1, low - 1):
        quiet(case, s2_ts - drift - len(case.smp.cycles))
        s1_pulse(case, 8000, 1)
    quiet(case, s2_ts - s2.ts - len(case.smp.cycles))
    s2_pulse(case, amplitude, width, rise=0)
    quiet(case, 2100)


def boundaries(case, settings):
    """S1 areas exactly on and one off the area-ratio bounds of the next S2."""
    rng = random.Random(31)
    pairs = ((0, 9), (0, 130), (0, 255), (9, 255), (77, 255), (200, 255), (17, 131))
    for low, high in pairs:
        amplitude = rng.randint(9000, 16000)
        width = rng.randint(600, 1000)
        area = s2_area_of(settings, amplitude, width)
        candidates = []
        if high:
            edge = -(-area // high)
            candidates += [edge - 1, edge]
        if low:
            edge = area // low
            candidates += [edge, edge + 1]
        limits = dict(settings, drift=(10, 1500), area_ratio=(low, high))
        case.configure(lane_writes(limits), "ratio_lo %d, ratio_hi %d on S2 area %d"
                       % (low, high, area))
        for value in candidates:
            if not 3001 <= value <= 2000000:
                raise GenerationError("boundary S1 area %d out of reach" % value)
            for _ in range(4):
                case.smp.segment(1, value)
                quiet(case, 70)
        s2_pulse(case, amplitude, width, rise=0)
        quiet(case, 1700)


def run_wrap():
    case = Case("wrap")
    start(case, "wrap: timestamp wrap and stale")
    settings = dict(PHYSICS, s1_threshold=1 << 24, drift=(20, 9000))
    case.ready.level(0, 100)
    setup(case, settings, pedestals=[1500] * 32, text="configure, builder held")
    # Jump forward by less than 2^23, so that only the write makes the S2s stale
    case.phase("20 S2s queued")
    for _ in range(20):
        s2_pulse(case, 500, 80)
        quiet(case, 200)
    case.configure([(m.TIMESTAMP, 0x400000)], "timestamp write makes them stale")
    release = case.t_hi + 20
    case.ready.until(release, 0)
    case.ready.level(1, 10)
    case.at(release + 10)
    case.wait_records(release + 20 * (SEARCH_MAX + 80) + 400)
    case.smp.until(case.t_hi + QUIET)
    normal = dict(PHYSICS, drift=(20, 20000), pileup=5000)
    case.configure([(m.TIMESTAMP, 0xFFD000)] + filter_writes(normal) + lane_writes(normal),
                   "pairs across the wrap")
    s1_pulse(case, 5000, 2)
    quiet(case, 3000)
    s1_pulse(case, 7000, 2)
    quiet(case, 3000)
    s1_pulse(case, 6000, 2)
    quiet(case, 5000)
    s2_pulse(case, 400, 150)
    quiet(case, 2000)
    s1_pulse(case, 4000, 2)
    quiet(case, 700)
    s2_pulse(case, 600, 100)
    quiet(case, 700)
    case.configure([(m.TIMESTAMP, 0x0000F0)], "S1 at 0x000100")
    quiet(case, 16)
    s1_pulse(case, 6000, 2)
    quiet(case, 400)
    case.configure([(m.TIMESTAMP, 0x001400)], "jump, S2 5000 samples on")
    quiet(case, 0x88 - 8)
    s2_pulse(case, 400, 120)
    quiet(case, 600)
    final_checks(case)
    timestamp_write_in_traffic(case)
    return case


def timestamp_write_in_traffic(case, lead=30):
    """A TIMESTAMP write while a strobe comes in every cycle, among S1 and S2 regions
    of one sample each: sums a, 0, a, 0 with a from 1,000 to 60,000. The sample k that
    the peak finders take as the write acts follows it, with timestamp V - 12. The
    region that ends on k is discarded without a record or a count, and a region
    whose flag is set on k starts on k. Every queued S2 before the write is stale, and
    each one after it pairs with the S1s after the write."""
    settings = {
        "narrow": 1, "wide": 2, "ratio": 255, "s1_threshold": 100, "s2_threshold": 100,
        "s2_area_min": 0, "drift": (0, 0x7FFFFF), "width": (0, 1023), "area": (0, 0xFFFFFF),
        "area_ratio": (0, 255), "mult_max": 0x7FF, "pileup": 0,
    }
    rng = random.Random(22)
    case.control_at_stream()
    settle(case, filter_writes(settings) + lane_writes(settings),
           "S1 and S2 regions of one sample")
    case.phase("40 pairs, timestamp write to 0x5A5A5A among them")
    begin = case.smp.cycle
    for _ in range(40):
        case.smp.segment(1, rng.randint(1000, 60000))
        case.smp.segment(1, 0)
    case.at(begin + lead)
    case.write_window(m.TIMESTAMP, 0x5A5A5A)
    quiet(case, 300)
    deadline = case.control_at_stream(QUIET) + 45 * (SEARCH_MAX + 40)
    case.choice_wait(deadline)
    case.note("counts and timestamp after the write")
    for address in (m.S1_COUNT, m.S2_COUNT, m.RECORDS, m.SAMPLES, m.STATUS, m.TIMESTAMP):
        case.choice_read(address)


RUNS = {
    "workload": run_workload,
    "apb": run_apb,
    "core_reset": run_core_reset,
    "apb_reset": run_apb_reset,
    "reset_sweep": run_reset_sweep,
    "backpressure": run_backpressure,
    "overflow": run_overflow,
    "ring": run_ring,
    "filter": run_filter,
    "saturation": run_saturation,
    "wrap": run_wrap,
    "baseline": run_baseline,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests",
                                                      "cases"))
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--show", action="store_true", help="print every region and record")
    arguments = parser.parse_args()
    failed = False
    for name, builder in RUNS.items():
        if arguments.only and name not in arguments.only:
            continue
        print("case %s" % name)
        choice = None
        try:
            case = builder()
            finish(case)
            windows = [op for op in case.ops if op.kind == "write_window"]
            if windows:
                segments, choice = analyse_choices(case, windows)
            else:
                segments = analyse(case)
                for check in case.checks:
                    check(segments)
        except GenerationError as error:
            print("  GENERATION FAILED: %s" % error)
            failed = True
            continue
        path, count = write_case(case, segments, arguments.out, choice)
        if choice:
            sizes = [len(records) for _, records, _ in choice["outcomes"]]
            print("  write among strobes: %d outcomes, acting on sample %d to %d, %d "
                  "common records, %d to %d more" % (len(sizes), choice["first"],
                                                     choice["last"], choice["fixed"],
                                                     min(sizes), max(sizes)))
        records = sum(len(segment.records) for segment in segments)
        s1 = sum(len(segment.result["s1"]) for segment in segments)
        s2 = sum(len(segment.result["s2"]) for segment in segments)
        inside = sum(1 for segment in segments for item in segment.accepted
                     if item.get("s1_inside"))
        print("  %d samples, %d S1, %d S2 regions, %d records (%d searches with an S1 written "
              "inside), %d words in %s" % (len(case.smp.cycles), s1, s2, records, inside, count,
                                           os.path.relpath(path)))
        if arguments.show:
            for segment in segments:
                for region in segment.result["s1"]:
                    print("    S1 ts %06x area %d width %d acc %d end %d" % (
                        region.ts, region.area, region.width, region.acc, region.end))
                for region, offered in segment.result["s2"]:
                    print("    S2 ts %06x area %d width %d acc %d end %d %s" % (
                        region.ts, region.area, region.width, region.acc, region.end,
                        "queued" if offered else "below s2_area_min"))
                for record in segment.records:
                    print("    record " + m.describe(record))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
