"""Bit-exact reference model of the Gauze-MCE compounding engine."""

import math
from collections import namedtuple

import numpy as np

KERNEL_LENGTH = 16
POSITIONS = 512
EMISSIONS = 16
LANES = 4
TILE_BEATS = POSITIONS * EMISSIONS

ZERO_LOW = -256
ZERO_HIGH = 255


# constant tables

def _derive_atan():
    return [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(16)]


def _derive_breakpoints():
    return round(0.634 * 32768 / math.pi), round(1.115 * 32768 / math.pi)


def _derive_spline(ku, lu):
    # clamped cubic through sin at 0, ku, lu and a quarter turn, each piece
    # in its own variable t/8192, which is pi/4 rad per unit
    knot_k = ku * math.pi / 32768
    knot_l = lu * math.pi / 32768
    lengths = [ku / 8192, (lu - ku) / 8192, (16384 - lu) / 8192]
    step = math.pi / 4

    def term(piece, tau, order):
        row = np.zeros(12)
        for column, power in enumerate((3, 2, 1, 0)):
            if power >= order:
                factor = math.prod(range(power - order + 1, power + 1))
                row[4 * piece + column] = factor * tau ** (power - order)
        return row

    equations = [
        (term(0, 0, 0), 0.0),
        (term(0, lengths[0], 0), math.sin(knot_k)),
        (term(1, 0, 0), math.sin(knot_k)),
        (term(1, lengths[1], 0), math.sin(knot_l)),
        (term(2, 0, 0), math.sin(knot_l)),
        (term(2, lengths[2], 0), 1.0),
        (term(0, 0, 1), step),
        (term(2, lengths[2], 1), 0.0),
    ]
    for order in (1, 2):
        equations.append((term(0, lengths[0], order) - term(1, 0, order), 0.0))
        equations.append((term(1, lengths[1], order) - term(2, 0, order), 0.0))
    matrix = np.array([row for row, _ in equations])
    values = np.array([value for _, value in equations])
    solution = np.linalg.solve(matrix, values)
    scaled = [int(round(x * 2 ** 18)) for x in solution]
    return [tuple(scaled[4 * piece:4 * piece + 4]) for piece in range(3)]


# floating point is used only here, and the derived tables must equal the
# listed ones, which the RTL holds as constants
ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
KU = 6613
LU = 11630
SPLINE = [
    (-19945, -647, 205887, 0),
    (-13584, -48948, 165852, 155290),
    (-4788, -73905, 90614, 235383),
]

assert _derive_atan() == ATAN
assert _derive_breakpoints() == (KU, LU)
assert _derive_spline(KU, LU) == SPLINE


# integer helpers

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return min(max(value, low), high)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# cosine and sine

def _quadrant(a):
    q = (a >> 14) & 3
    r = a & 0x3FFF
    u = r if q in (0, 2) else 16384 - r
    return u, q >= 2


def _sine(a):
    u, negative = _quadrant(a)
    if u < KU:
        coefficients, t = SPLINE[0], u
    elif u < LU:
        coefficients, t = SPLINE[1], u - KU
    else:
        coefficients, t = SPLINE[2], u - LU
    a3, b2, c1, d0 = coefficients
    p = ((a3 * t) >> 13) + b2
    p = ((p * t) >> 13) + c1
    p = ((p * t) >> 13) + d0
    m = saturate((p + 64) >> 7, 0, 2048)
    return saturate(-m if negative else m, -2048, 2047)


def sincos(theta):
    """Return (cos, sin) of a 16-bit binary angle, 12-bit signed."""
    assert 0 <= theta < 65536
    return _sine((theta + 16384) & 0xFFFF), _sine(theta)


# angle of the correlation

def angle(r_re, r_im):
    """Return the 16-bit binary angle of R by scaling and 16 CORDIC steps."""
    assert fits(r_re, 38) and fits(r_im, 38)
    for shift in range(23):
        x0 = r_re >> shift
        y0 = r_im >> shift
        if fits(x0, 16) and fits(y0, 16):
            break
    else:
        raise AssertionError("no scaling shift fits")

    if x0 < 0:
        x, y, z = -x0, -y0, 32768
    else:
        x, y, z = x0, y0, 0
    big_x = x * 16
    big_y = y * 16

    for i in range(16):
        if big_y >= 0:
            big_x, big_y, z = big_x + (big_y >> i), big_y - (big_x >> i), z + ATAN[i]
        else:
            big_x, big_y, z = big_x - (big_y >> i), big_y + (big_x >> i), z - ATAN[i]
        assert fits(big_x, 22) and fits(big_y, 22)
    return z & 0xFFFF


def is_zero(r_re, r_im):
    return ZERO_LOW <= r_re <= ZERO_HIGH and ZERO_LOW <= r_im <= ZERO_HIGH


# correlation, rotation and accumulation

def correlate(x, ref):
    """Sum of x * conj(ref) over a kernel, exact."""
    r_re = 0
    r_im = 0
    for (xi, xq), (ri, rq) in zip(x, ref, strict=True):
        r_re += xi * ri + xq * rq
        r_im += xq * ri - xi * rq
    assert fits(r_re, 38) and fits(r_im, 38)
    return r_re, r_im


def rotate(v, c, s, bypass):
    """Turn v by minus the angle of (c, s), 11 fraction bits."""
    vi, vq = v
    if bypass:
        return vi * 2048, vq * 2048
    return vi * c + vq * s, vq * c - vi * s


def new_reference(w):
    return tuple(saturate((part + 1024) >> 11, -32768, 32767) for part in w)


def increment(w):
    return tuple((part + 4) >> 3 for part in w)


def accumulate(acc, d):
    return tuple(wrap(a + b, 32) for a, b in zip(acc, d))


def output(acc, d):
    return tuple(wrap((a + b + 128) >> 8, 24) for a, b in zip(acc, d))


# packing

def unpack_voxel(word):
    return wrap(word & 0xFFFF, 16), wrap((word >> 16) & 0xFFFF, 16)


def pack_voxel(voxel):
    i, q = voxel
    assert fits(i, 16) and fits(q, 16), voxel
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_beat(data):
    return [unpack_voxel((data >> (32 * lane)) & 0xFFFFFFFF) for lane in range(LANES)]


def pack_beat(voxels):
    data = 0
    for lane, voxel in enumerate(voxels):
        data |= pack_voxel(voxel) << (32 * lane)
    return data


def pack_output(voxels):
    data = 0
    for lane, (i, q) in enumerate(voxels):
        data |= (((q & 0xFFFFFF) << 24) | (i & 0xFFFFFF)) << (48 * lane)
    return data


def unpack_output(data):
    voxels = []
    for lane in range(LANES):
        word = (data >> (48 * lane)) & ((1 << 48) - 1)
        voxels.append((wrap(word & 0xFFFFFF, 24), wrap(word >> 24, 24)))
    return voxels


# slice

KernelRecord = namedtuple(
    "KernelRecord", "base first last r_re r_im zero bypass theta c s")


class Slice:
    """One slice: reference and accumulator memories, kernel assembly, flush."""

    def __init__(self, kernel_length=KERNEL_LENGTH, seed=None):
        assert kernel_length in (8, 16)
        self.kernel_length = kernel_length
        if seed is None:
            self.reference = [(0, 0)] * POSITIONS
            self.acc_i = [0] * POSITIONS
            self.acc_q = [0] * POSITIONS
        else:
            rng = np.random.default_rng(seed)
            self.reference = [tuple(int(v) for v in pair)
                              for pair in rng.integers(-32768, 32768, (POSITIONS, 2))]
            self.acc_i = [int(v) for v in rng.integers(-2 ** 31, 2 ** 31, POSITIONS)]
            self.acc_q = [int(v) for v in rng.integers(-2 ** 31, 2 ** 31, POSITIONS)]
        self.kernel = []
        self.outputs = []
        self.records = []

    def idle(self):
        return not self.kernel

    def flush(self):
        self.kernel = []

    def clear_memories(self):
        self.reference = [(0, 0)] * POSITIONS
        self.acc_i = [0] * POSITIONS
        self.acc_q = [0] * POSITIONS

    def feed(self, addr, first, last, voxel):
        """Take one voxel. Returns the output voxels that it completes."""
        assert 0 <= addr < POSITIONS
        if self.kernel:
            previous = self.kernel[-1]
            assert addr == previous[0] + 1, "kernel voxels out of order"
            assert (first, last) == previous[1:3], "flags change inside a kernel"
        else:
            assert addr % self.kernel_length == 0, "kernel starts off its boundary"
        self.kernel.append((addr, bool(first), bool(last), tuple(voxel)))
        if len(self.kernel) < self.kernel_length:
            return []
        kernel = self.kernel
        self.kernel = []
        return self._process(kernel)

    def _process(self, kernel):
        base, first, last, _ = kernel[0]
        voxels = [entry[3] for entry in kernel]
        addresses = range(base, base + self.kernel_length)

        if first:
            r_re = r_im = 0
            zero = False
            bypass = True
        else:
            r_re, r_im = correlate(voxels, [self.reference[a] for a in addresses])
            zero = is_zero(r_re, r_im)
            bypass = zero
        theta = 0 if bypass else angle(r_re, r_im)
        c, s = (2047, 0) if bypass else sincos(theta)
        self.records.append(KernelRecord(base, first, last, r_re, r_im, zero, bypass, theta, c, s))

        produced = []
        for a, v in zip(addresses, voxels):
            w = rotate(v, c, s, bypass)
            d = increment(w)
            if last:
                acc = (0, 0) if first else (self.acc_i[a], self.acc_q[a])
                produced.append((a == 0, output(acc, d)))
                continue
            self.reference[a] = new_reference(w)
            acc = d if first else accumulate((self.acc_i[a], self.acc_q[a]), d)
            self.acc_i[a], self.acc_q[a] = acc
        self.outputs.extend(produced)
        return produced


# whole engine at its ports

class Engine:
    """mce_top in beat order: sequencer, four slices and collector."""

    EVENTS = ("disable", "enable", "core_reset", "mbist")

    def __init__(self, kernel_length=KERNEL_LENGTH, enabled=True, seed=None):
        self.slices = [Slice(kernel_length, None if seed is None else seed + lane)
                       for lane in range(LANES)]
        self.enabled = enabled
        self.in_tile = False
        self.position = 0
        self.previous_first = False
        self.tiles_completed = 0
        self.tiles_started = 0
        self.framing_errors = 0
        self.mbist_refused = 0
        self.outputs = []

    def run(self, items):
        """Take beats (first, last, data128) and event names in order."""
        produced = []
        for item in items:
            if isinstance(item, str):
                self.event(item)
            else:
                produced.extend(self.beat(*item))
        return produced

    def event(self, name):
        assert name in self.EVENTS, name
        if name == "disable":
            self._end_tile()
            self.enabled = False
        elif name == "enable":
            if not self.enabled:
                self.previous_first = False
            self.enabled = True
        elif name == "core_reset":
            self._end_tile()
            self.previous_first = False
            self.tiles_completed = 0
        elif self.enabled:
            self.mbist_refused += 1
        else:
            self._end_tile()
            self.previous_first = False
            for unit in self.slices:
                unit.clear_memories()

    def beat(self, first, last, data):
        first = bool(first)
        last = bool(last)
        if not self.enabled:
            return []
        start = first and not last and not self.previous_first
        self.previous_first = first

        if self.in_tile:
            emission, addr = divmod(self.position, POSITIONS)
            if (first, last) == (emission == 0, emission == EMISSIONS - 1):
                return self._deliver(addr, first, last, data)
            self.framing_errors += 1
            self._end_tile()

        if not start:
            return []
        self.in_tile = True
        self.position = 0
        self.tiles_started += 1
        return self._deliver(0, True, False, data)

    def _deliver(self, addr, first, last, data):
        lanes = [unit.feed(addr, first, last, voxel)
                 for unit, voxel in zip(self.slices, unpack_beat(data))]
        self.position += 1
        if self.position == TILE_BEATS:
            self.in_tile = False
            self.tiles_completed = (self.tiles_completed + 1) & 0xFFFFFFFF

        counts = {len(lane) for lane in lanes}
        assert len(counts) == 1, "slices out of step"
        produced = []
        for column in zip(*lanes):
            flags = {entry[0] for entry in column}
            assert len(flags) == 1
            produced.append((flags.pop(), pack_output([entry[1] for entry in column])))
        self.outputs.extend(produced)
        return produced

    def _end_tile(self):
        for unit in self.slices:
            unit.flush()
        self.in_tile = False

    def idle(self):
        return all(unit.idle() for unit in self.slices)
