# ============================================================================
# codec.py : slice transform, quantizer and slot coder
# ============================================================================

import math

import numpy as np

from .slot import SLOT_BITS, Descriptor, words_to_slot

# ----------------------------------------------------------------------------
# Format constants
# ----------------------------------------------------------------------------

SAMPLE_MAX      = 1023
GREY            = 512
BEATS           = 192
BLOCKS          = 24
LANES           = 8
POSITIONS       = 192
SCALE_RESET     = 16
SCALE_DC_ONLY   = 31
SCALES_CODED    = 31
DC_CODE_BITS    = 12
DC_ONLY_START   = BLOCKS * DC_CODE_BITS
OFFSETS         = (-6, -3, -1, 0, 1, 3, 6, 12)
MULTIPLIER      = (16, 13, 11, 10)
DIVISOR         = (16, 20, 23, 26)


class SlotError(ValueError):
    pass


# ----------------------------------------------------------------------------
# DCT matrix
# ----------------------------------------------------------------------------

def _dct_matrix():
    matrix = np.zeros((8, 8), dtype=np.int64)
    for k in range(8):
        for n in range(8):
            if k == 0:
                matrix[k, n] = 45
            else:
                matrix[k, n] = int(round(64 * math.cos((2 * n + 1) * k * math.pi / 16)))
    return matrix


DCT = _dct_matrix()


# ----------------------------------------------------------------------------
# Beat order
# ----------------------------------------------------------------------------

def beats_to_blocks(beats):
    """(192, 8) beats in slice order to (24, 8, 8) blocks [b][row][col]."""
    beats = np.asarray(beats, dtype=np.int64)
    if beats.shape != (BEATS, 8):
        raise ValueError("a slice is 192 beats of 8 samples, got %r" % (beats.shape,))
    return beats.reshape(BLOCKS, 8, 8)


def blocks_to_beats(blocks):
    return np.asarray(blocks, dtype=np.int64).reshape(BEATS, 8)


def image_to_beats(image):
    """(3, 8, 64) slice image [comp][row][col] to (192, 8) beats."""
    image = np.asarray(image, dtype=np.int64)
    blocks = image.reshape(3, 8, 8, 8).transpose(0, 2, 1, 3)
    return blocks.reshape(BEATS, 8)


def beats_to_image(beats):
    blocks = np.asarray(beats, dtype=np.int64).reshape(3, 8, 8, 8)
    return blocks.transpose(0, 2, 1, 3).reshape(3, 8, 64)


def pack_beat(samples):
    word = 0
    for j, sample in enumerate(samples):
        word |= (int(sample) & 0x3FF) << (10 * j)
    return word


def unpack_beat(word):
    return [(word >> (10 * j)) & 0x3FF for j in range(8)]


# ----------------------------------------------------------------------------
# Transforms
# ----------------------------------------------------------------------------

def forward_dct(blocks):
    """Level-shifted (24, 8, 8) blocks X[r][n] to coefficients Y[b][v][k]."""
    shifted = np.asarray(blocks, dtype=np.int64) - GREY
    rows = (np.einsum("kn,brn->brk", DCT, shifted) + 64) >> 7
    return (np.einsum("vr,brk->bvk", DCT, rows) + 64) >> 7


def inverse_dct(coefficients):
    """Dequantized Z[b][v][k] to (24, 8, 8) clamped samples."""
    columns = (np.einsum("vr,bvk->brk", DCT, np.asarray(coefficients, dtype=np.int64)) + 64) >> 7
    columns = np.clip(columns, -32768, 32767)
    rows = (np.einsum("kn,brk->brn", DCT, columns) + 64) >> 7
    return np.clip(rows + GREY, 0, SAMPLE_MAX)


def to_lanes(coefficients):
    """Y[b][v][k] to lanes[v][position], position = 8 * b + k."""
    return np.asarray(coefficients).transpose(1, 0, 2).reshape(LANES, POSITIONS)


def from_lanes(lanes):
    return np.asarray(lanes).reshape(LANES, BLOCKS, 8).transpose(1, 0, 2)


# ----------------------------------------------------------------------------
# Quantizer
# ----------------------------------------------------------------------------

def quantize(coefficients, scale):
    coefficients = np.asarray(coefficients, dtype=np.int64)
    magnitude = (np.abs(coefficients) * MULTIPLIER[scale & 3]) >> (4 + (scale >> 2))
    return np.where(coefficients < 0, -magnitude, magnitude)


def dequantize(levels, scale):
    levels = np.asarray(levels, dtype=np.int64)
    magnitude = (((2 * np.abs(levels) + 1) * DIVISOR[scale & 3]) << (scale >> 2)) >> 5
    values = np.where(levels < 0, -magnitude, magnitude)
    values = np.where(levels == 0, 0, values)
    return np.clip(values, -32768, 32767)


# ----------------------------------------------------------------------------
# Code lengths
# ----------------------------------------------------------------------------

def ue_length(value):
    """Exp-Golomb length 2N + 1 for arrays of non-negative values."""
    _, exponent = np.frexp(np.asarray(value, dtype=np.float64) + 1)
    return 2 * (exponent.astype(np.int64) - 1) + 1


def level_code(levels):
    levels = np.asarray(levels, dtype=np.int64)
    return 2 * np.abs(levels) - 2 + (levels < 0)


def substream_lengths(levels):
    """Code length of every substream, levels[..., 192] -> lengths[...]."""
    levels = np.asarray(levels, dtype=np.int64)
    nonzero = levels != 0
    position = np.arange(POSITIONS)

    # Run of zeros ahead of each nonzero level
    last_seen = np.maximum.accumulate(np.where(nonzero, position, -1), axis=-1)
    previous = np.concatenate(
        [np.full(levels.shape[:-1] + (1,), -1), last_seen[..., :-1]], axis=-1)
    runs = position - previous - 1
    pair_bits = ue_length(np.maximum(runs, 0)) + ue_length(np.maximum(level_code(levels), 0))
    pair_bits = np.where(nonzero, pair_bits, 0)

    # Trailing zeros, or ue(192) for an empty substream
    trailing = POSITIONS - 1 - last_seen[..., -1]
    tail_bits = np.where(trailing > 0, ue_length(trailing), 0)
    return pair_bits.sum(axis=-1) + tail_bits


def scale_costs(coefficients):
    """Length of every substream at scales 0..30, as a (31, 8) array."""
    lanes = to_lanes(coefficients)
    levels = np.stack([quantize(lanes, scale) for scale in range(SCALES_CODED)])
    return substream_lengths(levels)


# ----------------------------------------------------------------------------
# Scale choice
# ----------------------------------------------------------------------------

def candidates(last_scale):
    return [min(max(last_scale + offset, 0), SCALES_CODED - 1) for offset in OFFSETS]


def choose_scale(costs, last_scale):
    totals = costs.sum(axis=1)
    fitting = [scale for scale in candidates(last_scale) if totals[scale] <= SLOT_BITS]
    if not fitting:
        return SCALE_DC_ONLY
    return min(fitting)


# ----------------------------------------------------------------------------
# Bit writer
# ----------------------------------------------------------------------------

def ue_bits(value):
    code = value + 1
    width = code.bit_length()
    return "0" * (width - 1) + format(code, "b")


def code_substream(levels):
    pieces = []
    run = 0
    last = -1
    for position, level in enumerate(levels):
        level = int(level)
        if level == 0:
            run += 1
            continue
        code = 2 * abs(level) - 2 + (1 if level < 0 else 0)
        pieces.append(ue_bits(run))
        pieces.append(ue_bits(code))
        run = 0
        last = position
    if last < POSITIONS - 1:
        pieces.append(ue_bits(POSITIONS - 1 - last))
    return "".join(pieces)


def dc_codes(coefficients):
    dc = np.clip(np.asarray(coefficients, dtype=np.int64)[:, 0, 0] >> 1, -2048, 2047)
    return "".join(format(int(code) & 0xFFF, "012b") for code in dc)


def bits_from_string(text):
    bits = np.zeros(SLOT_BITS, dtype=np.uint8)
    bits[:len(text)] = np.frombuffer(text.encode("ascii"), dtype=np.uint8) - ord("0")
    return bits


def string_from_bits(bits):
    return (np.asarray(bits, dtype=np.uint8) + ord("0")).tobytes().decode("ascii")


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

def code_slice(coefficients, scale):
    """Slot bit string and start[0..8] of a slice coded at a given scale."""
    if scale == SCALE_DC_ONLY:
        return dc_codes(coefficients), [0] + [DC_ONLY_START] * 8
    streams = [code_substream(lane) for lane in quantize(to_lanes(coefficients), scale)]
    starts = [0]
    for stream in streams:
        starts.append(starts[-1] + len(stream))
    return "".join(streams), starts


def encode_slice(samples, last_scale, detail=None):
    """Code one slice of 192 beats; returns (scale, slot_bits, starts).

    starts holds start[0..8], start[8] being the total length. A dict passed
    as detail receives the coefficients and the (31, 8) cost table.
    """
    coefficients = forward_dct(beats_to_blocks(samples))
    costs = scale_costs(coefficients)
    scale = choose_scale(costs, last_scale)
    text, starts = code_slice(coefficients, scale)
    if len(text) > SLOT_BITS:
        raise AssertionError("slot overflow at scale %d: %d bits" % (scale, len(text)))
    if detail is not None:
        detail.update(coefficients=coefficients, costs=costs)
    return scale, bits_from_string(text), starts


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

def _read_ue(text, position, limit):
    one = text.find("1", position, limit)
    if one < 0:
        raise SlotError("code runs past bit %d" % limit)
    zeros = one - position
    end = one + zeros + 1
    if zeros > 32 or end > limit:
        raise SlotError("code at bit %d is too long" % position)
    return int(text[one:end], 2) - 1, end


def parse_substream(text, start, limit):
    """Levels of one substream and the bit after its last code."""
    levels = [0] * POSITIONS
    position = 0
    cursor = start
    while True:
        run, cursor = _read_ue(text, cursor, limit)
        position += run
        if position == POSITIONS:
            return levels, cursor
        if position > POSITIONS:
            raise SlotError("run passes position 191 at bit %d" % cursor)
        code, cursor = _read_ue(text, cursor, limit)
        magnitude = (code >> 1) + 1
        levels[position] = -magnitude if code & 1 else magnitude
        position += 1
        if position == POSITIONS:
            return levels, cursor


def decode_levels(slot_bits, scale, starts):
    """Parse a slot into lanes[8][192] of levels (or DC codes at scale 31)."""
    text = string_from_bits(slot_bits)
    if scale == SCALE_DC_ONLY:
        if list(starts[1:8]) != [DC_ONLY_START] * 7:
            raise SlotError("scale 31 slot with starts %r" % (starts,))
        codes = [int(text[12 * b:12 * b + 12], 2) for b in range(BLOCKS)]
        codes = [code - 4096 if code & 0x800 else code for code in codes]
        end = DC_ONLY_START
        lanes = None
        dc = np.array(codes, dtype=np.int64)
    else:
        bounds = list(starts[:8]) + [SLOT_BITS]
        lanes = np.zeros((LANES, POSITIONS), dtype=np.int64)
        for lane in range(LANES):
            if bounds[lane] > bounds[lane + 1]:
                raise SlotError("start[%d] = %d lies before start[%d]" % (lane + 1, bounds[lane + 1], lane))
            levels, end = parse_substream(text, bounds[lane], bounds[lane + 1])
            if lane < LANES - 1 and end != bounds[lane + 1]:
                raise SlotError("substream %d ends at bit %d, start[%d] = %d"
                                % (lane, end, lane + 1, bounds[lane + 1]))
            lanes[lane] = levels
        dc = None
    if "1" in text[end:]:
        raise SlotError("nonzero bits after the last code (bit %d)" % text.index("1", end))
    return lanes, dc


def decode_slot(slot, desc):
    """Decode a slot (4096 bits or 16 words) with its descriptor to 192 beats."""
    if not isinstance(desc, Descriptor):
        desc = Descriptor.unpack(int(desc))
    slot_bits = np.asarray(slot)
    if slot_bits.shape != (SLOT_BITS,):
        slot_bits = words_to_slot(slot)
    starts = [0] + list(desc.starts)
    lanes, dc = decode_levels(slot_bits, desc.scale, starts)
    if desc.scale == SCALE_DC_ONLY:
        coefficients = np.zeros((BLOCKS, 8, 8), dtype=np.int64)
        coefficients[:, 0, 0] = dc * 2
    else:
        coefficients = from_lanes(dequantize(lanes, desc.scale))
    return blocks_to_beats(inverse_dct(coefficients))


class Stream:
    """Scale state of one input stream."""

    def __init__(self):
        self.last_scale = SCALE_RESET

    def encode(self, samples, detail=None):
        scale, slot_bits, starts = encode_slice(samples, self.last_scale, detail)
        self.last_scale = scale
        return scale, slot_bits, starts
