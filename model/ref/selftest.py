# ============================================================================
# selftest.py : checks of the reference model against hand-worked values
# ============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

from . import codec
from .codec import (DC_ONLY_START, SCALE_DC_ONLY, SLOT_BITS, SlotError, Stream,
                    candidates, code_slice, code_substream, decode_slot,
                    encode_slice, forward_dct, image_to_beats, inverse_dct)
from .cases import SETS
from .content import Random, make_slice
from .slot import Descriptor, slot_to_words, words_to_slot
from .store import (BandStore, Window, compose_output, macro_of,
                    register_writes, slot_index, source_of, word_address)

results = []


def check(name, condition, detail=""):
    results.append((name, bool(condition)))
    print("%-4s %s%s" % ("PASS" if condition else "FAIL", name, ("  (" + detail + ")") if detail else ""))


def sample_slices(seed):
    rng = Random(seed)
    kinds = [("flat", 300), ("gradient", 200), ("camera", 6.0), ("text", 0), ("terminal", 0),
             ("bars", 0), ("edge", 500), ("noise", 16.0), ("noise", 64.0), ("noise", 300.0)]
    return [(kind, image_to_beats(make_slice(rng, kind, value))) for kind, value in kinds]


# ----------------------------------------------------------------------------
# Transform and quantizer by hand
# ----------------------------------------------------------------------------

def test_transform():
    magnitudes = set(np.abs(codec.DCT[1:]).ravel().tolist())
    check("DCT magnitudes {63,59,53,45,36,24,12}", magnitudes == {63, 59, 53, 45, 36, 24, 12}
          and (codec.DCT[0] == 45).all())

    # Worst case of each stage is a sign pattern of one basis row
    row_peak = (int(np.abs(codec.DCT).sum(axis=1).max()) * 512 + 64) >> 7
    column_peak = (int(np.abs(codec.DCT).sum(axis=1).max()) * row_peak + 64) >> 7
    check("T fits 12 bits and Y fits 14 bits", row_peak <= 2047 and column_peak <= 8191,
          "peaks %d and %d" % (row_peak, column_peak))

    # Flat 612: T = 36064 >> 7 = 281, Y = 101224 >> 7 = 790, level (790*16) >> 8 = 49,
    # dequant (99*16 << 4) >> 5 = 792, U = 35704 >> 7 = 278, V = 12574 >> 7 = 98.
    beats = np.full((192, 8), 612)
    coefficients = forward_dct(codec.beats_to_blocks(beats))
    dc_only = (coefficients[:, 0, 0] == 790).all() and np.count_nonzero(coefficients) == 24
    check("flat 612 gives Y00 = 790 and no AC", dc_only)
    check("level 49 at scale 16", int(codec.quantize(790, 16)) == 49)
    check("dequantized 792 at scale 16", int(codec.dequantize(49, 16)) == 792)
    text, starts = code_slice(coefficients, 16)
    desc = Descriptor.for_slice(0, 16, starts)
    decoded = decode_slot(codec.bits_from_string(text), desc)
    check("flat 612 decodes to 610 at scale 16", (decoded == 610).all())
    check("scale 0 is the identity quantizer", (codec.quantize(np.arange(-50, 50), 0) == np.arange(-50, 50)).all()
          and (codec.dequantize(np.arange(-50, 50), 0) == np.arange(-50, 50)).all())


# ----------------------------------------------------------------------------
# Run-length code by hand
# ----------------------------------------------------------------------------

def test_code():
    # 3 at 0, -1 at 2: ue(0) ue(4) ue(1) ue(1) ue(189)
    levels = np.zeros(192, dtype=np.int64)
    levels[0] = 3
    levels[2] = -1
    expected = "1" + "00101" + "010" + "010" + "0000000" + "10111110"
    check("hand-coded substream", code_substream(levels) == expected, "%d bits" % len(expected))
    check("its length is 27", int(codec.substream_lengths(levels)) == 27)
    parsed, end = codec.parse_substream(expected, 0, len(expected))
    check("its parse gives the levels back", list(parsed) == list(levels) and end == 27)

    empty = code_substream(np.zeros(192, dtype=np.int64))
    check("empty substream is ue(192), 15 bits", empty == "0000000" + "11000001")
    full = np.ones(192, dtype=np.int64)
    check("no tail code after a level at 191", code_substream(full) == "11" * 192)


# ----------------------------------------------------------------------------
# Cost equals written bits, and scale choice
# ----------------------------------------------------------------------------

def test_cost():
    mismatches = 0
    for kind, beats in sample_slices(11):
        coefficients = forward_dct(codec.beats_to_blocks(beats))
        costs = codec.scale_costs(coefficients)
        for scale in range(31):
            _, starts = code_slice(coefficients, scale)
            written = np.diff(starts)
            if list(written) != list(costs[scale]):
                mismatches += 1
    check("code length equals written bits, 10 slices x 31 scales", mismatches == 0,
          "%d mismatches" % mismatches)

    check("candidates after reset", candidates(16) == [10, 13, 15, 16, 17, 19, 22, 28])
    check("candidates clamp at 0", candidates(0) == [0, 0, 0, 0, 1, 3, 6, 12])
    check("candidates clamp at 30", candidates(27) == [21, 24, 26, 27, 28, 30, 30, 30])
    check("candidates after scale 31", candidates(31) == [25, 28, 30, 30, 30, 30, 30, 30])
    check("reset scale is 16", Stream().last_scale == 16)

    bad = []
    for seed in range(3):
        stream = Stream()
        for kind, beats in sample_slices(20 + seed):
            last = stream.last_scale
            detail = {}
            scale, _, starts = stream.encode(beats, detail)
            totals = detail["costs"].sum(axis=1)
            fitting = [c for c in candidates(last) if totals[c] <= SLOT_BITS]
            if scale == SCALE_DC_ONLY:
                ok = not fitting and starts[8] == DC_ONLY_START
            else:
                ok = scale == min(fitting) and starts[8] == totals[scale] <= SLOT_BITS
            if not ok:
                bad.append((kind, last, scale))
    check("chosen scale is the finest fitting candidate", not bad, repr(bad[:3]) if bad else "")


# ----------------------------------------------------------------------------
# Scale choice cases
# ----------------------------------------------------------------------------

def test_scale_cases():
    rng = Random(400)
    scale, _, _ = encode_slice(image_to_beats(make_slice(rng, "noise", 64.0)), 16)
    check("noise slice after reset fits beyond scale 19", 19 < scale <= 28, "scale %d" % scale)

    stream = Stream()
    for _ in range(6):
        stream.encode(image_to_beats(make_slice(rng, "flat", 200)))
    flat_scale = stream.last_scale
    scale, _, _ = stream.encode(image_to_beats(make_slice(rng, "camera", 6.0)))
    check("flat run reaches 0, detail edge takes +12", flat_scale == 0 and scale == 12,
          "%d then %d" % (flat_scale, scale))

    scale, bits, starts = stream.encode(image_to_beats(make_slice(rng, "noise", 300.0)))
    check("slice that fits no candidate goes to scale 31", scale == SCALE_DC_ONLY)
    check("scale 31 starts are constant", starts == [0] + [288] * 8
          and not bits[DC_ONLY_START:].any())
    scale, _, _ = stream.encode(image_to_beats(make_slice(rng, "flat", 500)))
    check("after scale 31 the finest candidate is 25", scale == 25, "scale %d" % scale)

    beats = np.full((192, 8), 700)
    coefficients = forward_dct(codec.beats_to_blocks(beats))
    text, starts = code_slice(coefficients, SCALE_DC_ONLY)
    desc = Descriptor.for_slice(0, SCALE_DC_ONLY, starts)
    code = int(text[:12], 2)
    decoded = decode_slot(codec.bits_from_string(text), desc)
    expected = inverse_dct(np.pad(np.full((24, 1, 1), 2 * code), ((0, 0), (0, 7), (0, 7))))
    check("DC-only code is Y00 >>> 1 and decodes as 2 * code",
          code == int(coefficients[0, 0, 0]) >> 1 and (decoded == expected.reshape(192, 8)).all(),
          "code %d" % code)


# ----------------------------------------------------------------------------
# Round trips
# ----------------------------------------------------------------------------

def test_round_trip(corrupt):
    rng = np.random.default_rng(5)
    bits = rng.integers(0, 2, SLOT_BITS).astype(np.uint8)
    words = slot_to_words(bits)
    naive = [sum(int(bits[256 * w + i]) << i for i in range(256)) for w in range(16)]
    check("slot bit i is bit i % 256 of word i / 256", words == naive)
    check("slot words round trip", (words_to_slot(words) == bits).all())

    desc = Descriptor(1, 0xA5, 19, [100, 200, 300, 400, 500, 600, 4081])
    word = desc.pack()
    check("descriptor round trip", Descriptor.unpack(word) == desc
          and Descriptor.from_word(desc.to_word() | (123 << 200)) == desc)

    image = rng.integers(0, 1024, (3, 8, 64))
    beats = image_to_beats(image)
    check("beat order comp, block, row", (beats[8 * 9 + 3] == image[1, 3, 8:16]).all()
          and (codec.beats_to_image(beats) == image).all())
    check("sample j in data[10j +: 10]", codec.pack_beat([1, 2, 3, 4, 5, 6, 7, 1023]) == 0xFFC07018050100300801
          and codec.unpack_beat(codec.pack_beat(beats[7])) == list(beats[7]))
    check("descriptor fields", word & 1 == 1 and (word >> 1) & 0xFF == 0xA5 and (word >> 9) & 0x1F == 19
          and (word >> 86) & 0xFFF == 4081 and word >> 98 == 0)

    # Decoder output must equal dequant and IDCT of the coded levels
    mismatches = []
    for kind, beats in sample_slices(31):
        detail = {}
        scale, slot_bits, starts = encode_slice(beats, 16, detail)
        if scale == SCALE_DC_ONLY:
            continue
        levels = codec.quantize(codec.to_lanes(detail["coefficients"]), scale)
        expected = codec.blocks_to_beats(inverse_dct(codec.from_lanes(codec.dequantize(levels, scale))))
        if corrupt:
            slot_bits = slot_bits.copy()
            slot_bits[starts[3] + 5] ^= 1
        try:
            decoded = decode_slot(slot_to_words(slot_bits), Descriptor.for_slice(0, scale, starts).pack())
        except SlotError as error:
            mismatches.append((kind, str(error)))
            continue
        if not (decoded == expected).all():
            mismatches.append((kind, "samples differ"))
    check("decode of every slot equals dequantized levels", not mismatches,
          repr(mismatches[:2]) if mismatches else "")

    worst = 0
    for kind, beats in sample_slices(41):
        coefficients = forward_dct(codec.beats_to_blocks(beats))
        text, starts = code_slice(coefficients, 0)
        if starts[8] > SLOT_BITS:
            continue
        decoded = decode_slot(codec.bits_from_string(text), Descriptor.for_slice(0, 0, starts))
        worst = max(worst, int(np.abs(decoded - beats).max()))
    check("scale 0 error within the DC gain of the integer DCT", worst <= 14, "max %d" % worst)

    # A flipped bit must not decode silently to the original samples
    beats = sample_slices(51)[2][1]
    scale, slot_bits, starts = encode_slice(beats, 16)
    desc = Descriptor.for_slice(0, scale, starts)
    good = decode_slot(slot_bits, desc)
    detected = 0
    for position in range(0, starts[8], 97):
        broken = slot_bits.copy()
        broken[position] ^= 1
        try:
            detected += not (decode_slot(broken, desc) == good).all()
        except SlotError:
            detected += 1
    trials = len(range(0, starts[8], 97))
    check("corrupted slots are detected", detected == trials, "%d of %d" % (detected, trials))


# ----------------------------------------------------------------------------
# Store and windows
# ----------------------------------------------------------------------------

def test_store():
    check("slot index {input, tag[0], x[5:2]}", slot_index(3, 7, 63) == 127 and slot_index(1, 2, 5) == 33)
    check("word and macro address", word_address(127, 15) == 2047 and macro_of(2047) == (7, 255))

    store = BandStore()
    bits = np.zeros(SLOT_BITS, dtype=np.uint8)
    bits[5] = 1
    desc = Descriptor.for_slice(3, 12, [0] * 9)
    bank, writes = store.write_slice(2, 6, 3, bits, desc)
    order = [kind for kind, _, _ in writes]
    first_desc = Descriptor.unpack(writes[0][2])
    check("write order D(valid 0), 16 words, D(valid 1)",
          bank == 2 and order == ["desc"] + ["word"] * 16 + ["desc"]
          and first_desc.valid == 0 and first_desc.tag == 3 and Descriptor.unpack(writes[-1][2]).valid == 1)
    check("frame wrap with H = 3 puts tag 3 in ring half 1", slot_index(2, 3, 6) & 0x10)

    outcome, words, _ = store.read_slice(2, 6, 3)
    check("read with the written tag is used", outcome == "used" and words[0] == 32)
    check("read of tag 5 finds tag 3 = 5 - 2, retried", store.read_slice(2, 6, 5)[0] == "retry")
    check("read of tag 1 finds tag 3, overrun", store.read_slice(2, 6, 1)[0] == "overrun")
    check("unwritten slot is retried", store.read_slice(0, 6, 3)[0] == "retry")
    rewrite = lambda: store.write_slice(2, 6, 5, bits, Descriptor.for_slice(5, 12, [0] * 9))
    check("write between D1 and D2 is an overrun", store.read_slice(2, 6, 3, rewrite)[0] == "overrun")

    windows = [Window(1, 1, 2, 3, 0, 0, 3), Window(0, 2, 0, 3, 0, 9, 0), Window(1, 0, 0, 3, 0, 1, 1)]
    check("window priority and source column", source_of(windows, 4, 0, 0) == (0, 1)
          and source_of(windows, 4, 2, 0) == (1, 3))
    check("source column past W is grey", source_of(windows, 4, 3, 0) is None
          and source_of(windows, 4, 3, 1) is None)
    check("uncovered and disabled areas are grey", source_of(windows, 4, 0, 2) is None)

    writes = register_writes(4, 3, [[], [], [windows[0]]], 0xF)
    check("register writes", writes[0] == (0x008, 0x00030004) and writes[-1] == (0x018, 0xF)
          and (0x180, 0x11) in writes and (0x184, 0x030302) in writes and len(writes) == 50)


# ----------------------------------------------------------------------------
# Committed vector files
# ----------------------------------------------------------------------------

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def windows_from_registers(addresses, values):
    registers = dict(zip(addresses, values))
    outputs = []
    for output in range(4):
        windows = []
        for index in range(4):
            base = 0x100 + 0x40 * output + 0x10 * index
            ctrl, x, y = (registers.get(base + offset, 0) for offset in (0, 4, 8))
            windows.append(Window(ctrl & 1, (ctrl >> 4) & 3, x & 0x3F, (x >> 8) & 0x3F,
                                  y & 0x1FF, (y >> 16) & 0x1FF, (x >> 16) & 0x3F))
        outputs.append(windows)
    return outputs


def test_files(root):
    # The model's own sets only: other folders there are inputs of other checks
    folders = [Path(root) / name for name in SETS]
    check("vector sets present in %s" % root, all(folder.is_dir() for folder in folders))
    for folder in folders:
        errors = []
        width, height, frames, count = read_hex(folder / "params.hex")
        decoded = {}
        for vin in sorted(folder.glob("vin*.hex")):
            i = int(vin.stem[3:])
            beats = read_hex(vin)
            dec = read_hex(folder / ("dec%d.hex" % i))
            scales = read_hex(folder / ("scale%d.hex" % i))
            slots = read_hex(folder / ("slot%d.hex" % i))
            descs = read_hex(folder / ("desc%d.hex" % i))
            sizes = (len(beats), len(dec), len(scales), len(slots), len(descs))
            if sizes != (192 * count, 192 * count, count, 16 * count, count):
                errors.append("input %d file lengths %r" % (i, sizes))
                continue
            sof = [n for n, beat in enumerate(beats) if beat >> 80]
            if sof != list(range(0, 192 * count, 192 * width * height)):
                errors.append("input %d sof at %r" % (i, sof[:4]))
            slices = []
            for k in range(count):
                desc = Descriptor.unpack(descs[k])
                frame, rest = divmod(k, width * height)
                tag = (frame * height + rest // width) & 0xFF
                if (desc.valid, desc.tag, desc.scale) != (1, tag, scales[k]):
                    errors.append("input %d slice %d descriptor %r" % (i, k, desc))
                try:
                    samples = decode_slot(slots[16 * k:16 * k + 16], desc)
                except SlotError as error:
                    errors.append("input %d slice %d: %s" % (i, k, error))
                    samples = np.full((192, 8), 512)
                if [codec.pack_beat(beat) for beat in samples] != dec[192 * k:192 * k + 192]:
                    errors.append("input %d slice %d decodes differently" % (i, k))
                slices.append(samples)
            decoded[i] = [[slices[(f * height + y) * width:(f * height + y + 1) * width]
                           for y in range(height)] for f in range(frames)]

        windows = windows_from_registers(read_hex(folder / "regs_addr.hex"), read_hex(folder / "regs_data.hex"))
        lost = [i for i in range(4) if i not in decoded]
        for output, output_windows in enumerate(windows):
            expected = compose_output(output_windows, width, height, frames, decoded, lost)
            beats = read_hex(folder / ("vout%d.hex" % output))
            if [(sof << 80) | data for sof, data in expected] != beats:
                errors.append("output %d differs from composition of dec files" % output)
        check("vector set %s reads back consistently" % folder.name, not errors,
              "; ".join(errors[:3]))


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the reference model.")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one slot bit in the decode check, which must then fail")
    parser.add_argument("--files", metavar="FOLDER",
                        help="also read back the vector sets in FOLDER")
    args = parser.parse_args(argv)

    test_transform()
    test_code()
    test_cost()
    test_scale_cases()
    test_round_trip(args.corrupt)
    test_store()
    if args.files:
        test_files(args.files)

    failed = [name for name, ok in results if not ok]
    print("selftest: %d checks, %d failed" % (len(results), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
