import filecmp
import math
import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import gen_cases
import trs_model as model

# Seed table as printed in the specification, section "Lane arithmetic"
PRINTED_SEEDS = [
    32264, 31301, 30394, 29537, 28728, 27962, 27236, 26546,
    25891, 25267, 24672, 24105, 23564, 23046, 22550, 22075,
    21620, 21183, 20764, 20361, 19973, 19600, 19240, 18893,
    18559, 18236, 17924, 17623, 17332, 17050, 16777, 16513,
]


# FRAME BEAT AND SEEDS

def test_seed_table():
    assert model.SEED_TABLE == PRINTED_SEEDS


def test_frame_beat_fields():
    frame = model.Frame(-1, 0x7FFFF, -(1 << 19), -2048, 2047, -1, 0xFFFF, 0x8001)
    beat = model.encode_frame_beat(*frame)
    assert beat & 0xFFFFF == 0xFFFFF
    assert (beat >> 20) & 0xFFFFF == 0x7FFFF
    assert (beat >> 40) & 0xFFFFF == 0x80000
    assert (beat >> 60) & 0xFFF == 0x800
    assert (beat >> 72) & 0xFFF == 0x7FF
    assert (beat >> 84) & 0xFFF == 0xFFF
    assert (beat >> 96) & 0xFFFF == 0xFFFF
    assert beat >> 112 == 0x8001
    assert model.decode_frame_beat(beat) == frame

    rng = random.Random(5)
    for _ in range(200):
        beat = rng.getrandbits(128)
        assert model.encode_frame_beat(*model.decode_frame_beat(beat)) == beat


# LANE BOUNDS

def test_reciprocal_every_mantissa():
    worst = 0.0
    for m in range(1 << 15, 1 << 16):
        y1 = model.newton_step(m)
        assert y1 <= 32760, m
        exact = (1 << 30) / m
        worst = max(worst, abs(y1 - exact) / exact)
    print(f"worst seed and Newton error {worst:.3e}")
    assert worst <= 2.6e-4


def bound_vectors():
    rng = random.Random(11)
    return (gen_cases.edge_vectors(rng) + gen_cases.flight_vectors(rng, 3000)
            + gen_cases.full_range_vectors(rng, 3000))


def test_doppler_bounds():
    largest_fd = 0
    largest_product = 0
    for vector in bound_vectors():
        result = model.lane_post(*vector)
        largest_fd = max(largest_fd, abs(result.fd))
        largest_product = max(largest_product, abs(result.p * result.fd))
    print(f"largest |fd| {largest_fd}, largest |p fd| 2^{math.log2(largest_product):.2f}")
    assert largest_fd <= 3548
    assert largest_product < 1 << 43


def test_width_check_trips():
    frame = model.Frame(0, 0, 0, 0, 0, 0, 0, 0)
    with pytest.raises(ValueError):
        model.lane_post(frame, 1 << 19, 0, 0, 0)
    with pytest.raises(ValueError):
        model.encode_frame_beat(0, 0, 0, 2048, 0, 0, 0, 0)


# WINDOW

def nadir_frame(height, r0):
    return model.Frame(0, 0, height, 0, 0, 0, gen_cases.inverse_altitude(height), r0)


def test_window_far_from_zero():
    # a post 1,000 m below with the window at 800 bins
    result = model.lane_post(nadir_frame(12800, 800), 0, 0, 0, 1000)
    assert result.r == 12800
    assert result.bin == 0
    assert result.in_window

    cases = ((16 * 800 - 1, -1, False), (16 * 800, 0, True),
             (16 * 1311 + 15, 511, True), (16 * 1312, 512, False))
    for height, expected_bin, inside in cases:
        result = model.lane_post(nadir_frame(height, 800), 0, 0, 0, 1000)
        assert result.bin == expected_bin
        assert result.in_window == inside


# ACCURACY

def test_weight_and_inverse_range_accuracy():
    worst_weight = 0.0
    worst_range = 0.0
    limit = 2.0 ** -11
    for step in range(41):
        height = round(12.8 * 50 * (200 ** (step / 40)))
        inv_h = gen_cases.inverse_altitude(height)
        frame = model.Frame(0, 0, height, 0, 0, 0, inv_h, 0)
        for point in range(61):
            slant = height * (1 + 2 * point / 60)
            lateral = math.isqrt(round(slant * slant) - height * height)
            result = model.lane_post(frame, min(lateral, (1 << 19) - 1), 0, 0, 0)
            exact_weight = (1 << 24) / result.x
            exact_range = (1 << 24) / result.r
            if exact_weight >= 1:
                assert result.y == model.ONE
                continue
            weight_error = abs(result.y / model.ONE - exact_weight) / exact_weight
            range_error = abs(result.ir - exact_range) / exact_range
            assert weight_error <= limit, (height, result)
            assert abs(result.ir - exact_range) <= limit * exact_range + 1, (height, result)
            worst_weight = max(worst_weight, weight_error)
            worst_range = max(worst_range, range_error)
    print(f"worst weight error 2^{math.log2(worst_weight):.2f}, "
          f"worst inverse range error 2^{math.log2(worst_range):.2f}")


# ACCUMULATE AND READOUT

def bins_with(values):
    column = [0] * model.BINS
    for b, value in values.items():
        column[b] = value & model.ACC_MASK
    return column


def test_readout_saturation():
    power = [bins_with({0: 0xFFFFFFF0, 1: 0x80000000, 2: 5}),
             bins_with({0: 0x20, 1: 0x7FFFFFFF, 2: 7})]
    doppler = [bins_with({0: 0x7FFFFFFF, 1: -(1 << 31), 2: -3, 3: 0x40000000}),
               bins_with({0: 1, 1: -1, 2: 10, 3: 0x3FFFFFFF})]
    bins = model.readout(power, doppler)
    assert bins[0] == ((1 << 32) - 1, (1 << 31) - 1)
    assert bins[1] == ((1 << 32) - 1, -(1 << 31))
    assert bins[2] == (12, 7)
    assert bins[3] == (0, (1 << 31) - 1)
    assert model.output_beat(*bins[1]) == 0x80000000FFFFFFFF


def single_row_tile(elev, sigma, columns):
    tile = model.TileState()
    for row in range(model.ROWS):
        words = []
        for j in range(model.BEATS_PER_ROW):
            even = (elev, sigma) if row == 0 and 2 * j in columns else (0, 0)
            odd = (elev, sigma) if row == 0 and 2 * j + 1 in columns else (0, 0)
            words.append(model.encode_map_beat(*even, *odd))
        tile.row(words)
    return tile


def test_accumulator_wrap():
    # three full-scale posts in lane 0 and one in lane 1, all in bin 0
    tile = single_row_tile(0, 65535, {0, 2, 4, 1})
    frame = model.Frame(0, 0, 12800, 0, 0, -2048, 1310, 800)
    snapshot = tile.frame_start(model.Config(0, 0, 0))
    post = model.lane_post(frame, 0, 0, 0, 65535)
    assert post.bin == 0 and post.p == 65535 * 32768

    power, doppler = model.lane_accumulators(snapshot, frame, lanes=2)
    assert power[0][0] == (3 * post.p) % (1 << 32)
    assert doppler[0][0] == (3 * post.pd) % (1 << 32)
    assert power[1][0] == post.p

    bins = model.frame_output(snapshot, frame, lanes=2)
    assert bins[0][0] == (3 * post.p) % (1 << 32) + post.p
    assert bins[0][1] == model.to_signed(3 * post.pd, 32) + post.pd


def test_overflow_number_formats():
    assert not model.power_overflows(0x7FFFFFFF, 0x7FFF8000)
    assert not model.power_overflows(0xFFFF0000, 0xFFFF)
    assert model.power_overflows(0xFFFF0000, 0x10000)
    assert not model.doppler_overflows(-5 & model.ACC_MASK, -7)
    assert not model.doppler_overflows(0x80000000, 0x7FFFFFFF)
    assert model.doppler_overflows(0x7FFFFFFF, 1)
    assert model.doppler_overflows(0x80000000, -1)


def test_overflow_by_lane():
    descending = model.Frame(0, 0, 12800, 0, 0, -2048, 1310, 800)
    climbing = descending._replace(vz=2047)

    # three full-scale posts overflow both sums of lane 0 alone
    snapshot = single_row_tile(0, 65535, {0, 2, 4, 1}).frame_start(model.Config(0, 0, 0))
    _, _, overflow = model.accumulate(snapshot, descending, lanes=2)
    assert overflow == [(True, True), (False, False)]

    # two take P past 2^31 and Pd past -2^31 in the unsigned sense, and both fit
    snapshot = single_row_tile(0, 65535, {0, 2}).frame_start(model.Config(0, 0, 0))
    power, doppler, overflow = model.accumulate(snapshot, climbing, lanes=2)
    assert power[0][0] >= 1 << 31 and model.to_signed(doppler[0][0], 32) < 0
    assert overflow == [(False, False), (False, False)]


def test_overflow_of_cases():
    scenario = gen_cases.wrap_scenario()
    for frame in scenario.frames:
        _, _, overflow = model.accumulate(scenario.snapshot(), frame)
        assert any(any(lane) for lane in overflow)
    scenario = gen_cases.static_scenario()
    for frame in scenario.frames:
        _, _, overflow = model.accumulate(scenario.snapshot(), frame)
        assert overflow == [(False, False), (False, False)]


def test_sticky_flag():
    flag = model.StickyFlag()
    assert not flag.edge()
    assert flag.edge(event=True)
    assert flag.edge()
    assert not flag.edge(clear=True)
    assert flag.edge(event=True, clear=True)
    flag.core_reset()
    assert not flag.value


def test_lane_count():
    scenario = gen_cases.static_scenario()
    snapshot = scenario.snapshot()
    frame = scenario.frames[0]
    reference = model.frame_output(snapshot, frame, lanes=1)
    assert model.frame_output(snapshot, frame, lanes=2) == reference
    assert model.frame_output(snapshot, frame, lanes=3) == reference
    power, _ = model.lane_accumulators(snapshot, frame, lanes=3)
    assert all(any(lane) for lane in power)
    with pytest.raises(ValueError):
        model.frame_output(snapshot, frame, lanes=4)


# MAP RULES

def row_words(row_number):
    return [model.encode_map_beat(row_number, 100 + j, -row_number, 200 + j)
            for j in range(model.BEATS_PER_ROW)]


def full_tile(rows=model.ROWS):
    tile = model.TileState()
    for n in range(rows):
        tile.row(row_words(n))
    return tile


def test_commit_and_open():
    tile = full_tile()
    assert tile.row_count == 64 and all(tile.valid) and tile.fill_slot == 0

    # commit and a frame start on one edge take the state before the commit
    before = tile.frame_start(model.Config(0, 0, 1))
    tile.beat(row_words(64)[0], False)
    assert not tile.valid[0] and tile.row_open
    opened = tile.frame_start(model.Config(0, 0, 1))
    assert before.valid[0] and not opened.valid[0]

    for data in row_words(64)[1:-1]:
        tile.beat(data, False)
    mid = tile.frame_start(model.Config(0, 0, 1))
    tile.beat(row_words(64)[-1], True)
    assert mid.row_count == 64 and not mid.valid[0]
    assert tile.row_count == 65 and tile.valid[0] and not tile.row_open
    assert not tile.row_error


def test_open_on_frame_start_edge():
    tile = full_tile()
    snapshot = tile.frame_start(model.Config(0, 0, 1), row_opening=True)
    assert not snapshot.valid[0]
    assert sum(snapshot.valid) == 63


def test_frame_leaves_out_open_row():
    tile = full_tile()
    config = model.Config(0, -4000, 128)
    frame = model.Frame(2000, -2000, 2000, 100, 0, -100, gen_cases.inverse_altitude(2000), 0)
    whole = model.frame_output(tile.frame_start(config), frame)
    tile.beat(row_words(64)[0], False)
    partial = model.frame_output(tile.frame_start(config), frame)

    # the same tile without row 0
    reduced = full_tile()
    reduced.valid[0] = False
    assert partial == model.frame_output(reduced.frame_start(config), frame)
    assert partial != whole


def test_row_positions():
    tile = full_tile(70)
    config = model.Config(-(1 << 19) + 10, 1000, 300)
    snapshot = tile.frame_start(config)
    posts = list(model.frame_posts(snapshot))
    assert snapshot.fill_slot == 6
    assert posts[0].y == 1000 + 6 * 300
    assert posts[-1].y == 1000 + 69 * 300
    assert posts[0].elev == 6 and posts[1].elev == -6
    assert posts[0].sigma == 100 and posts[1].sigma == 200
    assert posts[63].x == -(1 << 19) + 10 + 63 * 300
    assert all(post.valid for post in posts)

    # coordinates wrap as signed 20-bit values
    wrapped = tile.frame_start(model.Config((1 << 19) - 100, 0, 300))
    assert list(model.frame_posts(wrapped))[1].x == -(1 << 19) + 200


def test_early_tlast():
    tile = full_tile(3)
    for index, data in enumerate(row_words(3)[:20]):
        tile.beat(data, index == 19)
    assert tile.row_error and tile.row_open
    assert tile.row_count == 3 and not tile.valid[3]

    tile.row(row_words(9))
    assert tile.row_count == 4 and tile.valid[3]
    assert tile.words[3] == row_words(9)


def test_missing_tlast():
    tile = full_tile(3)
    for data in row_words(3):
        tile.beat(data, False)
    assert tile.row_error and not tile.valid[3]

    # dropped up to and including the next tlast
    for index in range(5):
        assert tile.beat(0xDEAD, index == 4) is None
    assert tile.row_count == 3

    tile.row(row_words(9))
    assert tile.row_count == 4 and tile.valid[3]
    assert tile.words[3] == row_words(9)


def test_reset_during_row():
    tile = full_tile(5)
    for data in row_words(5)[:20]:
        tile.beat(data, False)
    tile.row_error = True
    tile.reset()
    assert tile.row_count == 0 and not any(tile.valid) and not tile.row_error

    # the rest of the interrupted row reads as a short row
    for index, data in enumerate(row_words(5)[20:]):
        tile.beat(data, index == 11)
    assert tile.row_error and tile.row_count == 0 and not tile.valid[0]

    tile.row(row_words(0))
    assert tile.row_count == 1 and tile.valid[0] and tile.fill_slot == 1


# SCROLL TIMING

@pytest.mark.parametrize("start", [0, 1000])
def test_scroll_back_to_back(start):
    sim = model.ScrollSim(start_cycle=start)
    frames = sim.run(8)
    counts = [later.row_count - earlier.row_count for earlier, later in zip(frames, frames[1:])]
    print(f"rows committed per frame {counts}")
    assert frames[-1].row_count > 3 * model.ROWS
    assert counts[1:] == [62] * 6
    assert all(frame.valid_rows == 63 for frame in frames[2:])
    assert all(frame.open_slot is not None for frame in frames[2:])
    assert sim.reads_checked == sum(frame.valid_rows for frame in frames) * model.BEATS_PER_ROW


def test_scroll_every_phase():
    for start in range(0, model.FRAME_CYCLES, 61):
        sim = model.ScrollSim(start_cycle=start)
        frames = sim.run(5)
        assert frames[-1].row_count >= 3 * 61, start
        assert sim.reads_checked > 0


def test_scroll_check_trips():
    sim = model.ScrollSim()
    sim.run(2)
    sim.banks[0] = [None] * len(sim.banks[0])
    with pytest.raises(AssertionError):
        sim.run(4)


# GENERATED CASES

def test_scenario_overflow():
    assert gen_cases.overflow_flags(gen_cases.wrap_scenario()) == gen_cases.OVERFLOW_FLAGS
    assert gen_cases.overflow_flags(gen_cases.static_scenario()) == set()


def test_window_scenario_edges():
    scenario = gen_cases.window_scenario()
    snapshot = scenario.snapshot()
    frame = scenario.frames[0]
    assert frame.r0 >= 10000
    ranges = [model.lane_post(frame, post.x, post.y, post.elev, post.sigma).r
              for post in model.frame_posts(snapshot)]
    for b in (-1, 0, 511, 512):
        first = 16 * (frame.r0 + b)
        assert first in ranges and first + 15 in ranges, b



def test_cases_up_to_date(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), str(tmp_path)],
                   check=True)
    committed = ROOT / "tests" / "cases"
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == sorted(path.name for path in committed.glob("*.hex"))
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, committed, names, shallow=False)
    assert not mismatch and not errors


def test_case_formats():
    cases = ROOT / "tests" / "cases"
    for path in cases.glob("*.hex"):
        lines = path.read_text().splitlines()
        assert lines[0].startswith("// Generated by model/gen_cases.py")
        digits = {"cfg": 8, "map": 16, "beats": 32, "expect": 16, "vectors": 80}
        width = digits[path.stem.split("_")[-1]]
        assert all(len(line) == width for line in lines[1:]), path.name
    for name in ("static", "window", "wrap"):
        map_lines = (cases / f"{name}_map.hex").read_text().splitlines()[1:]
        beat_lines = (cases / f"{name}_beats.hex").read_text().splitlines()[1:]
        expect_lines = (cases / f"{name}_expect.hex").read_text().splitlines()[1:]
        assert len(map_lines) == model.ROWS * model.BEATS_PER_ROW
        assert len(expect_lines) == model.BINS * len(beat_lines)
    assert 1900 <= len((cases / "lane_vectors.hex").read_text().splitlines()) - 1 <= 2200
