#!/usr/bin/env python3
"""Vectors for the slice unit benches, from the reference model.

Writes into the folder given by --out:
  sincos.hex   {cos, sin} for every binary angle, 24 bits a line
  cordic.hex   {end, zero, angle, sum_imag, sum_real}, 94 bits a line
  slice.hex    {end, valid, first, last, flush, addr, data} a cycle, 46 bits
  expect.hex   {end, first, data} an output voxel, 50 bits
"""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import mce_model as m  # noqa: E402

SUM_BITS = 38


def hex_line(value, bits):
    return format(value & ((1 << bits) - 1), "0{}x".format((bits + 3) // 4))


def sincos_lines():
    lines = []
    for theta in range(65536):
        c, s = m.sincos(theta)
        lines.append(hex_line(((c & 0xFFF) << 12) | (s & 0xFFF), 24))
    return lines


def cordic_cases(rng, count):
    limit = (1 << (SUM_BITS - 1)) - 1
    cases = [(0, 0), (limit, limit), (-limit - 1, -limit - 1), (limit, -limit - 1),
             (255, 255), (-256, -256), (256, 0), (0, -257), (-1, 255), (255, -256)]
    for shift in range(SUM_BITS - 1):
        edge = 1 << shift
        for value in (edge, edge - 1, -edge, -edge - 1):
            cases.append((value, 0))
            cases.append((0, value))
            cases.append((value, value))
            cases.append((-value, value))
    for degrees in (0, 90, -90, 135, -135, 180, 45, -45):
        angle = np.deg2rad(degrees)
        for magnitude in (1000, 40000, 3e6, 5e10):
            cases.append((int(round(magnitude * np.cos(angle))), int(round(magnitude * np.sin(angle)))))
    while len(cases) < count:
        magnitude = 2.0 ** rng.uniform(0, SUM_BITS - 1.2)
        angle = rng.uniform(-np.pi, np.pi)
        cases.append((int(magnitude * np.cos(angle)), int(magnitude * np.sin(angle))))
    lines = []
    for r_re, r_im in cases:
        r_re = max(min(r_re, limit), -limit - 1)
        r_im = max(min(r_im, limit), -limit - 1)
        theta = m.angle(r_re, r_im)
        zero = int(m.is_zero(r_re, r_im))
        word = (zero << 92) | (theta << 76) | ((r_im & ((1 << 38) - 1)) << 38) | (r_re & ((1 << 38) - 1))
        lines.append(hex_line(word, 94))
    lines.append(hex_line(1 << 93, 94))
    return lines


def voxel_tile(rng, emissions, positions, peak):
    """Voxels (emission, position) -> (i, q): speckle turned a little each emission."""
    line = rng.normal(size=positions) + 1j * rng.normal(size=positions)
    line *= peak / np.max(np.abs(line))
    rate = rng.uniform(-0.6, 0.6)
    tile = []
    for emission in range(emissions):
        phase = emission * rate * (0.5 + np.arange(positions) / positions)
        noise = rng.normal(scale=peak / 50, size=positions) + 1j * rng.normal(scale=peak / 50, size=positions)
        values = line * np.exp(1j * phase) + noise
        parts = np.clip(np.rint(np.stack([values.real, values.imag], axis=-1)), -32768, 32767)
        tile.append([(int(i), int(q)) for i, q in parts.astype(np.int64)])
    return tile


class SliceStimulus:
    """Cycle-by-cycle slice inputs and the model's outputs in order."""

    def __init__(self, kernel_length):
        self.model = m.Slice(kernel_length)
        self.cycles = []
        self.outputs = []

    def idle(self, count):
        for _ in range(count):
            self.cycles.append((0, 0, 0, 0, 0, 0))

    def flush(self):
        self.model.flush()
        self.cycles.append((0, 0, 0, 1, 0, 0))

    def voxel(self, addr, first, last, voxel, flush=False):
        if flush:
            self.model.flush()
        produced = self.model.feed(addr, first, last, voxel)
        self.outputs.extend(produced)
        self.cycles.append((1, int(first), int(last), int(flush), addr, m.pack_voxel(voxel)))

    def tile(self, tile, gap_chance=0.0, rng=None, stop=None):
        emissions = len(tile)
        for emission, voxels in enumerate(tile):
            for addr, voxel in enumerate(voxels):
                if stop == (emission, addr):
                    return
                while rng is not None and rng.uniform() < gap_chance:
                    self.idle(1)
                self.voxel(addr, emission == 0, emission == emissions - 1, voxel)

    def stimulus_lines(self):
        lines = []
        for valid, first, last, flush, addr, data in self.cycles:
            word = (valid << 44) | (first << 43) | (last << 42) | (flush << 41) | (addr << 32) | data
            lines.append(hex_line(word, 46))
        lines.append(hex_line(1 << 45, 46))
        return lines

    def expect_lines(self):
        lines = []
        for first, voxel in self.outputs:
            i, q = voxel
            word = (int(first) << 48) | ((q & 0xFFFFFF) << 24) | (i & 0xFFFFFF)
            lines.append(hex_line(word, 50))
        lines.append(hex_line(1 << 49, 50))
        return lines


def slice_scenario(rng, kernel_length):
    stimulus = SliceStimulus(kernel_length)
    stimulus.idle(4)

    # a whole tile, gap-free, with one dark kernel and one full-scale kernel
    tile = voxel_tile(rng, m.EMISSIONS, m.POSITIONS, 20000)
    for position in range(64, 64 + kernel_length):
        tile[0][position] = (0, 0)
    for emission in range(m.EMISSIONS):
        for position in range(128, 128 + kernel_length):
            tile[emission][position] = (-32768, -32768) if emission % 2 else (32767, -32768)
    stimulus.tile(tile)
    stimulus.idle(60)

    # a tile cut in its third emission by a flush, then a short tile with gaps
    stimulus.tile(voxel_tile(rng, 4, m.POSITIONS, 9000), stop=(2, 203))
    stimulus.flush()
    stimulus.tile(voxel_tile(rng, 3, m.POSITIONS, 30000), gap_chance=0.2, rng=rng)
    stimulus.idle(60)

    # a flush that comes with the first voxel of the next tile
    stimulus.tile(voxel_tile(rng, 2, m.POSITIONS, 5000), stop=(1, 37))
    short = voxel_tile(rng, 2, m.POSITIONS, 12000)
    stimulus.voxel(0, True, False, short[0][0], flush=True)
    for addr in range(1, m.POSITIONS):
        stimulus.voxel(addr, True, False, short[0][addr])
    for addr in range(m.POSITIONS):
        stimulus.voxel(addr, False, True, short[1][addr])
    stimulus.idle(80)
    return stimulus


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--kernel-length", type=int, default=m.KERNEL_LENGTH, choices=(8, 16))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "sincos.hex").write_text("\n".join(sincos_lines()) + "\n")
    (args.out / "cordic.hex").write_text("\n".join(cordic_cases(rng, 4000)) + "\n")
    stimulus = slice_scenario(rng, args.kernel_length)
    (args.out / "slice.hex").write_text("\n".join(stimulus.stimulus_lines()) + "\n")
    (args.out / "expect.hex").write_text("\n".join(stimulus.expect_lines()) + "\n")
    print("{} cycles, {} output voxels, {} kernels".format(
        len(stimulus.cycles), len(stimulus.outputs), len(stimulus.model.records)))


if __name__ == "__main__":
    main()
