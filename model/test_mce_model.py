import math
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

import mce_model as m

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
CASE_NAMES = ("workload", "gaps", "framing", "extreme", "clean")


def binary_angle_error(theta, re, im):
    exact = math.atan2(im, re) * 65536 / (2 * math.pi)
    return (theta - exact + 32768) % 65536 - 32768


def random_tile(rng, amplitude=20000):
    """16 emissions of 512 beats, each beat a list of four voxels."""
    base = rng.normal(size=(512, 4)) + 1j * rng.normal(size=(512, 4))
    tile = []
    for emission in range(16):
        turn = np.exp(1j * (0.4 * emission + rng.normal(scale=0.3, size=(512, 4))))
        values = base * turn * amplitude / 3
        parts = np.clip(np.rint(np.stack([values.real, values.imag], axis=-1)), -32768, 32767)
        tile.append([[(int(i), int(q)) for i, q in row] for row in parts.astype(int)])
    return tile


def tile_beats(tile):
    return [(emission == 0, emission == 15, m.pack_beat(voxels))
            for emission, rows in enumerate(tile) for voxels in rows]


def compound(tile, kernel_length=m.KERNEL_LENGTH):
    """Direct per-kernel computation of one tile, lane by lane."""
    result = [[None] * 4 for _ in range(512)]
    for lane in range(4):
        for base in range(0, 512, kernel_length):
            span = range(base, base + kernel_length)
            reference = acc = None
            for emission in range(16):
                x = [tile[emission][p][lane] for p in span]
                bypass = emission == 0 or m.is_zero(*m.correlate(x, reference))
                c, s = (0, 0) if bypass else m.sincos(m.angle(*m.correlate(x, reference)))
                w = [m.rotate(v, c, s, bypass) for v in x]
                d = [m.increment(value) for value in w]
                if emission == 15:
                    for p, a, b in zip(span, acc, d):
                        result[p][lane] = m.output(a, b)
                    continue
                reference = [m.new_reference(value) for value in w]
                acc = d if emission == 0 else [m.accumulate(a, b) for a, b in zip(acc, d)]
    return [(p == 0, m.pack_output(result[p])) for p in range(512)]


# constants

def test_constants_derived():
    assert m._derive_atan() == m.ATAN
    assert m._derive_breakpoints() == (m.KU, m.LU) == (6613, 11630)
    assert m._derive_spline(m.KU, m.LU) == m.SPLINE
    assert m.SPLINE[1] == (-13584, -48948, 165852, 155290)


# cosine and sine

@pytest.mark.parametrize("degrees, theta, expected", [
    (0, 0, (2047, 0)),
    (90, 16384, (0, 2047)),
    (-90, 49152, (0, -2048)),
    (135, 24576, (-1448, 1448)),
    (-135, 40960, (-1448, -1448)),
    (180, 32768, (-2048, 0)),
])
def test_sincos_cardinal(degrees, theta, expected):
    assert round(degrees * 65536 / 360) % 65536 == theta
    assert m.sincos(theta) == expected


def test_sincos_whole_circle():
    worst = 0.0
    for theta in range(65536):
        c, s = m.sincos(theta)
        x = 2 * math.pi * theta / 65536
        exact_c = min(math.cos(x) * 2048, 2047)
        exact_s = min(math.sin(x) * 2048, 2047)
        worst = max(worst, abs(c - exact_c), abs(s - exact_s))
    print(f"sincos worst error {worst:.4f} LSB")
    assert worst <= 0.76


# angle

def test_angle_random_vectors():
    rng = np.random.default_rng(11)
    worst = 0.0
    for magnitude, phase in zip(2.0 ** rng.uniform(12, 35, 50000),
                                rng.uniform(0, 2 * math.pi, 50000)):
        re = int(magnitude * math.cos(phase))
        im = int(magnitude * math.sin(phase))
        worst = max(worst, abs(binary_angle_error(m.angle(re, im), re, im)))
    print(f"angle worst error above 2^12: {worst:.3f} LSB")
    assert worst <= 4.0


def test_angle_near_threshold():
    worst = 0.0
    for re in range(-320, 321):
        for im in range(-320, 321):
            if not m.is_zero(re, im):
                worst = max(worst, abs(binary_angle_error(m.angle(re, im), re, im)))
    print(f"angle worst error within 320 of the origin: {worst:.3f} LSB")
    assert worst <= 12.0


@pytest.mark.parametrize("re, im, theta", [
    (2 ** 35, 0, 0),
    (-2 ** 35, 0, 32768),
    (-32768, 0, 32768),
    (0, 2 ** 35 - 1, 16384),
    (0, -2 ** 35, 49152),
])
def test_angle_axes(re, im, theta):
    assert abs(binary_angle_error(m.angle(re, im), re, im)) <= 2
    assert abs((m.angle(re, im) - theta + 32768) % 65536 - 32768) <= 2


# zero threshold

@pytest.mark.parametrize("re, im, zero", [
    (0, 0, True),
    (255, 255, True),
    (-256, -256, True),
    (255, -256, True),
    (256, 0, False),
    (-257, 0, False),
    (0, 256, False),
    (0, -257, False),
])
def test_zero_threshold(re, im, zero):
    assert m.is_zero(re, im) == zero


@pytest.mark.parametrize("value, bypass", [(255, True), (256, False), (-256, True), (-257, False)])
def test_zero_threshold_in_slice(value, bypass):
    unit = m.Slice()
    kernel = [(0, 0)] * 16
    unit_kernel = [(1, 0)] + kernel[1:]
    test_kernel = [(value, 0)] + kernel[1:]
    for addr, voxel in enumerate(unit_kernel):
        unit.feed(addr, True, False, voxel)
    for addr, voxel in enumerate(test_kernel):
        unit.feed(addr, False, False, voxel)
    record = unit.records[-1]
    assert (record.r_re, record.r_im) == (value, 0)
    assert record.bypass == bypass
    assert unit.reference[0] == ((value, 0) if bypass else (abs(value), 0))


# rotation

FULL_SCALE = [(32767, 32767), (-32768, -32768), (32767, -32768), (-32768, 32767)]


@pytest.mark.parametrize("v", FULL_SCALE)
def test_rotate_full_scale_bypass(v):
    w = m.rotate(v, 1234, -567, True)
    assert w == (v[0] * 2048, v[1] * 2048)
    assert m.new_reference(w) == v
    assert m.increment(w) == (v[0] * 256, v[1] * 256)


def test_rotate_full_scale_exact():
    c, s = m.sincos(32768)
    w = m.rotate((-32768, -32768), c, s, False)
    assert w == (2 ** 26, 2 ** 26)
    assert m.new_reference(w) == (32767, 32767)
    assert m.increment(w) == (2 ** 23, 2 ** 23)

    c, s = m.sincos(16384)
    w = m.rotate((32767, -32768), c, s, False)
    assert w == (-32768 * 2047, -32767 * 2047)
    assert m.new_reference(w) == (-32752, -32751)


@pytest.mark.parametrize("theta", [0, 8192, 16384, 24576, 32768, 40960, 49152, 57344, 1000, 60000])
@pytest.mark.parametrize("v", FULL_SCALE)
def test_rotate_full_scale_turns(v, theta):
    c, s = m.sincos(theta)
    w = m.rotate(v, c, s, False)
    exact = complex(*v) * complex(math.cos(2 * math.pi * theta / 65536),
                                  -math.sin(2 * math.pi * theta / 65536))
    assert abs(complex(*w) / 2048 - exact) <= abs(complex(*v)) * 1.1 / 2048
    reference = m.new_reference(w)
    assert all(-32768 <= part <= 32767 for part in reference)
    for part, value in zip(reference, (exact.real, exact.imag)):
        assert abs(part - min(max(value, -32768), 32767)) <= 26


# alignment of a turned emission

def alignment_bound(voxel):
    # 4 LSB of angle, 1.1 LSB of coefficient and the rounding of both emissions
    return abs(complex(*voxel)) * (2 * math.pi * 4 / 65536 + 1.1 / 2048) + 1.5


@pytest.mark.parametrize("theta", [3000, 16384, 30000, 47000])
def test_turned_kernel_is_aligned(theta):
    rng = np.random.default_rng(theta)
    first = [(int(a), int(b)) for a, b in rng.integers(-14000, 14000, (16, 2))]
    turn = complex(math.cos(2 * math.pi * theta / 65536), math.sin(2 * math.pi * theta / 65536))
    second = [(round((complex(*v) * turn).real), round((complex(*v) * turn).imag)) for v in first]

    middle = m.Slice()
    for addr, voxel in enumerate(first):
        middle.feed(addr, True, False, voxel)
    for addr, voxel in enumerate(second):
        middle.feed(addr, False, False, voxel)
    assert abs(binary_angle_error(middle.records[-1].theta, turn.real, turn.imag)) <= 4
    for a, b in zip(first, middle.reference[:16]):
        assert abs(complex(*a) - complex(*b)) <= alignment_bound(a)

    last = m.Slice()
    for addr, voxel in enumerate(first):
        last.feed(addr, True, False, voxel)
    produced = []
    for addr, voxel in enumerate(second):
        produced.extend(last.feed(addr, False, True, voxel))
    assert [flag for flag, _ in produced] == [True] + [False] * 15
    for a, (_, out) in zip(first, produced):
        assert abs(complex(*out) - 2 * complex(*a)) <= alignment_bound(a) + 1


# engine

def test_good_tiles_match_direct_computation():
    rng = np.random.default_rng(1)
    tiles = [random_tile(rng) for _ in range(2)]
    engine = m.Engine()
    produced = engine.run(tile_beats(tiles[0]) + tile_beats(tiles[1]))
    assert produced == compound(tiles[0]) + compound(tiles[1])
    assert (engine.tiles_completed, engine.framing_errors) == (2, 0)


def test_kernel_length_8():
    rng = np.random.default_rng(2)
    tile = random_tile(rng)
    engine = m.Engine(kernel_length=8)
    assert engine.run(tile_beats(tile)) == compound(tile, 8)
    assert engine.run(tile_beats(tile)) != compound(tile, 16)


def test_start_contents_do_not_matter():
    rng = np.random.default_rng(3)
    beats = tile_beats(random_tile(rng)) + tile_beats(random_tile(rng))
    assert m.Engine(seed=77).run(beats) == m.Engine().run(beats)


def test_mbist_clears_memories():
    engine = m.Engine(seed=5)
    engine.run(["disable", "mbist", "enable"])
    assert all(unit.reference == [(0, 0)] * 512 and unit.acc_i == [0] * 512
               for unit in engine.slices)


def flagged(beats, first, last):
    return [(first, last, data) for _, _, data in beats]


def stream_short_first(broken):
    return broken[:300] + broken[512:520]


def stream_overlong_first(broken):
    return broken[:512] + broken[:8] + broken[512:520]


def stream_first_on_middle(broken):
    cut = 7 * 512 + 21
    return broken[:cut] + flagged(broken[cut:cut + 1], True, False) + broken[cut + 1:cut + 20]


def stream_last_on_middle(broken):
    cut = 9 * 512
    return broken[:cut] + flagged(broken[cut:cut + 20], False, True)


def stream_short_last(broken):
    return broken[:15 * 512 + 200]


def stream_first_in_last(broken):
    cut = 15 * 512 + 33
    return broken[:cut] + flagged(broken[cut:cut + 1], True, False) + broken[cut + 1:cut + 20]


def stream_last_missing(broken):
    cut = 15 * 512 + 500
    return broken[:cut] + flagged(broken[cut:cut + 12], False, False)


@pytest.mark.parametrize("make, errors, outputs", [
    (stream_short_first, 1, 0),
    (stream_overlong_first, 1, 0),
    (stream_first_on_middle, 2, 0),
    (stream_last_on_middle, 1, 0),
    (stream_short_last, 1, 192),
    (stream_first_in_last, 2, 32),
    (stream_last_missing, 1, 496),
])
def test_malformed_stream(make, errors, outputs):
    rng = np.random.default_rng(len(make.__name__))
    broken = random_tile(rng)
    good = random_tile(rng)
    engine = m.Engine()
    produced = engine.run(make(tile_beats(broken)) + tile_beats(good))
    assert produced == compound(broken)[:outputs] + compound(good)
    assert engine.framing_errors == errors
    assert engine.tiles_completed == 1


def test_leading_beats_are_discarded():
    rng = np.random.default_rng(4)
    tile = random_tile(rng)
    leading = tile_beats(random_tile(rng))[-700:]
    engine = m.Engine()
    assert engine.run(leading + tile_beats(tile)) == compound(tile)
    assert (engine.tiles_completed, engine.framing_errors, engine.tiles_started) == (1, 0, 1)


@pytest.mark.parametrize("event", ["disable", "core_reset"])
def test_disruption_flushes_partial_kernel(event):
    rng = np.random.default_rng(6)
    broken = random_tile(rng)
    good = random_tile(rng)
    cut = 15 * 512 + 77
    engine = m.Engine()
    produced = engine.run(tile_beats(broken)[:cut] + [event, "enable"] + tile_beats(good))
    assert produced == compound(broken)[:64] + compound(good)
    assert engine.framing_errors == 0
    assert engine.tiles_completed == 1
    assert engine.idle()


def test_enable_arms_tile_start():
    rng = np.random.default_rng(8)
    good = tile_beats(random_tile(rng))
    engine = m.Engine()
    engine.run(good[:100] + ["disable"])
    produced = engine.run(good[100:200] + ["enable"] + good[200:300] + good[600:610] + good)
    assert engine.tiles_started == 3
    assert engine.framing_errors == 1
    assert produced == compound_from_beats(good)


def compound_from_beats(beats):
    tile = [[m.unpack_beat(data) for _, _, data in beats[e * 512:(e + 1) * 512]] for e in range(16)]
    return compound(tile)


# generated cases

def read_hex(path, width):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("//") and "gen_cases.py" in lines[0]
    words = []
    for line in lines:
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        assert len(line) == width // 4, line
        words.append(int(line, 16))
    count = words[0]
    assert count == len(words) - 1
    return words[1:]


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_match_model(name):
    inputs = read_hex(CASES / f"{name}.in.hex", 160)
    expected = read_hex(CASES / f"{name}.out.hex", 200)
    assert inputs and expected
    beats = []
    for word in inputs:
        assert (word >> 130) & ((1 << 14) - 1) == 0
        beats.append(((word >> 128) & 1, (word >> 129) & 1, word & ((1 << 128) - 1)))
    produced = m.Engine().run(beats)
    assert [((word >> 192) & 1 == 1, word & ((1 << 192) - 1)) for word in expected] == produced
    assert all(word >> 193 == 0 for word in expected)


def test_cases_are_current(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True)
    committed = sorted(path.name for path in CASES.iterdir())
    generated = sorted(path.name for path in tmp_path.iterdir())
    assert committed == generated
    for name in generated:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


def scaling_shift(r_re, r_im):
    return next(s for s in range(23) if m.fits(r_re >> s, 16) and m.fits(r_im >> s, 16))


def test_extreme_case_coverage():
    beats = [((word >> 128) & 1, (word >> 129) & 1, word & ((1 << 128) - 1))
             for word in read_hex(CASES / "extreme.in.hex", 160)]
    engine = m.Engine()
    engine.run(beats)
    records = [record for unit in engine.slices for record in unit.records if not record.first]
    decided = {(record.r_re, record.r_im): record.zero for record in records}
    for inside in [(255, 0), (-256, 0), (0, 255), (0, -256), (255, 255), (-256, -256)]:
        assert decided.get(inside) is True, inside
    for outside in [(256, 0), (-257, 0), (0, 256), (0, -257)]:
        assert decided.get(outside) is False, outside
    assert decided.get((0, 0)) is True
    shifts = [scaling_shift(record.r_re, record.r_im) for record in records]
    assert max(shifts) == 21 and min(shifts) == 0
    assert any(record.r_re >> shift == -32768 for record, shift in zip(records, shifts))
    angles = {record.theta for record in records if not record.bypass}
    for quarter_turn in (16384, 32768, 49152):
        assert angles & set(range(quarter_turn - 2, quarter_turn + 3)), quarter_turn
    voxels = {part for _, _, data in beats for voxel in m.unpack_beat(data) for part in voxel}
    assert {32767, -32768} <= voxels
    assert any(all(voxel == (0, 0) for voxel in m.unpack_output(data))
               for _, data in m.Engine().run(beats))
