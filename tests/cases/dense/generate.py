#!/usr/bin/env python3
# ============================================================================
# generate.py : vector set of the densest slots the encoder emits
# ============================================================================
"""Writes the vector set dense, whose every slot holds a nonzero level in all
192 positions of all eight substreams, coded by the reference model from
pictures built for it. Run from the repository root:

    python3 tests/cases/dense/generate.py --out tests/cases
"""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.ref.cases import CaseSet, build, full, summary, write_set  # noqa: E402
from model.ref.codec import (GREY, LANES, MULTIPLIER, POSITIONS, SAMPLE_MAX,  # noqa: E402
                             beats_to_blocks, blocks_to_beats, beats_to_image, forward_dct,
                             from_lanes, quantize, to_lanes)
from model.ref.content import Random  # noqa: E402
from model.ref.slot import SLOT_BITS  # noqa: E402

# ----------------------------------------------------------------------------
# Picture for chosen levels
# ----------------------------------------------------------------------------

# Each coefficient aims at 1.75 quantizer steps, inside the band of level 1
# at the chosen scale and past the band of level 1 at the next finer scale.
AIM = 1.75

BASIS = np.array([[np.sqrt((1.0 if k == 0 else 2.0) / 8.0) * np.cos((2 * n + 1) * k * np.pi / 16.0)
                   for n in range(8)] for k in range(8)])


def quantizer_step(scale):
    return 2.0 ** (4 + (scale >> 2)) / MULTIPLIER[scale & 3]


def inverse(coefficients):
    return np.einsum("vr,bvk,kn->brn", BASIS, coefficients, BASIS)


def picture(levels, scale, rounds=60):
    """Slice image whose coefficients quantize to levels[8][192] at scale.

    The samples start from the orthonormal inverse transform of the aimed
    coefficients and are corrected by the inverse of the remaining error of
    the integer transform until every level matches.
    """
    aim = from_lanes(levels).astype(np.float64) * AIM * quantizer_step(scale)
    samples = inverse(aim)
    for _ in range(rounds):
        blocks = np.clip(np.rint(samples + GREY), 0, SAMPLE_MAX).astype(np.int64)
        coefficients = forward_dct(blocks)
        if np.array_equal(quantize(to_lanes(coefficients), scale), levels):
            return beats_to_image(blocks_to_beats(blocks))
        samples = samples + 0.8 * inverse(aim - coefficients)
    raise AssertionError("no picture for the levels at scale %d" % scale)


def signs(rng, negatives, lanes=range(LANES)):
    """Levels of 1 everywhere, with -1 at negatives positions of the lanes given."""
    levels = np.ones((LANES, POSITIONS), dtype=np.int64)
    places = [(lane, position) for lane in lanes for position in range(POSITIONS)]
    for n in rng.integers(0, 1 << 30, size=len(places)).argsort()[:negatives]:
        levels[places[n]] = -1
    return levels


# ----------------------------------------------------------------------------
# Set
# ----------------------------------------------------------------------------

# Every slot of 1,536 levels of 1 takes 3,072 bits, and each -1 adds 2, so 512
# of them fill the slot. After reset the candidates are 10, 13, 15, 16, 17,
# 19, 22 and 28. Aimed at 16, the levels are 2 or more at 15 and 13, which do
# not fit, and aimed at 13 they are 4 or more at 12 and 10, so every slice of
# an input takes the scale it aims at.
WIDTH, HEIGHT, FRAMES = 8, 3, 1


def plan(input_index, k):
    """Scale and negative levels of slice k of an input."""
    if input_index == 0:
        return 16, 0, range(LANES)
    if input_index == 1:
        return 16, 512, range(LANES)
    if input_index == 2:
        return 13, 128 * (k % 5), range(LANES)
    return 16, 512, range(4) if k % 2 else range(4, 8)


def set_dense():
    inputs = {}
    for i in range(4):
        rng = Random(900 + i)
        images = []
        for k in range(WIDTH * HEIGHT * FRAMES):
            scale, negatives, lanes = plan(i, k)
            images.append(picture(signs(rng, negatives, lanes), scale))
        inputs[i] = images
    outputs = [[full(o)] for o in range(4)]
    return CaseSet("dense", WIDTH, HEIGHT, FRAMES, inputs, outputs)


def check(case, records):
    """Every slot as planned: the scale, every position nonzero, the length."""
    for i, input_records in records.items():
        for k, record in enumerate(input_records):
            scale, negatives, _ = plan(i, k)
            coefficients = forward_dct(beats_to_blocks(record.beats))
            levels = quantize(to_lanes(coefficients), record.scale)
            total = record.starts[8]
            if record.scale != scale or np.count_nonzero(levels) != LANES * POSITIONS \
                    or total != 2 * LANES * POSITIONS + 2 * negatives or total > SLOT_BITS:
                raise AssertionError("%s input %d slice %d: scale %d, %d levels, %d bits"
                                     % (case.name, i, k, record.scale, np.count_nonzero(levels), total))


def main():
    parser = argparse.ArgumentParser(description="Write the vector set of dense slots.")
    parser.add_argument("--out", default="tests/cases", help="folder that receives the set folder")
    args = parser.parse_args()

    case = set_dense()
    records, outputs = build(case)
    check(case, records)
    write_set(case, records, outputs, Path(args.out) / case.name)
    print(summary(case, records))
    for i, input_records in records.items():
        totals = sorted({r.starts[8] for r in input_records})
        print("input %d: slot lengths %s bits" % (i, ", ".join(str(t) for t in totals)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
