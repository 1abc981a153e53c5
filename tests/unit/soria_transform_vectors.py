#!/usr/bin/env python3
# Vectors for the transform unit testbench

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.soria import POINTS, transform, twiddle_table  # noqa: E402

MAX32 = 2**31 - 1
MIN32 = -(2**31)
MASK32 = 0xFFFFFFFF
TABLE_EXTREMES = [0x8000_8000, 0x7FFF_7FFF, 0x8000_7FFF, 0x7FFF_8000, 0x0000_8000, 0x8000_0000]


# Memory image: macro d (ref even, ref odd, test even, test odd) at lines 256 d to 256 d + 255

def memory_image(re, im):
    image = [0] * 1024
    for n in range(POINTS):
        bank = (n >> 1) & 1
        address = n >> 2
        shift = 32 * (n & 1)
        image[256 * bank + address] |= (re[n] & MASK32) << shift
        image[256 * (2 + bank) + address] |= (im[n] & MASK32) << shift
    return image


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def full_range(rng):
    return [rng.randint(MIN32, MAX32) for _ in range(POINTS)]


def full_scale(rng):
    return [rng.choice((MIN32, MAX32)) for _ in range(POINTS)]


def random_table(rng):
    table = [rng.getrandbits(32) for _ in range(256)]
    for index in rng.sample(range(1, 256), 24):
        table[index] = rng.choice(TABLE_EXTREMES)
    return table


# Each case: name, real parts, imaginary parts, table, bus request percentage, reset during a
# first run

def cases(rng):
    standard = twiddle_table()
    small = [rng.randint(-(2**20), 2**20) for _ in range(2 * POINTS)]
    return [
        ("random", full_range(rng), full_range(rng), standard, 0, 0),
        ("random, bus requests", full_range(rng), full_range(rng), standard, 20, 0),
        ("full scale, bus requests", full_scale(rng), full_scale(rng), standard, 5, 0),
        ("opposed halves", [MAX32] * 512 + [MIN32] * 512, [MIN32] * 512 + [MAX32] * 512,
         standard, 0, 0),
        ("table as given, bus requests", full_range(rng), full_range(rng), random_table(rng), 50, 0),
        ("full scale, extreme table", full_scale(rng), full_scale(rng),
         [rng.choice(TABLE_EXTREMES) for _ in range(256)], 2, 0),
        ("small values after a reset", small[:POINTS], small[POINTS:], standard, 10, 1),
    ]


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else "build/xform/vectors"
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    os.makedirs(directory, exist_ok=True)
    rng = random.Random(seed)
    settings = []
    for index, (name, re, im, table, bus, reset) in enumerate(cases(rng)):
        print(f"case {index}: {name}")
        out_re, out_im = transform(re, im, table)
        write_lines(os.path.join(directory, f"case{index}_table.hex"), table, 8)
        write_lines(os.path.join(directory, f"case{index}_input.hex"), memory_image(re, im), 16)
        write_lines(os.path.join(directory, f"case{index}_expect.hex"),
                    memory_image(out_re, out_im), 16)
        settings.append(reset << 8 | bus)
    write_lines(os.path.join(directory, "settings.hex"), settings, 4)
    print(f"{len(settings)} cases written to {directory}")


if __name__ == "__main__":
    main()
