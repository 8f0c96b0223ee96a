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

