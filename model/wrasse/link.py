"""Link words, symbol and basis frames, CRC-32 and a frame parser."""

import numpy as np

from . import fixed

TRAINING = (0xFFFF, 0x9999, 0x4444, 0xCCCC)
SOF = 0x5A0F
EOF = 0xA5F0
ABT = 0x3C3C

TYPE_SYMBOL = 1
TYPE_BASIS = 2
FLAG_LS = 0x1

LINK_ANTENNAS = 16
BLOCK_TONES = 16
BLOCK_WORDS = len(TRAINING) + BLOCK_TONES * LINK_ANTENNAS * 2
BASIS_BLOCK_WORDS = len(TRAINING) + fixed.VECTORS * LINK_ANTENNAS * 2
HEADER_WORDS = 4
TRAILER_WORDS = 8
FIGURE_BITS = 48
FRAME_SPACING = 30000
RECEIVER_SPACING = 29990


def symbol_frame_words(tones, trailer=False):
    words = 1 + HEADER_WORDS + (tones // BLOCK_TONES) * BLOCK_WORDS + 2 + 1
    return words + TRAILER_WORDS if trailer else words


BASIS_FRAME_WORDS = 1 + HEADER_WORDS + BASIS_BLOCK_WORDS + 2 + 1


# CRC-32
def _crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0xEDB88320 if crc & 1 else crc >> 1
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc32_bytes(data, crc=0xFFFFFFFF, final=True):
    for byte in data:
        crc = (crc >> 8) ^ CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF if final else crc


def crc32_words(words):
    """CRC over 16-bit words, bits 15:8 of each word first."""
    data = bytearray()
    for word in words:
        data += bytes(((word >> 8) & 0xFF, word & 0xFF))
    return crc32_bytes(data)


# FRAMES
def to_word(value):
    return int(value) & 0xFFFF


def to_signed(word):
    return word - 0x10000 if word & 0x8000 else word


def header(frame_type, user, symbol, count, flags=0):
    h0 = (frame_type << 12) | ((flags & 0xF) << 8) | (user & 0x3F)
    return [h0, symbol & 0xFFFF, min(count, 0xFFFF), 0]


def close(body):
    crc = crc32_words(body)
    return [SOF] + body + [crc >> 16, crc & 0xFFFF, EOF]


def trailer_words(energy, residual):
    """R0 to R7: E_h and E_res as 48-bit integers, high word first."""
    words = []
    for value in (energy, residual):
        value = int(value)
        if not 0 <= value < 1 << FIGURE_BITS:
            raise ValueError(f"energy figure {value} outside 48 bits")
        words += [(value >> 32) & 0xFFFF, (value >> 16) & 0xFFFF, value & 0xFFFF, 0]
    return words


def trailer_figures(words):
    """(E_h, E_res) from R0 to R7."""
    return tuple((words[n] << 32) | (words[n + 1] << 16) | words[n + 2] for n in (0, 4))


def symbol_frame(user, symbol, samples_re, samples_im, count=0, flags=0, trailer=None):
    """One link's half: samples are (tones, 16) integers of that link's antennas.

    trailer is (energy, residual) for an outgoing frame, None for an incoming one."""
    tones = samples_re.shape[0]
    body = header(TYPE_SYMBOL, user, symbol, count, flags)
    for block in range(tones // BLOCK_TONES):
        body += list(TRAINING)
        rows = slice(block * BLOCK_TONES, (block + 1) * BLOCK_TONES)
        pairs = np.stack([samples_re[rows], samples_im[rows]], axis=2).reshape(-1)
        body += [to_word(v) for v in pairs]
    if trailer is not None:
        body += trailer_words(*trailer)
    return close(body)


def basis_frame(user, symbol, updates, q_re, q_im):
    """q arrays are (16, 4) Q2.16 components of this link's antennas."""
    body = header(TYPE_BASIS, user, symbol, updates & 0xFFFF) + list(TRAINING)
    for k in range(fixed.VECTORS):
        for a in range(LINK_ANTENNAS):
            body += [to_word(fixed.basis_word(q_re[a, k])), to_word(fixed.basis_word(q_im[a, k]))]
    return close(body)


def abort(frame, position, trailer=False):
    """Close a frame with ABT: keep words before position, pad its block with zeros.

    position counts from SOF. In the header the pad runs to the first
    block's training group, which becomes ABT. With a trailer, a pad that
    reaches the end of the last block runs on through the trailer slot, so
    ABT takes the place of C0, C1, EOF and the word after."""
    block_start = 1 + HEADER_WORDS
    if position <= block_start:
        end = block_start
    else:
        end = block_start + -(-(position - block_start) // BLOCK_WORDS) * BLOCK_WORDS
    if trailer:
        blocks_end = len(frame) - 3 - TRAILER_WORDS
        if (blocks_end - block_start) % BLOCK_WORDS:
            raise ValueError(f"a frame of {len(frame)} words has no whole blocks and trailer")
        if position > blocks_end + TRAILER_WORDS:
            raise ValueError(f"position {position} is past the trailer slot")
        if end >= blocks_end:
            end = blocks_end + TRAILER_WORDS
    return list(frame[:position]) + [0] * (end - position) + [ABT] * 4


def idle(groups):
    return list(TRAINING) * groups


# PARSER
class ParseError(Exception):
    pass


def parse_frames(words, trailer=False, tones=None):
    """Frames in a word stream; idle groups between them are checked.

    Returns dicts with type, flags, user, symbol, count, crc_ok, aborted,
    start and for complete frames the payload as signed words. With trailer
    set, symbol frames carry R0 to R7 before the CRC (outgoing format)."""
    frames = []
    position = 0
    total = len(words)
    while position < total:
        group = list(words[position:position + 4])
        if group == list(TRAINING):
            position += 4
            continue
        if group[0] != SOF:
            raise ParseError(f"word {position}: neither training nor SOF ({group[0]:#06x})")
        frame, position = parse_one(words, position, trailer, tones)
        frames.append(frame)
    return frames


def parse_one(words, start, trailer=False, tones=None):
    """One frame from its SOF; returns the frame and the position after it.

    A symbol frame in the outgoing format ends its blocks with the trailer
    slot. Without tones the parser takes the first group that is neither
    training nor ABT as the slot, so ABT straight after the last block is
    read as an abort. With tones it is refused, as the transmitter must pad
    the slot first."""
    h = list(words[start + 1:start + 1 + HEADER_WORDS])
    if len(h) < HEADER_WORDS:
        raise ParseError(f"word {start}: frame cut short in the header")
    frame_type = h[0] >> 12
    frame = {"type": frame_type, "flags": (h[0] >> 8) & 0xF, "user": h[0] & 0x3F,
             "symbol": h[1], "count": h[2], "start": start, "header": h,
             "aborted": False, "crc_ok": False, "payload": []}
    position = start + 1 + HEADER_WORDS
    block_words = BLOCK_WORDS if frame_type == TYPE_SYMBOL else BASIS_BLOCK_WORDS
    if frame_type not in (TYPE_SYMBOL, TYPE_BASIS):
        raise ParseError(f"word {start}: unknown frame type {frame_type}")
    with_trailer = trailer and frame_type == TYPE_SYMBOL
    if with_trailer:
        frame["trailer"] = None
        frame["trailer_words"] = []
    blocks = None if tones is None or not with_trailer else tones // BLOCK_TONES
    body = list(h)

    # blocks until ABT, the trailer, a CRC or the end of the words
    count = 0
    while True:
        group = list(words[position:position + 4])
        last = blocks is not None and count == blocks
        if group == [ABT] * 4:
            if last:
                raise ParseError(f"word {position}: ABT in the trailer slot")
            frame["aborted"] = True
            return frame, position + 4
        if group == list(TRAINING) and not last:
            block = list(words[position:position + block_words])
            if len(block) < block_words:
                raise ParseError(f"word {position}: block cut short")
            body += block
            frame["payload"] += [to_signed(w) for w in block[4:]]
            position += block_words
            count += 1
            continue
        if with_trailer:
            if blocks is not None and count != blocks:
                raise ParseError(f"word {position}: trailer after {count} of {blocks} blocks")
            slot = list(words[position:position + TRAILER_WORDS])
            if len(slot) < TRAILER_WORDS:
                raise ParseError(f"word {position}: trailer cut short")

            # R3 and R7 are zero, so a slot with ABT in it fails here too
            if slot[3] or slot[7] or (slot[0] | slot[4]) >> 14:
                words_text = " ".join(f"{w:04x}" for w in slot)
                raise ParseError(f"word {position}: trailer slot out of format ({words_text})")
            body += slot
            frame["trailer_words"] = slot
            frame["trailer"] = trailer_figures(slot)
            position += TRAILER_WORDS
            if list(words[position:position + 4]) == [ABT] * 4:
                frame["aborted"] = True
                return frame, position + 4
        ending = list(words[position:position + 3])
        if len(ending) < 3 or ending[2] != EOF:
            raise ParseError(f"word {position}: expected training, ABT or CRC and EOF")
        crc = (ending[0] << 16) | ending[1]
        frame["crc_ok"] = crc == crc32_words(body)
        return frame, position + 3


def frame_samples(frame):
    """Payload of a symbol frame as (tones, 16) re and im arrays."""
    values = np.array(frame["payload"], dtype=np.int64).reshape(-1, LINK_ANTENNAS, 2)
    return values[:, :, 0], values[:, :, 1]


def frame_basis(frame):
    values = np.array(frame["payload"], dtype=np.int64).reshape(fixed.VECTORS, LINK_ANTENNAS, 2)
    return values[:, :, 0].T, values[:, :, 1].T
