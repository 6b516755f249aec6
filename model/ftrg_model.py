"""Filefish-TRG reference model"""

from collections import deque

TS_BITS = 24
TS_MASK = (1 << TS_BITS) - 1
AREA_MAX = (1 << 24) - 1
ACC_MIN = -(1 << 25)
ACC_MAX = (1 << 25) - 1
RING_SIZE = 1024
QUEUE_SIZE = 64
STREAMS = 32

# Register offsets
ID = 0x000
CTRL = 0x004
STATUS = 0x008
TIMESTAMP = 0x00C
NARROW_WIDTH = 0x010
WIDE_WIDTH = 0x014
RATIO = 0x018
S1_THRESHOLD = 0x01C
S2_THRESHOLD = 0x020
S2_AREA_MIN = 0x024
CHANNEL_MASK = 0x028
DRIFT_MIN = 0x040
DRIFT_MAX = 0x044
S1_WIDTH = 0x048
S1_AREA_MIN = 0x04C
S1_AREA_MAX = 0x050
AREA_RATIO = 0x054
MULT_MAX = 0x058
PILEUP_WINDOW = 0x05C
APPLY = 0x060
SAMPLES = 0x080
S1_COUNT = 0x084
S2_COUNT = 0x088
S2_DROPPED = 0x08C
RECORDS = 0x090
SEARCH_CYCLES = 0x094
PEDESTAL = 0x100

# Writable fields, as cut on a write
WRITE_MASKS = {
    CTRL: 0x1,
    TIMESTAMP: 0xFFFFFF,
    NARROW_WIDTH: 0xF,
    WIDE_WIDTH: 0xFF,
    RATIO: 0xFF,
    S1_THRESHOLD: 0x3FFFFFF,
    S2_THRESHOLD: 0x3FFFFFFF,
    S2_AREA_MIN: 0xFFFFFF,
    CHANNEL_MASK: 0xFFFFFFFF,
    DRIFT_MIN: 0xFFFFFF,
    DRIFT_MAX: 0x7FFFFF,
    S1_WIDTH: 0x03FF03FF,
    S1_AREA_MIN: 0xFFFFFF,
    S1_AREA_MAX: 0xFFFFFF,
    AREA_RATIO: 0xFFFF,
    MULT_MAX: 0x7FF,
    PILEUP_WINDOW: 0xFFFFFF,
}
for _stream in range(STREAMS):
    WRITE_MASKS[PEDESTAL + 4 * _stream] = 0xFFFF

SHADOW_REGISTERS = (DRIFT_MIN, DRIFT_MAX, S1_WIDTH, S1_AREA_MIN, S1_AREA_MAX,
                    AREA_RATIO, MULT_MAX, PILEUP_WINDOW)
READ_ONLY = (ID, STATUS, SAMPLES, S1_COUNT, S2_COUNT, S2_DROPPED, RECORDS, SEARCH_CYCLES)

# Registers whose change reaches the filter or the peak finders with pipeline delay
FILTER_STAGE = (NARROW_WIDTH, WIDE_WIDTH, RATIO, S1_THRESHOLD, S2_THRESHOLD,
                S2_AREA_MIN, CTRL)
# Registers used from the next captured strobe exactly
INPUT_STAGE = (CHANNEL_MASK,) + tuple(PEDESTAL + 4 * i for i in range(STREAMS))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


class LaneLimits:
    """One set of lane limits, decoded from the eight shadow registers."""

    def __init__(self, values=None):
        values = values or {}
        self.raw = {address: values.get(address, 0) for address in SHADOW_REGISTERS}
        width = self.raw[S1_WIDTH]
        ratio = self.raw[AREA_RATIO]
        self.drift_min = self.raw[DRIFT_MIN]
        self.drift_max = self.raw[DRIFT_MAX]
        self.width_min = width & 0x3FF
        self.width_max = (width >> 16) & 0x3FF
        self.area_min = self.raw[S1_AREA_MIN]
        self.area_max = self.raw[S1_AREA_MAX]
        self.ratio_lo = ratio & 0xFF
        self.ratio_hi = (ratio >> 8) & 0xFF
        self.mult_max = self.raw[MULT_MAX]
        self.pileup_window = self.raw[PILEUP_WINDOW]

    def __eq__(self, other):
        return self.raw == other.raw

    def matches(self, s2, s1):
        drift = (s2.ts - s1.ts) & TS_MASK
        if not self.drift_min <= drift <= self.drift_max:
            return False
        if not self.width_min <= s1.width <= self.width_max:
            return False
        if not self.area_min <= s1.area <= self.area_max:
            return False
        return self.ratio_lo * s1.area <= s2.area <= self.ratio_hi * s1.area


class Region:
    """One peak-finder record."""

    __slots__ = ("ts", "first", "acc", "length", "end", "ever_high", "ever_low", "seq")

    def __init__(self, ts, first=None):
        self.ts = ts
        self.first = first
        self.acc = 0
        self.length = 0
        self.end = None
        self.ever_high = False
        self.ever_low = False
        self.seq = None

    def add(self, x):
        self.acc = clamp(self.acc + x, ACC_MIN, ACC_MAX)
        self.length += 1
        self.ever_high |= self.acc > AREA_MAX
        self.ever_low |= self.acc < 0

    @property
    def area(self):
        return clamp(self.acc, 0, AREA_MAX)

    @property
    def width(self):
        return min(self.length, 1023)

    @property
    def high(self):
        return self.acc > AREA_MAX

    @property
    def low(self):
        return self.acc < 0

    @property
    def wsat(self):
        return self.length > 1023

    def word(self):
        return (self.ts | self.area << 24 | self.width << 48 | self.high << 58
                | self.low << 59 | self.wsat << 60)

    def key(self):
        return (self.ts, self.acc, self.length, self.end)


class PeakFinder:
    def __init__(self):
        self.open = None

    def discard(self):
        self.open = None

    def step(self, flag, x, ts, sample):
        """Advance by one sample; return the region that this sample ends."""
        if flag:
            if self.open is None:
                self.open = Region(ts, sample)
            self.open.add(x)
            return None
        finished = self.open
        self.open = None
        if finished is not None:
            finished.end = sample
        return finished


class SamplePath:
    """Input, sum, filters, ratio test and both peak finders, one sample at a time."""

    def __init__(self):
        self.pedestal = [0] * STREAMS
        self.mask = 0
        self.narrow_width = 1
        self.wide_width = 1
        self.ratio = 0
        self.s1_threshold = 0
        self.s2_threshold = 0
        self.s2_area_min = 0
        self.run_enable = 0
        self.ts = 0
        self.previous_ts = None
        self.toggled = False
        self.restart_pending = True
        self.history = deque(maxlen=257)
        self.narrow = 0
        self.wide = 0
        self.s1_finder = PeakFinder()
        self.s2_finder = PeakFinder()
        self.samples = 0

    def set_register(self, address, value):
        if address == CHANNEL_MASK:
            self.mask = value
        elif PEDESTAL <= address < PEDESTAL + 4 * STREAMS:
            self.pedestal[(address - PEDESTAL) // 4] = value
        elif address == NARROW_WIDTH:
            self.narrow_width = value + 1
            self.restart_pending = True
        elif address == WIDE_WIDTH:
            self.wide_width = value + 1
            self.restart_pending = True
        elif address == RATIO:
            self.ratio = value
        elif address == S1_THRESHOLD:
            self.s1_threshold = to_signed(value, 26)
        elif address == S2_THRESHOLD:
            self.s2_threshold = to_signed(value, 30)
        elif address == S2_AREA_MIN:
            self.s2_area_min = value
        elif address == CTRL:
            self.run_enable = value & 1
            if not self.run_enable:
                self.s1_finder.discard()
                self.s2_finder.discard()

    def renumber(self, value):
        """Timestamp write: the next sample taken gets this value."""
        self.ts = value & TS_MASK
        self.previous_ts = None

    def discard_regions(self):
        self.s1_finder.discard()
        self.s2_finder.discard()

    def sum_of(self, raw):
        total = 0
        for stream in range(STREAMS):
            if not (self.mask >> stream) & 1:
                total += raw[stream] - self.pedestal[stream]
        return total

    def step(self, raw, sample):
        """Take one sample set; return (x, ts, s1 region, s2 region, s2 offered)."""
        x = self.sum_of(raw)
        ts = self.ts
        # A toggle of bit 23 is reached by counting, never by a timestamp write
        self.toggled = self.previous_ts is not None and bool((ts ^ self.previous_ts) >> 23)
        self.previous_ts = ts
        self.ts = (self.ts + 1) & TS_MASK
        self.samples += 1
        if self.restart_pending:
            self.restart_pending = False
            self.history.clear()
            self.narrow = 0
            self.wide = 0
        self.history.append(x)
        self.wide += x
        if len(self.history) > self.wide_width:
            self.wide -= self.history[-self.wide_width - 1]
        items = min(self.narrow_width, len(self.history))
        self.narrow = sum(self.history[-index] for index in range(1, items + 1))
        level = (self.ratio * self.wide) >> 8
        s1_like = self.narrow >= level and self.narrow > self.s1_threshold
        s2_like = self.wide > self.s2_threshold and self.narrow < level
        if not self.run_enable:
            s1_like = s2_like = False
        s1 = self.s1_finder.step(s1_like, x, ts, sample)
        s2 = self.s2_finder.step(s2_like, x, ts, sample)
        offered = s2 is not None and s2.area >= self.s2_area_min
        return x, ts, s1, s2, offered


class RingHistory:
    """Every S1 written since the last ring clear, with fill count after each event."""

    def __init__(self):
        self.entries = []
        self.fill = 0
        self.since_toggle = 0

    def write(self, region, passed=0):
        """Write one S1. `passed` is the number of toggles already taken whose
        toggling sample comes after the S1's first sample. The S1 counts on the side
        of a toggle that its first sample gives, so with one it adds to the fill
        count but not to the count since the last toggle, and with two or more it
        is older than that count allows and empties the ring."""
        region.seq = len(self.entries)
        self.entries.append(region)
        if passed >= 2:
            self.fill = 0
            self.since_toggle = 0
            return
        self.fill = min(self.fill + 1, RING_SIZE)
        if passed == 0:
            self.since_toggle += 1

    def toggle(self):
        self.fill = min(self.fill, self.since_toggle, RING_SIZE)
        self.since_toggle = 0

    def state(self):
        return (len(self.entries), self.fill)


def stale_by_toggles(first, taken):
    """Whether an S2 counts as queued before the previous toggle of bit 23. `first`
    is the sample index of its first sample and `taken` the sample indices of the
    toggling samples that the peak finders have seen by its dequeue. A toggling
    sample equal to `first` lies before the S2."""
    return sum(1 for toggle in taken if toggle > first) >= 2


def search_ring(entries, start_state, end_written, limits, s2):
    """Valid S1s for one S2: the entries valid at the search start, less the rows
    that writes during the search replaced."""
    written, fill = start_state
    first = max(written - fill, end_written - RING_SIZE, 0)
    valid = []
    for seq in range(first, written):
        if limits.matches(s2, entries[seq]):
            valid.append(seq)
    return valid


def select_best(entries, valid):
    best = None
    for seq in valid:
        region = entries[seq]
        if best is None or region.area > best.area or (region.area == best.area and seq > best.seq):
            best = region
    return best


def pack_record(s2, valid, best, limits, flags):
    """Assemble the 128-bit trigger record."""
    multiplicity = 0 if flags["stale"] else min(len(valid), 2047)
    word = s2.ts | s2.area << 24 | s2.width << 48
    if multiplicity:
        word |= ((s2.ts - best.ts) & TS_MASK) << 58
        word |= best.area << 82
        word |= best.high << 126
        word |= best.wsat << 127
    mult_veto = multiplicity > limits.mult_max
    accept = multiplicity != 0 and not mult_veto and not flags["pileup"] and not flags["stale"]
    word |= multiplicity << 106
    word |= accept << 117
    word |= mult_veto << 118
    word |= flags["pileup"] << 119
    word |= flags["stale"] << 120
    word |= flags["overflow"] << 121
    word |= flags["ring_full"] << 122
    word |= s2.high << 123
    word |= s2.low << 124
    word |= s2.wsat << 125
    return word


FIELDS = (
    ("s2_ts", 0, 24), ("s2_area", 24, 24), ("s2_width", 48, 10), ("drift", 58, 24),
    ("s1_area", 82, 24), ("multiplicity", 106, 11), ("accept", 117, 1),
    ("mult_veto", 118, 1), ("pileup_veto", 119, 1), ("stale", 120, 1),
    ("overflow", 121, 1), ("ring_full", 122, 1), ("s2_area_high", 123, 1),
    ("s2_area_low", 124, 1), ("s2_width_sat", 125, 1), ("s1_area_high", 126, 1),
    ("s1_width_sat", 127, 1),
)


def describe(word):
    return " ".join("%s=%d" % (name, (word >> low) & ((1 << width) - 1))
                    for name, low, width in FIELDS)


class Registers:
    """APB-visible register file of the core domain."""

    def __init__(self):
        self.values = {address: 0 for address in WRITE_MASKS}
        self.active = LaneLimits()

    def write(self, address, data):
        address &= 0xFFC
        if address == APPLY:
            self.active = LaneLimits({a: self.values[a] for a in SHADOW_REGISTERS})
            return None
        if address not in WRITE_MASKS:
            return None
        value = data & WRITE_MASKS[address]
        self.values[address] = value
        return value

    def read(self, address):
        """Value read back for a configuration register (counters are the caller's)."""
        address &= 0xFFC
        if address in WRITE_MASKS:
            return self.values[address]
        return 0
