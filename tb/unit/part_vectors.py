#!/usr/bin/env python3
"""Covariance update vectors for the stap_part unit testbench, from the reference model."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import stap_model as model  # noqa: E402

LOCAL = 4
STAGE_BASE = 156
MACRO_WORDS = 180

# reset before, channel enables, FORGET, COV_SHIFT, z size per local channel
UPDATES = [
    (False, 0b1011, 0xF5C3, 0, ["gauss3000", "full", "gauss3000", "small"]),
    (False, 0b1111, 0xF5C3, 0, ["gauss3000", "gauss100", "full", "gauss3000"]),
    (False, 0b1110, 0xFFFF, 31, ["gauss3000", "full", "gauss3000", "gauss3000"]),
    (False, 0b1111, 0xFFFF, 0, ["gauss3000", "small", "gauss100", "full"]),
    (False, 0b0000, 0xF5C3, 0, ["gauss3000"] * 4),
    (True, 0b1111, 0x8000, 3, ["gauss3000", "full", "small", "gauss100"]),
    (False, 0b0100, 0xF5C3, 0, ["gauss3000", "gauss3000", "full", "gauss3000"]),
    (False, 0b0010, 0xE000, 1, ["small", "gauss3000", "gauss100", "full"]),
]


def z_vector(rng, kind):
    if kind == "full":
        edges = [-32768, 32767, -32767, 0]
        return [model.pack16(rng.choice(edges), rng.choice(edges)) for _ in range(model.DIM)]
    if kind == "small":
        return [model.pack16(rng.randint(-40, 40), rng.randint(-40, 40)) for _ in range(model.DIM)]
    size = int(kind[len("gauss"):])
    words = []
    for _ in range(model.DIM):
        re = max(-32768, min(32767, round(rng.gauss(0, size))))
        im = max(-32768, min(32767, round(rng.gauss(0, size))))
        words.append(model.pack16(re, im))
    return words


def main():
    out_path = sys.argv[1]
    rng = random.Random(2024)

    cov = [[0] * model.TRI_WORDS for _ in range(LOCAL)]
    exponent = [0] * LOCAL
    first = [True] * LOCAL
    staging = [[0] * model.DIM for _ in range(LOCAL)]

    lines = [len(UPDATES)]
    for reset, chan_en, forget, cov_shift, kinds in UPDATES:
        if reset:
            exponent = [0] * LOCAL
            first = [True] * LOCAL

        beats = []
        for chan in range(LOCAL):
            beats += z_vector(rng, kinds[chan])

        for chan in range(LOCAL):
            z_words = beats[model.DIM * chan:model.DIM * (chan + 1)]
            staging[chan] = z_words
            if not chan_en >> chan & 1:
                first[chan] = True
                continue
            cov[chan], exponent[chan] = model.update(cov[chan], exponent[chan], z_words,
                                                     forget, cov_shift, first[chan])
            first[chan] = False

        lines.append(int(reset) | chan_en << 4 | cov_shift << 8 | forget << 16)
        lines += beats
        for macro in range(2):
            words = cov[2 * macro] + cov[2 * macro + 1]
            for slot in range(2):
                words += staging[2 * macro + slot]
            assert len(words) == MACRO_WORDS
            lines += words

    with open(out_path, "w") as handle:
        for value in lines:
            handle.write(f"{value:012x}\n")


if __name__ == "__main__":
    main()
