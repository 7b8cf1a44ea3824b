from dataclasses import dataclass

from .layout import (ACTION_REWRITE, BEAT_BYTES, HEADER_SLOT_BITS, KIND_DATA, KIND_DESC, KIND_EMPTY, KIND_EOP,
                     KIND_ERR, KIND_HEADER_ONE, KIND_HEADER_TWO, KIND_PARITY_EVEN, KIND_PARITY_ODD,
                     KIND_SOP, KIND_VALID, POINT_BUFFER, POINT_HEADER, POINT_RX_FIFO, POINT_TX_FIFO,
                     POINT_WALKER, PORTS, WORD_FIRST, WORD_LAST, WORD_NEXT)
from .match import ModelError

# Kinds that the word of each point holds. A flipped copy is voted away, so it is left out.
FRAMING = {KIND_DATA, KIND_SOP, KIND_EOP, KIND_EMPTY, KIND_ERR, KIND_PARITY_EVEN, KIND_PARITY_ODD}
HELD = {
    POINT_RX_FIFO: FRAMING,
    POINT_BUFFER: FRAMING,
    POINT_HEADER: {KIND_HEADER_ONE, KIND_HEADER_TWO},
    POINT_WALKER: FRAMING | {KIND_VALID, KIND_DESC},
    POINT_TX_FIFO: FRAMING,
}
STATUS_BIT = {POINT_RX_FIFO: 0, POINT_BUFFER: 1, POINT_HEADER: 2, POINT_WALKER: 3, POINT_TX_FIFO: 4}
FIRST_HELD = 1 << 15
STATUS_BITS = 0x1F

# ORDER OF ERRORS
# Byte times after its eligibility within which a frame is read, and after its last write
# within which the transmit MAC has popped it. The grant can wait for three other ports
# of the pipe, and the TX FIFO for 512 words ahead of the frame.
READ_WAIT_BYTES = 1000
POP_WAIT_BYTES = 5200


@dataclass(frozen=True)
class Injection:
    point: int
    port: int               # card ingress port of the frame
    frame: int              # frame of that port in case order, from 0
    word: int
    index: int
    kind: int
    bit: int
    extent: int = 1         # header: slot read (one bit) or frames lost (two bits)

    def __str__(self):
        return "injection " + ",".join(str(value) for value in vars(self).values())

    @property
    def acts(self):
        return self.kind in HELD.get(self.point, ()) and not (self.point == POINT_HEADER and self.extent == 0)

    def words(self, count, descriptor=False):
        """The word of a frame of count words that the injection selects, None for its descriptor."""
        if self.word == WORD_FIRST or (self.word == WORD_NEXT and not descriptor):
            return 0
        if self.word == WORD_NEXT:
            return None
        if self.word == WORD_LAST:
            return count - 1
        if self.index >= count:
            raise ModelError(f"{self} selects word {self.index} of a frame of {count} words")
        return self.index


def injection(text):
    """POINT,PORT,FRAME,WORD,INDEX,KIND,BIT with an optional EXTENT, as given to --inject."""
    try:
        fields = [int(item, 0) for item in text.split(",")]
    except ValueError:
        raise ValueError(f"{text!r} is not POINT,PORT,FRAME,WORD,INDEX,KIND,BIT[,EXTENT]") from None
    if len(fields) not in (7, 8):
        raise ValueError(f"{text!r} is not POINT,PORT,FRAME,WORD,INDEX,KIND,BIT[,EXTENT]")
    item = Injection(*fields)
    limits = ((item.point, 8), (item.port, PORTS), (item.word, 4), (item.index, 256), (item.kind, 16),
              (item.bit, 64))
    if any(not 0 <= value < limit for value, limit in limits) or item.frame < 0 or item.extent < 0:
        raise ValueError(f"{text!r} has a field out of range")
    if item.point == POINT_HEADER and item.kind in (KIND_HEADER_ONE, KIND_HEADER_TWO):
        if item.bit + (item.kind == KIND_HEADER_TWO) >= HEADER_SLOT_BITS:
            raise ValueError(f"{text!r} flips a header bit past bit {HEADER_SLOT_BITS - 1}")
        if item.kind == KIND_HEADER_ONE and item.extent > 1:
            raise ValueError(f"{text!r}: the extent of a single header bit is 0 or 1")
    return item


def frame_key(text):
    """PORT,FRAME as given to --tx-not-ready."""
    try:
        port, frame = (int(item, 0) for item in text.split(","))
    except ValueError:
        raise ValueError(f"{text!r} is not PORT,FRAME") from None
    if not 0 <= port < PORTS or frame < 0:
        raise ValueError(f"{text!r} has no such port or frame")
    return port, frame


def flip(data, word, bit):
    """data with bit of its word flipped, where data[63:56] is the first byte of the word."""
    out = bytearray(data)
    position = BEAT_BYTES * word + 7 - bit // 8
    if position < len(out):
        out[position] ^= 1 << bit % 8
    return bytes(out)


def patched(result):
    """Byte offsets of the received frame that the header patch writes."""
    if result["action"] != ACTION_REWRITE:
        return set()
    l3 = result["l3_offset"]
    offsets = {l3 + 4, l3 + 5, l3 + 7} | set(range(l3 + 24, l3 + 40))
    if result["write_sl"]:
        offsets.add(result["srh_offset"] + 3)
    if result["write_nh"]:
        offsets.add(result["nh_offset"])
    return offsets


def flip_after_patch(out, result, word, bit):
    """Output bytes with a bit flipped at the delay line, where the patch and the shifter leave it."""
    position = BEAT_BYTES * word + 7 - bit // 8
    if position in patched(result):
        return out
    start, length = result["srh_offset"], result["delete_length"]
    if length and position >= start:
        if position < start + length:
            return out
        position -= length
    changed = bytearray(out)
    if position < len(changed):
        changed[position] ^= 1 << bit % 8
    return bytes(changed)


class Status:
    """PIPE_INTEGRITY and PIPE_HEADER_CORRECTED of both pipes."""

    def __init__(self):
        self.errors = [[], []]      # (point, card port, earliest, latest) in byte times
        self.corrected = [0, 0]

    def error(self, pipe, point, port, earliest, latest):
        self.errors[pipe].append((point, port, earliest, latest))

    def first(self, pipe):
        """(point, port) of the first error of a pipe, None when the order is not certain."""
        keys = {(point, port) for point, port, _, _ in self.errors[pipe]}
        for key in keys:
            latest = min(item[3] for item in self.errors[pipe] if item[:2] == key)
            if all(latest < item[2] for item in self.errors[pipe] if item[:2] != key):
                return key
        return None

    def register(self, pipe):
        """(value, care) of PIPE_INTEGRITY at the end of the run."""
        if not self.errors[pipe]:
            return 0, 0xFFFF
        value = FIRST_HELD
        for point, _, _, _ in self.errors[pipe]:
            value |= 1 << STATUS_BIT[point]
        first = self.first(pipe)
        if first is None:
            return value, FIRST_HELD | STATUS_BITS
        return value | first[0] << 8 | first[1] << 12, 0xFFFF
