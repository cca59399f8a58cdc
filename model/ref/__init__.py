# ============================================================================
# __init__.py : reference model of the frame-store splicer
# ============================================================================

from .codec import (SlotError, Stream, candidates, decode_slot, encode_slice,
                    scale_costs)
from .slot import Descriptor, slot_to_words, words_to_slot
from .store import BandStore, Window, compose_output
