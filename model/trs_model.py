import math
from typing import NamedTuple

# SIZES
ROWS = 64
COLUMNS = 64
BEATS_PER_ROW = 32
BINS = 512
SEED_ENTRIES = 32
ONE = 1 << 15                   # 1.0 of the reciprocal and the weight
ACC_MASK = (1 << 32) - 1


# FIELD HELPERS

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def fits_unsigned(value, bits):
    return 0 <= value < (1 << bits)


def check_width(name, value, bits, signed):
    fits = fits_signed(value, bits) if signed else fits_unsigned(value, bits)
    if not fits:
        kind = "signed" if signed else "unsigned"
        raise ValueError(f"{name} = {value} does not fit {bits} bits {kind}")


# FRAME BEAT

class Frame(NamedTuple):
    px: int
    py: int
    pz: int
    vx: int
    vy: int
    vz: int
    inv_h: int
    r0: int


FRAME_FIELDS = (                # name, low bit, width, signed
    ("px", 0, 20, True),
    ("py", 20, 20, True),
    ("pz", 40, 20, True),
    ("vx", 60, 12, True),
    ("vy", 72, 12, True),
    ("vz", 84, 12, True),
    ("inv_h", 96, 16, False),
    ("r0", 112, 16, False),
)


def encode_frame_beat(px, py, pz, vx, vy, vz, inv_h, r0):
    values = dict(px=px, py=py, pz=pz, vx=vx, vy=vy, vz=vz, inv_h=inv_h, r0=r0)
    beat = 0
    for name, low, width, signed in FRAME_FIELDS:
        check_width(name, values[name], width, signed)
        beat |= (values[name] & ((1 << width) - 1)) << low
    return beat


def decode_frame_beat(beat):
    fields = {}
    for name, low, width, signed in FRAME_FIELDS:
        raw = (beat >> low) & ((1 << width) - 1)
        fields[name] = to_signed(raw, width) if signed else raw
    return Frame(**fields)


# RECIPROCAL

def seed(i):
    """round(2^21 / (65 + 2i)), the reciprocal at the middle of interval i."""
    divisor = 65 + 2 * i
    return ((1 << 22) + divisor) // (2 * divisor)


SEED_TABLE = [seed(i) for i in range(SEED_ENTRIES)]


def newton_step(m):
    """Seed and one Newton step for a mantissa in 2^15 to 2^16 - 1, about 2^30 / m."""
    y0 = SEED_TABLE[(m >> 10) & 31]
    u = (m * y0) >> 15
    return (y0 * ((1 << 16) - u)) >> 15


def reciprocal(x):
    """2^39 / x with 1.0 = 2^15, limited to 1.0 (x carries 24 fraction bits)."""
    if x < (1 << 24):
        return ONE
    t = x.bit_length() - 1
    m = x >> (t - 15)
    return newton_step(m) >> (t - 24)


# LANE ARITHMETIC

class LanePost(NamedTuple):
    in_window: bool
    bin: int
    p: int
    pd: int
    dx: int
    dy: int
    dz: int
    r2: int
    r: int
    x: int
    y: int
    ir: int
    vd: int
    fd: int


def lane_post(frame, x, y, elev, sigma):
    check_width("x", x, 20, True)
    check_width("y", y, 20, True)
    check_width("elev", elev, 16, True)
    check_width("sigma", sigma, 16, False)

    # range
    dx = x - frame.px
    dy = y - frame.py
    dz = 4 * elev - frame.pz
    r2 = dx * dx + dy * dy + dz * dz
    r = math.isqrt(r2)

    # bin and window
    b = (r >> 4) - frame.r0
    in_window = 0 <= b < BINS

    # weight and power
    ratio = r * frame.inv_h
    w = reciprocal(ratio)
    p = sigma * w

    # Doppler
    ir = (frame.inv_h * w) >> 15
    vd = frame.vx * dx + frame.vy * dy + frame.vz * dz
    fd = (vd * ir) >> 24
    pd = (p * fd) >> 12

    # widths as specified
    check_width("dx", dx, 21, True)
    check_width("dy", dy, 21, True)
    check_width("dz", dz, 21, True)
    check_width("r2", r2, 42, False)
    check_width("r", r, 21, False)
    check_width("b", b, 18, True)
    check_width("x", ratio, 37, False)
    check_width("y", w, 16, False)
    check_width("p", p, 31, False)
    check_width("ir", ir, 16, False)
    check_width("vd", vd, 35, True)
    check_width("fd", fd, 13, True)
    check_width("pd", pd, 32, True)

    return LanePost(in_window, b, p, pd, dx, dy, dz, r2, r, ratio, w, ir, vd, fd)


# MAP WORDS

def encode_map_beat(even_elev, even_sigma, odd_elev, odd_sigma):
    check_width("even_elev", even_elev, 16, True)
    check_width("even_sigma", even_sigma, 16, False)
    check_width("odd_elev", odd_elev, 16, True)
    check_width("odd_sigma", odd_sigma, 16, False)
    return ((odd_sigma << 48) | ((odd_elev & 0xFFFF) << 32)
            | (even_sigma << 16) | (even_elev & 0xFFFF))


def decode_post(word, column):
    half = (word >> (32 * (column & 1))) & 0xFFFFFFFF
    return to_signed(half, 16), half >> 16


# CONFIGURATION

class Config(NamedTuple):
    tile_x0: int
    tile_y0: int
    post_spacing: int


def config_from_registers(tile_x0, tile_y0, post_spacing):
    return Config(to_signed(tile_x0, 20), to_signed(tile_y0, 20), post_spacing & 0xFFFF)


def config_registers(config):
    return (config.tile_x0 & 0xFFFFF, config.tile_y0 & 0xFFFFF, config.post_spacing & 0xFFFF)


# TILE STATE

class FrameSnapshot(NamedTuple):
    fill_slot: int
    valid: tuple
    row_count: int
    config: Config
    words: tuple


class TileState:
    """Row slots, valid bits and row framing of the map stream."""

    def __init__(self):
        self.words = [[0] * BEATS_PER_ROW for _ in range(ROWS)]
        self.reset()

    def reset(self):
        # A core reset leaves the bank contents alone.
        self.valid = [False] * ROWS
        self.row_count = 0
        self.row_open = False
        self.beat_index = 0
        self.dropping = False
        self.row_error = False

    @property
    def fill_slot(self):
        return self.row_count % ROWS

    def opens_row(self):
        return not self.row_open and not self.dropping and self.beat_index == 0

    def beat(self, data, last):
        """Take one map beat. Returns the tile word written, or None."""
        if self.dropping:
            if last:
                self.dropping = False
            return None

        slot = self.fill_slot
        index = self.beat_index
        if self.opens_row():
            self.valid[slot] = False
            self.row_open = True
        self.words[slot][index] = data

        if last and index == BEATS_PER_ROW - 1:
            self.valid[slot] = True
            self.row_count += 1
            self.row_open = False
            self.beat_index = 0
        elif last:
            self.row_error = True
            self.beat_index = 0
        elif index == BEATS_PER_ROW - 1:
            self.row_error = True
            self.dropping = True
            self.beat_index = 0
        else:
            self.beat_index += 1
        return BEATS_PER_ROW * slot + index

    def row(self, words, last_beat=BEATS_PER_ROW - 1):
        for index, data in enumerate(words):
            self.beat(data, index == last_beat)

    def frame_start(self, config, row_opening=False):
        valid = list(self.valid)
        if row_opening:
            valid[self.fill_slot] = False
        return FrameSnapshot(self.fill_slot, tuple(valid), self.row_count, config,
                             tuple(tuple(row) for row in self.words))


# FRAME WALK

class Post(NamedTuple):
    q: int
    valid: bool
    x: int
    y: int
    elev: int
    sigma: int


def frame_posts(snapshot):
    config = snapshot.config
    for k in range(ROWS):
        slot = (snapshot.fill_slot + k) % ROWS
        row_number = snapshot.row_count - ROWS + k
        y = to_signed(config.tile_y0 + row_number * config.post_spacing, 20)
        for c in range(COLUMNS):
            x = to_signed(config.tile_x0 + c * config.post_spacing, 20)
            elev, sigma = decode_post(snapshot.words[slot][c // 2], c)
            yield Post(COLUMNS * k + c, snapshot.valid[slot], x, y, elev, sigma)


def power_overflows(total, p):
    """P is unsigned, so an add overflows when it carries out of bit 31."""
    return total + p > ACC_MASK


def doppler_overflows(total, pd):
    """Pd is signed, so an add overflows when the sum leaves -2^31 to 2^31 - 1."""
    return not fits_signed(to_signed(total, 32) + to_signed(pd, 32), 32)


def accumulate(snapshot, frame, lanes=2):
    """Per-lane P_acc and Pd_acc of one frame, and whether any add of each overflowed."""
    if not 1 <= lanes <= 3:
        raise ValueError(f"LANES = {lanes} is outside 1 to 3")
    power = [[0] * BINS for _ in range(lanes)]
    doppler = [[0] * BINS for _ in range(lanes)]
    overflow = [[False, False] for _ in range(lanes)]
    for post in frame_posts(snapshot):
        if not post.valid:
            continue
        result = lane_post(frame, post.x, post.y, post.elev, post.sigma)
        if not result.in_window:
            continue
        lane = post.q % lanes
        b = result.bin
        overflow[lane][0] |= power_overflows(power[lane][b], result.p)
        overflow[lane][1] |= doppler_overflows(doppler[lane][b], result.pd)
        power[lane][b] = (power[lane][b] + result.p) & ACC_MASK
        doppler[lane][b] = (doppler[lane][b] + result.pd) & ACC_MASK
    return power, doppler, [tuple(flags) for flags in overflow]


def lane_accumulators(snapshot, frame, lanes=2):
    """Per-lane P_acc and Pd_acc of one frame, as stored 32-bit words."""
    power, doppler, _ = accumulate(snapshot, frame, lanes)
    return power, doppler


# STATUS FLAGS

class StickyFlag:
    """A sticky STATUS flag on the core clock. An AXI4-Lite reset leaves it alone."""

    def __init__(self):
        self.value = False

    def edge(self, event=False, clear=False):
        # set wins over a clear on the same edge
        self.value = event or (self.value and not clear)
        return self.value

    def core_reset(self):
        self.value = False


# READOUT

def readout(power, doppler):
    bins = []
    for b in range(BINS):
        p_sum = sum(lane[b] for lane in power)
        pd_sum = sum(to_signed(lane[b], 32) for lane in doppler)
        p_sum = min(p_sum, (1 << 32) - 1)
        pd_sum = max(-(1 << 31), min(pd_sum, (1 << 31) - 1))
        bins.append((p_sum, pd_sum))
    return bins


def frame_output(snapshot, frame, lanes=2):
    return readout(*lane_accumulators(snapshot, frame, lanes))


def output_beat(p, pd):
    return ((pd & ACC_MASK) << 32) | p


# SCROLL TIMING

FRAME_CYCLES = 2048             # at LANES = 2, one word a cycle
BANKS = 4


class FrameRecord(NamedTuple):
    start_edge: int
    fill_slot: int
    row_count: int
    valid_rows: int
    open_slot: object           # slot open at or opening on the start edge


class ScrollSim:
    """Map DMA and sequencer cycle by cycle at LANES = 2, without lanes.

    Every frame beat is held in time, so frames run back to back. The map
    stream offers one beat a cycle from start_cycle on. Each sequencer read
    is checked against the rows committed before its frame start.
    """

    def __init__(self, start_cycle=0):
        self.tile = TileState()
        self.banks = [[None] * (ROWS * BEATS_PER_ROW // BANKS) for _ in range(BANKS)]
        self.hold = [None] * BANKS
        self.start_cycle = start_cycle
        self.stream_row = 0
        self.stream_beat = 0
        self.row_data = {}
        self.commit_edge = {}
        self.active = False
        self.cycle = 0
        self.snapshot = None
        self.frames = []
        self.edge = 0
        self.reads_checked = 0

    @staticmethod
    def word_data(row_number, index):
        return (row_number << 8) | index

    def slot_free(self, slot):
        if not self.active or not self.snapshot.valid[slot]:
            return True
        k = (slot - self.snapshot.fill_slot) % ROWS
        return self.cycle >= BEATS_PER_ROW * (k + 1)

    def sequencer_read(self):
        if not self.active:
            return None
        k, index = divmod(self.cycle, BEATS_PER_ROW)
        slot = (self.snapshot.fill_slot + k) % ROWS
        word = BEATS_PER_ROW * slot + index
        bank = word % BANKS
        data = self.banks[bank][word // BANKS]
        if self.snapshot.valid[slot]:
            row_number = self.snapshot.row_count - ROWS + k
            start = self.frames[-1].start_edge
            if self.commit_edge.get(row_number, start) >= start:
                raise AssertionError(f"edge {self.edge}: row {row_number} used before its commit")
            if data != self.word_data(row_number, index):
                raise AssertionError(f"edge {self.edge}: slot {slot} word {index} reads "
                                     f"{data}, row {row_number} expected")
            self.reads_checked += 1
        return bank

    def step(self):
        read_bank = self.sequencer_read()

        # map beat offered and taken
        taken = None
        row_opening = False
        if self.edge >= self.start_cycle:
            opens = self.tile.opens_row()
            if not opens or self.slot_free(self.tile.fill_slot):
                taken = (self.stream_row, self.stream_beat)
                row_opening = opens

        # frame start on this edge takes the state before the edge
        last_cycle = self.active and self.cycle == FRAME_CYCLES - 1
        if not self.active or last_cycle:
            open_slot = self.tile.fill_slot if (self.tile.row_open or row_opening) else None
            snapshot = self.tile.frame_start(Config(0, 0, 1), row_opening)
            if open_slot is not None and snapshot.valid[open_slot]:
                raise AssertionError(f"edge {self.edge}: open slot {open_slot} in the frame")
            self.frames.append(FrameRecord(self.edge, snapshot.fill_slot, snapshot.row_count,
                                           sum(snapshot.valid), open_slot))
            self.snapshot = snapshot
            self.active = True
            self.cycle = 0
        else:
            self.cycle += 1

        # bank writes, the held word first
        for bank in range(BANKS):
            if self.hold[bank] is not None and bank != read_bank:
                address, data = self.hold[bank]
                self.banks[bank][address] = data
                self.hold[bank] = None
        if taken is not None:
            self.take_beat(*taken)

        self.edge += 1

    def take_beat(self, row_number, index):
        data = self.word_data(row_number, index)
        word = self.tile.beat(data, index == BEATS_PER_ROW - 1)
        if self.tile.row_count > row_number:
            self.commit_edge[row_number] = self.edge
        bank = word % BANKS
        if self.hold[bank] is not None:
            raise AssertionError(f"edge {self.edge}: bank {bank} holding register full")
        self.hold[bank] = (word // BANKS, data)
        self.stream_beat += 1
        if self.stream_beat == BEATS_PER_ROW:
            self.stream_row += 1
            self.stream_beat = 0

    def run(self, frames):
        while len(self.frames) <= frames:
            self.step()
        return self.frames[:frames]
