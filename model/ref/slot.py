# ============================================================================
# slot.py : slot word packing and descriptor format
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

SLOT_BITS       = 4096
WORD_BITS       = 256
WORDS_PER_SLOT  = 16
TAG_MASK        = 0xFF


# ----------------------------------------------------------------------------
# Slot words
# ----------------------------------------------------------------------------

def slot_to_words(slot_bits):
    """4096 slot bits to 16 integers; slot bit i is bit i % 256 of word i / 256."""
    bits = np.asarray(slot_bits, dtype=np.uint8).reshape(WORDS_PER_SLOT, WORD_BITS)
    packed = np.packbits(bits[:, ::-1], axis=1)
    return [int.from_bytes(row.tobytes(), "big") for row in packed]


def words_to_slot(words):
    if len(words) != WORDS_PER_SLOT:
        raise ValueError("a slot is 16 words, got %d" % len(words))
    rows = np.array([np.frombuffer(int(word).to_bytes(32, "big"), dtype=np.uint8) for word in words])
    return np.unpackbits(rows, axis=1)[:, ::-1].reshape(SLOT_BITS).copy()


# ----------------------------------------------------------------------------
# Descriptor
# ----------------------------------------------------------------------------

@dataclass
class Descriptor:
    valid: int = 0
    tag: int = 0
    scale: int = 0
    starts: list = field(default_factory=lambda: [0] * 7)

    @classmethod
    def for_slice(cls, tag, scale, starts, valid=1):
        return cls(valid, tag & TAG_MASK, scale, list(starts[1:8]))

    def pack(self):
        word = (self.valid & 1) | ((self.tag & 0xFF) << 1) | ((self.scale & 0x1F) << 9)
        for s, start in enumerate(self.starts):
            if not 0 <= start < 4096:
                raise ValueError("start[%d] = %d does not fit 12 bits" % (s + 1, start))
            word |= start << (14 + 12 * s)
        return word

    @classmethod
    def unpack(cls, word):
        word = int(word)
        if word >> 98:
            raise ValueError("descriptor bits [127:98] must be zero")
        starts = [(word >> (14 + 12 * s)) & 0xFFF for s in range(7)]
        return cls(word & 1, (word >> 1) & 0xFF, (word >> 9) & 0x1F, starts)

    def to_word(self):
        """Write-data bus value; the descriptor occupies data[127:0]."""
        return self.pack()

    @classmethod
    def from_word(cls, word):
        return cls.unpack(int(word) & ((1 << 128) - 1))
