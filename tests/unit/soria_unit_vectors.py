#!/usr/bin/env python3
# Vectors for the aligner and averager unit testbenches

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.soria import PAIRS, Aligner, average, memory_words, pack_word  # noqa: E402

EXTREMES = [-32768, -32767, -1, 0, 1, 32766, 32767]


def sample(rng):
    if rng.random() < 0.1:
        return rng.choice(EXTREMES)
    return rng.randint(-32768, 32767)


def word(rng):
    return pack_word(*(sample(rng) for _ in range(4)))


def coefs(rng):
    choice = rng.random()
    if choice < 0.2:
        return [0x4000, 0, 0, 0]
    if choice < 0.4:
        return [rng.choice([0x7FFF, 0x8000, 0x4000, 0xC000]) for _ in range(4)]
    return [rng.randint(0, 0xFFFF) for _ in range(4)]


def pack_coefs(values):
    return sum(value << (16 * tap) for tap, value in enumerate(values))


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


# Aligner: every cycle against the model, with a clk reset in the middle

def aligner_vectors(directory, rng, cycles=8000):
    aligner = Aligner()
    current = [0x4000, 0, 0, 0]
    controls = []
    data = []
    coef_lines = []
    expected = []
    for cycle in range(cycles):
        if cycle % 700 == 350:
            current = coefs(rng)
        reset = 4000 <= cycle < 4006
        valid = rng.random() < (0.95 if (cycle // 1000) % 2 else 0.6)
        value = word(rng)
        aligner.set_coefs(current)
        if reset:
            aligner.history = [0, 0, 0]
            valid = False
        output = aligner.step(valid, value)
        controls.append(int(valid) | int(reset) << 1)
        data.append(value)
        coef_lines.append(pack_coefs(current))
        expected.append(output)
    write_lines(os.path.join(directory, "aligner_control.hex"), controls, 1)
    write_lines(os.path.join(directory, "aligner_data.hex"), data, 16)
    write_lines(os.path.join(directory, "aligner_coef.hex"), coef_lines, 16)
    write_lines(os.path.join(directory, "aligner_expected.hex"), expected, 16)
    print(f"aligner: {cycles} cycles")


# Averager: records under changing settings, mirrored from the record sequence

SETTINGS = [
    # periods, rotation, gap limit, record length in valid words before RUN clears
    (1, 5, 4, None),
    (2, 0, 0, None),
    (1, 511, 4, None),
    (1, 100, 1, None),
    (1, 257, 3, None),
    (2, 8, 2, 300),
    (2, 3, 4, None),
    (1, 77, 4, None),
    (1, 6, 2, None),
    (1, 1, 0, None),
]


def averager_vectors(directory, rng):
    aligner = Aligner()
    planned = [(periods - 1) | rotation << 16 | pack_coefs(coefs(rng)) << 32
               for periods, rotation, _, _ in SETTINGS]
    planned.append(0x4000 << 32)

    # each load takes the settings of the record that starts next
    table = []
    lines = []
    records = []
    state = {"run": 0, "previous_run": 0, "next": 0, "words": [], "count": 0}

    def apply_load():
        settings = planned[state["next"]]
        table.append(settings)
        aligner.set_coefs([(settings >> (32 + 16 * tap)) & 0xFFFF for tap in range(4)])

    def cycle(run, valid, value, command=0):
        output = aligner.step(valid, value)
        lines.append((command << 2 | run << 1 | valid, value))
        counted = valid and run and state["previous_run"]
        load = run and not state["previous_run"]
        if not run:
            state["words"] = []
        if counted:
            settings = table[-1]
            length = PAIRS * ((settings & 0xFFFF) + 1)
            if not state["words"]:
                state["number"] = state["count"]
                state["count"] += 1
            state["words"].append(output)
            if len(state["words"]) == length:
                rotation = (settings >> 16) & 0x1FF
                records.append((state["number"], average(state["words"], length // PAIRS, rotation)))
                state["words"] = []
                state["next"] += 1
                load = True
        state["previous_run"] = run
        if load:
            apply_load()

    def idle(count, run, valid=0.5):
        for _ in range(count):
            cycle(run, rng.random() < valid, word(rng))

    # words before RUN is set must be ignored
    idle(40, 0)
    for index, (periods, rotation, gap, cut) in enumerate(SETTINGS):
        state["next"] = index
        if index in (0, 6, 7):
            idle(5, 1, valid=0)
        words = PAIRS * periods if cut is None else cut
        for _ in range(words):
            cycle(1, 1, word(rng))
            if gap and rng.random() < 0.5:
                for _ in range(rng.randint(1, gap)):
                    cycle(1, 0, word(rng))
        if cut is not None:
            idle(6, 0)
        if index == 6:
            # RUN clears, then a process command on each set in turn
            idle(20, 0)
            cycle(0, 0, word(rng), command=1)
            idle(20, 0)
            cycle(0, 0, word(rng), command=3)
            idle(20, 0)
    idle(40, 1)
    idle(40, 0)

    write_lines(os.path.join(directory, "averager_control.hex"), [line[0] for line in lines], 1)
    write_lines(os.path.join(directory, "averager_data.hex"), [line[1] for line in lines], 16)
    write_lines(os.path.join(directory, "averager_settings.hex"), table, 24)
    write_lines(os.path.join(directory, "averager_length.hex"), [len(lines), state["count"], len(records), len(table)], 8)

    # expected memory words by record number, macro and address
    count = state["count"]
    expected = [0] * (count * 1024)
    complete = []
    for number, (ref_sums, test_sums) in records:
        complete.append(number)
        for channel, sums in enumerate((ref_sums, test_sums)):
            for (bank, address), value in memory_words(sums).items():
                expected[number * 1024 + (2 * channel + bank) * 256 + address] = value
    write_lines(os.path.join(directory, "averager_expected.hex"), expected, 16)
    write_lines(os.path.join(directory, "averager_complete.hex"),
                [int(number in complete) for number in range(count)], 1)
    print(f"averager: {len(lines)} cycles, {count} records, complete {complete}")


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else "."
    os.makedirs(directory, exist_ok=True)
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    aligner_vectors(directory, rng)
    averager_vectors(directory, rng)


if __name__ == "__main__":
    main()
