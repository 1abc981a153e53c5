#!/usr/bin/env python3
# Correlator unit test vectors

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.soria import POINTS, correlate, correlation_start  # noqa: E402

MAX32 = 2**31 - 1
MIN32 = -2**31


def uniform(rng, bits):
    return [rng.randrange(-2**(bits - 1), 2**(bits - 1)) for _ in range(POINTS)]


def correlated(rng, bits, delay):
    ref = uniform(rng, bits)
    noise = uniform(rng, bits - 3)
    test = [sat_add(ref[(n - delay) % POINTS], noise[n]) for n in range(POINTS)]
    return ref, test


def sat_add(a, b):
    return max(MIN32, min(MAX32, a + b))


def passes(rng):
    # Each entry is one start; abort resets the unit in the middle of the pass
    listed = []

    def add(data, lag, shift, clear=False, preset=False, preset_value=0, reset_before=False,
            abort=False):
        listed.append(dict(data=data, lag=lag, shift=shift, clear=clear, preset=preset,
                           preset_value=preset_value & 0xFFFFFFFF, reset_before=reset_before,
                           abort=abort))

    wide = (uniform(rng, 32), uniform(rng, 32))
    add(wide, 0, 20)
    add(wide, 0, 20)
    add(wide, 0, 0)
    small = correlated(rng, 13, 5)
    add(small, 1023, 3)
    add(small, 1023, 3, clear=True)
    add(small, 1023, 3)

    # Positive full scale into a preset close to the top
    positive = ([2**30] * POINTS, [2**30] * POINTS)
    add(positive, 1023, 0, clear=True, preset=True, preset_value=0x7FFFF000)
    add(positive, 1023, 0)

    # Full-scale mismatch, as the process command loads it
    full = ([MIN32] * POINTS, [2147418112] * POINTS)
    add(full, 6, 24, preset=True, preset_value=0x80000100)
    add(full, 6, 24)
    add(full, 6, 0, preset=True, preset_value=-5)
    add(full, 7, 23)

    medium = correlated(rng, 20, 513)
    add(medium, 513, 8)
    add(medium, 513, 8, reset_before=True)
    add(medium, 513, 8)
    add(medium, 513, 8, abort=True)
    add(medium, 513, 8)
    add(medium, 2, 9, preset=True, preset_value=123456789)
    add(medium, 1022, 9)

    for _ in range(10):
        bits = rng.choice([8, 12, 20, 28, 32])
        data = correlated(rng, bits, rng.randrange(POINTS))
        lag = rng.choice([listed[-1]["lag"], rng.randrange(POINTS)])
        add(data, lag, rng.randrange(25), clear=rng.random() < 0.2,
            preset=rng.random() < 0.2, preset_value=rng.getrandbits(32))
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--lags", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    lags = arguments.lags
    arguments.directory.mkdir(parents=True, exist_ok=True)

    listed = passes(rng)
    setup = [f"{len(listed):020x}"]
    reference = []
    test = []
    expected = []
    sums = None
    lag_prev = None
    for entry in listed:
        if entry["reset_before"]:
            lag_prev = None
        ref_sums, test_sums = entry["data"]
        reference += [f"{value & 0xFFFFFFFF:08x}" for value in ref_sums]
        test += [f"{value & 0xFFFFFFFF:08x}" for value in test_sums]
        word = (entry["abort"] << 68 | entry["reset_before"] << 64 | entry["preset"] << 60
                | entry["clear"] << 56 | entry["shift"] << 48 | entry["lag"] << 32
                | entry["preset_value"])
        setup.append(f"{word:020x}")
        if entry["abort"]:
            expected += ["00000000"] * lags
            lag_prev = None
            continue
        sums_in = correlation_start(sums, lag_prev, entry["lag"], entry["clear"], entry["preset"],
                                    entry["preset_value"], lags)
        sums = correlate(ref_sums, test_sums, entry["lag"], entry["shift"], sums_in, lags)
        lag_prev = entry["lag"]
        expected += [f"{value & 0xFFFFFFFF:08x}" for value in sums]

    for name, lines in [("setup", setup), ("reference", reference), ("test", test),
                        ("expected", expected)]:
        (arguments.directory / f"correlator_{name}.hex").write_text("\n".join(lines) + "\n")

    saturated = sum(1 for line in expected if line in ("7fffffff", "80000000"))
    print(f"wrote {len(listed)} passes for {lags} lags, {saturated} saturated sums")


if __name__ == "__main__":
    main()
