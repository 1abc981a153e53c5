#!/usr/bin/env python3
# Tone unit test vectors

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.soria import POINTS, bit_reverse, tone_beats  # noqa: E402

MAX32 = 2**31 - 1
MIN32 = -2**31
EXTREMES = [MIN32, MIN32 + 1, -2, -1, 0, 1, 2, MAX32 - 1, MAX32]
GAIN_EXTREMES = [-32768, -32767, -16384, -1, 0, 1, 16384, 32767]

# Ready patterns of the bench
ALWAYS = 0
HALF = 1
BURSTS = 2
TOGGLE = 3


def uniform(rng):
    return [rng.randrange(MIN32, MAX32 + 1) for _ in range(POINTS)]


def extreme(rng):
    return [rng.choice(EXTREMES) for _ in range(POINTS)]


def coarse(rng):
    # Multiples of 2^12 give gain products that end exactly at the rounding half
    return [rng.randrange(-2**19, 2**19) * 2**12 + rng.choice([0, 0, 0, 1, -1])
            for _ in range(POINTS)]


def table(rng, gains, bins=None):
    # Bits 31:10 of the low word are stored and must be ignored
    entries = []
    for tone in range(256):
        if bins is not None and tone < len(bins):
            k = bins[tone]
        else:
            k = rng.choice([0, 256, 512, 768, rng.randrange(POINTS), rng.randrange(POINTS)])
        low = rng.getrandbits(22) << 10 | k
        high = (gains(rng) & 0xFFFF) | (gains(rng) & 0xFFFF) << 16
        entries.append((low, high))
    return entries


def cases(rng):
    listed = []

    def add(re, im, entries, tones, ready, abort=False):
        listed.append(dict(re=re, im=im, table=entries, tones=tones, ready=ready, abort=abort,
                           record=rng.getrandbits(32)))

    def any_gain(generator):
        return generator.randrange(-32768, 32768)

    def extreme_gain(generator):
        return generator.choice(GAIN_EXTREMES)

    re, im = uniform(rng), uniform(rng)
    entries = table(rng, any_gain)
    add(re, im, entries, 256, ALWAYS)
    add(re, im, entries, 256, HALF)

    # Full-scale mismatch at bin 0 with unity gain, then extreme values
    re, im = extreme(rng), extreme(rng)
    re[0], im[0] = MIN32, 2147418112
    re[bit_reverse(1)], im[bit_reverse(1)] = MAX32, MAX32
    re[bit_reverse(1023)], im[bit_reverse(1023)] = MIN32, MIN32
    entries = table(rng, extreme_gain, bins=[0, 1, 1023, 512, 256, 768])
    entries[0] = (0, 0x4000)
    add(re, im, entries, 256, BURSTS)
    add(re, im, entries, 1, ALWAYS)
    add(re, im, entries, 37, TOGGLE)

    re, im = uniform(rng), uniform(rng)
    entries = table(rng, any_gain)
    add(re, im, entries, 200, BURSTS, abort=True)
    add(re, im, entries, 200, BURSTS)
    add(re, im, entries, 2, HALF)
    add(extreme(rng), extreme(rng), table(rng, extreme_gain), 256, HALF)

    def small_gain(generator):
        return generator.choice([1, -1, 2, 3, -3, 5, 0x2000, -0x4000])

    add(coarse(rng), coarse(rng), table(rng, small_gain), 256, HALF)
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    arguments.directory.mkdir(parents=True, exist_ok=True)

    listed = cases(rng)
    setup = [f"{len(listed):016x}"]
    spectrum = []
    entries = []
    expected = []
    for case in listed:
        beats = tone_beats(case["re"], case["im"], case["table"], case["tones"], case["record"])
        word = (case["abort"] << 44 | case["ready"] << 40 | (case["tones"] - 1) << 32
                | case["record"])
        setup.append(f"{word:016x}")
        spectrum += [f"{im & 0xFFFFFFFF:08x}{re & 0xFFFFFFFF:08x}"
                     for re, im in zip(case["re"], case["im"])]
        entries += [f"{high:08x}{low:08x}" for low, high in case["table"]]
        expected += [f"{beat:016x}" for beat in beats] + ["0" * 16] * (1024 - len(beats))

    for name, lines in [("setup", setup), ("spectrum", spectrum), ("table", entries),
                        ("expected", expected)]:
        (arguments.directory / f"tone_{name}.hex").write_text("\n".join(lines) + "\n")

    saturated = sum(1 for line in expected for half in (line[:8], line[8:])
                    if half in ("7fffffff", "80000000"))
    print(f"wrote {len(listed)} readouts, {saturated} saturated parts")


if __name__ == "__main__":
    main()
