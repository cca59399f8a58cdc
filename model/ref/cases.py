# ============================================================================
# cases.py : test vector sets for the encoder, decoder and top benches
# ============================================================================

import argparse
import sys
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from . import content
from .codec import (BEATS, DCT, GREY, OFFSETS, SCALE_DC_ONLY, SLOT_BITS, Stream,
                    beats_to_blocks, decode_slot, forward_dct, image_to_beats,
                    pack_beat, quantize, substream_lengths, to_lanes)
from .content import Random, make_slice
from .slot import TAG_MASK, Descriptor, slot_to_words
from .store import (INPUTS, Window, compose_output, compose_through_store,
                    register_writes)


STALL_CYCLES = 256


@dataclass
class Pause:
    """The source of one input holds back one beat for a number of cycles.

    A pause of STALL_CYCLES or more inside a slice makes the encoder complete
    the slice with mid-grey from the held beat on. With skip set, the source
    never sends the rest of that slice and goes on with the next frame.
    """
    input: int
    slice: int
    beat: int
    cycles: int
    skip: int = 0

    def fills(self):
        return self.cycles >= STALL_CYCLES and self.beat > 0


@dataclass
class CaseSet:
    name: str
    width: int
    height: int
    frames: int
    inputs: dict
    outputs: list
    enable: int = 0xF
    pauses: list = field(default_factory=list)


@dataclass
class SliceRecord:
    frame: int
    row: int
    x: int
    tag: int
    beats: np.ndarray
    last_scale: int
    scale: int
    slot_bits: np.ndarray
    starts: list
    desc: Descriptor
    decoded: np.ndarray = field(repr=False)


def full(input_index, width=64, height=511, sx=0):
    return Window(1, input_index, 0, width - 1, 0, height - 1, sx)


# ----------------------------------------------------------------------------
# Picture sources
# ----------------------------------------------------------------------------

def desktop_slices(seed, width, height, frames, style):
    slices = []
    for frame in range(frames):
        rng = Random(seed + frame)
        planes = content.desktop(rng, 8 * height, 64 * width, frame, style)
        for row in content.split_slices(planes, width, height):
            slices.extend(row)
    return slices


def listed_slices(seed, plan):
    rng = Random(seed)
    return [make_slice(rng, kind, value) for kind, value in plan]


def slot_total(image, scale):
    lanes = to_lanes(forward_dct(beats_to_blocks(image_to_beats(image))))
    return int(substream_lengths(quantize(lanes, scale)).sum())


def exact_slice(seed, scale, finer):
    """Noise slice that codes to exactly SLOT_BITS at scale and to more at finer.

    Pair codes are even and a trailing run code is odd, so the parity of a
    total is set by which lanes end on a zero. The last block is drawn until
    the parity is even, and the walk then moves single samples of the other
    blocks towards the slot size.
    """
    rng = Random(seed)
    image = np.clip(np.rint(512 + rng.normal(0, 75.0, (3, 8, 64))), 0, 1023).astype(np.int64)
    total = slot_total(image, scale)
    while total % 2:
        image[2, :, 56:] = np.clip(np.rint(512 + rng.normal(0, 75.0, (8, 8))), 0, 1023)
        total = slot_total(image, scale)
    for _ in range(20000):
        if total == SLOT_BITS:
            return image
        comp = rng.integers(3)
        row = rng.integers(8)
        col = rng.integers(56 if comp == 2 else 64)
        old = image[comp, row, col]
        image[comp, row, col] = np.clip(old + rng.integers(-8, 9), 0, 1023)
        new_total = slot_total(image, scale)
        if abs(new_total - SLOT_BITS) <= abs(total - SLOT_BITS) and slot_total(image, finer) > SLOT_BITS:
            total = new_total
        else:
            image[comp, row, col] = old
    raise AssertionError("no slice of exactly %d bits at scale %d" % (SLOT_BITS, scale))


def vertical_six_slices(seed, amplitudes):
    """Slices whose energy sits almost all in vertical frequency 6 (lane 6)."""
    rng = Random(seed)
    profile = DCT[6] / 64.0
    slices = []
    for amplitude in amplitudes:
        planes = np.zeros((3, 8, 64))
        for comp in range(3):
            columns = amplitude * (2.0 * rng.random(64) - 1.0)
            planes[comp] = 512 + np.outer(profile, columns) + rng.normal(0, 1.0, (8, 64))
        slices.append(np.clip(np.rint(planes), 0, 1023).astype(np.int64))
    return slices


# ----------------------------------------------------------------------------
# Set definitions
# ----------------------------------------------------------------------------

def set_workload():
    width, height, frames = 4, 3, 3
    inputs = {i: desktop_slices(100 + 10 * i, width, height, frames, i) for i in range(INPUTS)}
    outputs = [
        [Window(1, 1, 0, 1, 0, 0, 2), full(0)],
        [Window(1, 3, 0, 1, 0, 1, 0), Window(1, 2, 2, 3, 0, 1, 2),
         Window(1, 1, 0, 1, 2, 2, 1), Window(1, 0, 2, 3, 2, 2, 0)],
        [Window(1, 2, 1, 2, 1, 1, 0), Window(1, 3, 3, 3, 0, 2, 2),
         Window(1, 1, 0, 1, 0, 0, 3)],
        [Window(1, 0, 1, 1, 1, 1, 3), full(3), Window(0, 1, 0, 3, 0, 2, 0), full(2)],
    ]
    return CaseSet("workload", width, height, frames, inputs, outputs)


def set_single():
    width, height, frames = 4, 4, 2
    inputs = {0: desktop_slices(200, width, height, frames, 1)}
    outputs = [
        [full(0)],
        [full(0, sx=1)],
        [Window(1, 0, 1, 2, 1, 2, 0)],
        [Window(1, 0, 0, 1, 0, 3, 2), Window(1, 0, 2, 3, 0, 3, 0)],
    ]
    return CaseSet("single", width, height, frames, inputs, outputs)


def set_onebank():
    width, height, frames = 1, 4, 2
    kinds = [("camera", 6.0), ("text", 0), ("flat", 300), ("noise", 24.0),
             ("terminal", 0), ("gradient", 200), ("bars", 0), ("edge", 700)]
    inputs = {}
    for i in range(INPUTS):
        plan = [kinds[(3 * i + k) % len(kinds)] for k in range(width * height * frames)]
        inputs[i] = listed_slices(300 + i, plan)
    outputs = [[Window(1, o, 0, 0, 0, 1, 0), Window(1, (o + 1) % INPUTS, 0, 0, 2, 3, 0)]
               for o in range(INPUTS)]
    outputs[3].insert(0, Window(1, 2, 0, 0, 3, 3, 1))
    return CaseSet("onebank", width, height, frames, inputs, outputs)


def set_scales():
    width, height, frames = 4, 3, 2
    count = width * height * frames
    plans = [
        # Noise straight after reset, then easing content
        [("noise", 64.0), ("noise", 64.0), ("noise", 48.0), ("noise", 32.0),
         ("camera", 6.0), ("camera", 6.0), ("text", 0), ("text", 0),
         ("terminal", 0), ("bars", 0), ("gradient", 300), ("flat", 400)],
        # Flat run to scale 0, then a flat-to-detail edge
        [("flat", 200)] * 6 + [("camera", 6.0), ("camera", 6.0), ("flat", 610),
                               ("flat", 620), ("flat", 630), ("edge", 100),
                               ("flat", 300), ("flat", 300), ("flat", 300), ("camera", 8.0)],
        # Slices that fit no candidate, after reset and after flat content
        [("noise", 300.0), ("noise", 128.0), ("noise", 300.0), ("flat", 500),
         ("flat", 500), ("flat", 500), ("flat", 500), ("flat", 500),
         ("noise", 300.0), ("noise", 300.0), ("camera", 6.0), ("text", 0)],
        # Noise ramp that walks through every candidate offset
        [("noise", 16.0), ("noise", 16.0), ("noise", 18.0), ("noise", 20.0),
         ("noise", 24.0), ("noise", 32.0), ("noise", 40.0), ("noise", 64.0),
         ("noise", 48.0), ("noise", 40.0), ("noise", 36.0), ("noise", 24.0)],
    ]
    inputs = {}
    for i, plan in enumerate(plans):
        plan = (plan + [("noise", 8.0 + 4 * k) for k in range(count)])[:count]
        inputs[i] = listed_slices(400 + i, plan)
    outputs = [[full(o)] for o in range(INPUTS)]
    return CaseSet("scales", width, height, frames, inputs, outputs)


def set_fit():
    width, height, frames = 4, 3, 1
    count = width * height * frames
    inputs = {}
    for i in range(INPUTS):
        amplitudes = [300.0 + 20.0 * ((k + 3 * i) % 12) for k in range(count)]
        inputs[i] = vertical_six_slices(700 + i, amplitudes)

    # After reset the candidates are 10 to 28, and 22 is the finest that fits
    inputs[0][0] = exact_slice(710, 22, 19)
    outputs = [[full(o)] for o in range(INPUTS)]
    return CaseSet("fit", width, height, frames, inputs, outputs)


def set_wrap():
    width, height, frames = 2, 3, 3
    inputs = {i: desktop_slices(500 + 10 * i, width, height, frames, i) for i in range(INPUTS)}
    outputs = [
        [full(1)],
        [full(2, sx=1)],
        [Window(1, 3, 0, 3, 0, 0, 0), Window(1, 0, 0, 3, 1, 1, 0)],
        [Window(1, 0, 0, 3, 1, 1, 0)],
    ]
    return CaseSet("wrap", width, height, frames, inputs, outputs)


def set_stall():
    width, height, frames = 4, 3, 2
    inputs = {i: desktop_slices(600 + 10 * i, width, height, frames, i) for i in range(INPUTS)}
    pauses = [
        Pause(0, 5, 100, 300),
        Pause(0, 9, 60, 200),
        Pause(1, 8, 0, 600),
        Pause(1, 14, 130, 240),
        Pause(2, 11, 120, 400, skip=1),
        Pause(2, 20, 1, 300),
        Pause(3, 3, 191, 300),
        Pause(3, 17, 150, 300),
    ]
    outputs = [[full(o)] for o in range(INPUTS)]
    return CaseSet("stall", width, height, frames, inputs, outputs, pauses=pauses)


SETS = {
    "workload": set_workload,
    "single":   set_single,
    "onebank":  set_onebank,
    "scales":   set_scales,
    "wrap":     set_wrap,
    "stall":    set_stall,
    "fit":      set_fit,
}


# ----------------------------------------------------------------------------
# Encoding
# ----------------------------------------------------------------------------

def filled_beats(case, input_index, k, beats):
    """Beats the encoder codes for slice k, after any stall fill."""
    coded = beats.copy()
    for pause in case.pauses:
        if (pause.input, pause.slice) != (input_index, k):
            continue
        if pause.skip and (k + 1) % (case.width * case.height) != 0:
            raise AssertionError("%s input %d: a skip must end a frame" % (case.name, input_index))
        if pause.fills():
            coded[pause.beat:] = GREY
    return coded


def encode_input(case, input_index, images):
    stream = Stream()
    per_frame = case.width * case.height
    records = []
    for k, image in enumerate(images):
        frame, rest = divmod(k, per_frame)
        row, x = divmod(rest, case.width)
        tag = (frame * case.height + row) & TAG_MASK
        beats = image_to_beats(image)
        last_scale = stream.last_scale
        scale, slot_bits, starts = stream.encode(filled_beats(case, input_index, k, beats))
        desc = Descriptor.for_slice(tag, scale, starts)
        decoded = decode_slot(slot_to_words(slot_bits), desc.pack())
        records.append(SliceRecord(frame, row, x, tag, beats, last_scale, scale,
                                   slot_bits, starts, desc, decoded))
    return records


def build(case):
    expected = case.width * case.height * case.frames
    records = {}
    for i, images in case.inputs.items():
        if len(images) != expected:
            raise AssertionError("%s input %d has %d slices" % (case.name, i, len(images)))
        records[i] = encode_input(case, i, images)

    # Outputs through the band store, checked against direct composition
    active = sorted(records)
    slices = {i: [(r.tag, r.x, r.slot_bits, r.desc) for r in records[i]] for i in active}
    outputs = compose_through_store(case.outputs, case.width, case.height, case.frames,
                                    slices, active)
    decoded = {i: [[[None] * case.width for _ in range(case.height)] for _ in range(case.frames)]
               for i in active}
    for i in active:
        for r in records[i]:
            decoded[i][r.frame][r.row][r.x] = r.decoded
    lost = [i for i in range(INPUTS) if i not in active]
    for o, windows in enumerate(case.outputs):
        direct = compose_output(windows, case.width, case.height, case.frames, decoded, lost)
        if direct != outputs[o]:
            raise AssertionError("%s output %d: store path and direct composition differ" % (case.name, o))
    return records, outputs


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_lines(path, lines):
    path.write_text("\n".join(lines) + "\n")


def write_set(case, records, outputs, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.hex"):
        stale.unlink()

    per_input = case.width * case.height * case.frames
    write_lines(folder / "params.hex",
                ["%08x" % value for value in (case.width, case.height, case.frames, per_input)])

    for i, input_records in records.items():
        vin, dec, scale, slot, desc = [], [], [], [], []
        for r in input_records:
            first = r.row == 0 and r.x == 0
            for n, beat in enumerate(r.beats):
                sof = 1 if first and n == 0 else 0
                vin.append("%021x" % ((sof << 80) | pack_beat(beat)))
            dec.extend("%020x" % pack_beat(beat) for beat in r.decoded)
            scale.append("%02x" % r.scale)
            slot.extend("%064x" % word for word in slot_to_words(r.slot_bits))
            desc.append("%032x" % r.desc.pack())
        write_lines(folder / ("vin%d.hex" % i), vin)
        write_lines(folder / ("dec%d.hex" % i), dec)
        write_lines(folder / ("scale%d.hex" % i), scale)
        write_lines(folder / ("slot%d.hex" % i), slot)
        write_lines(folder / ("desc%d.hex" % i), desc)

        pauses = [p for p in case.pauses if p.input == i]
        if pauses:
            write_lines(folder / ("pause%d.hex" % i),
                        ["%01x%07x%08x" % (p.skip, BEATS * p.slice + p.beat, p.cycles) for p in pauses])

    writes = register_writes(case.width, case.height, case.outputs, case.enable)
    write_lines(folder / "regs_addr.hex", ["%03x" % address for address, _ in writes])
    write_lines(folder / "regs_data.hex", ["%08x" % data for _, data in writes])

    for o, beats in enumerate(outputs):
        if case.enable >> o & 1:
            write_lines(folder / ("vout%d.hex" % o), ["%021x" % ((sof << 80) | data) for sof, data in beats])


def offset_of(record):
    if record.scale == SCALE_DC_ONLY:
        return "dc"
    hits = [offset for offset in OFFSETS
            if min(max(record.last_scale + offset, 0), 30) == record.scale]
    return hits[0] if hits else "?"


def summary(case, records):
    scales = Counter(r.scale for rs in records.values() for r in rs)
    offsets = Counter(offset_of(r) for rs in records.values() for r in rs)
    slices = sum(len(rs) for rs in records.values())
    text = ", ".join("%d:%d" % item for item in sorted(scales.items()))
    return "%-9s %3d slices  scales %s  offsets %s" % (
        case.name, slices, text, dict(sorted(offsets.items(), key=str)))


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test vector sets.")
    parser.add_argument("--out", default="tests/cases", help="folder that receives one folder per set")
    parser.add_argument("--sets", nargs="*", default=list(SETS), choices=list(SETS))
    args = parser.parse_args(argv)

    for name in args.sets:
        case = SETS[name]()
        records, outputs = build(case)
        write_set(case, records, outputs, Path(args.out) / name)
        print(summary(case, records))
    return 0


if __name__ == "__main__":
    sys.exit(main())
