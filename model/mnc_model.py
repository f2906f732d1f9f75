# ============================================================================
# mnc_model.py
# Bit-exact reference model of Cuitzeo-MNC
# ============================================================================

from dataclasses import dataclass, field

BLOCK_WORDS = 256
SYMBOLS = 12

# ----------------------------------------------------------------------------
# Number helpers
# ----------------------------------------------------------------------------


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


def round_half_away(numerator, denominator):
    magnitude = (2 * abs(numerator) + abs(denominator)) // (2 * abs(denominator))
    if (numerator < 0) != (denominator < 0):
        magnitude = -magnitude
    return magnitude


def isqrt_floor(value):
    root = 0
    bit = 1 << ((value.bit_length() + 1) & ~1)
    while bit > value:
        bit >>= 2
    while bit:
        if value >= root + bit:
            value -= root + bit
            root = (root >> 1) + bit
        else:
            root >>= 1
        bit >>= 2
    return root


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def fits_unsigned(value, bits):
    return 0 <= value < (1 << bits)


# ----------------------------------------------------------------------------
# Configuration and parameter set
# ----------------------------------------------------------------------------


@dataclass
class Config:
    window: int = 16
    scale: int = 16
    thresholds: tuple = (-1024, 0, 1024)

    def copy(self):
        return Config(self.window, self.scale, tuple(self.thresholds))


@dataclass
class ParamSet:
    thresholds: tuple
    slopes: tuple   # slope_lo_1, slope_hi_1, slope_lo_2, slope_hi_2, slope_lo_3, slope_hi_3
    offsets: tuple  # same order as the slopes

    def key(self):
        return (self.thresholds, self.slopes, self.offsets)


def default_set(config):
    return ParamSet(tuple(config.thresholds), (config.scale,) * 6, (0,) * 6)


GRAY = (0b00, 0b01, 0b11, 0b10)


def slice_level(sample, thresholds):
    scaled = 16 * sample
    return sum(1 for threshold in thresholds if scaled >= threshold)


def tap_indices(taps):
    return [j * SYMBOLS // taps for j in range(taps)]


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------


@dataclass
class LevelStats:
    count: int
    mean: int
    variance: int
    sigma: int
    sigma_sq: int


def level_stats(s1, s2, n):
    if n == 0:
        return LevelStats(0, 0, 0, 0, 0)
    mean = trunc_div(16 * s1, n)
    partial = 32 * s1 - n * mean
    variance = trunc_div(256 * s2 - mean * partial, n)
    assert variance >= 0
    sigma = max(1, isqrt_floor(variance))
    assert fits_signed(mean, 12) and fits_unsigned(variance, 24)
    assert fits_unsigned(sigma, 12)
    return LevelStats(n, mean, variance, sigma, sigma * sigma)


def solve(window_sums, scale):
    """Return (level statistics, parameter set or None for an empty level)."""
    stats = [level_stats(*window_sums[level]) for level in range(4)]
    if any(entry.count == 0 for entry in stats):
        return stats, None
    thresholds = []
    slopes = []
    offsets = []
    for k in range(1, 4):
        lower = stats[k - 1]
        upper = stats[k]
        sigma_sum = lower.sigma + upper.sigma
        thresholds.append(trunc_div(lower.mean * upper.sigma + upper.mean * lower.sigma, sigma_sum))
        gap = max(0, upper.mean - lower.mean)
        slopes.append(min(255, trunc_div(16 * scale * gap, lower.sigma_sq)))
        slopes.append(min(255, trunc_div(16 * scale * gap, upper.sigma_sq)))
        offset = clamp(trunc_div(scale * (lower.sigma - upper.sigma), 8 * sigma_sum), -16, 15)
        offsets.append(offset)
        offsets.append(offset)
    for threshold in thresholds:
        assert fits_signed(threshold, 12)
    return stats, ParamSet(tuple(thresholds), tuple(slopes), tuple(offsets))


# ----------------------------------------------------------------------------
# Re-demap lane
# ----------------------------------------------------------------------------

# The decoder takes a sign and a 4-bit magnitude, which has no code for -16
SOFT_LOW = -15
SOFT_HIGH = 15


def soft_term(scaled, threshold, index, params):
    difference = scaled - threshold
    assert fits_signed(difference, 13)
    side = 1 if scaled >= threshold else 0
    slope = params.slopes[2 * index + side]
    offset = params.offsets[2 * index + side]
    return round_half_away(slope * difference, 256) + offset


def soft_terms(sample, params):
    t1, t2, t3 = params.thresholds
    scaled = 16 * sample
    msb = soft_term(scaled, t2, 1, params)
    if scaled < t2:
        lsb = soft_term(scaled, t1, 0, params)
    else:
        lsb = -soft_term(scaled, t3, 2, params)
    return msb, lsb


def redemap(sample, params):
    msb, lsb = soft_terms(sample, params)
    return clamp(msb, SOFT_LOW, SOFT_HIGH), clamp(lsb, SOFT_LOW, SOFT_HIGH)


def pack_soft(pairs):
    word = 0
    for index, (msb, lsb) in enumerate(pairs):
        word |= ((msb & 0x1F) << 5 | (lsb & 0x1F)) << (10 * index)
    return word


def unpack_samples(data):
    return [signed(data >> (8 * index), 8) for index in range(SYMBOLS)]


def pack_samples(samples):
    word = 0
    for index, sample in enumerate(samples):
        word |= (sample & 0xFF) << (8 * index)
    return word


# ----------------------------------------------------------------------------
# Core model, stepped in valid cycles
# ----------------------------------------------------------------------------


@dataclass
class Block:
    number: int
    start: int
    words: list = field(default_factory=list)      # (samples, valid, block_start)
    config: Config = None
    restart: bool = False
    reload: bool = False
    slice_thresholds: tuple = None
    pending_before: ParamSet = None
    decisions: list = None
    sums: list = None
    stats: list = None
    solution: ParamSet = None
    redemap_set: ParamSet = None
    output: list = None
    reslice_count: int = 0


class Core:
    """One core from a core reset onwards; index t counts valid cycles."""

    def __init__(self, taps=6):
        self.taps = taps
        self.taps_at = tap_indices(taps)
        self.config = Config()
        self.restart_flag = False
        self.reload_flag = False
        self.pending = default_set(self.config)
        self.configured = False
        self.t = 0
        self.block = None
        self.blocks = []
        self.history = {}
        self.window_blocks = []
        self.window_length = None
        self.sticky = {"framing": False, "gap": False, "empty": False}
        self.reslice_register = 0
        self.snapshot_request = False
        self.capture = None
        self.captures = []
        self.events = {}

    # events between words

    def transfer(self, config, restart=False, reload=False, clear=()):
        if config.window != self.config.window:
            restart = True
        self.config = config.copy()
        self.restart_flag |= restart
        self.reload_flag |= reload
        for name in clear:
            self.sticky[name] = False

    def load_after_reset(self, config):
        self.transfer(config, reload=True)
        self.configured = True

    def request_snapshot(self):
        self.snapshot_request = True

    def schedule(self, edge, priority, action):
        self.events.setdefault(edge, []).append((priority, action))

    # one valid cycle

    def step(self, data, valid, block_start):
        edge = self.t
        pending_before = self.pending
        for _, action in sorted(self.events.pop(edge, []), key=lambda item: item[0]):
            action(edge)

        samples = unpack_samples(data)
        if self.block is not None:
            if block_start:
                self.sticky["framing"] = True
            if not valid:
                self.sticky["gap"] = True
            self.block.words.append((samples, valid, block_start))
            if len(self.block.words) == BLOCK_WORDS:
                self.finish_block(self.block)
                self.block = None
        elif self.configured and valid and block_start:
            block = Block(len(self.blocks), edge)
            block.words.append((samples, valid, block_start))
            block.pending_before = pending_before
            self.blocks.append(block)
            self.block = block
            self.schedule(edge + 1, 0, lambda e, b=block: self.sample_config(b))
            self.schedule(edge + 2, 2, lambda e, b=block: self.apply_reload(b))
        self.t += 1

    # block events

    def sample_config(self, block):
        block.config = self.config.copy()
        block.restart = self.restart_flag
        block.reload = self.reload_flag
        self.restart_flag = False
        self.reload_flag = False
        if block.reload:
            block.slice_thresholds = tuple(block.config.thresholds)
        else:
            block.slice_thresholds = tuple(block.pending_before.thresholds)

    def apply_reload(self, block):
        if block.reload:
            self.pending = default_set(block.config)

    def finish_block(self, block):
        thresholds = block.slice_thresholds
        block.decisions = [[slice_level(sample, thresholds) for sample in samples]
                           for samples, _, _ in block.words]
        sums = [[0, 0, 0] for _ in range(4)]
        for samples, levels in zip((word[0] for word in block.words), block.decisions):
            for index in self.taps_at:
                level = levels[index]
                sums[level][0] += samples[index]
                sums[level][1] += samples[index] ** 2
                sums[level][2] += 1
        for b1, b2, bn in sums:
            assert fits_signed(b1, 20) and fits_unsigned(b2, 26) and fits_unsigned(bn, 12)
        block.sums = sums
        self.history[block.number % 64] = sums

        if block.restart or block.reload or self.window_length is None:
            self.window_blocks = []
            self.window_length = block.config.window
        assert block.config.window == self.window_length
        self.window_blocks.append(sums)
        if len(self.window_blocks) > self.window_length:
            self.window_blocks.pop(0)
        window = [[sum(entry[level][part] for entry in self.window_blocks) for part in range(3)]
                  for level in range(4)]
        for s1, s2, n in window:
            assert fits_signed(s1, 26) and fits_unsigned(s2, 32) and fits_unsigned(n, 18)
        block.stats, block.solution = solve(window, block.config.scale)

        start = block.start
        self.schedule(start + 447, 1, lambda e, b=block: self.solver_write(b))
        self.schedule(start + 447, 3, lambda e, b=block: self.redemap_block(b))
        self.schedule(start + 448, 0, lambda e, b=block: self.capture_snapshot(b))

    def solver_write(self, block):
        if block.solution is None:
            self.sticky["empty"] = True
        else:
            self.pending = block.solution

    def redemap_block(self, block):
        params = self.pending
        block.redemap_set = params
        words = []
        changed = 0
        for (samples, _, _), levels in zip(block.words, block.decisions):
            words.append(pack_soft([redemap(sample, params) for sample in samples]))
            for sample, level in zip(samples, levels):
                if slice_level(sample, params.thresholds) != level:
                    changed += 1
        block.output = words
        block.reslice_count = changed
        self.schedule(block.start + 708, 1, lambda e, b=block: self.load_reslice(b))

    def load_reslice(self, block):
        self.reslice_register = block.reslice_count

    def capture_snapshot(self, block):
        # Ordered first at edge 448, so pending and the count are as after edge 447.
        if not self.snapshot_request:
            return
        self.snapshot_request = False
        self.capture = snapshot_bytes(block.stats, self.pending, self.reslice_register)
        self.captures.append((block.number, self.capture))

    # results

    def output_blocks(self):
        return [block for block in self.blocks if block.output is not None]


def snapshot_bytes(stats, params, reslice_count):
    data = []

    def put(value, count):
        for index in range(count):
            data.append((value >> (8 * index)) & 0xFF)

    for entry in stats:
        put(entry.count, 3)
        put(entry.mean & 0xFFFF, 2)
        put(entry.variance, 3)
        put(entry.sigma, 2)
    for threshold in params.thresholds:
        put(threshold & 0xFFFF, 2)
    for slope in params.slopes:
        put(slope, 1)
    for offset in params.offsets:
        put(offset & 0xFF, 1)
    put(reslice_count, 2)
    assert len(data) == 60
    return data


# ----------------------------------------------------------------------------
# Ring registers
# ----------------------------------------------------------------------------

ADDRESS_CONTROL = 0x00
ADDRESS_STATUS = 0x01
ADDRESS_WINDOW = 0x02
ADDRESS_SCALE = 0x03
ADDRESS_THRESHOLD = 0x04
ADDRESS_SNAPSHOT = 0x10


class Ring:
    def __init__(self):
        self.reset()

    def reset(self):
        self.window = 16
        self.scale = 16
        self.threshold_low = [0x00, 0x00, 0x00]
        self.threshold_high = [0xC, 0x0, 0x4]
        self.window_rejected = False
        self.snapshot = [0] * 60
        self.snapshot_ready = False

    def thresholds(self):
        return tuple(signed(self.threshold_high[k] << 8 | self.threshold_low[k], 12) for k in range(3))

    def config(self):
        return Config(self.window, self.scale, self.thresholds())

    def read(self, address, core_status):
        if address == ADDRESS_STATUS:
            value = core_status
            value |= 0x08 if self.window_rejected else 0
            value |= 0x10 if self.snapshot_ready else 0
            return value
        if address == ADDRESS_WINDOW:
            return self.window
        if address == ADDRESS_SCALE:
            return self.scale
        if ADDRESS_THRESHOLD <= address < ADDRESS_THRESHOLD + 6:
            k = (address - ADDRESS_THRESHOLD) // 2
            if (address - ADDRESS_THRESHOLD) % 2 == 0:
                return self.threshold_low[k]
            high = self.threshold_high[k]
            return (0xF0 if high & 0x8 else 0x00) | high
        if ADDRESS_SNAPSHOT <= address < ADDRESS_SNAPSHOT + 60:
            return self.snapshot[address - ADDRESS_SNAPSHOT]
        return 0

    def write(self, address, values):
        """Commit a write frame; return the events it raises."""
        events = {"transfer": False, "restart": False, "reload": False, "clear": set(),
                  "snapshot": False}
        for offset, value in enumerate(values):
            target = address + offset
            if target == ADDRESS_CONTROL:
                if value & 1:
                    events["snapshot"] = True
                    self.snapshot_ready = False
            elif target == ADDRESS_STATUS:
                if value & 0x08:
                    self.window_rejected = False
                for bit, name in ((0, "framing"), (1, "gap"), (2, "empty")):
                    if value >> bit & 1:
                        events["clear"].add(name)
                        events["transfer"] = True
            elif target == ADDRESS_WINDOW:
                if 8 <= value <= 64:
                    self.window = value
                    events["restart"] = True
                    events["transfer"] = True
                else:
                    self.window_rejected = True
            elif target == ADDRESS_SCALE:
                self.scale = value
                events["transfer"] = True
            elif ADDRESS_THRESHOLD <= target < ADDRESS_THRESHOLD + 6:
                k = (target - ADDRESS_THRESHOLD) // 2
                if (target - ADDRESS_THRESHOLD) % 2 == 0:
                    self.threshold_low[k] = value
                else:
                    self.threshold_high[k] = value & 0xF
                events["reload"] = True
                events["transfer"] = True
        return events
