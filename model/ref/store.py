# ============================================================================
# store.py : band store, windows and output composition
# ============================================================================

from dataclasses import dataclass

import numpy as np

from .codec import BEATS, GREY, decode_slot, pack_beat
from .slot import TAG_MASK, WORDS_PER_SLOT, Descriptor, slot_to_words

BANKS           = 4
SLOTS_PER_BANK  = 128
WORDS_PER_BANK  = 2048
WINDOWS         = 4
OUTPUTS         = 4
INPUTS          = 4


# ----------------------------------------------------------------------------
# Band store addressing
# ----------------------------------------------------------------------------

def bank_of(x):
    return x % BANKS


def slot_index(input_index, tag, x):
    return ((input_index & 3) << 5) | ((tag & 1) << 4) | ((x >> 2) & 0xF)


def word_address(slot, word):
    return (slot << 4) | word


def macro_of(address):
    return address >> 8, address & 0xFF


class BandStore:
    """Four banks of 128 slots and 128 descriptors, written whole."""

    def __init__(self):
        self.payload = [[0] * WORDS_PER_BANK for _ in range(BANKS)]
        self.descriptors = [[0] * SLOTS_PER_BANK for _ in range(BANKS)]

    def clear_descriptors(self):
        for bank in self.descriptors:
            bank[:] = [0] * SLOTS_PER_BANK

    def write_slice(self, input_index, x, tag, slot_bits, desc):
        bank = bank_of(x)
        slot = slot_index(input_index, tag, x)
        writes = [("desc", slot, Descriptor(0, tag & TAG_MASK, desc.scale, list(desc.starts)).pack())]
        for word, value in enumerate(slot_to_words(slot_bits)):
            writes.append(("word", word_address(slot, word), value))
        writes.append(("desc", slot, desc.pack()))
        for kind, address, value in writes:
            if kind == "desc":
                self.descriptors[bank][address] = value
            else:
                self.payload[bank][address] = value
        return bank, writes

    def read_slice(self, input_index, x, expected_tag, between=None):
        """Returns (outcome, words, descriptor), outcome used, retry or overrun.

        between() is called after the D1 read, to model a write that lands
        while the payload is read.
        """
        bank = bank_of(x)
        slot = slot_index(input_index, expected_tag, x)
        first = Descriptor.unpack(self.descriptors[bank][slot])
        if between is not None:
            between()
        words = [self.payload[bank][word_address(slot, word)] for word in range(WORDS_PER_SLOT)]
        second = Descriptor.unpack(self.descriptors[bank][slot])
        expected_tag &= TAG_MASK
        if not first.valid or first.tag == (expected_tag - 2) & TAG_MASK:
            return "retry", None, first
        if first.tag != expected_tag:
            return "overrun", None, first
        if second.valid and second.tag == expected_tag:
            return "used", words, second
        return "overrun", None, second


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

@dataclass
class Window:
    enable: int = 0
    input: int = 0
    x0: int = 0
    x1: int = 0
    y0: int = 0
    y1: int = 0
    sx: int = 0

    def covers(self, column, row):
        return bool(self.enable) and self.x0 <= column <= self.x1 and self.y0 <= row <= self.y1

    def registers(self, output, index):
        base = 0x100 + 0x40 * output + 0x10 * index
        return [
            (base + 0x4, (self.x0 & 0x3F) | ((self.x1 & 0x3F) << 8) | ((self.sx & 0x3F) << 16)),
            (base + 0x8, (self.y0 & 0x1FF) | ((self.y1 & 0x1FF) << 16)),
            (base + 0x0, (self.enable & 1) | ((self.input & 3) << 4)),
        ]


def source_of(windows, width, column, row):
    """Input and source column of output slice (column, row), or None for grey.

    The highest-priority enabled window that covers the slice decides, also
    when its source column lies past the frame. The source column is the full
    sum sx + column - x0, not wrapped to six bits.
    """
    for window in windows:
        if window.covers(column, row):
            source = window.sx + column - window.x0
            if source >= width:
                return None
            return window.input, source
    return None


def register_writes(width, height, outputs, enable_mask):
    writes = [(0x008, (width & 0x7F) | ((height & 0x1FF) << 16))]
    outputs = list(outputs) + [[]] * (OUTPUTS - len(outputs))
    for output, windows in enumerate(outputs):
        padded = list(windows) + [Window()] * (WINDOWS - len(windows))
        for index, window in enumerate(padded):
            writes.extend(window.registers(output, index))
    writes.append((0x018, enable_mask & 0xF))
    return writes


# ----------------------------------------------------------------------------
# Output composition
# ----------------------------------------------------------------------------

GREY_BEATS = np.full((BEATS, 8), GREY, dtype=np.int64)


def compose_row(windows, width, row, fetch, lost=()):
    """Decoded beats of one output slice row; fetch(input, x) gives a slice."""
    beats = []
    for column in range(width):
        source = source_of(windows, width, column, row)
        if source is None or source[0] in lost:
            beats.append(GREY_BEATS)
        else:
            beats.append(fetch(*source))
    return beats


def compose_output(windows, width, height, frames, decoded, lost=()):
    """Output beats with every listed input live and nothing overrun.

    decoded[input][frame][row][x] holds the (192, 8) beats the decoders show
    for that input slice. Output frame f row Y shows input rows Y of frame f.
    Returns a list of (sof, data) pairs.
    """
    beats = []
    for frame in range(frames):
        for row in range(height):
            fetch = lambda input_index, x: decoded[input_index][frame][row][x]
            for slice_beats in compose_row(windows, width, row, fetch, lost):
                for beat in slice_beats:
                    beats.append((0, pack_beat(beat)))
        first = len(beats) - width * height * BEATS
        beats[first] = (1, beats[first][1])
    return beats


def compose_through_store(windows_per_output, width, height, frames, slices, active):
    """Run the normal case through the band store, row by row.

    slices[input] lists (tag, x, slot_bits, descriptor) in slice order. Every
    input writes its row before the outputs read it, so every read must find
    its slot used.
    """
    store = BandStore()
    store.clear_descriptors()
    outputs = [[] for _ in windows_per_output]
    cursor = {i: 0 for i in active}
    for frame in range(frames):
        for row in range(height):
            tag = (frame * height + row) & TAG_MASK
            for i in active:
                for x in range(width):
                    slice_tag, slice_x, slot_bits, desc = slices[i][cursor[i]]
                    cursor[i] += 1
                    if (slice_tag, slice_x) != (tag, x):
                        raise AssertionError("input %d slice order" % i)
                    store.write_slice(i, x, tag, slot_bits, desc)

            def fetch(input_index, x):
                outcome, words, desc = store.read_slice(input_index, x, tag)
                if outcome != "used":
                    raise AssertionError("input %d x %d tag %d: %s" % (input_index, x, tag, outcome))
                return decode_slot(words, desc)

            for output, windows in enumerate(windows_per_output):
                row_beats = compose_row(windows, width, row, fetch,
                                        lost=[i for i in range(INPUTS) if i not in active])
                start = row == 0
                for slice_beats in row_beats:
                    for beat in slice_beats:
                        outputs[output].append((1 if start else 0, pack_beat(beat)))
                        start = False
    return outputs
